..  ===========================================================================
..  2026-12-22_synthesis_lanes.rst : first synthesis and the lane count
..  ===========================================================================

=========================================
Run record: first synthesis, lane count
=========================================

1 Purpose
=========

The specification sets LANES to the value from 4 to 6 whose synthesized
cell count lies nearest the planned 38,000 cells. The complete RTL was
synthesized at the slow corner (ss_100C_1v60) for each of the three values
with the project's synthesis script, registers kept as in the RTL.

2 Result
========

The counts of the flat netlist are listed in the following table.

=====  ==========  =========  ===================================
LANES  Cells       Passes     Note
=====  ==========  =========  ===================================
4      34,204      8          7,451 registers
5      38,923      7          8,481 registers, chosen
6      44,366      6
=====  ==========  =========  ===================================

LANES = 5 was set in ``rtl/acq.sv``. The count by unit at 5 lanes, from a
second build with the units kept as modules (39,481 cells in all), is
listed in the following table.

=============  ==========  ======
Unit           Cells       Copies
=============  ==========  ======
grid_lane      23,545      5
track_loop     9,199       1
search_ctrl    3,199       1
axi_regs       1,684       1
sample_cdc     526         1
capture_ctrl   516         1
replay_bus     427         1
capture_ram    312         8
metric_ram     46          1
=============  ==========  ======

The lanes take 60% of the cells, and in each lane the two matched filters
take about 41%. The sign-off size check allows 1.5 times the limits'
76,000 cells, so the count is far inside it.

3 Timing at synthesis
=====================

Synthesis reports a worst slack of -2.47 ns by ideal clocks and fan-out
wires before any repair, on the sample counter's wide fan-out and the lock
accumulators, and meets its own layout estimate. OpenSTA with ideal clocks
and no wires gave +1.10 ns at 4 lanes, worst through the matched filter's
adder tree. Both were judged at placement instead (see the placement
record), where repair buffers the wide nets.

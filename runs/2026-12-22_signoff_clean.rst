..  ===========================================================================
..  2026-12-22_signoff_clean.rst : whole sign-off from a clean checkout
..  ===========================================================================

================================================
Run record: whole sign-off from a clean checkout
================================================

1 Purpose
=========

``make signoff`` was run five times, each in a fresh clone of the
repository, with eight threads. It synthesizes the frozen RTL, builds the
layout to GDS, runs ``signoff run signoff/acq.toml`` in both modes and at
the three corners, and then the project's own checks: scan flush of the
placed and routed netlists, the four-state check of the outputs, the clock
report with its bad case, and the hand-off views.

2 Runs
======

The verdicts are listed in the following table.

==========  ==============================  =====================================
Commit      Verdict                         Failed or open
==========  ==============================  =====================================
6d77537     SIGNOFF OPEN (27 passed)        electrical (slew, port buffers), record
7140443     SIGNOFF FAIL (27 passed)        antenna (net35789 at an SRAM pin)
6ecee66     SIGNOFF PASS (28 passed)        none
9e556ca     SIGNOFF PASS, base (28 passed)  none
            SIGNOFF PASS, ECO (29 passed)   none
4d05da9     SIGNOFF PASS, base (29 passed)  none, record compared
            SIGNOFF PASS, ECO (30 passed)   none, record compared
==========  ==============================  =====================================

The first run had the flow of the first whole sign-off and confirmed that
``make signoff`` builds every level from an empty ``build/``. The second
run's one miss and its fix are in the run record "clock skew, slew and
port buffers". The third run took 26 minutes from the clone to the last
hand-off view. The fourth run added the ECO revision (run record "ECO
revision, east symbols") and the bench checks that catch two more mutants,
and wrote ``runs/signoff.csv`` for both configurations. Its base figures
equal the third run's but for the mutants. The fifth run, on the commit
that documents them, compared both configurations' figures with
``runs/signoff.csv`` and passed that check too, in 42 minutes.

3 Result
========

The base figures of the passing runs are listed in the following table. Setup
is read at ss_100C_1v60 and hold at ff_n40C_1v95, over both modes.

==============================  ================================================
Figure                          Value
==============================  ================================================
Verdict                         SIGNOFF PASS acq: 28 passed
Setup slack                     +0.218 ns (g_lane[4] matched filter)
Hold slack                      +0.135 ns (s_axi_wdata[26] to the AXI channel)
Recovery slack, shift mode      +0.720 ns (core_rst_n through the bypass)
Port skew, core_clk             0.239 ns (at most 0.5)
Static IR drop                  0.066% VDD, 0.061% VSS (estimate)
Power, workload test            172.8 mW at tt_025C_1v80 (estimate)
Coverage                        99.33% of lines, 99.18% of branches
Mutants                         30 of 30 caught, control 18 of 20 (fourth run)
Standard-cell area              595,959 um2
Die                             3552.58 x 1185.92 um (4.213 mm2)
core_clk insertion, skew        3.311 ns, 0.570 ns (clock report, slow SPEF)
Scan flush                      8 chains, 8,481 flops, routed netlist, pass
Four-state outputs              22 of 22 pass, RTL and netlist
==============================  ================================================

Some lines of the sign-off report follow.

::

    PASS  slack        45 of 45 items passed
    PASS  electrical   19 of 19 items passed
    PASS  antenna      1 of 1 items passed
    PASS  drc          3 of 3 items passed
            note: black boxes, not checked inside: sky130_sram_1kbyte_1rw1r_32x256_8,
            sky130_sram_2kbyte_1rw1r_32x512_8 (the kit's)
            note: density was not checked
    PASS  lvs          11 of 11 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS acq: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

4 Not checked
=============

The lock check was not applicable in the clone, which has no lock folder
beside it; run from the development checkout it passed. The record check
was not compared, since this run wrote the file. DRC did not look inside
the SRAM macros or check density. Every SRAM timing and power figure rests
on the kit's typical view scaled to the corner, and the IR figure on the
stated 10 mW a macro with the grid fed over all its met5 pins, so these
are estimates. Two control mutants survive (103 and 104), which the
verification document explains in its known weaknesses.

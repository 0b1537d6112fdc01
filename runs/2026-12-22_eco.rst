..  ===========================================================================
..  2026-12-22_eco.rst : ECO revision, soft symbols on the east edge
..  ===========================================================================

=======================================
Run record: ECO revision, east symbols
=======================================

1 Purpose
=========

The ECO revision moves the soft-symbol bus and the lock flags from the
south edge to the east edge and tightens the sample-input budget to
12.5 ns and the soft-symbol budget to 7.3 ns. The RTL and the clock tree
stay frozen, and at most 3% of the instances may be added, resized or
moved. ``eco/eco.tcl`` runs on the base revision's routed database (run E
of the record "clock skew, slew and port buffers").

2 Change
========

The 15 pins take met3 tracks spread over the east edge's lowest 200 um
(``eco/pin_order.txt``), beside the tracking loop in the south-east corner,
where on the south edge they took the last 200 um. Their port buffers move
beside them, and their 31 nets are routed again. The 730 clock cells and
733 clock nets are held with dont_touch and every other cell is locked
while the buffers are legalized. The routed repair and the antenna check
then found nothing to mend.

The tighter budgets cost no repair. At the base the soft-symbol outputs
had 5.23 ns of slack against 5.3 ns, and the sample inputs sit in the
east region near the FIFO's input registers.

3 Result
========

The figures are listed in the following table (sign-off of the ECO
configuration, ``signoff/acq_eco.toml``, and the project's clock report).

==============================  ==============  ==============
Figure                          Base            ECO
==============================  ==============  ==============
Setup slack                     +0.218 ns       +0.218 ns
Hold slack                      +0.135 ns       +0.135 ns
sym_carrier_lock output slack   +5.233 ns       +3.043 ns
core_clk insertion              3.311 ns        3.311 ns
core_clk skew                   0.570 ns        0.570 ns
Instances moved                 --              15 (0.03%)
Instances added, resized,       --              0
removed
Nets routed again               --              31
==============================  ==============  ==============

The frozen check of sign-off found no change to the logic, the clock tree
or the outline against the base DEF. ``scripts/compare_clock.py`` holds the
two clock reports to 20 ps, and failed as it should on a hand-written
report 50 ps late.

4 Not checked
=============

The ECO limits (``signoff/acq_eco.limits.toml``) are the project's own file
and not a locked one. The sign-off's sdc check was seen to bind them: with
an 11 ns sample budget in a scratch copy of the ECO constraints it failed
``input_delay/func`` at "max at least 12.5".

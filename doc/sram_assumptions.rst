..  ===========================================================================
..  sram_assumptions.rst : SRAM timing and power assumptions
..  ===========================================================================

The block holds eight ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros in its
capture banks and one ``sky130_sram_1kbyte_1rw1r_32x256_8`` as the metric
store, both from the PDK's ``sky130_sram_macros``. The PDK ships one Liberty
view of each, at tt_025C_1v80, and no other corner. Every SRAM timing and
power figure of the block is therefore an estimate, in this section, in
sign-off and in the hand-off views. Unless a table says otherwise, the
layout figures come from run R, the routed base at commit ``d4f032d``
(``make sram-slew``). The figures of the 90 MHz grade come from run U, its
layout of record, where they are named.

10.1 Corner views
-----------------

``scripts/make_macro_views.py`` (``make views``) writes the macro views that
the flow and sign-off read. The slow and fast views are copies of the
typical view with every delay and output slew multiplied by a delay ratio.
The ratio is the summed delay of eight common cells at the corner over
their summed typical delay, each arc read at the middle of its typical
table. Setup, hold, pulse width and period are scaled by the same
ratio in whichever direction makes them larger. The ratios printed by the
script are listed in the following table.

========  ============  ===========
Corner    Liberty       Delay ratio
========  ============  ===========
slow      ss_100C_1v60  1.8146
typical   tt_025C_1v80  1.0000
fast      ff_n40C_1v95  0.6644
========  ============  ===========

The constraints derate the macros' own delays by 10%, early and late,
against 5% for the standard cells, because their corner views are scaled
and not characterized. The flow reads copies of the views that lack the
slew limit of section 10.4 and are otherwise the same.

10.2 Timing at the pins
-----------------------

The macros give read data after the falling edge of their clock. The
figures at the pins, read from the views that
``scripts/make_macro_views.py`` writes, are listed in the following table
as estimates, before the 10% derate. The clock-to-data time is given at 6.9 fF of load, with its
range over the table's loads of 1.7 to 27.6 fF in parentheses. Setup and
hold are the same for every input of port 0 (``addr0``, ``wmask0``,
``din0``, ``csb0``, ``web0``) and the same at every slew.

======  ========  ========================  ==========  =========
Macro   Corner    Clock to data (ns)        Setup (ns)  Hold (ns)
======  ========  ========================  ==========  =========
bank    slow      0.748 (0.695 to 0.960)    0.187       -0.031
bank    typical   0.412 (0.383 to 0.529)    0.103       -0.056
bank    fast      0.274 (0.254 to 0.351)    0.155       -0.037
metric  slow      0.668 (0.615 to 0.878)    0.187       -0.031
metric  typical   0.368 (0.339 to 0.484)    0.103       -0.056
metric  fast      0.244 (0.225 to 0.322)    0.155       -0.037
======  ========  ========================  ==========  =========

The minimum period of the bank macro scales to 3.549 ns at the slow
corner, well inside the 13.333 ns clock of the 75 MHz grade and the
11.111 ns clock of the 90 MHz grade.

10.3 Half-cycle read
--------------------

Each read is captured by a register beside the macro's output pins on the
rising edge that follows the launching falling edge, half a period later.
The read window is listed in the following table for both grades.

============  ============  =====================  =====================
Grade         Period (ns)   Read window (ns)       Minimum pulse width
                                                   of the bank macro,
                                                   slow (ns)
============  ============  =====================  =====================
75 MHz        13.333        13.333 / 2 = 6.667     1.77
90 MHz        11.111        11.111 / 2 = 5.556     1.77
============  ============  =====================  =====================

The worst read path of run R at the slow corner, from
``g_bank[1].bank_b.u_sram`` to ``g_bank[1].bank_b.dout_q[8]``, is built up
in the following table (estimate, from the read path report of
``scripts/sram_pin_slew.tcl``).

===========================================  =========
Step                                         Time (ns)
===========================================  =========
Falling edge of ``core_clk``                 6.667
Clock pin and tree to ``clk0``               +3.116
Clock to ``dout0[8]``, 10% derate included   +0.859
Data arrival                                 10.642
Rising edge of ``core_clk``                  13.333
Clock pin and tree to the register           +2.866
Uncertainty                                  -0.400
Clock reconvergence pessimism                +0.272
Setup of ``sky130_fd_sc_hd__sedfxtp_1``      -0.873
Data required                                15.198
Slack                                        +4.556
===========================================  =========

The worst slack at each macro, an estimate, is listed in the following
table. It is setup at the slow corner and hold at the fast corner, through
the read data (``dout0``) and into the switching inputs (``addr0``,
``din0``, ``csb0``, ``web0``).

===========================  ==========  ===========  =========  ==========
Macro                        Read setup  Write setup  Read hold  Write hold
                             slow (ns)   slow (ns)    fast (ns)  fast (ns)
===========================  ==========  ===========  =========  ==========
``g_bank[0].bank_a.u_sram``   +4.564      +5.014       +6.916     +0.388
``g_bank[0].bank_b.u_sram``   +4.614      +5.579       +6.911     +0.374
``g_bank[1].bank_a.u_sram``   +4.583      +6.200       +6.903     +0.241
``g_bank[1].bank_b.u_sram``   +4.556      +6.812       +6.907     +0.224
``g_bank[2].bank_a.u_sram``   +4.594      +8.872       +6.900     +0.301
``g_bank[2].bank_b.u_sram``   +4.578      +9.396       +6.902     +0.315
``g_bank[3].bank_a.u_sram``   +4.598      +10.489      +6.898     +0.351
``g_bank[3].bank_b.u_sram``   +4.593      +10.605      +6.899     +0.276
``u_metric.u_sram``           +4.664      +11.005      +6.825     +0.227
===========================  ==========  ===========  =========  ==========

These figures come from ``scripts/sram_pin_slew.tcl`` (section 10.4), one
corner a session, with ``constraints/func.sdc`` and the flow's extracted
parasitics of that corner. They are not taken from a sign-off report,
which extracts its own parasitics. The read data could arrive 4.5 ns later
at the slow corner before the half-cycle read failed, five times the
macro's derated clock-to-data time, so an error of the scaled view is
unlikely to break it. The 90 MHz grade's window is 6.667 - 5.556 =
1.111 ns shorter, so run R's worst read would keep
4.556 - 1.111 = +3.445 ns. Run U's worst read, from
``g_bank[0].bank_b.u_sram`` to ``g_bank[0].bank_b.dout_q[30]``, keeps
+3.353 ns (``make fast-unit-paths``, slow corner, flow extraction, an
estimate), about four times the derated clock-to-data time. Run T's worst
read kept +3.450 ns by the same command, given here for comparison only.
The per-macro slacks of the table were not computed for run U. The
smallest margin of run R is the hold into ``g_bank[1].bank_b``'s inputs at
the fast corner (+0.224 ns), which rests on the scaled hold of -0.037 ns.
The write setup into ``g_bank[0]`` (+5.014 ns) is the least of the setup
figures, on the write data (``ram_din`` to ``din0``), which runs from
capture control in the east region across the whole band.

10.4 Slew at the address and mask pins
--------------------------------------

The views limit the slew at ``addr0``, ``wmask0`` and ``addr1`` to
0.04 ns, which is also the last point of the slew axis in every setup,
hold and clock-to-data table. Sign-off excepts ``addr0`` from the views'
limit (``timing.macro_pin`` in ``signoff/acq_common.toml``) and holds them
to the design's 0.75 ns instead. The routed slew and the best slew
of the PDK's drivers are reported by the following commands, the first
in ``openroad`` from the project's root.

::

    for corner in slow typical fast; do
      SLEW_CORNER=$corner openroad -no_splash -exit scripts/sram_pin_slew.tcl
    done
    python3 scripts/sram_pin_slew.py --reports build/sram_slew

The Tcl script reads the routed DEF, the corner's SPEF and views and
``constraints/func.sdc``, and writes the slew, load and driver of every
input of the nine macros. The Python script checks that every macro, pin
and corner is present and reads the transition tables of the PDK's
single-input drivers (``buf``, ``bufbuf``, ``bufinv``, ``clkbuf``,
``inv``, ``clkinv``) at the corner. The routed slew of each pin group is
listed in the following table.

==========  =========  =========  ======  =======  ======
Group       Use        Pins over  Worst   Worst    Worst
                       0.04 ns    slow    typical  fast
                                  (ns)    (ns)     (ns)
==========  =========  =========  ======  =======  ======
``addr0``   switching  80 of 80   0.433   0.252    0.179
``wmask0``  tied high  0 of 36    0.002   0.002    0.001
``addr1``   tied low   0 of 80    0.006   0.005    0.004
==========  =========  =========  ======  =======  ======

The pin counts are the same at every corner. The worst pin is
``u_metric.u_sram/addr0[1]`` at the slow corner, driven by a ``buf_2``
over 0.041 pF, and ``g_bank[1].bank_a.u_sram/addr0[1]`` at the typical and
fast corners, driven by its register over 0.022 and 0.021 pF. The best
driver at that load, and the best beside the pin with no wire (6.9 fF),
are listed in the following table, from ``scripts/sram_pin_slew.py``. Each
is read from the cells' Liberty tables at the median input slew of the
present address drivers.

========  ========  ===================  ===================  ==========
Corner    Input     Best at the worst    Best beside the pin  Most load
          slew      pin's load (ns)      (ns)                 within
          (ns)                                                0.04 ns,
                                                              pin
                                                              included
========  ========  ===================  ===================  ==========
slow      0.240     0.084 (clkinv_16)    0.044 (buf_12)       none
typical   0.143     0.043 (buf_12)       0.027 (buf_12)       19.2 fF
fast      0.099     0.031 (buf_12)       0.020 (buf_12)       37.9 fF
========  ========  ===================  ===================  ==========

No cell meets the limit at the slow corner, not even ``buf_12`` beside the
pin with an ideal 0.01 ns input, which gives 0.042 ns. At the typical and
fast corners a driver beside the pin meets it with up to 12 fF and 31 fF
of wire. Because the exception is needed at the slow corner in any
case, no driver is placed for it. The tied mask pins and port-1 address
pins meet the limit and are not excepted. In run K six port-1 address
pins missed it through up to 100 fF of tie wire, and in run R their
tie cells stand near enough.

These slews are in the cells' 20% to 80% measure, in which the timer
reports them, while the views state their slew from 10% to 90%. For a
linear edge the 10% to 90% figure is 4/3 of the other, so the limit is
0.030 ns in the cells' measure. By that reading a ``buf_12`` beside the
pin meets it at the typical and fast corners only up to 9.4 fF and
19.1 fF of total load, which leaves 2.5 fF and 12.2 fF of wire.

Every switching input and clock pin lies beyond the tables' 0.04 ns slew
axis, as listed in the following table.

==========================  ==========  ==========  ==========
Pins beyond 0.04 ns         slow        typical     fast
==========================  ==========  ==========  ==========
``addr0``                   80 of 80    80 of 80    80 of 80
``din0``                    288 of 288  288 of 288  288 of 288
``csb0`` and ``web0``       18 of 18    18 of 18    18 of 18
``addr1``, tied             0 of 80     0 of 80     0 of 80
``clk0``                    9 of 9      9 of 9      9 of 9
Worst ``clk0`` slew (ns)    0.210       0.127       0.089
==========================  ==========  ==========  ==========

Every setup and hold check of a switching input and every clock-to-data
arc is therefore read beyond its table. The tables hold one value at every
slew, so the timer's extrapolation returns that value, but the views give
no evidence of the macro's behaviour at these slews. The macro timing of
sections 10.2 and 10.3 is an estimate for this reason too.

10.5 Power
----------

The design specification (section 9) takes 10 mW for each active macro at
75 MHz, and 12 mW in the 90 MHz grade (section 15.1), the 10 mW scaled
with the access rate, 10 x 90 / 75 = 12 mW. Sign-off adds 10 mW to each
of the nine instances in its power and IR checks
(``signoff/acq.limits.toml``), and 12 mW in the 90 MHz grade's levels
(``signoff/acq_fast.limits.toml``), whatever their activity, which
covers both banks and the metric store working at once. A macro counts as
active here while its clock runs, because the views give the same
clock-pin energy whether the macro is selected or not. The macros active
in each phase are listed in the following table.

=====================  ==================  ===========================  ==========  ==========
Phase                  Clocked macros      Accesses                     Power at    Power at
                                                                        75 MHz,     90 MHz,
                                                                        estimate    estimate
=====================  ==================  ===========================  ==========  ==========
Filling, search idle   fill bank (4),      one fill macro, a write      50 mW       60 mW
                       metric              every second sample
Search with a fill     both banks (8),     one replay macro, a read     90 mW       108 mW
                       metric              every second cycle, one
                                           fill macro, and the metric
                                           store's result chain and
                                           clear
Tracking alone         metric              none                         10 mW       12 mW
=====================  ==================  ===========================  ==========  ==========

The capture banks are gated by bank (``rtl/capture_ctrl.sv``). The fill
bank's four macros run while a capture can fill them, and the replay
bank's four from ``search_take`` to ``search_release``. Within a bank one
column is written or read at a time, chosen by the sample index. The
metric macro has no clock gate and makes at most ``12 * LANES`` accesses
a pass, 60 at ``LANES = 5``, besides its clear and the window reads. The
tracking loop runs on the live sample stream and reads no macro. With
``CTRL.CAPTURE_EN`` and ``CTRL.SEARCH_EN`` set while tracking, the search
row applies.

The sign-off's power on the workload test is 173.8 mW at tt_025C_1v80
(whole sign-off of run R), itself an estimate. Of that, the sign-off
gives 120.6 mW to the nine macros, 70% of the figure: the 90 mW that it
adds for them at 10 mW each, and the clock-pin energy of their views,
13.8 pJ an edge on the bank macro and 9.6 pJ on the metric macro, which
comes to 4.1 mW and 2.9 mW for a macro whose two clock pins run at
75 MHz.

In the 90 MHz grade the sign-off's power on the same test is 203.3 mW
(sign-off of run U), also an estimate. It gives 142.7 mW to the nine
macros, 70% of the figure: the 9 x 12 = 108 mW that it adds for them, and
the same clock-pin energy, which comes to 13.8 pJ x 4 x 90 MHz = 5.0 mW
and 9.6 pJ x 4 x 90 MHz = 3.5 mW for a macro whose two clock pins run at
90 MHz. The block's supply current and IR drop in each grade are given in
section 3.2.

10.6 Characterized views
------------------------

Once characterized slow and fast views of the macros exist, the following
must be redone in this order:

1. ``scripts/make_macro_views.py``, changed to copy the characterized
   views in place of the scaled ones while it keeps the antenna LEF and
   the flow's copies.
2. The 10% macro derate in ``constraints/common.sdc``, which can return to
   the cells' 5%, because sign-off asks 10% only of instances that have a
   typical view alone.
3. The layout of both revisions from the clock tree on, because the timing
   repair after the tree and on the extracted wires reads the macro views.
4. ``scripts/sram_pin_slew.tcl`` and ``scripts/sram_pin_slew.py``, then the
   reason of the macro-pin exception and its comment in the constraints.
   If the new views set a slew limit that the cells meet, the exception is
   dropped.
5. The whole sign-off of both revisions.
6. The hand-off Liberty views of both revisions (``make handoff``,
   ``make eco-handoff``), whose SRAM arcs come from the macro views.
7. The figures of this section and of the design specification, sections 9
   and 15.

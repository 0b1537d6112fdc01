..  ===========================================================================
..  2026-12-22_clock_electrical.rst : clock skew, slew and port buffer runs
..  ===========================================================================

==============================================
Run record: clock skew, slew and port buffers
==============================================

1 Purpose
=========

The first whole sign-off (run record "first clock tree and routing") left
three misses: core_clk skew of 0.662 ns against 0.6 ns, 107 pins over the
0.75 ns slew limit at ss_100C_1v60, and 13 ports without a buffer. The runs
below took the RTL of commit ``d7e6025`` through the whole layout flow
each time, in about four minutes, and were judged by the project's clock
report and by ``signoff run --only slack,electrical``.

2 Runs
======

2.1 Unit regions (run A)
------------------------

Lanes, the tracking loop and the east-end units were placed in regions
along the band, and the copies of the lane clock gates were dropped. The
clock report gave 3.724 ns of insertion and 0.881 ns of skew. Grouping the
sinks by the trunk tap or gate that drives them showed the cause:

::

    TRUNK:clock_trunk_split_2_1_1_net_delay_1     291   3.685   3.707   3.724
    TRUNK:clock_trunk_split_2_2_1_net_delay_1     168   3.574   3.617   3.649
    TRUNK:clock_trunk_split_2_3_1                1591   2.842   2.954   2.974

Early taps had been delayed by a ``clkbuf_4`` placed ahead of their leaf
tree. Driving the tree's root net, one such cell added 0.4 to 1.3 ns, so
the balancing overshot its 2.94 ns target by up to 0.8 ns.

2.2 Unit regions with gate copies (run B)
-----------------------------------------

The earlier tree with lane gate copies on the new placement gave 3.576 ns
and 0.994 ns, so the copies were not taken back.

2.3 Delay-and-driver tap chains (run C)
---------------------------------------

Each early tap now gets delay cells that drive only the next cell and a
``clkbuf_16`` that drives the leaf tree, and each round measures the
buffer's and a delay cell's delay again. The taps landed within 0.17 ns of
the target, and the clock report passed at 3.269 ns and 0.562 ns.

In the same run every switching port got its own buffer, and a new stage
repairs slew, capacitance and setup on the slow corner's extracted wires.
Sign-off still failed two items:

::

    fail recovery/shift/ss_100C_1v60: -6.3664 ns (at least 0), core_rst_n to
         g_lane[0].u_lane.u_filter_i.line[4][3]$_DFFE_PP0P_/RESET_B
    fail slew/func/ss_100C_1v60: 89 pins over; worst load_slew48552/A 1.326 ns,
         g_lane[2].u_lane.square_i[14]$_DFF_P_/SCE 1.28 ns

The flow read the functional SDC, whose case analysis holds ``test_mode``
and ``scan_en`` at 0. The reset bypass of shift mode was therefore never
timed: the core reset synchronizer had been placed at the east end, 3 mm
from its pin, and the path ran east and back west through 40 buffers
(16.7 ns against the 10 ns bound). The nets of ``scan_en`` and of the
gated scan outputs were constant in the flow, so design repair left them.

2.4 Test ports free in the flow (run D)
---------------------------------------

The flow now lifts the case analysis from ``test_mode`` and ``scan_en``
after reading the SDC, so it times and repairs both modes together, and
the core reset synchronizer is placed in the middle lane. The band was
fixed at 247.26 um in the same run.

2.5 Antenna stage (run E)
-------------------------

The whole sign-off of run D from a clean checkout failed one antenna item
that the router's own check had passed:

::

    fail nets: 1 nets break an antenna rule: net35789 on met4 at
         g_bank[1].bank_a.u_sram/din0[21] (ratio 7777.87, at most 400.00)

The router reached this met4 SRAM pin from a met3 jog, and its checker
counted the driver's diffusion for the pin (292.70 against 2956.40), where
the sign-off check does not. Rerouting the net alone gave the same wire. A
diode placed beside the pin cleared it (243.55 against 3130.28), so a new
stage now checks the routed DEF with the sign-off's checker and adds such
diodes. In run E it flagged that one pin in its first round, added one
diode and found nothing in its second. Timing and the clock report were
unchanged.

3 Result
========

The figures of the runs are listed in the following table (clock
report on the routed slow-corner SPEF, sign-off slack and electrical on
the routed DEF).

==========  =========  ========  ==========  ==========  ============  =============
Run         Insertion  Skew      Setup       Hold        Slew misses   Port buffers
            (ns)       (ns)      (ns)        (ns)        (ss)          missing
==========  =========  ========  ==========  ==========  ============  =============
first       3.403      0.662     +0.483      +0.118      107           13
A           3.724      0.881     not run     not run     not run       0
B           3.576      0.994     not run     not run     not run       0
C           3.269      0.562     -6.366      +0.127      89            0
D           3.311      0.570     +0.218      +0.135      0             0
E           3.311      0.570     +0.218      +0.135      0             0
==========  =========  ========  ==========  ==========  ============  =============

Run D holds about 120 hold buffers, against about 3,400 in the first
layout, since axi_aclk and ddc_clk now reach their registers near
core_clk's mean arrival.

A trial with finer gate feed delays (``clkbuf_2`` steps of about 0.2 ns)
and lower global-route layer adjustments (0.3, 0.25, 0.05, 0.05) gave
0.617 ns of skew and was not taken. It cut the adjusted-capacity overflow
of global routing from 5,575 to 2,085 tracks.

4 Not checked
=============

Global routing in run D ends 5,575 tracks over the capacity reduced by the
layer adjustments, on 4,933 gcell edges, with free tracks on every edge.
Detailed routing closed with no DRC marker. The skew margin of run D is
30 ps, and the trial above showed that the balancing's result moves by
about that much from one placement to the next.

..  ===========================================================================
..  2026-12-23_spares.rst : spare cells and re-closure of the base
..  ===========================================================================

==================================================
Run record: spare cells and re-closure of the base
==================================================

1 Purpose
=========

Release 1.1 adds spare cells to the base for a later change in the metal
layers alone, and runs the met5 supply straps out to the east and west
edges of the die. The RTL stays at ``d7e6025`` and the outline at
3552.58 x 1185.92 um. The figures of release 1.0 (run K) were the bar for
every margin. This record gives the runs that led to run R, the layout of
release 1.1, with the cause found in each and the fix that followed. Every
trial was judged at global route or with the sign-off's timing and clock
checks alone before the next one was started.

2 Spares and global routing
===========================

Run L added 34 islands of 20 cells (section 10.1 of the design
specification), three in each lane. Its first global route ended 4,863
tracks over the adjusted capacity, and the route after repair 6,555, where
run K had 4,321 and 4,008. Run L0, the same flow without spares, gave
4,321 in its first route, the same as run K, so the straps at the outline
cost nothing and the islands cost 542 tracks. The overflow grew in every
lane, not around the islands alone.

Two causes were found. The lanes are the most crowded part of the band,
and a third island in each lane added pins where the first route was
already over. The route after repair is incremental: the nets of run L
that repair changed were routed around the old ones, and the router did
not reroute the nets around the congestion as it had done in run K
(``GRT-0752`` is absent from run L's log). Run M took two islands in each
lane and routed once more from scratch after the repair, which gave 3,923
tracks in the first route and 3,966 in the last. In runs Q and R the
second route from scratch ended at 8,672, far above the incremental one
at 4,014, so the flow now routes both ways and keeps the one with less
overflow (``flow/route_global.tcl``).

3 Clock tree
============

Run M's ``core_clk`` skew was 0.483 ns at the slow corner, against 0.346
in run K. The latest registers hung from the leaf tree of one tap, whose
mean arrival ended 0.133 ns past the target. The spares had moved the
taps' own arrivals (tap 2 from 2.808 to 2.991 ns), and the chains that
balance the taps come in coarse steps: a ``clkbuf_16`` of 0.28 ns ahead
of the tree and ``clkdlybuf4s15_2`` delay cells of 0.45 ns each. A tap
that needs 0.145 ns gets either nothing or 0.28 ns. The following chains
were tried:

- Run N: ``clkbuf_2`` delay cells (0.21 ns), skew 0.384 ns, insertion
  3.328 ns.
- Run O1: ``clkbuf_1`` delay cells, which measured 0.28 ns each, no finer
  than the buffer. Its global route ended at 7,796 tracks and it was not
  judged further.
- Run O2: counting an overshoot twice in the choice of a tap's chain. Its
  routed repair stopped on an illegal antenna diode placement (``DPL-0033``).
- Run Q: ``clkbuf_2`` delay cells behind a ``clkinv_4`` and ``clkinv_16``
  pair (0.21 ns) in place of the buffer. The taps ended 3.057 to 3.211 ns
  against a target of 3.136 ns, and the skew was 0.339, 0.255 and
  0.196 ns.

Run Q's chains were kept. The figures of run R at each corner are those
of section 4 below.

4 Setup slack
=============

Run M's sign-off setup slack was +0.204 ns, on in-lane filter paths that
the flow's repair left at its margin of zero. Run N repaired with 0.45 ns
of setup margin and 0.20 ns of hold margin, and gave +1.032 and
+0.163 ns. In run Q1 the worst path was the shift-mode reset bypass from
``core_rst_n`` to the clears of lane 0, at +0.407 ns, which the flow's own
extraction read as +0.472 ns. Run R repairs on the routed wires with
0.55 ns in hand, which gave +0.508 ns on the same path.

5 Overflow
==========

Run R ends 4,014 tracks over the adjusted capacity, 6 more than run K,
with free tracks on every edge and no marker after detailed routing. The
figure moved by hundreds of tracks with every change of the clock tree
or of the repair (3,810 to 8,672 over runs M to S2), and the attempts
below that also held the clock and timing figures did not bring it under
4,008:

- two islands in each lane in place of three (run M, from 6,555 to
  3,966 tracks, before the clock was mended)
- a second global route from scratch after repair, and then the better of
  the two routes (run R, 4,014)
- less repair at global route, with the hold margin of release 1.0 there
  (run S1, 4,279) or a setup margin of 0.30 ns there (run S2, 4,096)

An empty incremental pass after the kept route (run S3) made 12,521 of
it and was dropped. The overflow target stays open with run R's figure.

6 Results
=========

The figures of release 1.0 (run K) and release 1.1 (run R) are listed in
the following table. The sign-off figures of run R come from the record
run of release 1.1, the clock figures from ``make clock-report``, and the
overflow from the flow's log.

======================================  ======================  ======================
Figure                                  Release 1.0 (run K)     Release 1.1 (run R)
======================================  ======================  ======================
Sign-off setup slack (ns)               +0.420                  +0.508
Sign-off hold slack (ns)                +0.140                  +0.174
core_clk insertion, slow/typ/fast (ns)  3.277, 1.844, 1.240     3.209, 1.817, 1.234
core_clk skew, slow/typ/fast (ns)       0.346, 0.276, 0.209     0.306, 0.233, 0.182
Global-route overflow (tracks)          4,008                   4,014
Router markers                          0                       0
Slew, capacitance, fanout               clean                   clean
Spare cells                             none                    580 in 29 islands
Scan flops                              8,481                   8,626
======================================  ======================  ======================

7 Runs not carried on
=====================

Runs L1, L0 and S3 stopped at global route by design. Run O1 reached GDS
but was not judged, as its global route ended 7,796 tracks over. Run O2 failed in the routed repair, where the detailed
placement check found antenna diodes placed illegally, and run Q2 (a
``clkinv_8`` in the tap pair) failed sign-off's electrical check on an
antenna repeater at 0.812 ns of slew. Neither fault appeared in run R,
but nothing in the flow prevents them, so a later change can meet them
again.

..  ===========================================================================
..  2026-12-23_lock_misses_all.rst : lock miss change in every layer
..  ===========================================================================

=================================================
Run record: lock miss change in every layer
=================================================

1 Purpose
=========

Release 1.2 made the ``HOLDOFF.LOCK_MISSES`` change (design specification,
sections 5.4 and 13) in the metal layers alone, and both of its levels
stay open on the electrical check. Release 1.3 makes the same change with
new cells in free sites, on both routed databases of release 1.1 (run R),
as the levels ``acq_misses_all`` and ``acq_eco_misses_all``. The stage
``eco/misses_all/change.tcl`` (section 13.4 of the specification) adds
the cells, routes the changed nets with every other wire held, and
``eco/misses/finish.tcl`` reads the result back and extracts it. The flow's
figures below come from the final databases with the flow's extraction,
and the sign-off figures from ``signoff run`` of
``signoff/acq_misses_all.toml`` and ``signoff/acq_eco_misses_all.toml``.
Runs W1 to W5 were made on the base, and run W on both revisions.

2 What failed on the way
========================

The new cells stand in former fill sites, under the held wiring of
release 1.1. In run W1 the legalizer alone placed them, and the router
stopped with DRT-0073 ("no access point") on 69 pins of new cells, because
held li1 and met1 wires covered them. From run W2 on, a new cell moves to
the nearest free place where every one of its pins keeps a point clear of
held li1 and met1 shapes and vias by 0.27 um. That left 24 markers (18
shorts and 6 spacing faults), each between a held wire and a new cell's
obstruction or a changed net, mostly over the flops' met1. In run W3 the
held nets whose li1 or met1 wiring lay within 0.14 um of a new cell's pin
or obstruction gave way and were routed again, 193 of them, and the route
had no marker.

Three faults of run W3 were found after the route. The tie nets of the
islands with new cells were not in the list of changed nets, so the
extraction stopped on 23 opens (RCX-0570). The new cells and their output
nets had the same names, which the netlist reader of sign-off refused
("Cannot add cell ``misses_Db_c`` because a signal with the same name was
already created"), so the nets now end in ``_net``. One net
(``misses_M0``, 60.9 um from its first place after legalizing) reached 0.77
ns of slew at the slow corner against 0.75, since its route detoured round
the held wiring. The repair margins were raised from 20% of the slew limit
and 10% of the capacitance limit to 35% and 20%, and the flow's extraction
then showed no slew or capacitance fault.

The review of run W3 (design review, section 5) found five clock nets that
had given way without gaining a flop, one of them a ``ddc_clk`` leaf, and
new flops on leaves up to 104 um away, because leaves were handed out in
name order at three flops a leaf. In run W4 only shapes on the same layer
count, within 0.17 um, a new cell keeps clear of held clock wires, and
leaves go by the distance to their nearest sink, the nearest flops first.
The nets that gave way fell to 28, but one short was left between a net
of the ``LOCK_MISSES`` register and its repair buffer's output on met1, at
(3,230.7, 507.7) um, in every route round (seeds 0, 1 and 2). The buffer
was a ``buf_1``. With ``buf_1`` and ``clkbuf_1`` barred from the repair
(run W5), a ``clkbuf_1`` was not used but the same net pair shorted at the
same place, so the bar was dropped. The held nets with wiring in a box of
8 by 5 um round that place now give way as well (clock nets excepted), and
run W routed with no marker at seed 0. Without the box the same stage left
5, 5 and 3 markers in the three rounds. With at most three new flops on a
leaf, 20 of 37 flops missed their nearest leaf, so the limit is eight.

3 Runs
======

The runs are listed in the following table. WNS and hold are the flow's
report on the final database, nets those that the stage routed, and DRC
the router's markers after the last round.

======  ======  ========  =======  ======  ======  ========  ====  ===
Run     Start   Commit    Stage    WNS     Hold    Sign-off  Nets  DRC
                          reached  (ns)    (ns)    setup
======  ======  ========  =======  ======  ======  ========  ====  ===
W1      R base  --        route    --      --      --        --    --
W2      R base  --        route    --      --      --        215   24
W3      R base  --        GDS      +0.195  +0.174  +0.387    449   0
W3 ECO  R ECO   --        GDS      +0.196  +0.174  +0.389    449   0
W4      R base  --        route    --      --      --        268   1
W5      R base  --        route    --      --      --        268   1
W base  R base  d25a4c0   GDS      +0.170  +0.174  +0.358    295   0
W ECO   R ECO   d25a4c0   GDS      +0.169  +0.174  +0.369    296   0
======  ======  ========  =======  ======  ======  ========  ====  ===

Runs W1 to W5 ran on versions of the stage that were not committed. The
sign-off setup of run W3 comes from a whole sign-off of that layout, which
passed every check but the record. Run W on both revisions is the layout of
release 1.3, and its sign-off column comes from the whole sign-off of the
record run. Two runs of the stage on the base, with 8 and 7 threads for
the session and the router's pinned 8, wrote the same routed DEF.

4 The change in figures
=======================

The cells that the stage adds to either revision are listed in the
following table by kind and place. The detectors' logic stands beside the
carrier and timing lock detectors, and the register's beside the register
file. The tie cells are one ``conb_1`` for each detector.

=========  =========  ========  ===========  =====================  ======  =====
Cell       Detectors  Register  New islands  East and corner        Repair  Total
                                             islands
=========  =========  ========  ===========  =====================  ======  =====
sdfrtp_1   18         4         9                                           31
sdfxtp_1                        3                                           3
sedfxtp_1                       3                                           3
mux2_1     9          8         6                                           23
xor2_1     12                   6                                           18
nand2_1    14                   6                                           20
nor2_1     3          1         6                                           10
nor2_2     3          1                                                     4
a21oi_1    8                    3                                           11
o21ai_1    7                    3                                           10
o21ai_2    1                                                                1
inv_1      12         2         6                                           20
buf_2      4          4         6                                           14
buf_4                           3            16                             19
buf_8                           3            16                             19
buf_1                                                               5       5
conb_1     2                    3                                           5
Total      93         20        66           32                     5       216
=========  =========  ========  ===========  =====================  ======  =====

The 111 cells of the change are the gate list of the metal-only change
without its six repeaters. Repair gave four ``nor2_1`` and one
``o21ai_1`` of them a drive of 2 and put five ``buf_1`` on the changed
nets. No release 1.1 cell was moved, resized or removed, and no changed
net that a release 1.1 cell drives called for more drive (the stage's
``drivers_before_repair.rpt``). 422 fill cells gave way in each revision,
and 233 new ones fill the gaps beside the new cells.

The new flops (22 of the change and 15 spares) join ten core_clk leaves,
each within 16.4 um of a sink of its leaf, and the chains as listed in
the following table. Chains 6 and 7 (axi_aclk and ddc_clk) are unchanged.

=====  ==============  ==============
Chain  Release 1.1     Release 1.3
=====  ==============  ==============
0      1,390           1,398
1      1,391           1,420
2      1,391           1,391
3      1,390           1,390
4      1,391           1,391
5      1,391           1,391
=====  ==============  ==============

The stage routed 295 nets on the base and 296 on the ECO revision, and
sign-off counts 294 and 295 as rerouted. They are the new nets, the nets
that gained or lost a pin (the ten clock leaves that took new flops among
them), the tie nets that gained a pin, and 58 and 59 held nets that gave
way. No other clock net and no met5 or via4 shape changed. The GDS
comparison (``make misses-all-checks``) finds every change below li1
inside the added cells, and the top's wiring changed on the layers listed
in the following table (shapes added and removed, base revision).

=========  =======  =======
Layer      Added    Removed
=========  =======  =======
li1        793      187
mcon       793      187
met1       4,893    3,061
via        1,668    1,152
met2       4,671    3,109
via2       910      542
met3       2,824    1,720
via3       657      326
met4       1,082    553
=========  =======  =======

The ECO revision is within 4% of these counts on every layer. The layers
below li1 changed only inside the 216 added cells and the 422 fill cells
that gave way.

5 Timing, slew and clock
========================

The worst setup path at sign-off runs from the AXI read address
(``read_address_q[5]``) through the new read multiplexer
``misses_read_d17`` to ``read_data_q[17]``, the ``HOLDOFF`` read of section
13.1, with +0.358 ns on the base and +0.369 ns on the ECO revision, against
+0.508 and +0.510 ns in release 1.1 and +0.308 and +0.276 ns in release
1.2. The flow's worst setup of the change's own paths is
+0.170 ns (base) and +0.169 ns (ECO) with the flow's extraction. Hold is
+0.174 ns at every level. Slew, capacitance and fanout pass at every
corner. core_clk insertion and skew, each corner reported in a session of
its own, are within 6 ps of release 1.1 (``make misses-all-checks``).

6 Not done or still open
========================

- The final databases carry no dont_touch, because the finish step builds
  them from the DEF (review finding A7). A later change on them must set
  it again on the clock cells and spares.
- The strong buffers stand up to about 60 um from their island's tie
  cell, new cells up to about 95 um from the mean place of what they
  connect to, and some new flops take their reset inside the reset buffer
  tree (review findings A9, A10 and A14). Sign-off passes, but no check
  bounds them.
- The stage does not check chain insertions against hold buffers or the
  chain heads, and the chains are no longer balanced (A3, A16). Sign-off's
  shift-mode hold and the scan flush pass.
- The 58 and 59 nets that give way are rerouted in full, some of them
  across 1 mm of the band (``runs/lock_misses_all.png``).

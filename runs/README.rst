..  ===========================================================================
..  README.rst : table of the layout runs and index of run records
..  ===========================================================================

=====================
Runs
=====================

1 Layout runs
=============

Each layout run of the frozen RTL (commit ``d7e6025``) is listed in the
following table, failed ones too. WNS, TNS and hold are the flow's own
report on the final database (slow corner for setup, fast for hold,
extracted wires), and the sign-off columns are from ``signoff run`` where
it was run. Overflow is that of global routing against the capacity less
the layer adjustments; against the real tracks every run had none. DRC is
the router's marker count after detailed routing. Area is the standard-cell
area without fill and taps. A dash marks a figure that was not kept.

=========  ========  =======  ======  =====  ======  =========  =========  ========  ===  ========
Run        Flow      Stage    WNS     TNS    Hold    Sign-off   Sign-off   Overflow  DRC  Area
           commit    reached  (ns)    (ns)   (ns)    setup      hold                      (um2)
=========  ========  =======  ======  =====  ======  =========  =========  ========  ===  ========
first      08e09bb   GDS      +0.985  0      +0.119  +0.483     +0.118     469       0    602,693
A          0856700*  GDS      +0.591  0      +0.139  --         --         --        0    --
B          0856700*  GDS      +0.509  0      +0.113  --         --         --        0    --
C          0856700*  GDS      +0.820  0      +0.115  -6.366     +0.127     --        0    597,282
D          0856700   GDS      +0.058  0      +0.140  +0.218     +0.135     6,152     0    595,744
E          6ecee66   GDS      +0.058  0      +0.140  +0.218     +0.135     6,152     0    595,959
trial      6ecee66*  GDS      +0.147  0      +0.142  --         --         2,085     0    --
no hooks   3a1cd75   GDS      +0.174  0      +0.141  --         --         --        0    601,243
ECO        9e556ca   GDS      +0.058  0      +0.140  +0.218     +0.135     --        0    595,959
P1 to A3   9cd3226*  route    --      --     --      --         --         2,906 to  --   --
                                                                           13,383
F          9cd3226*  GDS      +0.026  0      +0.122  +0.522     +0.128     4,729     0    --
G          9cd3226*  GDS      --      --     --      --         --         --        --   --
I1         9cd3226*  GDS      +0.384  0      +0.121  --         --         --        --   --
H          9cd3226*  GDS      +0.389  0      +0.122  +0.535     +0.129     3,912     0    --
J          9cd3226*  GDS      +0.054  0      +0.153  +0.154     +0.145     3,372     0    --
K          4cafd5c   GDS      +0.076  0      +0.152  +0.420     +0.140     4,008     0    599,284
R3         4cafd5c*  GDS      --      --     --      --         --         4,291     --   --
L          36300da*  GDS      +0.224  0      +0.145  --         --         6,555     0    611,227
L1         36300da*  route    --      --     --      --         --         4,496     --   --
L0         36300da*  route    --      --     --      --         --         3,930     --   --
M          36300da*  GDS      +0.051  0      +0.120  +0.204     +0.124     3,966     0    601,946
N          36300da*  GDS      +0.833  0      +0.174  +1.032     +0.163     3,972     0    612,934
N2         36300da*  GDS      +0.498  0      +0.141  +0.655     +0.145     4,019     0    608,063
O1         36300da*  GDS      +1.118  0      +0.163  --         --         7,796     --   615,047
O2         36300da*  repair   --      --     --      --         --         4,924     --   --
Q          36300da*  GDS      +0.471  0      +0.176  +0.547     +0.176     8,672     0    619,009
Q1         36300da*  GDS      +0.472  0      +0.174  +0.407     +0.174     4,014     0    619,190
Q2         36300da*  GDS      +0.603  0      +0.164  +0.757     +0.175     3,989     0    613,294
R          d4f032d   GDS      +0.574  0      +0.174  +0.508     +0.174     4,014     0    619,098
S1         d4f032d*  GDS      +0.654  0      +0.119  --         --         4,279     --   618,637
S2         d4f032d*  GDS      +0.566  0      +0.173  --         --         4,096     --   616,938
S3         d4f032d*  route    --      --     --      --         --         4,014     --   --
=========  ========  =======  ======  =====  ======  =========  =========  ========  ===  ========

A star marks a run made from that commit's flow with the changes that its
record describes, before they were committed. The overflow is that of the
last global-route pass, after the repair (run E's first pass was 5,575
tracks, the figure that earlier records give). Runs P1 to R3 are described
in the record "routing overflow and clock-skew margin", where the sign-off
columns of runs F, H and J come from the slack check alone. Run K was the
layout of release 1.0. Runs A to E and the trial are
described in the record "clock skew, slew and port buffers". The run
without hooks is the routed repair's plain round (``tools/README.rst``).
Run E passed the whole sign-off from a clean checkout. The ECO run is the
ECO revision on run E's database, routed incrementally. Runs L to S3 add
the spare cells and the straps at the outline and are described in the
record "spare cells and re-closure of the base". Their area is the flow's
own figure of standard-cell area without fill and taps, which counts
repair and clock cells as the sign-off's does. Run R is the layout of
record of release 1.1, and the sign-off columns of runs M to R come from
the slack check alone, except for run R, whose figures the whole sign-off
repeated.

1.1 Metal-only runs of release 1.2
----------------------------------

The runs of the lock miss change start from run R's routed databases and
change only the metal layers (record "lock miss change in spare cells,
metal only"). They are listed in the following table. WNS and hold are the
flow's report on the final database, slew nets those over 0.75 ns at the
slow corner in the flow's extraction, and DRC the router's markers.

======  ======  ========  =======  =======  ======  ========  ====  ========  ===
Run     Start   Commit    Stage    WNS      Hold    Sign-off  Slew  Nets      DRC
                          reached  (ns)     (ns)    setup     nets  rerouted
======  ======  ========  =======  =======  ======  ========  ====  ========  ===
V1      R base  --        routed   -18.866  --      --        --    --        --
V2      R base  --        routed   -0.993   --      --        34    --        --
V base  R base  82c54cf   GDS      +0.140   +0.174  +0.308    37    172       0
V ECO   R ECO   82c54cf   GDS      +0.139   +0.174  +0.276    --    172       0
======  ======  ========  =======  =======  ======  ========  ====  ========  ===

Runs V1 and V2 ran on versions of the stage and its mapping table that
were not committed, so they have no commit. The
slew nets of run V ECO were not counted in the flow's extraction; sign-off
found 164 pins over on 39 nets at the slow corner on both revisions. Runs
V base and V ECO are the layouts of ``acq_misses`` and ``acq_eco_misses``
in release 1.2, and their sign-off column comes from the whole sign-off of
the record run.

1.2 All-layer runs of release 1.3
---------------------------------

The runs of the all-layer lock miss change start from run R's routed
databases and add new cells in free sites (record "lock miss change in
every layer"). They are listed in the following table. WNS and hold are
the flow's report on the final database, nets those that the stage
routed, and DRC the router's markers after its last round.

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

Runs W1 to W5 ran on versions of the stage that were not committed, and
W1 stopped in the router on pins without an access point. Runs W base and
W ECO are the layouts of ``acq_misses_all`` and ``acq_eco_misses_all`` in
release 1.3.

1.3 Runs of the 90 MHz grade
----------------------------

The runs of the 90 MHz grade take release 1.1's RTL from synthesis at
11.111 ns to GDS on the 75 MHz grade's outline (record "layout of the
90 MHz grade"). They are listed in the following table. Placed is the
slack before the clock tree, and setup and hold are the flow's report on
the final database.

======  ========  =======  ======  ======  ======  ========  ========  ===  ========
Run     Commit    Stage    Placed  WNS     Hold    Sign-off  Overflow  DRC  Area
                  reached  (ns)    (ns)    (ns)    setup                    (um2)
======  ========  =======  ======  ======  ======  ========  ========  ===  ========
T1      f42a442   GDS      +0.110  +0.590  +0.147  +0.71     3,545     0    617,332
T2      702b500   GDS      +0.208  +0.583  +0.142  --        4,015     0    617,547
T       342364c   GDS      +0.208  +0.583  +0.142  +0.717    4,015     0    617,691
U1      6f0a5d0*  route    +0.208  --      --      --        5,693     --   --
U       6f0a5d0   GDS      +0.208  +0.603  +0.168  +0.725    4,196     0    619,528
X1      0362a29*  route    --      --      --      --        4,868     --   --
X2      0362a29*  route    --      --      --      --        4,818     --   --
X3      0362a29*  route    +0.174  --      --      --        1,720     --   --
X4      0362a29*  route    --      --      --      --        --        --   --
X5      0362a29*  route    --      --      --      --        --        --   --
X6      36202b5   GDS      -0.178  +0.595  +0.160  +0.681    2,652     0    627,024
X7      36202b5*  GDS      -0.178  +0.586  +0.154  --        2,245     0    623,601
X       c05b6bb   GDS      -0.178  +0.634  +0.154  +0.746    3,382     0    627,593
======  ========  =======  ======  ======  ======  ========  ========  ===  ========

Run T1 left the west pins to the pin placer, and run T2 broke sign-off's
slew limit on one SRAM address pin. Run T was the layout of the record
run of release 1.4, and its sign-off column comes from that run. Runs U1
and U aim the clock trees at a sharper slew, U1 on the south-east
corner's tree alone, which stopped at the global-route bound, and U on
every tree (record "bench cases, clock tree and correlation of the 90 MHz
grade"). Run U is the layout of ``acq_fast`` and ``acq_fast_eco`` in
release 1.4, and its sign-off column comes from the sign-off that renewed
its record, which the record and release runs of release 1.4 repeated.

Runs X1 to X7 and X lay out the grade's design with gated macro clocks
(record "power recovery of the 90 MHz grade"); a star marks a working tree
with changes beyond that commit. X1 and X2 stopped at the global-route
bound, X3 to X5 were judged at global route or at the clock-tree stage,
X6 failed sign-off's electrical check on two sample-port wires, and X7's
sign-off was stopped after that check failed on seven port-1 address
pins. Their
placed slack is before the clock tree and its repair. Run X passed every
sign-off check of both revisions but the record, which holds run U's
figures, and ``build/fast`` rebuilds it byte for byte.

2 Run records
=============

The records are listed in the following table, oldest first.
``signoff.csv`` holds the figures of the last recorded whole sign-off,
written by ``make signoff SIGNOFF_FLAGS=--record`` for the six levels of
the 75 MHz grade and by ``signoff run ... --record`` on run U for
``acq_fast`` and ``acq_fast_eco``, whose rows their record run from a
clean checkout repeated byte for byte, and
``layout.png`` is the routed layout of run R. ``congestion.png``,
``congestion_run_k.png`` and ``congestion_run_e.png`` draw the gcell edges
over the adjusted capacity after global routing of runs R, K and E, over
the macros (blue) and the unit regions (green), from yellow (one track
over) to red (eight or more). ``lock_misses.png``, written by ``make misses-picture`` (``scripts/draw_misses.py``), draws the
east part of run V's base: the wiring of the 172 nets that the lock miss
change rerouted (met1 blue, met2 red, met3 green, met4 orange), the 117
spares it uses (black) and the free spares (grey), over the macros.
``lock_misses_all.png``, written by ``make misses-all-picture``, draws the
same part of run W's base: the wiring of the 294 nets that the all-layer
change rerouted, the 216 cells it added (logic black, spares violet) and
the other spares (grey). ``layout_fast.png``, written by ``make
fast-routed-picture``, is the routed layout of run U, the 90 MHz grade,
and ``layout_fast_x.png`` that of run X.

=====================================  ====================================================
Record                                 Decision
=====================================  ====================================================
2026-12-22_synthesis_lanes.rst         LANES = 5 from synthesized counts at 4, 5 and 6 lanes
2026-12-22_route_first.rst             own core_clk trunk; first routed database, GDS and
                                       whole sign-off (skew, slew, port buffers missed)
2026-12-22_clock_electrical.rst        unit regions, tap chains, port buffers, repair on
                                       extracted wires, free test ports, antenna stage
2026-12-22_signoff_clean.rst           whole sign-off from a clean checkout: SIGNOFF PASS
2026-12-22_eco.rst                     ECO revision: east-edge symbols, 15 instances moved
                                       (12 drivers also resized on run K)
2026-12-22_closure.rst                 inverter leaf trees and per-destination registers
                                       (run K); overflow and measured adjustments
2026-12-22_release_1_0.rst             whole sign-off of run K from clean checkouts,
                                       record and release bars: SIGNOFF PASS
2026-12-23_spares.rst                  spare islands, tap chains of finer steps, routed
                                       repair margin, kept better global route (run R);
                                       overflow 6 tracks over run K
2026-12-23_release_1_1.rst             whole sign-off of run R from clean checkouts and
                                       the hand-off checks of both revisions
2026-12-23_lock_misses.rst             lock miss change on spares in metal alone, both
                                       revisions (runs V1, V2, V); slew open
2026-12-23_release_1_2.rst             whole sign-off of all four levels from clean
                                       checkouts, record and release bars
2026-12-23_lock_misses_all.rst         lock miss change in every layer with new cells,
                                       both revisions (runs W1 to W5, W); signed off
2026-12-23_release_1_3.rst             whole sign-off of all six levels from clean
                                       checkouts, record and release bars
2026-12-23_fast_grade.rst              layout of the 90 MHz grade (runs T1, T2, T); bench
                                       fault at 11.111 ns open
2026-12-24_record_1_4.rst              record run of all eight levels from a clean
                                       checkout; no release run
2026-12-24_grade_closure.rst           case files at both clock ratios, clock trees
                                       aimed at 0.14 ns (runs U1, U), global-route
                                       bound, flow against sign-off
2026-12-24_release_1_4.rst             record run of the 90 MHz grade and release run
                                       of all eight levels from a clean checkout
2026-12-24_power_recovery.rst          power of run U by unit; macro clocks gated by
                                       access; datapath gates dropped (runs X1 to X7,
                                       X); 169.73 mW, signed off but for the record
=====================================  ====================================================

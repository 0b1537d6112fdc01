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
=========  ========  =======  ======  =====  ======  =========  =========  ========  ===  ========

A star marks a run made from that commit's flow with the changes that its
record describes, before they were committed. The overflow is that of the
last global-route pass, after the repair (run E's first pass was 5,575
tracks, the figure that earlier records give). Runs P1 to R3 are described
in the record "routing overflow and clock-skew margin", where the sign-off
columns of runs F, H and J come from the slack check alone. Run K is the
layout of record. Runs A to E and the trial are
described in the record "clock skew, slew and port buffers". The run
without hooks is the routed repair's plain round (``tools/README.rst``).
Run E passed the whole sign-off from a clean checkout. The ECO run is the
ECO revision on run E's database, routed incrementally.

2 Run records
=============

The records are listed in the following table, oldest first.
``signoff.csv`` holds the figures of the last recorded whole sign-off,
written by ``make signoff SIGNOFF_FLAGS=--record`` for both revisions, and
``layout.png`` is the routed layout of run K. ``congestion.png`` and
``congestion_run_e.png`` draw the gcell edges over the adjusted capacity
after global routing of runs K and E, over the macros (blue) and the unit
regions (green), from yellow (one track over) to red (eight or more).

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
=====================================  ====================================================

..  ===========================================================================
..  2026-12-23_release_1_1.rst : whole sign-off of run R and release 1.1
..  ===========================================================================

==========================================
Run record: whole sign-off and release 1.1
==========================================

1 Purpose
=========

Run R (run record "spare cells and re-closure of the base") is the layout
of record of release 1.1. ``make signoff`` was run on it from clean clones
of the repository beside the locked files, with eight threads, first to
write ``runs/signoff.csv`` for both revisions and then with the release
bars (``signoff run --release``), which compare every figure with that
file and allow nothing open. Each run synthesizes the frozen RTL, builds
both revisions to GDS, runs the whole sign-off of ``signoff/acq.toml`` and
``signoff/acq_eco.toml`` in both modes and at the three corners, and then
the project's own checks, those of the hand-off views included.

2 Runs
======

The runs are listed in the following table.

==========  ======================  ==========================================
Commit      Flags                   Verdict
==========  ======================  ==========================================
f5ec549     ``--record``            SIGNOFF PASS acq (29 passed) and acq_eco
                                    (30 passed), own checks passed
ddaad01     ``--release``           SIGNOFF PASS acq (30 passed) and acq_eco
                                    (31 passed), lock, goals and record
                                    compared; own checks passed
==========  ======================  ==========================================

The record run was made in a clone of f5ec549 beside the locked files, so
its lock check compared them, and it took 51 minutes from the clone to the
last own check. Its ``runs/signoff.csv`` was committed in ``ddaad01``,
and the release run on that commit, also in a clone beside the locked
files, took 51 minutes as well. Its figures equalled the record's for both
revisions, and every own check passed again. Release 1.1 is commit
``ddaad01``. CI (``.ci/run`` from a clean clone with an empty home
folder) passed on it in 7 minutes.

3 Result
========

The figures of the record run are listed in the following table beside
those of release 1.0. Setup is read at ss_100C_1v60 and hold at
ff_n40C_1v95, over both modes. The clock figures are the project's clock
report at each corner.

==============================  ========================  ========================
Figure                          Release 1.0 (run K)       Release 1.1 (run R)
==============================  ========================  ========================
Setup slack                     +0.420 ns                 +0.508 ns (base),
                                                          +0.510 ns (ECO)
Hold slack                      +0.140 ns                 +0.174 ns (base and
                                                          ECO)
Port skew, core_clk             0.252 ns                  0.186 ns
core_clk insertion              3.277, 1.844, 1.240 ns    3.209, 1.817, 1.234 ns
core_clk skew                   0.346, 0.276, 0.209 ns    0.306, 0.233, 0.182 ns
ECO clock tree                  +0 ps                     +0 ps at every corner
ECO changes                     22 moved, 12 resized      21 moved, 12 resized,
                                                          31 added (0.13%)
Global-route overflow           4,008 tracks              4,014 tracks (open)
Router markers                  0                         0
Slew, capacitance, fanout       no pin over, 160 SRAM     no pin over, 80 SRAM
                                pins excepted             pins excepted
DRC, LVS, antennas              clean                     clean
Static IR drop, sign-off        0.066%, straps fed over   0.741%, straps fed at
                                their length              both ends (estimate)
Static IR drop, layout tool     not run                   1.27% VDD, 1.25% VSS,
                                                          fed at both ends
                                                          (estimate)
Power, workload                 172.6 mW                  173.8 mW, 120.6 mW in
                                                          the macros (estimate)
Cell area                       599,284 um2               619,340 um2 (base)
Spare cells                     none                      580 in 29 islands
Die area                        4,213,076 um2             4,213,076 um2
Coverage                        99.33%, 99.18%            99.33%, 99.18%
Mutants                         30 of 30, 19 of 20        30 of 30, 19 of 20
Scan flush                      8 chains, 8,481 flops     8 chains, 8,626 flops
==============================  ========================  ========================

4 Hand-off checks
=================

The own checks of the hand-off views ran after both sign-offs of the
record run, on the layouts that the run had just built, with the results listed in the
following table. Each check's bad case ran first and failed as it must.

==============================  ==============================================
Check                           Result, both revisions
==============================  ==============================================
``abstract-check``              170 pins and 423 shapes equal to the DEF,
                                85 straps to the outline, ``SYMMETRY Y``
``liberty-check``               861 arcs within 15 ps, worst +8.7 ps
                                (``ddc_q[6]`` setup, slow)
``handoff-timing``              equal within 0.004 ps with the reconvergence
                                credit off; with it on, less only by each
                                output path's credit (up to 344.9 ps)
``ir-feed``                     1.27% on VDD, 1.25% on VSS, the chip keeps
                                1.73% and 1.75%
``spare-list``                  580 spares, every island's kit, ties, clock
                                leaf and chain
==============================  ==============================================

5 Release 1.1
=============

Release 1.1 contains what release 1.0 did, and the spare cells of the
base, the straps at the outline, the plain hand-off SDC and SRAM views,
and the checks of the abstract, the Liberty views, the hand-off SDC and
the spares. It does not contain characterized corner views of the SRAM
macros, a layout under release 1.0's overflow of 4,008 tracks, drivers
that meet the SRAM views' address slew limit at the slow corner, a
simulation with annotated delays, or a chip-level check of a mirrored
instance.

The sign-off's gate simulation ran every bench run on the synthesized and
on the final netlist, at zero delay, from three random starts and from
all ones. Its logs of core_reset and ddc_reset on the final netlist of
the record run print the link-up lines, for example::

    core_reset: link-up after a core reset alone, first sample taken at ddc_clk edge 11 after the release, 107 samples taken
    ddc_reset: link-up after a DDC reset of 4 cycles, first sample taken at ddc_clk edge 7 after the release, 51 samples taken

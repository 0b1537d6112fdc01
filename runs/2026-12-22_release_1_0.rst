..  ===========================================================================
..  2026-12-22_release_1_0.rst : whole sign-off of run K and release 1.0
..  ===========================================================================

==========================================
Run record: whole sign-off and release 1.0
==========================================

1 Purpose
=========

Run K (run record "routing overflow and clock-skew margin") replaced
run E as the layout of record. ``make signoff`` was run on it from clean
clones of the repository, with eight threads, first to write
``runs/signoff.csv`` for both revisions and then with the release bars
(``signoff run --release``), which compare every figure with that file
and allow nothing open. Each run synthesizes the frozen RTL, builds both
revisions to GDS, runs the whole sign-off of ``signoff/acq.toml`` and
``signoff/acq_eco.toml`` in both modes and at the three corners, and then
the project's own checks.

2 Runs
======

The runs are listed in the following table.

==========  ======================  ==========================================
Commit      Flags                   Verdict
==========  ======================  ==========================================
de4502d     ``--record``            SIGNOFF PASS acq (28 passed); SIGNOFF FAIL
                                    acq_eco, electrical (two pins 18 ps over
                                    the slew limit)
ee3b04e     ``--record --release``  SIGNOFF ERROR, the flags may not be
                                    combined
ee3b04e     ``--record``            SIGNOFF PASS acq (29 passed) and acq_eco
                                    (30 passed), own checks passed
67ed7d6     ``--release``           SIGNOFF PASS acq (30 passed) and acq_eco
                                    (31 passed), lock, goals and record
                                    compared; own checks passed
==========  ======================  ==========================================

The first run was made in a clone away from the locked files, so its lock
check was not applicable. Its ECO revision failed on the net from
``load_slew35468`` (``buf_2``) to the moved port buffer ``output33630``,
526 um long on run K against 330 um on run E, at 0.768 ns against
0.75 ns. The flow's own extraction read 0.74 ns, so the routed repair
left it. ``eco/eco.tcl`` now gives each buffer that drives a moved port
buffer from 400 um or more a ``buf_6`` (12 resized), and the ECO
revision's electrical, frozen, slack and clocks checks then passed. The
sign-off refuses ``--record`` with ``--release``, because a release
compares its figures with the record, so the record was written first, in
a clone of ee3b04e beside the locked files, which took 42 minutes, and
the release run followed on the commit that holds that record. It took
46 minutes from the clone to the last own check, and its figures lay
within the record's 2% for both revisions. Release 1.0 is commit
``67ed7d6``.

3 Result
========

The figures of the release run are listed in the following table. Setup
is read at ss_100C_1v60 and hold at ff_n40C_1v95, over both modes. The
clock figures are the project's clock report at each corner.

==============================  ================================================
Figure                          Value
==============================  ================================================
Setup slack                     +0.420 ns (base and ECO)
Hold slack                      +0.140 ns (base and ECO)
Port skew, core_clk             0.252 ns (at most 0.5)
core_clk insertion              3.277, 1.844 and 1.240 ns at slow, typical and
                                fast (at most 3.5)
core_clk skew                   0.346, 0.276 and 0.209 ns (at most 0.6)
ECO clock tree                  +0 ps of insertion and skew at every corner
ECO changes                     22 moved, 12 resized, none added or removed
Slew, capacitance, fanout       no pin over, 160 SRAM address pins excepted
DRC, LVS, antennas              clean
Static IR drop                  0.066% (estimate)
Power, workload                 172.6 mW, 120.6 mW in the macros (estimate)
Cell area                       599,284 um2 (base), 599,344 um2 (ECO)
Die area                        4,213,076 um2 (goal 4,200,000 to 4,214,000)
Coverage                        99.33% lines, 99.18% branches
Mutants                         30 of 30, control 19 of 20 (104 survives)
Scan flush                      8 chains, 8,481 flops
==============================  ================================================

4 Release 1.0
=============

Release 1.0 contains the following:

- the frozen RTL (commit ``d7e6025``), its specification, interface
  specification, integration notes and verification plan;
- the self-checking testbench with its cases, the reference model, and
  the proof of mutant 104 (``make prove-mutant-104``, outside CI);
- synthesis, layout and ECO scripts that build both revisions from an
  empty ``build/`` with ``make signoff``, which also writes the hand-off
  views of both revisions (GDS, LEF, Liberty per corner, netlist, DEF,
  SPEF per corner, SDC per mode, edge pin order);
- the sign-off configurations and ``runs/signoff.csv``, which a release
  run compares with.

It does not contain the following, and its figures rest on these
assumptions:

- characterized slow and fast views of the SRAM macros: every macro timing
  and power figure rests on the typical view scaled to the corner, and
  on 10 mW for each macro, so those figures are estimates;
- an IR check with the chip's feed: the sign-off feeds the grid over all
  its met5 straps, and the drop along the straps when fed at their ends
  (about 1% by hand) was not checked by any run;
- a layout without global-route overflow: 4,008 tracks over the adjusted
  capacity, none over the real one, with detailed routing clean;
- drivers that meet the SRAM views' 0.04 ns address slew limit, which no
  kit cell meets at the slow corner;
- a simulation with annotated delays, and a check that a mirrored
  instance of the block is correct.

An earlier version of this record listed gate-level runs of the new
link-up checks as missing. That was wrong. The sign-off's gate simulation
of this release ran every bench run, core_reset and ddc_reset with their
link-up checks included, on the synthesized and on the final netlist, with
no delay, from three random starts and from all ones, and passed. Only a
simulation with annotated delays was not run.

5 Not checked
=============

The record and release runs were made in clones beside the locked files,
and their lock checks passed. The first clean run, in a clone elsewhere,
could not compare them and marked the check not applicable. The hand-off LEF and Liberty views
are written and not checked against the layout by any tool.

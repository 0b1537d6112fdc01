..  ===========================================================================
..  2026-12-23_release_1_3.rst : whole sign-off of all six levels, release 1.3
..  ===========================================================================

==================================================
Run record: whole sign-off of release 1.3
==================================================

1 Purpose
=========

Release 1.3 adds the all-layer lock miss change (run record "lock miss
change in every layer") as two new levels, ``acq_misses_all`` and
``acq_eco_misses_all``, beside release 1.1's ``acq`` and ``acq_eco`` and
release 1.2's metal-only ``acq_misses`` and ``acq_eco_misses``. ``make
signoff`` was run from clean clones of the repository beside the locked
files, with eight threads for the layout and three sign-offs side by side
at five threads each, first with ``--record`` and then with the release
bars (``--release``) on the commit that holds the record. Each run
synthesizes the frozen RTL and the patched copy, builds both revisions of
release 1.1 to GDS, checks their final DEFs against
``eco/misses/start.sha256``, makes both lock miss changes on both, runs
the six whole sign-offs and then the project's own checks of all six
levels.

2 Runs
======

The runs are listed in the following table.

========  ===========  ========================================================
Commit    Flags        Verdict
========  ===========  ========================================================
8eb9ac1   --record     ``acq`` PASS (29 passed), ``acq_eco`` PASS (30 passed),
                       ``acq_misses_all`` and ``acq_eco_misses_all`` PASS (30
                       passed each), ``acq_misses`` and ``acq_eco_misses``
                       OPEN on electrical (29 passed each); own checks passed;
                       125 minutes
6483a91   --release    ``acq`` PASS (30 passed), ``acq_eco`` PASS (31 passed),
                       ``acq_misses_all`` and ``acq_eco_misses_all`` PASS (31
                       passed each, electrical and record included),
                       ``acq_misses`` and ``acq_eco_misses`` FAIL on
                       electrical (30 passed each); own checks passed; 107
                       minutes; the target ended with an error because of
                       the two failed levels
========  ===========  ========================================================

The release bars allow no open item, so the pending electrical rows of the
metal-only levels count as failures there, as in release 1.2. Every other
check of those levels passed in both runs. The all-layer levels have no
pending row and passed every check under the release bars, the record
comparison included (18 of 18 items). After the release run, ``git
status`` in the clone showed no change. The final DEFs of release 1.1's
base and ECO revision matched ``eco/misses/start.sha256`` in both runs, and
the final DEF of ``acq_misses_all`` in the release run was byte for byte
that of the working build of run W.

3 Excerpts
==========

The verdict lines of the record run:

::

    signoff acq: SIGNOFF PASS acq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record, exit 0
    signoff acq_eco: SIGNOFF PASS acq_eco: 30 passed; not applicable: rebuilt, levels, faults, record, exit 0
    signoff acq_misses: SIGNOFF OPEN acq_misses (not signed off): 29 passed; open: electrical; not applicable: rebuilt, levels, faults, record, exit 0
    signoff acq_eco_misses: SIGNOFF OPEN acq_eco_misses (not signed off): 29 passed; open: electrical; not applicable: rebuilt, levels, faults, record, exit 0
    signoff acq_misses_all: SIGNOFF PASS acq_misses_all: 30 passed; not applicable: rebuilt, levels, faults, record, exit 0
    signoff acq_eco_misses_all: SIGNOFF PASS acq_eco_misses_all: 30 passed; not applicable: rebuilt, levels, faults, record, exit 0

The verdict lines of the release run, with the frozen, goals, record and
electrical lines of ``acq_misses_all`` (those of ``acq_eco_misses_all`` are
the same lines):

::

    signoff acq: SIGNOFF PASS acq: 30 passed; not applicable: frozen, rebuilt, levels, faults, exit 0
    signoff acq_eco: SIGNOFF PASS acq_eco: 31 passed; not applicable: rebuilt, levels, faults, exit 0
    signoff acq_misses: SIGNOFF FAIL acq_misses (not signed off): 30 passed; failed: electrical; not applicable: rebuilt, levels, faults, exit 1
    signoff acq_eco_misses: SIGNOFF FAIL acq_eco_misses (not signed off): 30 passed; failed: electrical; not applicable: rebuilt, levels, faults, exit 1
    signoff acq_misses_all: SIGNOFF PASS acq_misses_all: 31 passed; not applicable: rebuilt, levels, faults, exit 0
    signoff acq_eco_misses_all: SIGNOFF PASS acq_eco_misses_all: 31 passed; not applicable: rebuilt, levels, faults, exit 0
    PASS  frozen       7 of 7 items passed, 238 s
    PASS  electrical   19 of 19 items passed, 1013 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s

The own checks of the all-layer levels in the record run (lines of ``make
misses-all-checks``), each once for each level:

::

    misses_all: a missing spare and a short chain report failed as expected
    scan_shift: 8663 flops in the netlist, 8663 in chains          pass
    misses_all base: chain 0 core_clk 1398 flops
    misses_all base: chain 1 core_clk 1420 flops
    22 passed, 0 failed
    compare_clock: PASS
    spare_list: 678 spares in 32 islands, 0 faults
    compare_gds: PASS, 29 layers changed
    check_abstract: PASS
    handoff_timing: PASS, 6 modes and corners: within 1 ps with credit off, and less by the flow's credit with it on
    compare_liberty: PASS, 861 arcs within 15.0 ps

The clock comparisons of the record run against release 1.1, start and
new, base level then ECO level:

::

    slow     insertion delay   3.209 ns  3.212 ns       +3 ps
    slow     skew              0.306 ns  0.309 ns       +3 ps
    fast     insertion delay   1.234 ns  1.235 ns       +1 ps
    slow     insertion delay   3.209 ns  3.215 ns       +6 ps
    slow     skew              0.306 ns  0.312 ns       +6 ps
    fast     insertion delay   1.234 ns  1.236 ns       +2 ps

4 Result
========

Release 1.3 is commit ``6483a91``. ``acq`` and ``acq_eco`` stay signed
off with release 1.1's figures. ``acq_misses_all`` and
``acq_eco_misses_all`` are signed off under the release bars: setup +0.358
and +0.369 ns, hold +0.174 ns, no slew or capacitance fault, 216 cells
added and no release 1.1 cell moved, resized or removed, 294 and 295 nets
rerouted, power 173.98 mW (estimate), line and branch coverage 99.335%
and 99.188%, mutants 30 of 30 and 19 of 20 (the survivor is release 1.1's
mutant 104). ``acq_misses`` and ``acq_eco_misses`` stay unsigned, for the
cause given in the run record of release 1.2.

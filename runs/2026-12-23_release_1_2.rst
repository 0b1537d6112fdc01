..  ===========================================================================
..  2026-12-23_release_1_2.rst : whole sign-off of all four levels, release 1.2
..  ===========================================================================

==================================================
Run record: whole sign-off of release 1.2
==================================================

1 Purpose
=========

Release 1.2 adds the lock miss change (run record "lock miss change in
spare cells, metal only") as two new levels, ``acq_misses`` and
``acq_eco_misses``, beside release 1.1's ``acq`` and ``acq_eco``.
``make signoff`` was run from clean clones of the repository beside the
locked files, with eight threads, first with ``--record`` and then with
the release bars (``--release``) on the commit that holds the record.
Each run synthesizes the frozen RTL and the patched copy, builds both
revisions of release 1.1 to GDS, checks their final DEFs against
``eco/misses/start.sha256``, makes the change on both, runs the four
whole sign-offs and then the project's own checks of all four levels.

2 Runs
======

The runs are listed in the following table.

========  ===========  ========================================================
Commit    Flags        Verdict
========  ===========  ========================================================
82c54cf   --record     ``acq`` PASS (29 passed), ``acq_eco`` PASS (30 passed),
                       ``acq_misses`` and ``acq_eco_misses`` OPEN on electrical
                       (29 passed each); own checks passed; 90 minutes
4959fb0   --release    ``acq`` PASS (30 passed), ``acq_eco`` PASS (31 passed),
                       ``acq_misses`` and ``acq_eco_misses`` FAIL on electrical
                       (30 passed each, record compared); own checks passed;
                       91 minutes; the target ended with an error because of
                       the two failed levels
========  ===========  ========================================================

The release bars allow no open item, so the pending electrical rows of the
new levels count as failures there. Every other check of the new levels
passed in both runs, the record comparison included (18 of 18 items).
After the release run, ``git status`` in the clone showed no change. The
final DEFs of release 1.1's base and ECO revision matched
``eco/misses/start.sha256`` in both runs.

3 Excerpts
==========

The verdict lines of the record run:

::

    SIGNOFF PASS acq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS acq_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF OPEN acq_misses (not signed off): 29 passed; open: electrical; not applicable: rebuilt, levels, faults, record
    SIGNOFF OPEN acq_eco_misses (not signed off): 29 passed; open: electrical; not applicable: rebuilt, levels, faults, record

The verdict lines of the release run, with the frozen, goals, record and
electrical lines of the new levels:

::

    SIGNOFF PASS acq: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS acq_eco: 31 passed; not applicable: rebuilt, levels, faults
    FAIL  electrical   13 of 19 items passed, 202 s
            fail slew/func/ss_100C_1v60: 164 pins over; worst spare_east_2_mux2_1_0/S 1.605 ns (at most 0.75)
            fail capacitance/func/ss_100C_1v60: 1 pins over; worst spare_corner_6_sdfrtp_1_0/Q 124.5 fF (at most 115.4)
            fail slew/func/tt_025C_1v80: 21 pins over; worst spare_east_2_mux2_1_0/S 0.9377 ns (at most 0.75)
    PASS  frozen       7 of 7 items passed, 204 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL acq_misses (not signed off): 30 passed; failed: electrical; not applicable: rebuilt, levels, faults
    PASS  frozen       7 of 7 items passed, 187 s
    FAIL  electrical   13 of 19 items passed, 187 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL acq_eco_misses (not signed off): 30 passed; failed: electrical; not applicable: rebuilt, levels, faults

The electrical lines are shortened here; the shift mode repeats the same
pins. The own checks of the new levels in the release run (lines of
``make misses-checks``):

::

    build/flow/6_final.def: OK
    build/eco/6_final.def: OK
    compare_clock: PASS
    spare_list: 580 spares in 29 islands, 117 used, 463 free, 0 faults
    compare_gds: PASS, 9 layers changed
    check_abstract: PASS
    handoff_timing: PASS, 6 modes and corners: within 1 ps with credit off, and less by the flow's credit with it on
    compare_liberty: PASS, 861 arcs within 15.0 ps

each line but the first two once for each new level.

4 Result
========

Release 1.2 is commit ``4959fb0``. ``acq`` and ``acq_eco`` stay signed
off with release 1.1's figures. ``acq_misses`` and ``acq_eco_misses`` are
not signed off: the slew and capacitance limits fail at the slow corner
and slew at the typical corner, for the cause given in the run record of
the change. Their figures are listed in that record beside release 1.1's.

..  ===========================================================================
..  2026-12-24_release_1_4.rst : record and release runs of release 1.4
..  ===========================================================================

==================================================
Run record: record and release runs of release 1.4
==================================================

1 Purpose
=========

Release 1.4 adds the 90 MHz grade, ``acq_fast`` and ``acq_fast_eco``, to
the six levels of release 1.3, on run U (record "bench cases, clock tree
and correlation of the 90 MHz grade"). Its record is ``runs/signoff.csv``
as commit ``f192673`` holds it: the rows of the six 75 MHz levels come
from the record run of commit ``342364c`` (record "record run of release
1.4"), whose layouts the later commits did not change (the case files of
``sum`` and ``overrun`` changed since, and the release run's record check
compares those rows with this clone's build), and
those of the grade were first written by ``signoff run ... --record`` on
run U in the development checkout. The grade's rows changed for its new
layout and for its shift-mode crossing bound, which raised
``max_delays_ns`` from 21.111 to 34.444, beyond the record check's 2%.

Two runs were then made from one clean clone of commit ``8964627`` beside
the locked files, one after the other, with nothing else running on the
machine:

- The record run of the grade: ``make THREADS=8 views fast-layouts``
  (10.7 minutes), then ``make -j2 SIGNOFF_FLAGS=--record
  SIGNOFF_LEVEL_J="-j 7" signoff-level-acq_fast
  signoff-level-acq_fast_eco`` (38.5 minutes).
- The release run of all eight levels: ``make -j2 signoff THREADS=8
  SIGNOFF_FLAGS=--release SIGNOFF_SIDE_BY_SIDE=4 SIGNOFF_LEVEL_J="-j 4"``,
  which built the six 75 MHz layouts, found the grade's layouts of the
  record run built, ran the eight sign-offs four side by side and then the
  own checks of all eight levels. The run took 182 minutes: 19 for
  the layouts (10:54 to 11:13 UTC), 124 for the sign-offs (to 13:17) and
  39 for the own checks (to 13:56). The target ended with an error, as
  it must while the metal-only levels fail.

An earlier release run, from a clean clone of ``f192673``, gave the same
eight verdicts, but the machine was shut down while its own checks were
running, and its reports were lost with its build folder, so it is not
the release run of this record.

2 Record run of the grade
=========================

Both levels gave ``SIGNOFF PASS``:

::

    signoff acq_fast: SIGNOFF PASS acq_fast: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    signoff acq_fast_eco: SIGNOFF PASS acq_fast_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    N/A   record       16 figures were written to runs/signoff.csv, not compared

Each wrote its 16 figures, and ``git status`` in the clone afterwards
showed no change: the clean checkout's figures are byte for byte those of
``f192673``, so that commit's record stands, and every commit since then
holds it unchanged.

3 Verdicts of the release run
=============================

The verdicts are listed in the following table.

====================  ==========  ======  =============================================
Level                 Verdict     Passed  Open or failed
====================  ==========  ======  =============================================
acq                   PASS        30      none
acq_eco               PASS        31      none
acq_misses            FAIL        30      electrical (listed miss)
acq_eco_misses        FAIL        30      electrical (listed miss)
acq_misses_all        PASS        31      none
acq_eco_misses_all    PASS        31      none
acq_fast              PASS        30      none
acq_fast_eco          PASS        31      none
====================  ==========  ======  =============================================

The verdict lines:

::

    signoff acq: SIGNOFF PASS acq: 30 passed; not applicable: frozen, rebuilt, levels, faults, exit 0
    signoff acq_eco: SIGNOFF PASS acq_eco: 31 passed; not applicable: rebuilt, levels, faults, exit 0
    signoff acq_misses: SIGNOFF FAIL acq_misses (not signed off): 30 passed; failed: electrical; not applicable: rebuilt, levels, faults, exit 1
    signoff acq_eco_misses: SIGNOFF FAIL acq_eco_misses (not signed off): 30 passed; failed: electrical; not applicable: rebuilt, levels, faults, exit 1
    signoff acq_misses_all: SIGNOFF PASS acq_misses_all: 31 passed; not applicable: rebuilt, levels, faults, exit 0
    signoff acq_eco_misses_all: SIGNOFF PASS acq_eco_misses_all: 31 passed; not applicable: rebuilt, levels, faults, exit 0
    signoff acq_fast: SIGNOFF PASS acq_fast: 30 passed; not applicable: frozen, rebuilt, levels, faults, exit 0
    signoff acq_fast_eco: SIGNOFF PASS acq_fast_eco: 31 passed; not applicable: rebuilt, levels, faults, exit 0

  acq_fast and acq_fast_eco, each:
    PASS  lock         3 of 3 items passed (2 of 2 for acq_fast_eco)
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s

The release bars allow no open item, so the metal-only levels fail on the
electrical check that ``signoff/pending`` lists, as in releases 1.2 and
1.3:

::

    FAIL  electrical   13 of 19 items passed, 1855 s
      fail slew/func/ss_100C_1v60: 164 pins over; worst spare_east_2_mux2_1_0/S 1.605 ns (at most 0.75)
      fail capacitance/func/ss_100C_1v60: 1 pins over; worst spare_corner_6_sdfrtp_1_0/Q 124.5 fF (at most 115.4)
      fail slew/func/tt_025C_1v80: 21 pins over; worst spare_east_2_mux2_1_0/S 0.9377 ns (at most 0.75)

The grade's figures from the release run are listed in the following
table.

=================================  ==================  ==================
Figure                             ``acq_fast``        ``acq_fast_eco``
=================================  ==================  ==================
Setup slack, ss_100C_1v60 (ns)     +0.725              +0.725
Hold slack, ff_n40C_1v95 (ns)      +0.170              +0.170
Power (mW, estimate)               203.3               203.3
IR drop, sign-off (estimate)       0.867%              0.867%
IR drop at the strap ends          1.487% VDD,         1.487% VDD,
(estimate)                         1.457% VSS          1.457% VSS
Synthesized cells                  41,761              41,761
Cell area (um2)                    619,678             619,689
Coverage, lines and branches       99.328%, 99.181%    99.328%, 99.181%
Mutants, all and control           30 of 30, 19 of 20  30 of 30, 19 of 20
Bench and gate simulation          every run passed    every run passed
=================================  ==================  ==================

The 75 MHz levels passed their record check, so their figures are those
of the record (setup +0.508 and +0.510 ns, hold +0.174 ns, 173.8 mW, IR
0.741%).

4 Own checks
============

Every own check of all eight levels passed, each of its bad cases failing
as expected. The lines of the 90 MHz grade (``make fast-checks`` and the
later grade targets), once for each revision where two are run:

::

    scan_shift: 8641 flops in the netlist, 8641 in chains          pass
    10 passed, 0 failed
    22 passed, 0 failed                  (four-state run, RTL and netlist)
    clock_report: PASS at slow, typical and fast
    check_floorplan: pass
    spare_list: 678 spares in 32 islands, 0 faults
    spare_list: spares.csv spares_by_region.rst equal the committed copies in doc/generated/fast
    pins: moved core_clk failed as expected
    pins: both revisions of the grade have every pin of the 75 MHz grade in place
    slow     insertion delay   3.297 ns  3.297 ns       +0 ps
    slow     skew              0.358 ns  0.358 ns       +0 ps
    typical  insertion delay   1.866 ns  1.866 ns       +0 ps
    typical  skew              0.275 ns  0.275 ns       +0 ps
    fast     insertion delay   1.270 ns  1.270 ns       +0 ps
    fast     skew              0.218 ns  0.218 ns       +0 ps
    compare_clock: PASS
    bench at 11.111 ns: a failing run failed as expected
    20 passed, 0 failed                  (10 runs in each simulator)
    bench at 11.111 ns: every run judged in both simulators, listed misses ''
    handoff_timing: PASS, 6 modes and corners: within 1 ps with credit off, and less by the flow's credit with it on
    check_abstract: PASS
    compare_liberty: PASS, 861 arcs within 15.0 ps
    VDD      84  169295     26.76    1.487      1.50    1.513  g_bank[2].bank_a.u_sram/vccd1
    VSS      86  169295     26.22    1.457      1.50    1.543  g_bank[2].bank_a.u_sram/vssd1
    ir_feed: pass

The hand-off views of run U and of its ECO revision were written and
checked by this run (``make fast-handoff``, ``make fast-eco-handoff`` and
their checks). Among the 75 MHz levels' own checks, the scan flush counted
8,626 flops in chains, the clock comparison gave +0 ps for ``acq_eco`` and
at most +4 ps for the metal-only levels, and the spare list 580 spares in
29 islands. After the run, ``git status``
in the clone showed no change.

5 Not run
=========

- No record run of the six 75 MHz levels was made in this release after
  ``342364c``; the release run's record check compared their rows with
  this clone's build.
- The four-state run of the grade keeps the bench's 13.333 ns core
  period (design review, section 7, finding G6).

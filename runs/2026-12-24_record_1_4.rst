..  ===========================================================================
..  2026-12-24_record_1_4.rst : record run of release 1.4
..  ===========================================================================

=================================================
Run record: record run of release 1.4
=================================================

1 Purpose
=========

Release 1.4 adds the 90 MHz grade, ``acq_fast`` and ``acq_fast_eco``, to
the six levels of release 1.3. Its record run rebuilt every level from a
clean checkout of commit ``342364c`` beside the locked files and judged
all eight with ``make -j2 signoff THREADS=8 SIGNOFF_FLAGS=--record
SIGNOFF_SIDE_BY_SIDE=4 SIGNOFF_LEVEL_J="-j 4"``. The layouts were built
two at a time, and the levels were judged four side by side. The run
started at 23:50 and the target ended at 03:24 (UTC), and its record is
committed as ``628a6b9``.

2 Verdicts
==========

The verdicts are listed in the following table, with the first line of
each level's figures.

====================  ==========  ======  =============================================
Level                 Verdict     Passed  Open or failed
====================  ==========  ======  =============================================
acq                   PASS        29      none
acq_eco               PASS        30      none
acq_misses            OPEN        29      electrical (second run, section 3)
acq_eco_misses        OPEN        29      electrical
acq_misses_all        PASS        30      none
acq_eco_misses_all    PASS        30      none
acq_fast              OPEN        25      bench, gate simulation, coverage, mutants
acq_fast_eco          OPEN        26      bench, gate simulation, coverage, mutants
====================  ==========  ======  =============================================

The four levels of the 75 MHz grade that were signed off in release 1.3
kept their figures: setup +0.508 and +0.510 ns (``acq``, ``acq_eco``),
+0.358 and +0.369 ns (the all-layer levels), hold +0.174 ns, IR drop
0.741%, power 173.8 and 174.0 mW. The make rule of the all-layer levels
found their final DEFs unchanged while the databases were written with
dont_touch on 622 clock nets, 619 clock cells and 678 spares. Release
1.1's final DEFs were rebuilt byte for byte (``make misses-start-check``).

The 90 MHz grade gave setup +0.717 ns, hold +0.142 ns, IR drop 0.860% and
201.0 mW on both revisions. Its open checks are the two runs that fail at
11.111 ns on the bench's case files (``signoff/pending``), as in the
layout record of the grade:

::

  fail run/test=sum: ... tests/cases/sum step 12: PEAK_STAMP is 0001301c, expected 00013020
  fail run/test=overrun: ... tests/cases/overrun step 1: PEAK_VALUE is 000ef46b, expected 000ef3c7

3 What failed on the way
========================

The first attempt stopped at once because make, with two jobs, had no rule
for the scan chain report that the all-layer levels read. Commit
``4d16e7c`` adds it. The second attempt was stopped once run T2 of the
grade had failed sign-off's slew limit, and the third is the run recorded
here.

While the first four levels were judged, a continuous-integration run in
another checkout took the machine's memory, and the kernel stopped the
router's check of one tile of ``acq_misses`` (``error rules: openroad
exited with -9``). That level was judged again alone in the same checkout
once the others had finished, and its second run gives its record line.
The continuous-integration run was made again after the record run.

4 Own checks
============

Every own check of the eight levels passed in the record run but one:
the strap-end IR analysis of ``acq_misses`` found no power file, because
that level's second run had emptied its sign-off folder. Run again once
the second run had ended, it passed (VDD 22.85 mV, 1.269%, against the
block's 1.50%). Of the grade's own checks, these passed on both
revisions:

::

  scan_shift: 8641 flops in the netlist, 8641 in chains          pass
  xcheck: 22 passed, 0 failed
  clock_report: PASS at slow, typical and fast
  compare_clock: PASS
  check_floorplan: utilization 0.4631 of 1123143 um2 (at most 0.470), pass
  spare_list: 678 spares in 32 islands, 0 faults, PASS
  pins: both revisions of the grade have every pin of the 75 MHz grade in place
  handoff_timing: PASS, 6 modes and corners: within 1 ps with credit off
  check_abstract: PASS
  compare_liberty: PASS, 861 arcs within 15.0 ps
  ir_feed: VDD 84 feeds, 26.63 mV, 1.479% of the block's 1.50%, pass

The grade's strap-end drop leaves 0.021 points of the block's share (design
review, section 7, finding G3). ``make fast-bench`` came after commit
``342364c`` and did not run in the record run. In the working checkout at
run T it failed exactly test=sum and test=overrun in both simulators.

5 Not run
=========

``make signoff SIGNOFF_FLAGS=--release`` on the record commit was not run
in this session, so release 1.4 has a record run and no release run.

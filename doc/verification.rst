..  ===========================================================================
..  verification.rst : Hanko-ACQ verification plan
..  ===========================================================================

=====================================
Hanko-ACQ verification plan
=====================================

1 Approach
==========

The block is verified at its ports by one self-checking testbench,
``acq_tb``, which drives the three clocks, the sample input and the AXI4-Lite
port, and compares what it reads and receives with vectors from the
reference model. The model (``model/``) is written from the design and
interface specifications and is bit exact for the capture, the grid, the
metric store, the peak search and the tracking loop, sample by sample. The
testbench has no access to signals inside the design. Each run ends with
``BENCH PASS`` or ``BENCH FAIL`` and has a watchdog.

2 Case files
============

The model's generator (``model/gen_cases.py``) writes one folder a case
under ``tests/cases/``. The files are generated and must not be edited by
hand. Each file is read with ``$readmemh`` and holds exactly the lines given
below, with no comments. A case is a sequence of steps. Each step sends a
stretch of the case's sample stream and checks the search that follows.

The files of a case folder are listed in the following table.

====================  ========================================================
File                  Contents
====================  ========================================================
meta.hex              number of steps, number of symbols in ``data.hex``,
                      number of soft symbols in ``expect_sym.hex``
samples.hex           the whole input stream, one sample a line, 4 hex digits
                      ``{I[7:0], Q[7:0]}``, in send order
data.hex              transmitted symbols, 1 hex digit ``{Q, I}`` a line,
                      1 meaning +1
expect_sym.hex        expected soft symbols, 3 hex digits ``{I[5:0], Q[5:0]}``
expect_track.hex      TRACK_FREQ and TRACK_RATE after the last sample
====================  ========================================================

The files of a step folder (``stepN``) are listed in the following table.

====================  ========================================================
File                  Contents
====================  ========================================================
meta.hex              first sample index, number of samples, ``ddc_valid``
                      spacing in ``ddc_clk`` cycles, flags, expected
                      SAMPLE_COUNT after the step's samples, expected
                      SEARCH_COUNT after the step's search
regs.hex              register writes before the step, 11 hex digits
                      ``{address[11:0], data[31:0]}``, ending with ``FFF``
mid_regs.hex          writes made once STATUS.SEARCH_BUSY is seen
expect_metric.hex     the 256 metric store words after the step's search
expect_peak.hex       PEAK_VALUE, PEAK_INFO with bit 17 clear, PEAK_FREQ,
                      PEAK_STAMP
====================  ========================================================

The flag bits are: 0, a peak is reported; 1, the metric store is checked;
2, ``mid_regs.hex`` is written; 3, the core was reset before the step; 4,
the step's peak seeds the loop. A step's samples are sent only after the
previous step's search is done, so the fill bank takes exactly those
samples and the model can follow. A step folder leaves out the files that
its flags do not use.

3 Runs
======

The bench runs are listed in the following table. A run is chosen by
``+test=NAME``. Every run also checks every AXI4-Lite transfer against the
protocol rules of the interface specification (section 4), and that no
output is unknown after the core reset.

============  ================================================================
Run           Stimulus and checks
============  ================================================================
workload      Case ``workload``: BPSK at 2 Msymbol/s, 8 Msample/s continuous,
              with Doppler offset and rate. 32-bin search, 5 lanes. Checks
              the first capture's metric store and peak against the model,
              prints ``FIGURE search_cycles N`` and ``FIGURE search_passes
              N`` from SEARCH_CYCLES and SEARCH_PASSES, checks the seed,
              both lock flags within 2,048 symbols of the seed, and the hard
              decisions of the soft symbols against ``data.hex`` after lock
              (up to the phase ambiguity and a symbol offset). Gives the
              activity for power.
track_exact   Case ``track_exact``: QPSK. The bench sends samples 0 to 4095,
              pauses the input until STATUS.SEEDED, then sends the rest.
              Every soft symbol, TRACK_FREQ and TRACK_RATE must equal the
              model's. TIMING_KT is 2, so the timing step meets both
              limits of its 13-bit clamp.
span          Cases ``span32``, ``span5`` and ``span1`` in turn on one
              signal: the metric store after each search, words of unscored
              bins unchanged, and the peak within the span. Two more
              searches follow. One has GRID_START and GRID_STEP with low
              bits set, and the other scores a carrier with METRIC_SHIFT 23,
              so its largest word is 8 and the peak choice rests on bit 3.
sum           Case ``sum``: CAPTURES = 3, a GRID_START write and
              COMMAND.SUM_RESTART during a search (the restart is taken at
              the next search), a tie on an all-zero input (lowest address
              wins), and a 12-capture sum of a full-scale carrier whose
              saturated cells tie. Eight of its captures come back to back
              at 40 Msample/s with one-pass searches keeping up
              (SKIPPED_CAPTURES 0), and the next step clears
              CTRL.CAPTURE_EN to drop the partial capture that follows them.
core_reset    ``core_rst_n`` pulsed during a search and during tracking, with
              a write and a read in flight (SLVERR), ready low in reset, the
              metric window SLVERR during the clear, a search right after
              the clear against the model, and an access in the first cycle
              after the release. A reset in the middle of a lock window of
              positive carrier terms, followed by zeros, must leave both lock
              flags low at the end of the next window (a sum of 0 is not
              above a threshold of 0), and a full bank that meets a reset
              must not be searched. With a sample offered at every
              ``ddc_clk`` edge, the first sample taken after a core reset
              alone, and after a DDC reset inside a core reset, must come
              exactly at the edge that the link-up time gives (Hanko-ACQ
              interface specification, section 2).
axi_reset     ``axi_aresetn`` pulsed during a search and during tracking: the
              settings, the search result and the lock are kept, and an
              access in the first cycle after the release completes.
ddc_reset     ``ddc_rst_n`` pulsed during a fill, during a search and during
              tracking: CAPTURE_ABORT, SEARCH_DISCARD, a new running sum at
              the next search, and the next capture aligned to a multiple of
              4 and equal to the model. A sample offered at the first edge
              after the release of a 6-cycle reset must not be taken. With
              a sample offered at every
              ``ddc_clk`` edge, the first sample taken after DDC resets of
              4 and 24 cycles, and after a core reset inside a DDC reset,
              must come exactly at the edge that the link-up time gives
              (Hanko-ACQ interface specification, section 2).
overrun       Input at 40 Msample/s with tracking on (OVERRUN set), and a
              fill faster than the search (SKIPPED_CAPTURES counts, no bank
              overwritten: the metric store of the waiting capture equals
              the model). A third capture, sent after the wait, completes a
              sum of three whose peak seeds the loop.
holdoff       Tracking through several captures with CAPTURES = 1: no reseed
              while locked, the hold-off after a seed, and
              COMMAND.SEED_REQUEST seeding a locked loop.
regs          Reset values, read-back of every RW register with byte strobes,
              W1C bits, SLVERR on unmapped addresses and window writes, and a
              read and a write of one register accepted in the same cycle.
              Four searches of a span of 1, each started by the SEARCH_EN
              write to a full bank, with PEAK_INFO read back to back
              throughout and DETECT_THRESHOLD at its reset value: the
              detected bit must be 0 in every read. Two of the searches pair
              each read with a write to ID, which moves the read to the
              other ``core_clk`` cycle of the ``axi_aclk`` period, and two
              start their reads two ``axi_aclk`` cycles later.
============  ================================================================

Every run above, the link-up checks of core_reset and ddc_reset included,
also runs at gate level in the sign-off's gate simulation: on the
synthesized netlist and on the final routed netlist, with the cells'
Liberty functions and no delay, from three random starts and from all
ones. The logs of core_reset and ddc_reset on the final netlist print the
link-up lines of the RTL runs. No simulation with annotated delays is run,
so the synchronizers always take their input at the first edge, as in the
RTL runs.

4 Assertions in the design
==========================

The tracking loop holds an assertion that the carrier update of a strobe
reaches the NCO within 7 cycles of the strobe sample being taken, so the
carrier round trip is measured in every run that tracks.

5 Known weaknesses
==================

One mutant of the sign-off's draw changes nothing that the specifications
define at the ports, so the bench has no check that catches it. It is
listed in the following table and explained below.

=======================  =====================================================
Place                    Change
=======================  =====================================================
rtl/search_ctrl.sv:483   ``previous_scored`` inverted in the chain phases
                         other than 3
=======================  =====================================================

The ``search_ctrl`` change is equivalent. ``previous_scored`` is read only
in phase 2 of a chain word, and the mutant inverts it at the ends of phases
0, 1 and 2, so in phase 2 it holds the written value again. This is proved
by ``make prove-mutant-104``, which runs outside CI. The target writes the
mutated copy from ``rtl/search_ctrl.sv`` at run time and proves by
k-induction (SymbiYosys with Yices) that every output of the copy equals
that of ``search_ctrl`` with 5 lanes in every cycle after a reset, with
every input free. The induction rests on assertions that every other
register of the two copies is equal, and that the mutant's flag is the
complement of the original's in phases 1 and 3 of an active chain word and
equal to it otherwise. On the RTL of commit 9cd3226 the proof passed at
depth 2 in 11 s, with 73 assertions (26 outputs and 47 registers).

``make prove-mutant-104-bad`` runs the same proof on a copy that inverts the
flag at the end of phase 1 only, so that phase 2 reads its complement, and
passes only if that proof fails on an assertion. In the same run it failed
in the induction step, on the flag assertion. The base case does not reach
a chain word, which comes about 4,400 cycles after reset, so this failure is
not a trace from reset. Neither target is part of the bench or of the
sign-off, whose own proof gives up on mutant 104 within its time limit.

The ``sample_cdc`` mutant that inverts ``!up_history_q[0]`` in
``pointer_clear`` (line 105) is caught. A DDC side held in reset then no
longer acknowledges a core reset, so the link comes up later. The
core_reset and ddc_reset runs offer a sample at every ``ddc_clk`` edge
after each reset and check the count taken against the link-up time
(Hanko-ACQ interface specification, section 2). In the sign-off's mutant
check (``signoff run --only mutants``) on this bench, ddc_reset caught the
mutant with the first sample taken at edge 9 after the DDC release instead
of edge 3. Its build of the mutant fails core_reset too, by one edge (edge
12 instead of 11 after a core reset released after a DDC reset). The bench
expects the earlier end of the core's one-edge window, because every
synchronizer takes its input at the first edge in simulation, so the late
end of that window is not exercised.

5.1 Outcomes decided by timing
------------------------------

The bench runs one set of case files at both grades' core periods, 13.333
ns and 11.111 ns. At spacing 1 a sample arrives every 1.875 core cycles at
75 MHz and every 2.25 at 90 MHz. The sample after a full capture therefore
always arrives within the hand-over at 75 MHz, and is dropped with the 3
after it, while at 90 MHz it arrives 2 or 3 cycles after the last sample
and is kept at some hand-overs and dropped at others. The same holds for
the samples that the tracking loop takes when they come less than 8 cycles
apart. The specification gives no latency for either, so the outcome is
left to timing.

The case generator builds every case again at 1.875 and 2.25 core cycles a
DDC cycle, each with hand-over latencies of 2 to 6 cycles, and stops with
the case, step and figure if any figure of the files differs. The checks
that judged an outcome left to timing could not be made to hold at both
ratios. They were dropped and are listed in the following table.

=======  ================================  ================================  ================================
Case     Check dropped                     Reason                            Still covered by
=======  ================================  ================================  ================================
sum      The count of samples dropped at   Whether each hand-over drops 4    Nothing (section 5.2). Step 10
         the seven hand-overs of step 9,   samples or none is left to        clears CTRL.CAPTURE_EN, which
         which set the stamps of the       timing. At 11.111 ns step 12      drops the partial capture, so
         later captures and so step 12's   read PEAK_STAMP 0x1301c for       step 12's stamp is that of its
         PEAK_STAMP                        0x13020.                          first sample.
overrun  The peak of the capture that      The capture starts at sample      Its samples repeat every 4
         waits for the search, with its    4096 or 4100, as the first        samples, so both starts give the
         stamp, and the peak and seed of   hand-over decides. At 11.111 ns   same capture, and the metric
         the first search                  step 1 read PEAK_STAMP 0x1000     store of its search is checked.
                                           for 0x1004 and PEAK_VALUE         With CAPTURES 3 neither of the
                                           0xef46b for 0xef3c7.              first two searches reports a
                                                                             peak. Peak, stamp and seed are
                                                                             checked on the third capture
                                                                             (stamp 12,288).
=======  ================================  ================================  ================================

5.2 Weaknesses of the bench
---------------------------

- No run checks which samples a hand-over drops while samples keep
  coming, so a sample discarded inside a hand-over goes unchecked, and no
  run reads the stamp of a capture that starts right after such a
  hand-over. Workload checks only that six captures at spacing 5, whose
  hand-overs end before the next sample, all complete (SEARCH_COUNT 6).
- No run checks the soft symbols or TRACK_FREQ while samples come less
  than 8 core cycles apart. Overrun checks only OVERRUN and the seed.
- Step 10 of sum drops a partial capture by clearing CTRL.CAPTURE_EN only
  when the hand-overs of step 9 left one, which at 13.333 ns they do not.

6 Lock miss change
==================

The lock miss change of release 1.2 (Hanko-ACQ design specification,
section 13) is tested on a copy of the sources. ``make misses-src``
applies ``eco/misses/rtl.patch`` and ``eco/misses/bench.patch`` to that
copy, and the sign-off configurations ``signoff/acq_misses.toml`` and
``signoff/acq_eco_misses.toml`` run its bench, coverage, mutants and gate
simulation. The testbench, model and case files in ``tb/``, ``model/`` and
``tests/`` stay those of release 1.1, which judge ``acq`` and ``acq_eco``.

6.1 Changes to existing checks
------------------------------

Only the checks whose specification changed were changed. They are listed
in the following table.

=====================  ========================================================
Place                  Change
=====================  ========================================================
regs, read-back mask   ``HOLDOFF`` reads back bits 19 to 0 (``0x000FFFFF``)
                       in place of bits 15 to 0, since ``LOCK_MISSES`` is
                       ``HOLDOFF[19:16]`` (Hanko-ACQ interface specification,
                       register table)
regs, byte strobes     ``HOLDOFF`` is written under each of the 15 non-zero
                       byte strobe sets with new data in every byte, and read
                       back after each write: bits 31 to 20 read 0, and
                       ``LOCK_MISSES`` changes only under ``WSTRB[2]``
Run selection          ``+test=`` takes a list of runs separated by commas.
                       Each run after the first starts after a core reset of
                       8 cycles and the end of the clear that follows it, with
                       the register shadow at its reset values
Model, register file   ``RegisterFile(misses=True)`` keeps ``HOLDOFF[19:16]``;
                       ``misses=False`` gives the levels of release 1.1
Model, tracking loop   the rule of section 5.4 of the design specification,
                       with ``LOCK_MISSES`` read at each window end, and a
                       window that ends with the sample before a seed judged
                       before the seed
=====================  ========================================================

The model's own tests add ``test_lock_rule``, ``test_fade_holds_then_falls``
(``LOCK_MISSES`` 0, 1 and 15), ``test_lock_misses_write_keeps_the_count``,
``test_seed_clears_counts_and_keeps_flags``,
``test_seed_after_a_window_end_judges_the_old_count``,
``test_lock_misses_field`` and ``test_core_reset_clears_lock_misses``. They
run with ``make misses-model-test``.

6.2 New runs
------------

The new runs track from a core reset on a ramp with the loop gains at 0,
and make each window above or below its threshold by writing the
threshold in the window's middle. At half of the next window the bench
judges the window that ended: the flags at the ports and in ``STATUS``,
the symbol at which each flag changed (exactly at the window end, or not
at all), and ``STATUS.LOCK_LOST``, against the rule of section 5.4 of the
design specification. The seed probe starts a capture of span 1 whose
detected peak comes about 120 symbols after a chosen window end, so that
whether it seeds shows whether the hold-off was loaded at that window end
and whether the carrier flag was set. The runs go in two sign-off bench
entries, ``fade_zero,fade_one,fade_max`` and
``fade_write,fade_seed,fade_core_reset``. They are listed in the following
table, with A a window above and B a window below.

===============  ==============================================================
Run              Stimulus and checks
===============  ==============================================================
fade_zero        ``LOCK_MISSES`` = 0: each window below makes its flag fall
                 at that window's end, as in release 1.1, with ``LOCK_LOST``
                 set and the hold-off loaded then. A hold-off longer than the
                 probe's delay stops the seed; a short one runs out and the
                 peak seeds, and the flags are kept within 200 symbols of the
                 seed
fade_one         ``LOCK_MISSES`` = 1, read back as ``0x00010000``: a fade of
                 one window holds both flags, and no seed comes even with the
                 hold-off at 0, since the carrier flag stays set. Fades of two
                 windows make each flag fall at the second window's end, with
                 ``LOCK_LOST`` and the hold-off load then, and a clear flag
                 stays clear through the window below that follows. A short
                 hold-off loaded at the delayed fall runs out before the peak,
                 which then seeds
fade_max         ``LOCK_MISSES`` = 15: fades of 15 windows hold both flags, a
                 fade of 16 makes them fall at the 16th window's end. It
                 ends with zero input at ``LOCK_MISSES`` = 1: windows equal
                 to a threshold of 0 hold a set flag once and drop it at the
                 second, one at a threshold of -1 sets it again, and one
                 more at 0 holds it
fade_write       Writes during a running count: a new value above the count
                 keeps the flag and the count; one equal to or below it makes
                 the flag fall at the next window below. A write of
                 ``LOCK_MISSES`` = 1 over 0 is then moved one cycle at a time
                 across the end of a timing window below, and the judged value
                 must change once, from the new to the old, as the write moves
                 later; the run reports the last cycle judged with the new
                 value. A window judged with the new value must end after
                 the write's acceptance, and one judged with the old value
                 before ``s_axi_bvalid`` rises, with 3 cycles of margin
fade_seed        ``LOCK_MISSES`` = 4 and a seed request during a fade of four
                 windows on the carrier detector and three on the timing
                 detector: the seed clears both counts and keeps both flags,
                 and after it both flags hold through four windows below,
                 fall at the fifth and rise at the window above that follows
fade_core_reset  ``LOCK_MISSES`` = 3, a core reset alone in mid-fade with the
                 samples going on: the flags are low in reset, a ``HOLDOFF``
                 read waiting in reset is accepted in the first cycle after
                 the reset ends and reads 0, the clear follows, and with
                 ``LOCK_MISSES`` 0 until it is written again each window below
                 makes the flags fall; written to 3, the flags hold through
                 three windows below and fall at the fourth
===============  ==============================================================

6.3 Results
-----------

In the record run of release 1.2 (``make signoff SIGNOFF_FLAGS=--record``
from a clean checkout of commit ``82c54cf``), the sign-off of both
``acq_misses`` and ``acq_eco_misses`` passed every bench entry (12 runs,
17 items with the checks of the bench itself), the gate simulation of all
of them on the synthesized and final netlists (24 items), line and
branch coverage of 99.335% and 99.188% on the patched copy, and the
mutants at the base's bars: 30 of 30 caught, and 19 of 20 control
mutants. The survivor, mutant 105 of that draw, is the same change as
mutant 104 of release 1.1's (section 5); its proof ``make
prove-mutant-104`` runs on the frozen RTL, whose ``search_ctrl`` the patch
does not change. ``make misses-model-test`` passed in CI.

6.4 Weaknesses of the new runs
------------------------------

- The cycle in which a register write is applied is not seen at the ports,
  so fade_write checks that the judged value changes once as the write
  moves later, and finds that point to one cycle. It does not check that
  point against the cycle that section 5.4 of the design specification
  gives for a write in the cycle of a window end; only the equivalence of
  the mapped netlist with the patched RTL ties the gates to that RTL.
- A seed never comes in the cycle of a window end (section 5.4 of the
  design specification), so no run makes the two meet.
- The runs use both detectors at once and the same ``LOCK_MISSES``. No run
  makes one detector count while the other is above for the whole fade,
  except where the schedules above differ by a window.

7 Clock gates of the 90 MHz grade
=================================

The grade's design file gates each SRAM macro's clock by access (design
specification, section 15.10). The locked testbench cannot see a gate
that opens too often, because a wider enable changes no output, nor one
that misses an edge whose result is overwritten before any output reads
it. Three checks outside ``tb/`` cover the gates, as listed in the
following table. Their files are described in ``tests/power/README.rst``.

=============================  ==============================================  ===============================
Check                          What it judges                                  Bad case
=============================  ==============================================  ===============================
Bound assertions, in every     No macro is selected and no read register       The capture enable without its
run of ``make fast-bench``     loads at an edge that its gate does not pass    read term fails span in both
                                                                               simulators
``make fast-power-activity``   Each gate's open edges in the workload against  A gate open one edge beyond its
                               its rule, and a count line for every gate       rule, and a gate left out
``make fast-xcheck-power``     Four states at 11.111 ns: fill, replay and      One macro's read data forced
                               metric window reads after power-up, the clear   unknown reaches s_axi_rdata
                               and each reset alone, with data outputs
=============================  ==============================================  ===============================

In the workload every capture gate is open in 23,040 of 305,702 edges and
the metric gate in 2,304, each exactly the edges that its rule allows, in
both simulators. The four-state run passed 16 checks over 4 searches and
1,414 AXI transfers. A read in flight when the core reset lands leaves
``read_done`` high behind a closed gate until the next access, as the
design specification says, and the assertion allows that case from the
reset to the gate's next open edge. The locked four-state bench keeps its
13.333 ns period, and ``tests/power/xcheck_tb_period.patch`` gives it the
grade's period once the lock is renewed.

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
hand. Each file is read with ``$readmemh``. The files of a case are listed
in the following table.

==================  ==========================================================
File                Contents
==================  ==========================================================
samples.hex         one sample a line, 4 hex digits, ``{I[7:0], Q[7:0]}``
meta.hex            one 32-bit word a line, in this order: number of samples,
                    number of symbols in ``data.hex``, number of expected
                    soft symbols in ``expect_sym.hex``, then case-specific
                    words listed with the case
data.hex            one transmitted symbol a line, 1 hex digit, ``{Q, I}``
                    bits (1 means +1)
regs.hex            one register write a line, 11 hex digits,
                    ``{address[11:0], data[31:0]}``, ending with address
                    ``FFF``
expect_metric.hex   256 lines of 8 hex digits, the metric store after the
                    case's checked search
expect_peak.hex     4 lines: PEAK_VALUE, PEAK_INFO with bit 17 clear,
                    PEAK_FREQ, PEAK_STAMP
expect_sym.hex      one soft symbol a line, 3 hex digits,
                    ``{I[5:0], Q[5:0]}``
expect_track.hex    2 lines: TRACK_FREQ and TRACK_RATE at the end of the
                    expected symbols
==================  ==========================================================

A case may leave out the files that it does not use.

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
              with Doppler offset and rate. 32-bin search, 4 lanes. Checks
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
              model's.
span          Cases ``span32``, ``span5`` and ``span1`` in turn on one
              signal: the metric store after each search, words of unscored
              bins unchanged, and the peak within the span.
sum           Case ``sum``: CAPTURES = 3, saturation of the running sum, a
              GRID_START write and COMMAND.SUM_RESTART during a search (the
              restart is taken at the next search), and a tie on an all-zero
              input (lowest address wins).
core_reset    ``core_rst_n`` pulsed during a search and during tracking, with
              a write and a read in flight (SLVERR), ready low in reset, the
              metric window SLVERR during the clear, a search right after
              the clear against the model, and an access in the first cycle
              after the release.
axi_reset     ``axi_aresetn`` pulsed during a search and during tracking: the
              settings, the search result and the lock are kept, and an
              access in the first cycle after the release completes.
ddc_reset     ``ddc_rst_n`` pulsed during a fill, during a search and during
              tracking: CAPTURE_ABORT, SEARCH_DISCARD, a new running sum at
              the next search, the next capture aligned to a multiple of 4
              and equal to the model, and a sample in the first cycle after
              the release.
overrun       Input at 40 Msample/s with tracking on (OVERRUN set), and a
              fill faster than the search (SKIPPED_CAPTURES counts, no bank
              overwritten: the searched capture equals the model).
holdoff       Tracking through several captures with CAPTURES = 1: no reseed
              while locked, the hold-off after a seed, and
              COMMAND.SEED_REQUEST seeding a locked loop.
regs          Reset values, read-back of every RW register with byte strobes,
              W1C bits, SLVERR on unmapped addresses and window writes, and a
              read and a write of one register accepted in the same cycle.
============  ================================================================

4 Assertions in the design
==========================

The tracking loop holds an assertion that the carrier update of a strobe
reaches the NCO within 7 cycles of the strobe sample being taken, so the
carrier round trip is measured in every run that tracks.

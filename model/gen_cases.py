#!/usr/bin/env python3
# ============================================================================
# gen_cases.py : writes the testbench case files from the model
# ============================================================================
"""Writes tests/cases/CASE/ for every case of the testbench.

Usage: ``python3 model/gen_cases.py [FOLDER]`` (default tests/cases).

Each folder holds the files below, every one read by ``$readmemh`` and
holding exactly the lines stated. Files that a case does not use are not
written.

===================  ========================================================
File                 Contents
===================  ========================================================
meta.hex             steps K, symbols in data.hex, soft symbols in
                     expect_sym.hex
samples.hex          the whole input stream, ``{I[7:0], Q[7:0]}``
data.hex             transmitted symbols, ``{Q bit, I bit}``, 1 meaning +1
expect_sym.hex       soft symbols, ``{I[5:0], Q[5:0]}``
expect_track.hex     TRACK_FREQ and TRACK_RATE after the last sample
stepN/meta.hex       first sample index, sample count, ddc_valid spacing,
                     flags, SAMPLE_COUNT after the samples, SEARCH_COUNT
                     after the step's search
stepN/regs.hex       register writes ``{address[11:0], data[31:0]}`` ending
                     with FFF00000000
stepN/mid_regs.hex   the same, written once SEARCH_BUSY is seen
stepN/expect_metric  the 256 metric words after the checked search
stepN/expect_peak    PEAK_VALUE, PEAK_INFO (bit 17 clear), PEAK_FREQ,
                     PEAK_STAMP
===================  ========================================================

Step flags: bit0 peak checked, bit1 metric store checked, bit2 mid_regs.hex
present, bit3 core reset before the step, bit4 the checked peak seeds the
loop. The expect files of a step describe the search that brings
SEARCH_COUNT to word 5 of its meta.hex, except in ``workload``, where they
describe the first search (read after the first PEAK_DONE) and word 5 is the
count after the whole stream.

Frequencies are in 2^-32 cycles a sample. Unless a case says otherwise the
grid is GRID_START = -16 * 2^24 (0xF0000000), GRID_STEP = 2^24 (1/256 cycles
a sample, 31.25 kHz at 8 Msample/s) and GRID_SPAN = 32. Signals are RRC
shaped (roll-off 0.35, 24 symbols long) at 4 samples a symbol. Symbol k is
centred at sample 4k + timing of the stream and its first bit pair is line k
of data.hex. Es/N0 is the SNR in the symbol bandwidth. The sample scale puts
a unit-energy symbol at the given factor before rounding and clipping to
8 bits.

Cases, signals and settings:

workload
    BPSK, Es/N0 10 dB, Doppler -8.6/256 cycles a sample (-268.75 kHz, bin
    7.4), rate 1.5625e-9 cycles a sample squared (100 kHz/s), timing 1.35
    samples, scale 68, 24,576 samples at spacing 5. METRIC_SHIFT 4,
    CAPTURES 1, DETECT_THRESHOLD 400,000, CARRIER_KP 20, CARRIER_KI 14,
    CARRIER_KR 3, TIMING_KT 6, CARRIER_LOCK_THRESHOLD 12,000,
    TIMING_LOCK_THRESHOLD 3,000, HOLDOFF 2,500, SOFT_SHIFT 3. The first
    peak (bin 7, phase 1) seeds, both locks rise at the first window (256
    symbols) after the seed, and no later peak reseeds.
track_exact
    QPSK, Es/N0 15 dB, Doppler 5.71/256 cycles a sample (bin 21.71), the
    same rate, timing 2.7 samples, 12,288 samples at spacing 5. The bench
    sends samples 0 to 4095, waits for STATUS.SEEDED, then sends 4096 to
    12287. TIMING_KT 2, CARRIER_LOCK_THRESHOLD 4,000, HOLDOFF 65,535,
    SOFT_SHIFT 2, the rest as in workload. The loop does not lock before the
    seed, so the first peak seeds between samples 4095 and 4096. With
    TIMING_KT 2 the timing step sat(et >>> TIMING_KT, 13) meets both of its
    limits.
span
    Noise-free BPSK, Doppler 3.2/64 cycles a sample, grid GRID_START 0,
    GRID_STEP 2^26, spacing 1, TRACK_EN clear, 4,096 samples a step. Step 0
    GRID_SPAN 32 (peak bin 3), step 1 GRID_SPAN 5 (peak bin 3), step 2
    GRID_SPAN 1 (peak bin 0).
sum
    Steps 0 to 6 take a BPSK signal (Es/N0 25 dB, scale 120, Doppler
    3.15/256 cycles a sample) with CAPTURES 3, METRIC_SHIFT 0, GRID_SPAN 16
    and GRID_START -8 * 2^24 (peak bin 11). Step 3 has mid_regs.hex writing
    GRID_START = -12 * 2^24 and COMMAND.SUM_RESTART, and step 4 relies on
    that GRID_START (its regs.hex leaves it out), so steps 4 to 6 form a new
    sum (peak bin 15). Step 7 sends zeros with GRID_SPAN 32 and CAPTURES 1
    (peak word 128, value 0, not detected). A sum of three captures cannot
    saturate (a capture gives at most about 0.9e9 a cell), so steps 8 to 12
    add a twelve-capture sum of a full-scale carrier (every sample 0x8080)
    with GRID_START -2 * 2^28, GRID_STEP 2^28, GRID_SPAN 4, CAPTURES 12 and
    METRIC_SHIFT 0. Step 9 sends eight captures back to back (32,800
    samples), the others one each. Each hand-over in step 9 drops the next
    4 samples or none, as timing decides, so the step ends with 0 to 32
    samples in a ninth capture. Step 10 writes CTRL with CAPTURE_EN clear
    before its settings, which drops that partial capture, so the captures
    of steps 10 to 12 start with their steps' first samples. Bins 1 and 3
    saturate at the tenth capture (step 10) and bin 2 at the eleventh, bin 0
    stays below, and the peak is word 132 (bin 1, phase 0, 0xFFFFFFFF,
    stamp 77,856). Spacing 1 throughout.
core_reset
    BPSK at Es/N0 15 dB, Doppler 4.4/256 cycles a sample. Step 0 captures
    at spacing 5 with the workload settings, and its peak seeds the loop.
    The bench then resets the core, and step 1 captures at spacing 1 with
    GRID_SPAN 20 and the loop off (stamp 0, SAMPLE_COUNT 4,096), so words of
    bins 20 to 31 read the zeros of the clear.
ddc_reset
    BPSK at Es/N0 15 dB, spacing 1. Step 0 sends samples 0 to 2001, then
    the bench pulses ddc_rst_n and offers one sample of its own (not from
    the file) at the first ddc_clk edge after the release. Step 1 sends 2002
    to 6099 once the link is up (capture stamp 2004). Step 2 sends 6100 to
    10195 with CAPTURES 2, and the bench pulses ddc_rst_n once SEARCH_BUSY
    is seen, then waits for SEARCH_BUSY low (SEARCH_COUNT stays 1). Step 3
    sends 10196 to 14291: a new sum, no peak. Step 4 sends 14292 to 18387:
    the sum of steps 3 and 4 and its peak.
overrun
    BPSK at Es/N0 15 dB, Doppler 1.7/256 cycles a sample, spacing 1 with
    the loop on, the workload settings with CAPTURES 3 and
    CARRIER_LOCK_THRESHOLD 0x7FFFFFFF, so the peak always seeds. Step 0
    sends samples 0 to 12287. Sample 4096 arrives within the hand-over of
    the first capture, so the second capture starts at 4096 or 4100, as
    timing decides. Samples 4096 to 8199 repeat one group of 4 samples, so
    both starts give the same capture. The second capture fills during the
    first search and waits for it, and the samples after it are discarded
    (SKIPPED_CAPTURES 1). Step 0 checks the first search (SEARCH_COUNT 1),
    and step 1 sends nothing and checks the second, neither of which
    completes the sum. Step 2 sends samples 12288 to 16383, whose capture
    (stamp 12,288) completes the sum of three and seeds the loop.
holdoff
    BPSK at Es/N0 20 dB, Doppler -6.55/256 cycles a sample, spacing 5,
    CAPTURES 1, HOLDOFF 1,500, one continuous stream of 28,416 samples.
    Step 0 (samples 0 to 20223) has all loop gains 0: peaks 0 to 3 seed as
    yes, no, yes, no. Step 1 (samples 20224 to 28415) sets the workload
    gains and COMMAND.SEED_REQUEST: peak 4 seeds the loop, which is locked
    by then, and peak 5 does not. Every peak is reported at least 256
    samples before its step's samples end.

Every regs.hex writes each register that its step relies on, COMMAND
last, except in three places: step 4 of ``sum`` leaves out GRID_START,
step 10 of ``sum`` writes CTRL twice, and steps 1 and 2 of ``overrun``
write nothing. The ``regs`` run has no folder. The generator checks each
outcome above in the model and stops if one fails.

The files are written at the 75 MHz grade's clock, 1.875 core cycles a DDC
cycle, with the model's hand-over of 4 cycles. The testbench runs the same
files at the 90 MHz grade's period as well, so the generator builds every
case again at 1.875 and 2.25 core cycles a DDC cycle with each hand-over
latency from 2 to 6 cycles. It stops with a message naming the case, the
step and the figure if any figure of the files differs, and then writes no
file. Running it twice gives identical files.
"""

import os
import shutil
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import acq_model as model  # noqa: E402

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES_DIR = os.path.join(REPOSITORY, "tests", "cases")

PEAK = 0x01
METRIC = 0x02
MID_REGS = 0x04
CORE_RESET = 0x08
SEEDS = 0x10

BIN_STEP = 1 << 24
DEFAULT_START = model.wrap32(-16 * BIN_STEP)
RATE = 1.5625e-9

# ============================================================================
# Case settings
# ============================================================================
WORKLOAD = {
    "qpsk": False,
    "samples": 24576,
    "doppler": -8.6 / 256,
    "rate": RATE,
    "timing": 1.35,
    "es_n0_db": 10.0,
    "scale": 68.0,
    "seed": 101,
    "phase": 0.17,
    "spacing": 5,
    "registers": {
        "GRID_START": DEFAULT_START,
        "GRID_STEP": BIN_STEP,
        "GRID_SPAN": 32,
        "METRIC_SHIFT": 4,
        "CAPTURES": 1,
        "DETECT_THRESHOLD": 400000,
        "LOOP_GAIN": model.loop_gain(20, 14, 3, 6),
        "CARRIER_LOCK_THRESHOLD": 12000,
        "TIMING_LOCK_THRESHOLD": 3000,
        "HOLDOFF": 2500,
        "SOFT_SHIFT": 3,
        "CTRL": model.CAPTURE_EN | model.SEARCH_EN | model.TRACK_EN,
    },
}

TRACK_EXACT = {
    "qpsk": True,
    "samples": 12288,
    "pause_after": 4096,
    "doppler": 5.71 / 256,
    "rate": RATE,
    "timing": 2.7,
    "es_n0_db": 15.0,
    "scale": 68.0,
    "seed": 202,
    "phase": 0.61,
    "spacing": 5,
    "registers": dict(WORKLOAD["registers"], **{
        "LOOP_GAIN": model.loop_gain(20, 14, 3, 2),
        "CARRIER_LOCK_THRESHOLD": 4000,
        "HOLDOFF": 65535,
        "SOFT_SHIFT": 2,
        "CTRL": model.CAPTURE_EN | model.SEARCH_EN | model.TRACK_EN | model.QPSK,
    }),
}

REGISTER_ORDER = [
    "GRID_START", "GRID_STEP", "GRID_SPAN", "METRIC_SHIFT", "CAPTURES",
    "DETECT_THRESHOLD", "LOOP_GAIN", "CARRIER_LOCK_THRESHOLD",
    "TIMING_LOCK_THRESHOLD", "HOLDOFF", "SOFT_SHIFT", "CTRL", "COMMAND",
]


def register_writes(values):
    return [(model.ADDRESS[name], values[name]) for name in REGISTER_ORDER if name in values]


# Shaping is the slow part of a case, and every clock of the timing check
# sends the same samples, so each stimulus is made once.
STIMULI = {}


def stimulus(settings, length=None):
    key = (length or settings["samples"], settings["qpsk"], settings["doppler"],
           settings["rate"], settings["timing"], settings["es_n0_db"],
           settings["scale"], settings["seed"], settings["phase"])
    if key not in STIMULI:
        STIMULI[key] = model.make_stimulus(*key)
    samples, bits = STIMULI[key]
    return samples.copy(), bits.copy()


# ============================================================================
# Clocks
# ============================================================================
# Core and DDC periods in ns of the two grades (Hanko-ACQ design
# specification, sections 7.1 and 15.1). The files are written at the first
# with the model's hand-over of 4 cycles. The testbench runs the same files
# at both periods, so a case must give the same files at every clock below.
GRADES = [(13.333, 25.0), (11.111, 25.0)]
HANDOVER_LATENCIES = range(2, 7)

REFERENCE = GRADES[0] + (model.HANDOVER_CYCLES,)
TIMING_CLOCKS = [grade + (latency,) for grade in GRADES for latency in HANDOVER_LATENCIES]


def clock_name(clock):
    core_period, ddc_period, handover = clock
    return "%g core cycles a DDC cycle with a %d-cycle hand-over" % (
        model.core_cycles_per_ddc(core_period, ddc_period), handover)


# ============================================================================
# Case builder
# ============================================================================
class CaseError(Exception):
    pass


class Case:
    def __init__(self, name, clock=REFERENCE):
        self.name = name
        self.clock = clock
        self.acq = model.AcqModel().set_clock(*clock)
        self.stream = []
        self.steps = []
        self.data = None
        self.soft_symbols = None
        self.track = None
        self.figures = {}

    def step(self, registers, samples, spacing, flags, mid_registers=None,
             check_count=None, search_count=None, pause_after=None, link_down=None):
        acq = self.acq
        first = sum(len(chunk) for chunk in self.stream)
        samples = np.asarray(samples, dtype=np.int64).reshape(-1, 2)
        self.stream.append(samples)
        if flags & CORE_RESET:
            acq.core_reset()
        for address, value in registers:
            acq.write(address, value)
        if pause_after is None:
            acq.send(samples, spacing)
        else:
            acq.send(samples[:pause_after], spacing)
            acq.settle()
            acq.send(samples[pause_after:], spacing)
        if mid_registers is not None:
            assert acq.wait_search_busy(), "mid_regs need a running search"
            for address, value in mid_registers:
                acq.write(address, value)
        if link_down == "during_search":
            assert acq.wait_search_busy(), "the DDC reset must meet a running search"
        if link_down is not None:
            acq.ddc_link_down()
        sample_count = acq.smp_count
        acq.settle()
        if search_count is None:
            search_count = acq.search.search_count
        if check_count is None:
            check_count = search_count
        record = {
            "meta": [first, len(samples), spacing, flags, sample_count, search_count],
            "regs": registers,
            "mid_regs": mid_registers,
        }
        if flags & (PEAK | METRIC):
            entry = self.search_entry(check_count)
            if flags & METRIC:
                assert (entry["words"] != model.METRIC_UNKNOWN).all()
                record["metric"] = [int(word) for word in entry["words"]]
            if flags & PEAK:
                peak = entry["peak"]
                if peak is None:
                    raise CaseError("%s step %d: no peak" % (self.name, len(self.steps)))
                if peak["seeded"] != bool(flags & SEEDS):
                    raise CaseError("%s step %d: PEAK_INFO.seeded is %d, the step expects %d" % (
                        self.name, len(self.steps), peak["seeded"], bool(flags & SEEDS)))
                record["peak"] = [peak["value"], model.peak_info(peak), peak["freq"], peak["stamp"]]
        self.steps.append(record)
        return record

    def search_entry(self, count):
        matches = [entry for entry in self.acq.search_log if entry["count"] == count]
        assert matches, "%s: no search %d" % (self.name, count)
        return matches[-1]

    def last_peak(self):
        return self.acq.search_log[-1]["peak"]


# ============================================================================
# Cases
# ============================================================================
def workload_case(clock=REFERENCE):
    case = Case("workload", clock)
    samples, bits = stimulus(WORKLOAD)
    case.step(register_writes(WORKLOAD["registers"]), samples, WORKLOAD["spacing"],
              PEAK | METRIC | SEEDS, check_count=1)
    case.data = bits
    seeds = case.acq.seeds
    assert len(seeds) == 1 and seeds[0]["peak"] is case.acq.peaks[0]
    return case


def track_exact_case(clock=REFERENCE):
    case = Case("track_exact", clock)
    samples, bits = stimulus(TRACK_EXACT)
    case.step(register_writes(TRACK_EXACT["registers"]), samples, TRACK_EXACT["spacing"],
              PEAK | SEEDS, check_count=1, pause_after=TRACK_EXACT["pause_after"])
    acq = case.acq
    assert len(acq.seeds) == 1 and acq.seeds[0]["sample_index"] == TRACK_EXACT["pause_after"]
    case.data = bits
    case.soft_symbols = [(i, q) for _, i, q in acq.loop.symbols]
    case.track = [acq.loop.omega, acq.loop.alpha]
    return case


def span_case(clock=REFERENCE):
    case = Case("span", clock)
    settings = {"qpsk": False, "doppler": 3.2 / 64, "rate": 0.0, "timing": 0.6,
                "es_n0_db": None, "scale": 68.0, "seed": 303, "phase": 0.05}
    samples, _ = stimulus(settings, 3 * model.CAPTURE_SAMPLES)
    registers = {
        "GRID_START": 0,
        "GRID_STEP": 1 << 26,
        "METRIC_SHIFT": 4,
        "CAPTURES": 1,
        "DETECT_THRESHOLD": 400000,
        "CTRL": model.CAPTURE_EN | model.SEARCH_EN,
    }
    for index, (span, peak_bin) in enumerate([(32, 3), (5, 3), (1, 0)]):
        chunk = samples[index * 4096:(index + 1) * 4096]
        case.step(register_writes(dict(registers, GRID_SPAN=span)), chunk, 1, PEAK | METRIC)
        assert case.last_peak()["bin"] == peak_bin

    # Settings with low bits set reach every bit of the lane NCOs
    longer, _ = stimulus(settings, 4 * model.CAPTURE_SAMPLES)
    odd = dict(registers, GRID_START=0x012345A5, GRID_STEP=(1 << 26) + 0x12345,
               GRID_SPAN=32, METRIC_SHIFT=0)
    case.step(register_writes(odd), longer[3 * 4096:], 1, PEAK | METRIC)
    assert case.last_peak()["bin"] == 3

    # Small words: the peak choice rests on bit 3 alone
    small = dict(registers, GRID_START=0x25, GRID_STEP=(1 << 28) + 0x4D, GRID_SPAN=10,
                 METRIC_SHIFT=23, DETECT_THRESHOLD=7)
    tone = model.lane_frequencies(small["GRID_START"], small["GRID_STEP"], 8)[7]
    carrier = model.quantize(model.carrier(model.CAPTURE_SAMPLES, tone / 2.0 ** 32, 0.0, 0.3), 70.0)
    case.step(register_writes(small), carrier, 1, PEAK | METRIC)
    words = case.acq.search.store.words
    running = words[128:128 + 4 * small["GRID_SPAN"]]
    peak = case.last_peak()
    assert peak["value"] == 8 and peak["bin"] >= model.LANES and peak["detected"]
    assert running.max() == 8 and (running[:4 * model.LANES] < 8).all()
    return case


def sum_case(clock=REFERENCE):
    case = Case("sum", clock)
    settings = {"qpsk": False, "doppler": 3.15 / 256, "rate": 0.0, "timing": 3.1,
                "es_n0_db": 25.0, "scale": 120.0, "seed": 404, "phase": 0.3}
    samples, _ = stimulus(settings, 7 * model.CAPTURE_SAMPLES)
    chunks = samples.reshape(7, model.CAPTURE_SAMPLES, 2)
    new_start = model.wrap32(-12 * BIN_STEP)
    registers = {
        "GRID_START": model.wrap32(-8 * BIN_STEP),
        "GRID_STEP": BIN_STEP,
        "GRID_SPAN": 16,
        "METRIC_SHIFT": 0,
        "CAPTURES": 3,
        "DETECT_THRESHOLD": 100000000,
        "CTRL": model.CAPTURE_EN | model.SEARCH_EN,
    }
    first_sum = register_writes(registers)
    mid = register_writes({"GRID_START": new_start, "COMMAND": model.SUM_RESTART})
    case.step(first_sum, chunks[0], 1, METRIC)
    case.step(first_sum, chunks[1], 1, METRIC)
    case.step(first_sum, chunks[2], 1, PEAK | METRIC)
    case.step(first_sum, chunks[3], 1, METRIC | MID_REGS, mid_registers=mid)
    assert case.acq.search_log[-1]["peak"] is None
    without_start = dict(registers)
    del without_start["GRID_START"]
    case.step(register_writes(without_start), chunks[4], 1, METRIC)
    second_sum = register_writes(dict(registers, GRID_START=new_start))
    case.step(second_sum, chunks[5], 1, METRIC)
    case.step(second_sum, chunks[6], 1, PEAK | METRIC)
    assert case.last_peak()["bin"] == case.search_entry(3)["peak"]["bin"] + 4 == 15

    zero_sum = register_writes(dict(registers, GRID_START=new_start, GRID_SPAN=32, CAPTURES=1))
    case.step(zero_sum, np.zeros((model.CAPTURE_SAMPLES, 2)), 1, PEAK | METRIC)
    peak = case.last_peak()
    assert (peak["bin"], peak["phase"], peak["value"], peak["detected"]) == (0, 0, 0, False)
    assert not case.search_entry(8)["words"].any()

    # A twelve-capture sum of a full-scale carrier saturates
    saturating = register_writes({
        "GRID_START": model.wrap32(-2 << 28),
        "GRID_STEP": 1 << 28,
        "GRID_SPAN": 4,
        "METRIC_SHIFT": 0,
        "CAPTURES": 12,
        "DETECT_THRESHOLD": 0x80000000,
        "CTRL": model.CAPTURE_EN | model.SEARCH_EN,
    })
    carrier = np.full((model.CAPTURE_SAMPLES, 2), -128)
    case.step(saturating, carrier, 1, METRIC)

    # One pass a search keeps up with eight fills back to back at spacing 1.
    # The sample after each full capture comes within the hand-over, which
    # drops it and the next 3 or none, as timing decides. The fill therefore
    # ends up to 32 samples into a ninth capture.
    back_to_back = np.full((8 * (model.CAPTURE_SAMPLES + 4), 2), -128)
    case.step(saturating, back_to_back, 1, METRIC)
    words = case.acq.search.store.words
    assert case.acq.search.search_count == 17 and not (words[128:144] == model.MASK32).any()

    # Clearing CAPTURE_EN drops that partial capture, so that the next capture
    # starts with the step's first sample at every clock.
    restart_fill = [(model.ADDRESS["CTRL"], model.SEARCH_EN)] + saturating
    case.step(restart_fill, carrier, 1, METRIC)
    assert saturated_bins(words) == [1, 3], "sum: bins 1 and 3 must saturate at the tenth capture"
    case.step(saturating, carrier, 1, METRIC)
    assert saturated_bins(words) == [1, 2, 3], "sum: bin 2 must saturate at the eleventh capture"
    case.step(saturating, carrier, 1, PEAK | METRIC)
    assert case.acq.capture.skipped == 0
    peak = case.last_peak()
    assert (peak["bin"], peak["phase"], peak["value"], peak["stamp"]) == (1, 0, model.MASK32, 77856)
    assert len(case.steps) <= 16
    return case


def saturated_bins(words):
    return [b for b in range(4) if (words[128 + 4 * b:132 + 4 * b] == model.MASK32).all()]


def core_reset_case(clock=REFERENCE):
    case = Case("core_reset", clock)
    settings = {"qpsk": False, "doppler": 4.4 / 256, "rate": 0.0, "timing": 0.3,
                "es_n0_db": 15.0, "scale": 68.0, "seed": 505, "phase": 0.8}
    samples, _ = stimulus(settings, 2 * model.CAPTURE_SAMPLES)
    registers = dict(WORKLOAD["registers"])
    case.step(register_writes(registers), samples[:4096], 5, PEAK | METRIC | SEEDS)
    after_reset = dict(registers, GRID_SPAN=20, CTRL=model.CAPTURE_EN | model.SEARCH_EN)
    case.step(register_writes(after_reset), samples[4096:], 1, PEAK | METRIC | CORE_RESET)
    words = case.acq.search.store.words
    assert not words[80:128].any() and not words[208:256].any()
    assert case.last_peak()["stamp"] == 0
    return case


def ddc_reset_case(clock=REFERENCE):
    case = Case("ddc_reset", clock)
    settings = {"qpsk": False, "doppler": -2.3 / 256, "rate": 0.0, "timing": 2.45,
                "es_n0_db": 15.0, "scale": 68.0, "seed": 606, "phase": 0.4}
    samples, _ = stimulus(settings, 18388)
    registers = {
        "GRID_START": DEFAULT_START,
        "GRID_STEP": BIN_STEP,
        "GRID_SPAN": 32,
        "METRIC_SHIFT": 4,
        "CAPTURES": 1,
        "DETECT_THRESHOLD": 400000,
        "CTRL": model.CAPTURE_EN | model.SEARCH_EN,
    }
    writes = register_writes(registers)
    paired = register_writes(dict(registers, CAPTURES=2))
    case.step(writes, samples[:2002], 1, 0, link_down="after_samples")
    case.step(writes, samples[2002:6100], 1, PEAK | METRIC)
    assert case.last_peak()["stamp"] == 2004
    case.step(paired, samples[6100:10196], 1, 0, link_down="during_search")
    case.step(paired, samples[10196:14292], 1, METRIC)
    assert case.acq.search_log[-1]["peak"] is None
    case.step(paired, samples[14292:18388], 1, PEAK | METRIC)
    assert case.last_peak()["stamp"] == 14292
    return case


def overrun_case(clock=REFERENCE):
    case = Case("overrun", clock)
    settings = {"qpsk": False, "doppler": 1.7 / 256, "rate": 0.0, "timing": 1.9,
                "es_n0_db": 15.0, "scale": 68.0, "seed": 707, "phase": 0.2}
    samples, _ = stimulus(settings, 4 * model.CAPTURE_SAMPLES)

    # The sample after the first capture comes within its hand-over, so the
    # waiting capture starts at 4096 or 4100 as timing decides. Samples 4096
    # to 8199 repeat one group of 4, so either start gives the same capture.
    samples[4096:8200] = np.tile([[45, -10], [15, 20], [-25, 5], [15, -20]], (1026, 1))

    registers = dict(WORKLOAD["registers"], CARRIER_LOCK_THRESHOLD=0x7FFFFFFF, CAPTURES=3)
    case.step(register_writes(registers), samples[:12288], 1, METRIC, search_count=1)
    case.step([], samples[:0], 1, METRIC)
    acq = case.acq
    assert acq.overrun, "overrun: OVERRUN clear"
    case.figures["SKIPPED_CAPTURES"] = acq.capture.skipped
    case.step([], samples[12288:], 1, PEAK | METRIC | SEEDS)
    stamps = [entry["stamp"] for entry in acq.search_log]
    assert stamps[0] == 0 and stamps[1] in (4096, 4100) and stamps[2] == 12288, \
        "overrun: capture stamps %s" % stamps
    assert case.figures["SKIPPED_CAPTURES"] == 1, "overrun: SKIPPED_CAPTURES is %d after step 0" % (
        case.figures["SKIPPED_CAPTURES"])
    return case


def holdoff_case(clock=REFERENCE):
    case = Case("holdoff", clock)
    settings = {"qpsk": False, "doppler": -6.55 / 256, "rate": RATE, "timing": 2.2,
                "es_n0_db": 20.0, "scale": 68.0, "seed": 808, "phase": 0.9}
    samples, _ = stimulus(settings, 28416)
    registers = dict(WORKLOAD["registers"], HOLDOFF=1500, LOOP_GAIN=0)
    case.step(register_writes(registers), samples[:20224], 5, 0)
    good = dict(registers, LOOP_GAIN=WORKLOAD["registers"]["LOOP_GAIN"], COMMAND=model.SEED_REQUEST)
    case.step(register_writes(good), samples[20224:], 5, 0)
    acq = case.acq
    assert [peak["seeded"] for peak in acq.peaks] == [True, False, True, False, True, False]
    assert all(peak["detected"] for peak in acq.peaks)
    assert acq.seeds[-1]["locked"], "the requested seed must meet a locked loop"
    # Every peak comes while samples still flow, at least 256 samples before a step ends
    ends = [20224, 28416]
    assert all(peak["sample_index"] <= ends[0] - 256 or ends[0] < peak["sample_index"] <= ends[1] - 256
               for peak in acq.peaks)
    return case


# ============================================================================
# Loop summary
# ============================================================================
def lock_rise(events, kind, base):
    """First window end after the seed with the flag high: (count since seed, sample)."""
    for name, index, sample, value in events:
        if name == kind and index > base and value:
            return index - base, sample
    return None, None


def loop_summary(case, settings):
    acq = case.acq
    seed = acq.seeds[0]
    peak = seed["peak"]
    registers = settings["registers"]
    true_bin = (settings["doppler"] - model.word_to_cycles(registers["GRID_START"])) \
        / model.word_to_cycles(registers["GRID_STEP"])
    carrier, carrier_sample = lock_rise(acq.loop.lock_events, "carrier", seed["strobes"])
    timing, timing_sample = lock_rise(acq.loop.lock_events, "timing", seed["interpolations"])
    windows = [value for name, index, _, value in acq.loop.lock_events
               if index > (seed["strobes"] if name == "carrier" else seed["interpolations"])]
    summary = {
        "peak_bin": peak["bin"],
        "peak_phase": peak["phase"],
        "true_bin": true_bin,
        "true_timing": settings["timing"] % 4,
        "seed_sample": seed["sample_index"],
        "carrier_lock_symbols": carrier,
        "timing_lock_symbols": timing,
        "locked_at_end": acq.loop.carrier_lock and acq.loop.timing_lock,
        "seeds": len(acq.seeds),
        "windows_unlocked_after_rise": windows.count(False) - windows.index(True) if True in windows else None,
    }
    if carrier is None or timing is None:
        return summary
    locked_sample = max(carrier_sample, timing_sample)
    after = [(i, q, n) for n, i, q in acq.loop.symbols if n > locked_sample]
    first_index = int(round((after[0][2] - 9 - settings["timing"]) / 4))
    agreement, offset, rotation = model.decision_agreement(
        [(i, q) for i, q, _ in after], case.data, settings["qpsk"],
        offsets=range(first_index - 3, first_index + 4))
    summary.update({"symbols_after_lock": len(after), "agreement": agreement,
                    "rotation": rotation * 90})
    return summary


CASES = [workload_case, track_exact_case, span_case, sum_case, core_reset_case,
         ddc_reset_case, overrun_case, holdoff_case]


# ============================================================================
# Timing check
# ============================================================================
class TimingError(Exception):
    pass


STEP_FIGURES = ["first sample", "sample count", "spacing", "flags", "SAMPLE_COUNT", "SEARCH_COUNT"]
PEAK_FIGURES = ["PEAK_VALUE", "PEAK_INFO", "PEAK_FREQ", "PEAK_STAMP"]


def figures(case):
    """Every figure that the case gives the testbench, keyed by step and name."""
    stream = np.concatenate(case.stream) if case.stream else np.zeros((0, 2), dtype=np.int64)
    found = {(None, "steps"): len(case.steps), (None, "samples.hex"): stream.tolist()}
    found[(None, "data.hex")] = None if case.data is None else case.data.tolist()
    for index, symbol in enumerate(case.soft_symbols or []):
        found[(None, "expect_sym.hex line %d" % index)] = symbol
    if case.track is not None:
        found[(None, "TRACK_FREQ")], found[(None, "TRACK_RATE")] = case.track
    for name, value in case.figures.items():
        found[(None, name)] = value
    for index, record in enumerate(case.steps):
        found.update({(index, name): value for name, value in zip(STEP_FIGURES, record["meta"])})
        found[(index, "regs.hex")] = record["regs"]
        found[(index, "mid_regs.hex")] = record["mid_regs"]
        found.update({(index, name): value for name, value in zip(PEAK_FIGURES, record.get("peak", []))})
        found.update({(index, "METRIC[%d]" % k): value for k, value in enumerate(record.get("metric", []))})
    return found


def shown(value):
    if isinstance(value, int):
        return "%08x" % (value & model.MASK32)
    text = repr(value)
    return text if len(text) <= 40 else text[:37] + "..."


def check_timing(build, reference):
    """Builds the case at every clock of TIMING_CLOCKS and raises TimingError
    at the first figure that differs from the reference build."""
    expected = figures(reference)
    for clock in TIMING_CLOCKS:
        try:
            case = build(clock)
        except (CaseError, AssertionError) as error:
            raise TimingError("%s at %s: %s" % (reference.name, clock_name(clock), error))
        seen = figures(case)
        for key in list(expected) + [key for key in seen if key not in expected]:
            want = expected.get(key)
            got = seen.get(key)
            if want != got:
                step, name = key
                where = reference.name if step is None else "%s step %d" % (reference.name, step)
                raise TimingError("%s: %s is %s at %s and %s at %s" % (
                    where, name, shown(want), clock_name(reference.clock), shown(got), clock_name(clock)))


# ============================================================================
# Files
# ============================================================================
def write_lines(path, lines):
    with open(path, "w", newline="\n") as handle:
        handle.write("".join(line + "\n" for line in lines))


def sample_line(i, q):
    return "%02X%02X" % (i & 0xFF, q & 0xFF)


def register_lines(writes):
    return ["%03X%08X" % (address, value & model.MASK32) for address, value in writes] + ["FFF00000000"]


def word_lines(words):
    return ["%08X" % (word & model.MASK32) for word in words]


def write_case(case, cases_dir):
    folder = os.path.join(cases_dir, case.name)
    if os.path.isdir(folder):
        shutil.rmtree(folder)
    os.makedirs(folder)
    stream = np.concatenate(case.stream) if case.stream else np.zeros((0, 2), dtype=np.int64)
    symbols = 0 if case.data is None else len(case.data)
    soft = 0 if case.soft_symbols is None else len(case.soft_symbols)
    write_lines(os.path.join(folder, "meta.hex"), word_lines([len(case.steps), symbols, soft]))
    write_lines(os.path.join(folder, "samples.hex"), [sample_line(i, q) for i, q in stream.tolist()])
    if case.data is not None:
        write_lines(os.path.join(folder, "data.hex"),
                    ["%X" % (int(q) << 1 | int(i)) for i, q in case.data.tolist()])
    if case.soft_symbols is not None:
        write_lines(os.path.join(folder, "expect_sym.hex"),
                    ["%03X" % ((i & 0x3F) << 6 | (q & 0x3F)) for i, q in case.soft_symbols])
    if case.track is not None:
        write_lines(os.path.join(folder, "expect_track.hex"), word_lines(case.track))
    for index, record in enumerate(case.steps):
        write_step(os.path.join(folder, "step%d" % index), record)


def write_step(folder, record):
    os.makedirs(folder)
    write_lines(os.path.join(folder, "meta.hex"), word_lines(record["meta"]))
    write_lines(os.path.join(folder, "regs.hex"), register_lines(record["regs"]))
    if record["mid_regs"] is not None:
        write_lines(os.path.join(folder, "mid_regs.hex"), register_lines(record["mid_regs"]))
    if "metric" in record:
        write_lines(os.path.join(folder, "expect_metric.hex"), word_lines(record["metric"]))
    if "peak" in record:
        write_lines(os.path.join(folder, "expect_peak.hex"), word_lines(record["peak"]))


LOOP_CASES = {"workload": WORKLOAD, "track_exact": TRACK_EXACT}


def write_notice(cases_dir, names):
    lines = [
        "..  " + "=" * 75,
        "..  README.rst : generated testbench case files",
        "..  " + "=" * 75,
        "",
        "The case folders listed below are generated by ``model/gen_cases.py``",
        "from the reference model and must not be edited by hand. The",
        "generator's docstring gives the file formats, the signals and the",
        "settings of each case.",
        "",
    ] + ["- ``%s``" % name for name in names] + [
        "",
        "The other folders hold hand-written bad cases of the project's own",
        "checks: a floorplan for ``scripts/check_floorplan.py`` (``floorplan``),",
        "two clock reports for ``scripts/compare_clock.py`` (``eco``), DEF files",
        "for ``scripts/pin_table.py`` (``pins_bad``), slew reports for",
        "``scripts/sram_pin_slew.py`` (``sram_slew_bad``), a small routed DEF",
        "with two faulty abstracts for ``scripts/check_abstract.py``",
        "(``abstract``), a hand-off SDC that still sources the sign-off helper",
        "for ``scripts/handoff_timing.py`` (``handoff_sdc``), a power file",
        "of instances that no layout has for ``scripts/ir_feed.py``",
        "(``ir_feed``) and a small layout of one spare island before and after",
        "a metal-only change, with a faulty change and a changed copy of its",
        "table, for ``scripts/spare_list.py`` (``spares``).",
        "",
        "The ``gds_compare`` folder holds no GDS. Its ``make_cases.py`` draws",
        "a small layout and changed copies of it for ``scripts/compare_gds.py``",
        "when ``make gds-compare-bad`` runs, and ``expected.txt`` gives the",
        "outcome of each case.",
        "",
        "The ``misses_start`` folder holds the checksums of release 1.1's final",
        "DEFs with one digit changed, which ``make misses-start-check-bad``",
        "must see fail.",
        "",
        "The ``pins_grade`` folder holds a pin table of the base revision with",
        "``core_clk`` moved, which the 90 MHz grade's pin comparison",
        "(``make fast-pin-compare-bad``) must see fail.",
        "",
        "The ``bench_grade`` folder holds the summary of a testbench run at the",
        "90 MHz grade's period in which one run fails, which the grade's bench",
        "judge (``make fast-bench-bad``) must see fail.",
        "",
        "The ``power_units`` folder holds two power files, one with an instance",
        "that no unit holds and one with a line cut short, which",
        "``scripts/power_units.py`` (``make fast-power-units-bad``) must see",
        "fail. The ``power_activity`` folder holds two gate-count logs, one with",
        "a gate open beyond its rule and one with a gate left out, which",
        "``tests/power/gate_activity.py`` (``make fast-power-activity-bad``)",
        "must see fail.",
    ]
    write_lines(os.path.join(cases_dir, "README.rst"), lines)


def main(arguments):
    cases_dir = arguments[0] if arguments else CASES_DIR
    cases = []
    for build in CASES:
        case = build()
        try:
            check_timing(build, case)
        except TimingError as error:
            sys.exit("gen_cases.py: %s" % error)
        cases.append(case)

    os.makedirs(cases_dir, exist_ok=True)
    names = []
    for case in cases:
        write_case(case, cases_dir)
        names.append(case.name)
        print("%-12s steps %2d  samples %6d" % (case.name, len(case.steps),
                                                 sum(len(chunk) for chunk in case.stream)))
        if case.name in LOOP_CASES:
            print("             %s" % loop_summary(case, LOOP_CASES[case.name]))
    write_notice(cases_dir, names)


if __name__ == "__main__":
    main(sys.argv[1:])

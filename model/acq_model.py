# ============================================================================
# acq_model.py : bit-exact reference model of the acquisition block
# ============================================================================
"""Reference model of Hanko-ACQ, written from the design specification.

The grid lanes are vectorized over bins with numpy int64 arrays. The tracking
loop runs sample by sample in plain Python integers, in the step order of the
design specification, section 5.3. Every floor shift and modulo-2^32 wrap is
written out.

The model keeps a core-cycle clock so that searches, fills and seeds happen
in the order that the hardware gives them. A sample sent at DDC spacing ``k``
arrives ``k`` DDC periods after the previous one, which is ``1.875 * k`` core
cycles at 75 MHz and ``2.25 * k`` at 90 MHz (``AcqModel.set_clock``), and a
search of ``P`` passes ends ``4096 * P + 256`` cycles after it starts (the
bound of section 4.6). Only the order of events matters for the bit-exact
results.

Readings where the specification leaves a choice (a hardware pipeline's
natural behaviour in each case):

- Hand-over. A fill bank that becomes full is handed to an idle search
  ``HANDOVER_CYCLES`` (4) core cycles after its last sample, and samples
  arriving before the hand-over are discarded, because the other bank only
  becomes the fill bank at the swap. Whether a sample that arrives within 2
  to 6 cycles of the last one is kept is decided by timing. At spacing 1 the
  next aligned sample comes 1.875 cycles after the last one at 75 MHz, and
  is always dropped, but 2.25 cycles after it at 90 MHz, where the hardware
  keeps it at some hand-overs and drops it at others. The case generator
  therefore judges its cases at both clocks with latencies of 2 to 6
  cycles. ``SKIPPED_CAPTURES`` counts each wait of a full bank behind a
  running search once.
- Sum length. A sum is complete when its capture count reaches the copy of
  ``CAPTURES`` taken at the start of the search that adds the capture.
- Abandoned search. A search abandoned by the DDC link going down leaves
  every word of its scored bins unknown (``METRIC_UNKNOWN``) until a later
  search writes it. It reports no peak and is not counted in
  ``SEARCH_COUNT``.
- Search figures. ``SEARCH_CYCLES`` is taken as the bound of section 4.6,
  so the model's figure is not a prediction of the hardware's.
- Lock windows. A window ends at its 256th term, which is included in the
  comparison. The accumulator then restarts from zero.
- Hold-off. The count-down of ``hold`` belongs to step 4. At a strobe whose
  carrier window ends with a fall of ``carrier_lock``, ``hold`` is loaded
  with ``HOLDOFF`` and not decremented. At any other strobe a non-zero
  ``hold`` is decremented.
- Seeding. A peak is offered to the loop when it is reported, which in the
  model is before the next sample that arrives after the search's end. A
  seed request is taken only by a detected peak.
- Overrun. A sample is dropped by the loop when it arrives fewer than 8 core
  cycles after the previous processed sample, by the nominal arrival times
  above, so the loop's results at spacing 1 are not bit exact.
"""

import json
import math

import numpy as np

# ============================================================================
# Numeric formats
# ============================================================================
MASK32 = 0xFFFFFFFF
CAPTURE_SAMPLES = 4096
BINS_MAX = 32
PHASES = 4
LANES = 5
PASS_CYCLES = 4096
DRAIN_CYCLES = 256
CORE_PERIOD_NS = 13.333
DDC_PERIOD_NS = 25.0
TRACK_MIN_CYCLES = 8
HANDOVER_CYCLES = 4


def core_cycles_per_ddc(core_period_ns, ddc_period_ns):
    # Periods are given to 1 ps, so the ratio is rounded to 1/1000 of a cycle.
    # This gives exactly 75/40 and 90/40 and keeps arrival times on a binary
    # grid, so that ties in event order do not rest on rounding.
    return round(ddc_period_ns / core_period_ns, 3)


def design_clocks(path):
    """Core and DDC periods in ns from the clock list of a design file."""
    with open(path) as handle:
        clocks = {clock["port"]: clock["period_ns"] for clock in json.load(handle)["clocks"]}
    return clocks["core_clk"], clocks["ddc_clk"]


def wrap32(value):
    return value & MASK32


def signed32(value):
    value &= MASK32
    return value - (1 << 32) if value & 0x80000000 else value


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def sgn(value):
    return 1 if value >= 0 else -1


def shl(error, shift):
    if shift == 0:
        return 0
    return (error << (shift - 1)) & MASK32


# ============================================================================
# Sine and cosine table
# ============================================================================
def sincos_table():
    index = np.arange(256)
    cos_table = np.floor(255.0 * np.cos(2.0 * np.pi * index / 256.0) + 0.5)
    sin_table = np.floor(255.0 * np.sin(2.0 * np.pi * index / 256.0) + 0.5)
    return cos_table.astype(np.int64), sin_table.astype(np.int64)


COS_TABLE, SIN_TABLE = sincos_table()
COS_LIST = [int(value) for value in COS_TABLE]
SIN_LIST = [int(value) for value in SIN_TABLE]

# ============================================================================
# Matched filter
# ============================================================================
RRC_ROLLOFF = 0.35
RRC_TAPS = [7, -3, -16, -22, -10, 24, 70, 111, 127, 111, 70, 24, -10, -22, -16, -3, 7]
FILTER_SHIFT = 7


def rrc_response(time, rolloff=RRC_ROLLOFF):
    """Continuous root-raised-cosine response, time in symbols, peak 1 - b + 4b/pi."""
    time = np.atleast_1d(np.asarray(time, dtype=float))
    result = np.empty_like(time)
    singular = 1.0 / (4.0 * rolloff)
    for index, t in enumerate(time):
        if abs(t) < 1e-12:
            result[index] = 1.0 - rolloff + 4.0 * rolloff / np.pi
        elif abs(abs(t) - singular) < 1e-9:
            result[index] = rolloff / np.sqrt(2.0) * (
                (1.0 + 2.0 / np.pi) * np.sin(np.pi / (4.0 * rolloff))
                + (1.0 - 2.0 / np.pi) * np.cos(np.pi / (4.0 * rolloff)))
        else:
            numerator = (np.sin(np.pi * t * (1.0 - rolloff))
                         + 4.0 * rolloff * t * np.cos(np.pi * t * (1.0 + rolloff)))
            result[index] = numerator / (np.pi * t * (1.0 - (4.0 * rolloff * t) ** 2))
    return result


def rrc_taps_from_formula():
    response = rrc_response(np.arange(-8, 9) / 4.0)
    scaled = response / response[8] * 127.0
    return [int(value) for value in np.floor(scaled + 0.5)]


assert rrc_taps_from_formula() == RRC_TAPS
TAPS = np.array(RRC_TAPS, dtype=np.int64)


# ============================================================================
# Derotator and filter
# ============================================================================
def derotate(i, q, theta):
    """Rotate (i, q) by minus theta; works on ints and int64 arrays."""
    index = (theta >> 24) & 0xFF
    if isinstance(index, np.ndarray):
        c = COS_TABLE[index]
        s = SIN_TABLE[index]
    else:
        c = COS_LIST[index]
        s = SIN_LIST[index]
    di = (i * c + q * s) >> 8
    dq = (q * c - i * s) >> 8
    return di, dq


def matched_filter(d):
    """y[n] = (sum of h[k] * d[n - k]) >>> 7 along the last axis, zero history."""
    d = np.asarray(d, dtype=np.int64)
    total = np.zeros_like(d)
    length = d.shape[-1]
    for k, tap in enumerate(RRC_TAPS):
        if k == 0:
            total += tap * d
        else:
            total[..., k:] += tap * d[..., :length - k]
    return total >> FILTER_SHIFT


# ============================================================================
# Grid lanes
# ============================================================================
def lane_frequencies(grid_start, grid_step, span):
    return [wrap32(grid_start + b * grid_step) for b in range(span)]


def lane_phases(frequencies):
    n = np.arange(CAPTURE_SAMPLES, dtype=np.int64)
    freq = np.array(frequencies, dtype=np.int64).reshape(-1, 1)
    return (n * freq) & MASK32


def lane_power(capture, frequencies):
    """p[b][n] of section 4.2 for one capture of 4096 (i, q) samples."""
    capture = np.asarray(capture, dtype=np.int64)
    theta = lane_phases(frequencies)
    di, dq = derotate(capture[:, 0], capture[:, 1], theta)
    yi = matched_filter(di)
    yq = matched_filter(dq)
    return yi * yi + yq * yq


def phase_sums(power):
    return power.reshape(power.shape[0], -1, PHASES).sum(axis=1)


def lane_sums(capture, frequencies):
    sums = phase_sums(lane_power(capture, frequencies))
    assert sums.max() < (1 << 32)
    return sums


def metric_scale(sums, metric_shift):
    return sums >> metric_shift


# ============================================================================
# Metric store and peak search
# ============================================================================
METRIC_WORDS = 256
SUM_BASE = 128
METRIC_UNKNOWN = -1


def grid_address(b, f):
    return 4 * b + f


def sum_address(b, f):
    return SUM_BASE + 4 * b + f


def running_sum(old, metric, first):
    if first:
        return metric
    return min(old + metric, MASK32)


def peak_search(words, span):
    """Largest running-sum word over bins below span; a tie goes to the lowest address."""
    best_address = SUM_BASE
    best_value = -1
    for address in range(SUM_BASE, SUM_BASE + PHASES * span):
        value = int(words[address])
        assert value != METRIC_UNKNOWN
        if value > best_value:
            best_value = value
            best_address = address
    return best_address, best_value


class MetricStore:
    def __init__(self):
        self.words = np.zeros(METRIC_WORDS, dtype=np.int64)

    def clear(self):
        self.words[:] = 0

    def write_scored(self, metrics, first):
        for b in range(metrics.shape[0]):
            for f in range(PHASES):
                value = int(metrics[b, f])
                self.words[grid_address(b, f)] = value
                old = int(self.words[sum_address(b, f)])
                self.words[sum_address(b, f)] = running_sum(old, value, first)

    def forget_scored(self, span):
        for b in range(span):
            for f in range(PHASES):
                self.words[grid_address(b, f)] = METRIC_UNKNOWN
                self.words[sum_address(b, f)] = METRIC_UNKNOWN


# ============================================================================
# Register file
# ============================================================================
ADDRESS = {
    "CTRL": 0x004,
    "COMMAND": 0x008,
    "STATUS": 0x00C,
    "GRID_START": 0x010,
    "GRID_STEP": 0x014,
    "GRID_SPAN": 0x018,
    "METRIC_SHIFT": 0x01C,
    "CAPTURES": 0x020,
    "DETECT_THRESHOLD": 0x024,
    "LOOP_GAIN": 0x028,
    "CARRIER_LOCK_THRESHOLD": 0x02C,
    "TIMING_LOCK_THRESHOLD": 0x030,
    "HOLDOFF": 0x034,
    "SOFT_SHIFT": 0x038,
}

FIELD_MASK = {
    "CTRL": 0xF,
    "GRID_START": MASK32,
    "GRID_STEP": MASK32,
    "GRID_SPAN": 0x3F,
    "METRIC_SHIFT": 0x1F,
    "CAPTURES": 0xFF,
    "DETECT_THRESHOLD": MASK32,
    "LOOP_GAIN": 0x1F1F1F1F,
    "CARRIER_LOCK_THRESHOLD": MASK32,
    "TIMING_LOCK_THRESHOLD": MASK32,
    "HOLDOFF": 0xFFFF,
    "SOFT_SHIFT": 0x7,
}

RESET_VALUE = {
    "DETECT_THRESHOLD": MASK32,
    "GRID_SPAN": 32,
    "CAPTURES": 1,
}

CAPTURE_EN = 0x1
SEARCH_EN = 0x2
TRACK_EN = 0x4
QPSK = 0x8
SUM_RESTART = 0x1
SEED_REQUEST = 0x2


def loop_gain(kp, ki, kr, kt):
    return (kp & 0x1F) | (ki & 0x1F) << 8 | (kr & 0x1F) << 16 | (kt & 0x1F) << 24


class RegisterFile:
    def __init__(self):
        self.value = {name: RESET_VALUE.get(name, 0) for name in FIELD_MASK}

    def write(self, name, data):
        self.value[name] = data & FIELD_MASK[name]

    def __getitem__(self, name):
        return self.value[name]

    def ctrl(self, bit):
        return bool(self.value["CTRL"] & bit)

    def gains(self):
        word = self.value["LOOP_GAIN"]
        return word & 0x1F, (word >> 8) & 0x1F, (word >> 16) & 0x1F, (word >> 24) & 0x1F


# ============================================================================
# Capture
# ============================================================================
class CaptureCtrl:
    """Fill bank state: 'align' waits for a count that is a multiple of 4,
    'filling' collects samples, 'hold' keeps a full bank until its hand-over."""

    def __init__(self):
        self.state = "align"
        self.buffer = []
        self.stamp = 0
        self.full = None
        self.skipped = 0

    def abort_fill(self):
        if self.state == "filling":
            self.state = "align"
            self.buffer = []

    def take_sample(self, i, q, count):
        """Returns True when this sample completes the fill bank."""
        if self.state == "hold":
            return False
        if self.state == "align":
            if count % 4 != 0:
                return False
            self.state = "filling"
            self.stamp = count
            self.buffer = []
        self.buffer.append((i, q))
        if len(self.buffer) < CAPTURE_SAMPLES:
            return False
        self.full = (np.array(self.buffer, dtype=np.int64), self.stamp)
        self.buffer = []
        self.state = "hold"
        return True

    def hand_over(self):
        capture = self.full
        self.full = None
        self.state = "align"
        return capture


# ============================================================================
# Search control
# ============================================================================
class SearchCtrl:
    def __init__(self):
        self.store = MetricStore()
        self.previous_copy = None
        self.sum_complete = False
        self.restart_pending = False
        self.link_went_down = False
        self.sum_count = 0
        self.busy = False
        self.end_time = 0.0
        self.search_count = 0
        self.search_cycles = 0
        self.search_passes = 0
        self.job = None

    @staticmethod
    def settings_copy(registers):
        span = min(max(registers["GRID_SPAN"], 1), BINS_MAX)
        return (registers["GRID_START"], registers["GRID_STEP"], span,
                registers["METRIC_SHIFT"])

    def new_sum_needed(self, copy):
        return (self.previous_copy is None
                or self.sum_complete
                or self.restart_pending
                or copy != self.previous_copy
                or self.link_went_down)

    def start(self, capture, stamp, registers, time):
        copy = self.settings_copy(registers)
        captures = max(registers["CAPTURES"], 1)
        new_sum = self.new_sum_needed(copy)
        self.previous_copy = copy
        self.restart_pending = False
        self.link_went_down = False
        if new_sum:
            self.sum_count = 0
            self.sum_complete = False
        grid_start, grid_step, span, metric_shift = copy
        frequencies = lane_frequencies(grid_start, grid_step, span)
        metrics = metric_scale(lane_sums(capture, frequencies), metric_shift)
        passes = -(-span // LANES)
        self.job = {
            "metrics": metrics,
            "new_sum": new_sum,
            "captures": captures,
            "frequencies": frequencies,
            "span": span,
            "stamp": stamp,
            "passes": passes,
            "threshold": registers["DETECT_THRESHOLD"],
        }
        self.busy = True
        self.end_time = time + PASS_CYCLES * passes + DRAIN_CYCLES

    def finish(self):
        job = self.job
        self.busy = False
        self.job = None
        self.store.write_scored(job["metrics"], job["new_sum"])
        self.sum_count += 1
        self.search_count = (self.search_count + 1) & 0xFFFF
        self.search_passes = job["passes"]
        self.search_cycles = PASS_CYCLES * job["passes"] + DRAIN_CYCLES
        peak = None
        if self.sum_count >= job["captures"]:
            peak = self.report_peak(job)
            self.sum_complete = True
        return job, peak

    def report_peak(self, job):
        address, value = peak_search(self.store.words, job["span"])
        b = (address - SUM_BASE) // PHASES
        f = (address - SUM_BASE) % PHASES
        return {
            "value": value,
            "bin": b,
            "phase": f,
            "detected": value > job["threshold"],
            "freq": job["frequencies"][b],
            "stamp": job["stamp"],
        }

    def abandon(self):
        self.store.forget_scored(self.job["span"])
        self.busy = False
        self.job = None


def peak_info(peak, seeded=False):
    return (peak["bin"] | peak["phase"] << 8 | int(peak["detected"]) << 16
            | int(seeded) << 17)


# ============================================================================
# Tracking loop
# ============================================================================
class TrackLoop:
    def __init__(self):
        self.theta = 0
        self.omega = 0
        self.alpha = 0
        self.tau = 0
        self.delay_i = [0] * len(RRC_TAPS)
        self.delay_q = [0] * len(RRC_TAPS)
        self.y1 = (0, 0)
        self.y2 = (0, 0)
        self.y3 = (0, 0)
        self.strobe_prev = False
        self.since = 0
        self.z_prev = (0, 0)
        self.hold = 0
        self.win_c = 0
        self.win_t = 0
        self.acc_c = 0
        self.acc_t = 0
        self.carrier_lock = False
        self.timing_lock = False
        self.lock_lost = False
        self.symbols = []
        self.strobes = 0
        self.interpolations = 0
        self.lock_events = []

    # Step 1
    def derotate_and_filter(self, i, q):
        di, dq = derotate(i, q, self.theta)
        self.delay_i = [di] + self.delay_i[:-1]
        self.delay_q = [dq] + self.delay_q[:-1]
        yi = sum(tap * value for tap, value in zip(RRC_TAPS, self.delay_i)) >> FILTER_SHIFT
        yq = sum(tap * value for tap, value in zip(RRC_TAPS, self.delay_q)) >> FILTER_SHIFT
        return yi, yq

    # Step 2
    def interpolate_and_detect_timing(self, y, config, n):
        mu = self.tau & 0x3FFF
        z = tuple(self.y1[r] + (((y[r] - self.y1[r]) * mu) >> 14) for r in range(2))
        m = tuple(self.y3[r] + (((self.y2[r] - self.y3[r]) * mu) >> 14) for r in range(2))
        et = m[0] * (self.z_prev[0] - z[0]) + m[1] * (self.z_prev[1] - z[1])
        if config["kt"] != 0:
            self.tau = (self.tau + sat(et >> config["kt"], 13)) & 0xFFFF
        self.z_prev = z
        soft_i = sat(z[0] >> config["soft_shift"], 6)
        soft_q = sat(z[1] >> config["soft_shift"], 6)
        self.symbols.append((n, soft_i, soft_q))
        self.interpolations += 1
        term = (abs(z[0]) + abs(z[1])) - (abs(m[0]) + abs(m[1]))
        self.acc_t = signed32(self.acc_t + term)
        self.win_t = (self.win_t + 1) & 0xFF
        if self.win_t == 0:
            self.timing_lock = self.acc_t > config["timing_threshold"]
            self.acc_t = 0
            self.lock_events.append(("timing", self.interpolations, n, self.timing_lock))

    # Step 3
    def strobe_decision(self, n):
        strobe = (n & 3) == (self.tau >> 14) and self.since >= 2
        self.since = 0 if strobe else min(self.since + 1, 3)
        return strobe

    # Step 4
    def detect_carrier(self, y, config, n):
        yi, yq = y
        if config["qpsk"]:
            ec = sgn(yi) * yq - sgn(yq) * yi
            term = 2 * min(abs(yi), abs(yq)) - max(abs(yi), abs(yq))
        else:
            ec = sgn(yi) * yq
            term = abs(yi) - abs(yq)
        self.strobes += 1
        self.acc_c = signed32(self.acc_c + term)
        self.win_c = (self.win_c + 1) & 0xFF
        fell = False
        if self.win_c == 0:
            previous = self.carrier_lock
            self.carrier_lock = self.acc_c > config["carrier_threshold"]
            self.acc_c = 0
            fell = previous and not self.carrier_lock
            self.lock_events.append(("carrier", self.strobes, n, self.carrier_lock))
        self.count_hold(fell, config)
        return ec

    def count_hold(self, fell, config):
        if fell:
            self.lock_lost = True
            self.hold = config["holdoff"]
        elif self.hold != 0:
            self.hold -= 1

    # Step 5
    def update_nco(self, ec, config):
        self.alpha = wrap32(self.alpha + shl(ec, config["kr"]))
        self.omega = wrap32(self.omega + self.alpha + shl(ec, config["ki"]))
        self.theta = wrap32(self.theta + self.omega + shl(ec, config["kp"]))

    # Step 6
    def shift_history(self, y, strobe):
        self.y3 = self.y2
        self.y2 = self.y1
        self.y1 = y
        self.strobe_prev = strobe

    def process(self, i, q, n, config):
        y = self.derotate_and_filter(i, q)
        if self.strobe_prev:
            self.interpolate_and_detect_timing(y, config, n)
        strobe = self.strobe_decision(n)
        ec = self.detect_carrier(y, config, n) if strobe else 0
        self.update_nco(ec, config)
        self.shift_history(y, strobe)

    def seed(self, peak, holdoff):
        self.omega = peak["freq"]
        self.alpha = 0
        self.tau = peak["phase"] << 14
        self.since = 3
        self.strobe_prev = False
        self.z_prev = (0, 0)
        self.win_c = 0
        self.win_t = 0
        self.acc_c = 0
        self.acc_t = 0
        self.hold = holdoff


def loop_config(registers):
    kp, ki, kr, kt = registers.gains()
    return {
        "kp": kp,
        "ki": ki,
        "kr": kr,
        "kt": kt,
        "qpsk": registers.ctrl(QPSK),
        "soft_shift": registers["SOFT_SHIFT"],
        "carrier_threshold": signed32(registers["CARRIER_LOCK_THRESHOLD"]),
        "timing_threshold": signed32(registers["TIMING_LOCK_THRESHOLD"]),
        "holdoff": registers["HOLDOFF"],
    }


# ============================================================================
# Block
# ============================================================================
class AcqModel:
    """The whole block, driven as a testbench drives it."""

    def __init__(self):
        self.time = 0.0
        self.core_reset()

    def core_reset(self):
        self.registers = RegisterFile()
        self.capture = CaptureCtrl()
        self.search = SearchCtrl()
        self.loop = TrackLoop()
        self.smp_count = 0
        self.seed_request = False
        self.overrun = False
        self.last_processed = None
        self.hand_over_time = None
        self.search_log = []
        self.peaks = []
        self.seeds = []

    # Clocks
    cycles_per_ddc = core_cycles_per_ddc(CORE_PERIOD_NS, DDC_PERIOD_NS)
    handover_cycles = HANDOVER_CYCLES

    def set_clock(self, core_period_ns, ddc_period_ns, handover_cycles=HANDOVER_CYCLES):
        """Core and DDC periods in ns, and the hand-over latency in core cycles."""
        self.cycles_per_ddc = core_cycles_per_ddc(core_period_ns, ddc_period_ns)
        self.handover_cycles = handover_cycles
        return self

    # Register writes
    def write(self, address, data):
        name = next(key for key, value in ADDRESS.items() if value == address)
        if name == "COMMAND":
            self.command(data)
            return
        if name == "STATUS":
            return
        self.registers.write(name, data)
        if name == "CTRL":
            if not self.registers.ctrl(CAPTURE_EN):
                self.capture.abort_fill()
            self.request_hand_over()

    def command(self, data):
        if data & SUM_RESTART:
            self.search.restart_pending = True
        if data & SEED_REQUEST:
            self.seed_request = True

    # Search sequencing
    def request_hand_over(self):
        if self.search.busy or self.capture.full is None or self.hand_over_time is not None:
            return
        if self.registers.ctrl(SEARCH_EN):
            self.hand_over_time = self.time + self.handover_cycles

    def hand_over(self):
        self.hand_over_time = None
        if self.search.busy or self.capture.full is None or not self.registers.ctrl(SEARCH_EN):
            return
        samples, stamp = self.capture.hand_over()
        self.search.start(samples, stamp, self.registers, self.time)

    def next_event(self):
        times = []
        if self.search.busy:
            times.append(self.search.end_time)
        if self.hand_over_time is not None:
            times.append(self.hand_over_time)
        return min(times) if times else None

    def advance(self, time):
        event = self.next_event()
        while event is not None and event <= time:
            self.time = max(self.time, event)
            if self.search.busy and self.search.end_time == event:
                self.finish_search()
            else:
                self.hand_over()
            event = self.next_event()
        self.time = max(self.time, time)

    def finish_search(self):
        job, peak = self.search.finish()
        entry = {
            "count": self.search.search_count,
            "words": self.search.store.words.copy(),
            "peak": peak,
            "stamp": job["stamp"],
            "sample_index": self.smp_count,
        }
        self.search_log.append(entry)
        if peak is not None:
            peak["seeded"] = self.offer_peak(peak)
            peak["sample_index"] = self.smp_count
            self.peaks.append(peak)
        self.request_hand_over()

    def offer_peak(self, peak):
        if not self.registers.ctrl(TRACK_EN) or not peak["detected"]:
            return False
        free = not self.loop.carrier_lock and self.loop.hold == 0
        if not (self.seed_request or free):
            return False
        locked = self.loop.carrier_lock
        self.loop.seed(peak, self.registers["HOLDOFF"])
        self.seed_request = False
        self.seeds.append({"sample_index": self.smp_count,
                           "strobes": self.loop.strobes,
                           "interpolations": self.loop.interpolations,
                           "locked": locked,
                           "peak": peak})
        return True

    # Sample input
    def send(self, samples, spacing):
        step = spacing * self.cycles_per_ddc
        for i, q in np.asarray(samples, dtype=np.int64).tolist():
            arrival = self.time + step
            self.advance(arrival)
            self.take_sample(i, q)

    def take_sample(self, i, q):
        count = self.smp_count
        self.smp_count = wrap32(self.smp_count + 1)
        if self.registers.ctrl(CAPTURE_EN):
            if self.capture.take_sample(i, q, count):
                if self.search.busy:
                    self.capture.skipped += 1
                self.request_hand_over()
        if self.registers.ctrl(TRACK_EN):
            self.track_sample(i, q, count)

    def track_sample(self, i, q, count):
        if self.last_processed is not None and self.time - self.last_processed < TRACK_MIN_CYCLES:
            self.overrun = True
            return
        self.last_processed = self.time
        self.loop.process(i, q, count, loop_config(self.registers))

    def settle(self):
        """Runs every search that can run without more samples."""
        event = self.next_event()
        while event is not None:
            self.advance(event)
            event = self.next_event()

    def wait_search_busy(self):
        """Returns once a search runs, as a bench polling SEARCH_BUSY does."""
        if not self.search.busy and self.hand_over_time is not None:
            self.advance(self.hand_over_time)
        return self.search.busy

    def ddc_link_down(self):
        self.capture.abort_fill()
        if self.search.busy:
            self.search.abandon()
        self.search.link_went_down = True


# ============================================================================
# Stimulus
# ============================================================================
SAMPLES_PER_SYMBOL = 4
TRANSMIT_SPAN = 12


def transmit_pulse(time):
    """Unit-energy RRC pulse at 4 samples a symbol, time in symbols."""
    grid = np.arange(-TRANSMIT_SPAN * SAMPLES_PER_SYMBOL, TRANSMIT_SPAN * SAMPLES_PER_SYMBOL + 1)
    energy = np.sum(rrc_response(grid / SAMPLES_PER_SYMBOL) ** 2)
    return rrc_response(time) / np.sqrt(energy)


def symbol_bits(count, rng):
    return rng.randint(0, 2, size=(count, 2))


def modulate(bits, qpsk):
    level_i = 2.0 * bits[:, 0] - 1.0
    if not qpsk:
        return level_i + 0j
    level_q = 2.0 * bits[:, 1] - 1.0
    return (level_i + 1j * level_q) / np.sqrt(2.0)


def shape(symbols, length, timing):
    """Symbol k centred at sample 4k + timing, shaped by the long RRC pulse."""
    n = np.arange(length, dtype=float)
    position = (n - timing) / SAMPLES_PER_SYMBOL
    nearest = np.floor(position).astype(int)
    signal = np.zeros(length, dtype=complex)
    for offset in range(-TRANSMIT_SPAN, TRANSMIT_SPAN + 1):
        k = nearest + offset
        valid = (k >= 0) & (k < len(symbols))
        pulse = transmit_pulse(position[valid] - k[valid])
        signal[valid] += symbols[k[valid]] * pulse
    return signal


def carrier(length, doppler, rate, phase):
    """Doppler in cycles a sample, rate in cycles a sample squared."""
    n = np.arange(length, dtype=float)
    return np.exp(2j * np.pi * (phase + doppler * n + 0.5 * rate * n * n))


def add_noise(signal, es_n0_db, rng):
    """Complex noise for Es/N0 at unit symbol energy, in the symbol bandwidth."""
    variance = 10.0 ** (-es_n0_db / 10.0)
    noise = rng.standard_normal((len(signal), 2)) * np.sqrt(variance / 2.0)
    return signal + noise[:, 0] + 1j * noise[:, 1]


def quantize(signal, scale):
    values = np.stack([signal.real, signal.imag], axis=1) * scale
    return np.clip(np.floor(values + 0.5), -128, 127).astype(np.int64)


def make_stimulus(length, qpsk, doppler, rate, timing, es_n0_db, scale, seed, phase=0.0):
    """Returns (samples (length, 2) int64, bits (symbols, 2)), bit 1 meaning +1."""
    rng = np.random.RandomState(seed)
    count = int(math.ceil((length - timing) / SAMPLES_PER_SYMBOL))
    bits = symbol_bits(count, rng)
    if not qpsk:
        bits[:, 1] = 0
    signal = shape(modulate(bits, qpsk), length, timing)
    signal = signal * carrier(length, doppler, rate, phase)
    if es_n0_db is not None:
        signal = add_noise(signal, es_n0_db, rng)
    return quantize(signal, scale), bits


def word_to_cycles(word):
    return signed32(word) / 2.0 ** 32


# ============================================================================
# Analysis
# ============================================================================
def decision_agreement(symbols, bits, qpsk, offsets=range(-8, 40)):
    """Best agreement of hard decisions with the data over symbol offsets and
    the phase ambiguity. symbols: list of (i, q) soft values in order."""
    soft = np.array(symbols, dtype=np.int64).reshape(-1, 2)
    rotations = (0, 1, 2, 3) if qpsk else (0, 2)
    best = (0.0, 0, 0)
    for rotation in rotations:
        turned = rotate_soft(soft, rotation)
        decided = (turned >= 0).astype(int)
        for offset in offsets:
            first = max(0, -offset)
            last = min(len(decided), len(bits) - offset)
            if last - first < 16:
                continue
            rails = 2 if qpsk else 1
            got = decided[first:last, :rails]
            want = bits[first + offset:last + offset, :rails]
            agreement = float(np.mean(got == want))
            if agreement > best[0]:
                best = (agreement, offset, rotation)
    return best


def rotate_soft(soft, rotation):
    i = soft[:, 0]
    q = soft[:, 1]
    for _ in range(rotation):
        i, q = -q, i
    return np.stack([i, q], axis=1)

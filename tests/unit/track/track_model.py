#!/usr/bin/env python3
# ============================================================================
# track_model.py : tracking loop vectors for the track_loop testbench
# ============================================================================
"""Usage: track_model.py OUTPUT_FOLDER [--bpsk] [--symbols N] [--seed N]"""

import argparse
import math
import os
import random

MASK32 = (1 << 32) - 1
TAPS = [7, -3, -16, -22, -10, 24, 70, 111, 127, 111, 70, 24, -10, -22, -16, -3, 7]

# Cycles between a sample and the next when a peak follows it
PEAK_PAUSE = 40
# Cycle of the peak pulse after its sample
PEAK_DELAY = 2


# ----------------------------------------------------------------------------
# Numeric helpers
# ----------------------------------------------------------------------------
def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def shl(error, gain):
    if gain == 0:
        return 0
    return (error << (gain - 1)) & MASK32


def sgn(value):
    return 1 if value >= 0 else -1


def signed32(value):
    value &= MASK32
    return value - (1 << 32) if value & (1 << 31) else value


COS_TABLE = [math.floor(255 * math.cos(2 * math.pi * k / 256) + 0.5) for k in range(256)]
SIN_TABLE = [math.floor(255 * math.sin(2 * math.pi * k / 256) + 0.5) for k in range(256)]


# ----------------------------------------------------------------------------
# Loop of section 5
# ----------------------------------------------------------------------------
class TrackLoop:
    def __init__(self, settings):
        self.s = settings
        self.theta = 0
        self.omega = 0
        self.alpha = 0
        self.tau = 0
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
        self.line = [(0, 0)] * 17
        self.lock_lost = 0

    def derotate(self, i, q):
        k = self.theta >> 24
        c = COS_TABLE[k]
        s = SIN_TABLE[k]
        return ((i * c + q * s) >> 8, (q * c - i * s) >> 8)

    def process(self, sample, n):
        s = self.s
        symbol = None
        interpolated = False

        # 1 Derotate and filter
        d = self.derotate(*sample)
        self.line = [d] + self.line[:16]
        y = tuple(sum(TAPS[k] * self.line[k][r] for k in range(17)) >> 7 for r in (0, 1))

        # 2 Interpolate and detect timing
        if self.strobe_prev:
            interpolated = True
            mu = self.tau & 0x3FFF
            z = tuple(self.y1[r] + (((y[r] - self.y1[r]) * mu) >> 14) for r in (0, 1))
            m = tuple(self.y3[r] + (((self.y2[r] - self.y3[r]) * mu) >> 14) for r in (0, 1))
            et = m[0] * (self.z_prev[0] - z[0]) + m[1] * (self.z_prev[1] - z[1])
            if s["kt"] != 0:
                self.tau = (self.tau + sat(et >> s["kt"], 13)) & 0xFFFF
            self.z_prev = z
            symbol = tuple(sat(z[r] >> s["soft_shift"], 6) for r in (0, 1))
            self.acc_t = signed32(self.acc_t + (abs(z[0]) + abs(z[1])) - (abs(m[0]) + abs(m[1])))
            self.win_t += 1
            if self.win_t == 256:
                self.timing_lock = self.acc_t > s["timing_threshold"]
                self.acc_t = 0
                self.win_t = 0

        # 3 Strobe decision
        strobe = (n % 4 == self.tau >> 14) and self.since >= 2
        self.since = 0 if strobe else min(self.since + 1, 3)

        # 4 Carrier detector and lock
        ec = 0
        if strobe:
            yi, yq = y
            if s["qpsk"]:
                ec = sgn(yi) * yq - sgn(yq) * yi
                term = 2 * min(abs(yi), abs(yq)) - max(abs(yi), abs(yq))
            else:
                ec = sgn(yi) * yq
                term = abs(yi) - abs(yq)
            self.acc_c = signed32(self.acc_c + term)
            self.win_c += 1
            if self.hold > 0:
                self.hold -= 1
            if self.win_c == 256:
                lock = self.acc_c > s["carrier_threshold"]
                if self.carrier_lock and not lock:
                    self.hold = s["holdoff"]
                    self.lock_lost += 1
                self.carrier_lock = lock
                self.acc_c = 0
                self.win_c = 0

        # 5 NCO update
        self.alpha = (self.alpha + shl(ec, s["kr"])) & MASK32
        self.omega = (self.omega + self.alpha + shl(ec, s["ki"])) & MASK32
        self.theta = (self.theta + self.omega + shl(ec, s["kp"])) & MASK32

        # 6 Filter history
        self.y3 = self.y2
        self.y2 = self.y1
        self.y1 = y
        self.strobe_prev = strobe
        return symbol, interpolated

    def seed(self, freq, phase, request):
        if not (request or (not self.carrier_lock and self.hold == 0)):
            return False
        self.omega = freq & MASK32
        self.alpha = 0
        self.tau = (phase << 14) & 0xFFFF
        self.since = 3
        self.strobe_prev = False
        self.z_prev = (0, 0)
        self.win_c = 0
        self.win_t = 0
        self.acc_c = 0
        self.acc_t = 0
        self.hold = self.s["holdoff"]
        return True


# ----------------------------------------------------------------------------
# Stimulus
# ----------------------------------------------------------------------------
def make_stream(symbols, qpsk, rng):
    """Shaped symbols at 4 samples a symbol with carrier offset, rate and noise."""
    shape = [t / 127.0 for t in TAPS]
    data = []
    for _ in range(symbols):
        i = rng.choice((-1, 1))
        q = rng.choice((-1, 1)) if qpsk else 0
        data.append((i, q))
    length = symbols * 4 + 16
    base_i = [0.0] * length
    base_q = [0.0] * length
    for k, (i, q) in enumerate(data):
        for t, h in enumerate(shape):
            base_i[4 * k + t] += i * h
            base_q[4 * k + t] += q * h
    frequency = 0.0021
    rate = 2.0e-8
    phase = 0.3
    amplitude = 70.0 if qpsk else 95.0
    samples = []
    for n in range(length):
        angle = 2 * math.pi * (phase + frequency * n + 0.5 * rate * n * n)
        c = math.cos(angle)
        s = math.sin(angle)
        re = amplitude * (base_i[n] * c - base_q[n] * s) + rng.gauss(0, 6)
        im = amplitude * (base_i[n] * s + base_q[n] * c) + rng.gauss(0, 6)
        samples.append((max(-128, min(127, round(re))), max(-128, min(127, round(im)))))
    return samples, frequency


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--bpsk", action="store_true")
    parser.add_argument("--symbols", type=int, default=1200)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    qpsk = not args.bpsk

    settings = {
        "qpsk": qpsk,
        "kp": 18,
        "ki": 11,
        "kr": 2,
        "kt": 12,
        "carrier_threshold": 20000,
        "timing_threshold": 1000,
        "holdoff": 40,
        "soft_shift": 4,
    }
    samples, frequency = make_stream(args.symbols, qpsk, rng)

    # Arrival gaps, in cycles from the previous sample: mostly 9 or 10, with a
    # few at 8 (taken) and at 7 and 3 (dropped).
    gaps = []
    for k in range(len(samples)):
        draw = rng.random()
        if k > 20 and draw < 0.01:
            gaps.append(3)
        elif k > 20 and draw < 0.02:
            gaps.append(7)
        elif k > 20 and draw < 0.03:
            gaps.append(8)
        else:
            gaps.append(rng.choice((9, 10)))

    # Peaks after a sample: (detect, request, phase, freq, tight). After a
    # tight peak the next sample comes 8 cycles after the previous one, when
    # that one did not interpolate, so the seed lands in the cycle in which
    # the next sample is taken.
    grid_freq = round(frequency * 2**32) & MASK32
    peaks = {
        400: (1, 0, 1, grid_freq + 3000, False),
        1600: (1, 0, 2, grid_freq, True),
        1800: (0, 1, 2, grid_freq, False),
        2000: (1, 0, 3, grid_freq + (1 << 25), True),
        3100: (1, 0, 0, grid_freq, False),
        3400: (1, 0, 1, grid_freq - 4000, True),
    }

    loop = TrackLoop(settings)
    expect_sym = []
    expect_state = []
    processed = 0
    dropped = 0
    seeds = 0
    request = False
    time = 0
    last_taken = None
    lines_samples = []
    extra = None
    for n, (i, q) in enumerate(samples):
        gap = gaps[n] if extra is None else extra
        extra = None
        time += gap
        lines_samples.append("%02x%02x%02x" % (gap & 0xFF, i & 0xFF, q & 0xFF))
        interpolated = None
        if last_taken is not None and time - last_taken < 8:
            dropped += 1
        else:
            last_taken = time
            processed += 1
            symbol, interpolated = loop.process((i, q), n)
            if symbol is not None:
                expect_sym.append("%03x" % (((symbol[0] & 0x3F) << 6) | (symbol[1] & 0x3F)))
            flags = (int(interpolated) << 2) | (int(loop.carrier_lock) << 1) | int(loop.timing_lock)
            expect_state.append("%08x%08x%08x%04x%04x%x" % (
                loop.theta, loop.omega, loop.alpha, loop.tau, loop.hold, flags))
        if n in peaks:
            detect, set_request, phase, freq, tight = peaks[n]
            if interpolated is None:
                raise SystemExit("a peak follows dropped sample %d" % n)
            if n + 1 < len(samples):
                extra = 8 if tight and not interpolated else gaps[n + 1] + PEAK_PAUSE
            request = request or bool(set_request)
            pending = request
            seeded = bool(detect) and loop.seed(freq, phase, request)
            if seeded:
                seeds += 1
                request = False
            print("peak after sample %d: detect %d request %d seeded %d lock %d hold %d next gap %d"
                  % (n, detect, int(pending), int(seeded), loop.carrier_lock, loop.hold, extra or 0))

    # Files
    os.makedirs(args.output, exist_ok=True)
    header = "// Generated by tests/unit/track/track_model.py. Do not edit.\n"

    def write(name, lines):
        with open(os.path.join(args.output, name), "w") as handle:
            handle.write(header)
            handle.write("\n".join(lines) + "\n")

    write("samples.hex", lines_samples)
    write("expect_sym.hex", expect_sym)
    write("expect_state.hex", expect_state)
    peak_lines = []
    for n in sorted(peaks):
        detect, set_request, phase, freq, _ = peaks[n]
        peak_lines.append("%08x%x%x%x%08x" % (n, detect, set_request, phase, freq & MASK32))
    write("peaks.hex", peak_lines)
    config = [
        "%08x" % len(samples),
        "%08x" % len(peaks),
        "%08x" % len(expect_sym),
        "%08x" % processed,
        "%08x" % dropped,
        "%08x" % seeds,
        "%08x" % loop.lock_lost,
        "%08x" % ((int(qpsk) << 20) | (settings["kp"] << 15) | (settings["ki"] << 10)
                  | (settings["kr"] << 5) | settings["kt"]),
        "%08x" % (settings["carrier_threshold"] & MASK32),
        "%08x" % (settings["timing_threshold"] & MASK32),
        "%08x" % settings["holdoff"],
        "%08x" % settings["soft_shift"],
        "%08x" % PEAK_DELAY,
        "%08x" % PEAK_PAUSE,
    ]
    write("config.hex", config)
    print("samples %d processed %d dropped %d symbols %d seeds %d lock_lost %d carrier_lock %d timing_lock %d"
          % (len(samples), processed, dropped, len(expect_sym), seeds, loop.lock_lost,
             loop.carrier_lock, loop.timing_lock))


if __name__ == "__main__":
    main()

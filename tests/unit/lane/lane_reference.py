#!/usr/bin/env python3
# ============================================================================
# lane_reference.py : phase sums of one lane for the unit testbench
# ============================================================================
"""Draw two random lane frequencies and a 4,096-sample block that holds a
full-scale tone at the second one plus noise, and write the stimulus and the
expected sums S[0..3] of each pass, computed from the formulas of the design
specification (sections 2 and 4.2).

Usage: lane_reference.py OUTPUT_DIR [--seed N] [--corrupt]
"""

import argparse
import math
import pathlib
import random

SAMPLES = 4096
TAPS = [7, -3, -16, -22, -10, 24, 70, 111, 127, 111, 70, 24, -10, -22, -16, -3, 7]


def table(function, index):
    return math.floor(255 * function(2 * math.pi * index / 256) + 0.5)


def derotate(i, q, theta):
    k = theta >> 24
    c = table(math.cos, k)
    s = table(math.sin, k)
    return (i * c + q * s) >> 8, (q * c - i * s) >> 8


def matched_filter(stream):
    output = []
    for n in range(len(stream)):
        total = 0
        for k, tap in enumerate(TAPS):
            if n - k >= 0:
                total += tap * stream[n - k]
        output.append(total >> 7)
    return output


def phase_sums(block, freq):
    derotated = [derotate(i, q, (n * freq) % 2**32) for n, (i, q) in enumerate(block)]
    yi = matched_filter([d[0] for d in derotated])
    yq = matched_filter([d[1] for d in derotated])
    sums = [0, 0, 0, 0]
    for n in range(SAMPLES):
        sums[n % 4] += yi[n] * yi[n] + yq[n] * yq[n]
    assert all(0 <= s < 2**32 for s in sums)
    return sums


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true",
                        help="flip one bit of one expected sum")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    freqs = [rng.getrandbits(32) for _ in range(2)]
    block = []
    for n in range(SAMPLES):
        angle = 2 * math.pi * ((n * freqs[1]) % 2**32) / 2**32
        i = round(120 * math.cos(angle)) + rng.randint(-24, 24)
        q = round(120 * math.sin(angle)) + rng.randint(-24, 24)
        block.append((max(-128, min(127, i)), max(-128, min(127, q))))
    expected = [s for f in freqs for s in phase_sums(block, f)]
    if args.corrupt:
        expected[5] ^= 1 << 3

    args.output.mkdir(parents=True, exist_ok=True)
    with open(args.output / "samples.hex", "w") as out:
        for i, q in block:
            out.write(f"{q & 0xFF:02x}{i & 0xFF:02x}\n")
    with open(args.output / "freqs.hex", "w") as out:
        for f in freqs:
            out.write(f"{f:08x}\n")
    with open(args.output / "expected.hex", "w") as out:
        for s in expected:
            out.write(f"{s:08x}\n")


if __name__ == "__main__":
    main()

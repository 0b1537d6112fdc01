#!/usr/bin/env python3
# ============================================================================
# compare_clock.py : core_clk figures of the ECO against the base
# ============================================================================
"""Compares insertion delay and skew of two clock reports."""

import argparse
import re
import sys

FIGURES = ("insertion delay", "skew")


def read_report(path):
    figures = {}
    with open(path, encoding="utf-8") as report:
        for line in report:
            for name in FIGURES:
                match = re.match(rf"^{name}\s+([0-9.]+) ns", line)
                if match:
                    figures[name] = float(match.group(1))
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        sys.exit(f"compare_clock: {path} has no {', '.join(missing)}")
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--tolerance-ns", type=float, required=True)
    args = parser.parse_args()

    base = read_report(args.base)
    eco = read_report(args.eco)
    faults = []
    for name in FIGURES:
        difference = eco[name] - base[name]
        print(f"{name:16s} base {base[name]:.3f} ns, eco {eco[name]:.3f} ns, "
              f"difference {difference * 1000:+.0f} ps")
        if abs(difference) > args.tolerance_ns:
            faults.append(f"{name.split()[0]} differs by {difference * 1000:+.0f} ps, "
                          f"over {args.tolerance_ns * 1000:.0f} ps")
    for fault in faults:
        print(f"fault: {fault}")
    print(f"compare_clock: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())

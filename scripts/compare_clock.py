#!/usr/bin/env python3
# ============================================================================
# compare_clock.py : core_clk figures of a level against its start
# ============================================================================
"""Compares insertion delay and skew of clock reports, corner by corner.

Give one --base report of the start revision and one --eco report of the
new level for each corner, in the same order.
"""

import argparse
import re
import sys

FIGURES = ("insertion delay", "skew")


def read_report(path):
    corner = None
    figures = {}
    with open(path, encoding="utf-8") as report:
        for line in report:
            match = re.match(r"^corner\s+(\S+)", line)
            if match:
                corner = match.group(1)
            for name in FIGURES:
                match = re.match(rf"^{name}\s+([0-9.]+) ns", line)
                if match:
                    figures[name] = float(match.group(1))
    if corner is None:
        sys.exit(f"compare_clock: {path} names no corner")
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        sys.exit(f"compare_clock: {path} has no {', '.join(missing)}")
    return corner, figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", action="append", required=True)
    parser.add_argument("--eco", action="append", required=True)
    parser.add_argument("--tolerance-ns", type=float, required=True)
    args = parser.parse_args()
    if len(args.base) != len(args.eco):
        parser.error("give one --eco report for each --base report")

    # Differences are taken in whole ps, as the reports give them.
    tolerance_ps = round(args.tolerance_ns * 1000)
    faults = []
    print(f"{'corner':8s} {'figure':16s} {'start':>9s} {'new':>9s} {'difference':>11s}")
    for base_path, eco_path in zip(args.base, args.eco):
        corner, base = read_report(base_path)
        eco_corner, eco = read_report(eco_path)
        if eco_corner != corner:
            sys.exit(f"compare_clock: {base_path} is at {corner} but {eco_path} at {eco_corner}")
        for name in FIGURES:
            difference_ps = round((eco[name] - base[name]) * 1000)
            print(f"{corner:8s} {name:16s} {base[name]:6.3f} ns {eco[name]:6.3f} ns "
                  f"{difference_ps:+8d} ps")
            if abs(difference_ps) > tolerance_ps:
                faults.append(f"{corner} {name} differs by {difference_ps:+d} ps, "
                              f"over {tolerance_ps} ps")
    for fault in faults:
        print(f"fault: {fault}")
    print(f"compare_clock: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())

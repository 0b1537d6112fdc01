#!/usr/bin/env python3
# ============================================================================
# gate_activity.py : open edges of each clock gate against its rule
# ============================================================================
import argparse
import re
import sys

GATES = [f"g_bank[{column}].bank_{bank}" for bank in "ab" for column in range(4)] + ["u_metric"]

LINE = re.compile(r"^GATE_COUNT (\S+) open (\d+) allowed (\d+) outside (\d+) edges (\d+)$")


def judge(path):
    """Return the failures of one log, printing each gate's figures."""
    try:
        with open(path) as log:
            lines = log.read().splitlines()
    except OSError as error:
        return [f"{path}: cannot read ({error.strerror})"]

    counts = {}
    failures = []
    for line in lines:
        if not line.startswith("GATE_COUNT"):
            continue
        match = LINE.match(line)
        if not match:
            failures.append(f"{path}: unparsed line '{line}'")
            continue
        name = match.group(1)
        if name in counts:
            failures.append(f"{path}: {name} counted twice")
        counts[name] = tuple(int(value) for value in match.group(2, 3, 4, 5))

    for name in GATES:
        if name not in counts:
            failures.append(f"{path}: {name} has no count line")
            continue
        opened, allowed, outside, edges = counts[name]
        verdict = "pass"
        if opened > allowed:
            failures.append(f"{path}: {name} open in {opened} edges, its rule allows {allowed}")
            verdict = "fail"
        if outside > 0:
            failures.append(f"{path}: {name} open outside its rule in {outside} of its open edges")
            verdict = "fail"
        if edges == 0:
            failures.append(f"{path}: {name} judged no edge")
            verdict = "fail"
        share = 100.0 * opened / edges if edges else 0.0
        print(f"gate_activity: {name:18s} open {opened:9d} allowed {allowed:9d} "
              f"outside {outside:5d} of {edges:9d} edges ({share:6.2f}% open) {verdict}")
    for name in counts:
        if name not in GATES:
            failures.append(f"{path}: count of an unknown gate {name}")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Open edges of each clock gate against its rule")
    parser.add_argument("logs", nargs="+", help="bench logs of the workload run")
    arguments = parser.parse_args()

    failures = []
    for path in arguments.logs:
        print(f"gate_activity: {path}")
        failures += judge(path)
    for failure in failures:
        print(f"gate_activity: FAIL {failure}")
    if failures:
        print(f"gate_activity: {len(failures)} failures")
        return 1
    print(f"gate_activity: every gate within its rule in {len(arguments.logs)} logs")
    return 0


if __name__ == "__main__":
    sys.exit(main())

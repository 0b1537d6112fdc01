#!/usr/bin/env python3
# ============================================================================
# unit_paths.py : worst slack by unit and relation from a path list
# ============================================================================
import argparse
import re
import sys

UNIT = re.compile(r"(g_lane|g_bank)\[\d+\]|u_\w+")


def unit_of(endpoint, kind):
    if kind == "port":
        return "ports"
    match = UNIT.match(endpoint)
    if match is None:
        return endpoint.split("/")[0].split(".")[0]
    return match.group(1) + "[*]" if match.group(1) else match.group(0)


def main():
    parser = argparse.ArgumentParser(description="Worst slack of each unit and relation of budget_paths.tcl's list.")
    parser.add_argument("--paths", required=True)
    parser.add_argument("--rows", type=int, default=20)
    arguments = parser.parse_args()
    try:
        lines = [line.rstrip("\n") for line in open(arguments.paths) if not line.startswith("#")]
    except OSError as error:
        sys.exit(f"unit_paths: {error}")
    if len(lines) < 2:
        sys.exit(f"unit_paths: no endpoint in {arguments.paths}")
    header = lines[0].split("\t")
    try:
        column = {name: header.index(name) for name in ("endpoint", "end_kind", "end_clock", "check",
                                                         "start_kind", "start_clock", "start_edge", "slack_ns")}
    except ValueError as error:
        sys.exit(f"unit_paths: {arguments.paths}: {error}")
    worst = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            slack = float(fields[column["slack_ns"]])
        except (IndexError, ValueError):
            sys.exit(f"unit_paths: {arguments.paths}: cannot read row {number}")
        unit = unit_of(fields[column["endpoint"]], fields[column["end_kind"]])
        relation = "{} {} to {} {}, {}".format(fields[column["start_clock"]], fields[column["start_edge"]],
                                               fields[column["end_clock"]], fields[column["end_kind"]],
                                               fields[column["check"]])
        key = (unit, relation)
        if key not in worst or slack < worst[key][0]:
            worst[key] = (slack, fields[column["endpoint"]])
    print(f"{'slack':>8}  {'unit':<16}  {'relation':<44}  endpoint")
    for (unit, relation), (slack, endpoint) in sorted(worst.items(), key=lambda item: item[1][0])[:arguments.rows]:
        print(f"{slack:8.3f}  {unit:<16}  {relation:<44}  {endpoint}")


if __name__ == "__main__":
    main()

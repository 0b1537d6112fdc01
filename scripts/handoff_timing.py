#!/usr/bin/env python3
# ============================================================================
# handoff_timing.py : hand-off constraints against the flow's own slack
# ============================================================================

import argparse
import os
import re
import shlex
import subprocess
import sys

CORNERS = [
    ("slow", "ss_100C_1v60"),
    ("typical", "tt_025C_1v80"),
    ("fast", "ff_n40C_1v95"),
]
TOLERANCE_NS = 0.001

SDC_COMMANDS = {
    "create_clock", "create_generated_clock", "current_design",
    "group_path", "set_case_analysis", "set_clock_gating_check", "set_clock_groups",
    "set_clock_latency", "set_clock_sense", "set_clock_transition", "set_clock_uncertainty",
    "set_data_check", "set_disable_timing", "set_drive", "set_driving_cell", "set_false_path",
    "set_fanout_load", "set_ideal_latency", "set_ideal_network", "set_ideal_transition",
    "set_input_delay", "set_input_transition", "set_load", "set_logic_dc", "set_logic_one",
    "set_logic_zero", "set_max_capacitance", "set_max_delay", "set_max_fanout",
    "set_max_time_borrow", "set_max_transition", "set_min_capacitance", "set_min_delay",
    "set_min_pulse_width", "set_multicycle_path", "set_operating_conditions",
    "set_output_delay", "set_propagated_clock", "set_resistance", "set_sense",
    "set_timing_derate", "set_units", "set_wire_load_mode", "set_wire_load_model",
}
OBJECT_COMMANDS = {
    "all_clocks", "all_inputs", "all_outputs", "all_registers", "current_design",
    "get_cells", "get_clocks", "get_lib_cells", "get_lib_pins", "get_libs", "get_nets",
    "get_pins", "get_ports", "list",
}

SIDES = ("setup", "hold")
NUMBER = r"(-?\d+\.\d+|INF|-)"
RESULT_LINE = re.compile(r"^(?:crpr (on|off)"
                         r"|wns (setup|hold) (-?\d+\.\d+)"
                         rf"|port (\S+) (input|output) {NUMBER} {NUMBER} {NUMBER} {NUMBER}"
                         r"|sdc_warning (.*))$")


class Faults(list):
    def add(self, message):
        self.append(message)
        print(f"fault: {message}", flush=True)


# ----------------------------------------------------------------------------
# Plain SDC
# ----------------------------------------------------------------------------

def commands(path):
    """Each command of an SDC file with its first line, continuations joined."""
    with open(path) as handle:
        lines = handle.read().split("\n")
    pending = ""
    start = 0
    for number, line in enumerate(lines, 1):
        if not pending:
            start = number
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        text = (pending + line).strip()
        pending = ""
        if text and not text.startswith("#"):
            yield start, text
    if pending:
        yield start, pending + "\\"


def outside_braces(text):
    """The text with every braced word blanked, or None if the braces do not pair."""
    kept = []
    depth = 0
    for character in text:
        if character == "{":
            depth += 1
            kept.append(" ")
        elif character == "}":
            depth -= 1
            if depth < 0:
                return None
            kept.append(" ")
        else:
            kept.append(character if depth == 0 else " ")
    return "".join(kept) if depth == 0 else None


def plain_fault(text):
    """Why a command is not plain SDC, or None."""
    if text.endswith("\\"):
        return "continued past the end"
    bare = outside_braces(re.sub(r"\\.", "  ", text))
    if bare is None:
        return "unpaired braces"
    if re.search(r"(^|\s)\{\*\}[$\[]", text):
        return "argument expansion"
    if not bare.split():
        return "braced word"
    command = bare.split()[0]
    if command not in SDC_COMMANDS:
        return command
    for mark, reason in (("$", "variable"), (";", "second command"), ('"', "quoted word")):
        if mark in bare:
            return reason
    depth = 0
    for match in re.finditer(r"\[|\]", bare):
        if match.group(0) == "[":
            depth += 1
            name = re.match(r"\s*(\S*?)(\]|\s|$)", bare[match.end():]).group(1)
            if name not in OBJECT_COMMANDS:
                return f"[{name}"
        else:
            depth -= 1
            if depth < 0:
                return "unpaired brackets"
    if depth != 0:
        return "unpaired brackets"
    return None


def lint(path, faults):
    count = 0
    for number, text in commands(path):
        count += 1
        reason = plain_fault(text)
        if reason is not None:
            faults.add(f"{path}:{number}: not plain SDC ({reason}): {text[:100]}")
    if count == 0:
        faults.add(f"{path}: no SDC command")


# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

def run_session(timer, script, environment, log, result, timeout, faults):
    if os.path.exists(result):
        os.remove(result)
    command = shlex.split(timer) + [script]
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    env={**os.environ, **environment}, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        faults.add(f"session timed out after {timeout} s, see {log}")
        return None
    if status != 0:
        with open(log) as handle:
            tail = handle.read().strip().split("\n")[-5:]
        faults.add(f"session failed with exit {status}, see {log}: " + " | ".join(tail))
        return None
    if not os.path.exists(result):
        faults.add(f"session wrote no {result}, see {log}")
        return None
    return read_result(result, faults)


def slack_value(word):
    """A slack or credit in ns, None where the session timed no path."""
    return None if word in ("INF", "-") else float(word)


def read_result(path, faults):
    found = {"crpr": None, "wns": {}, "ports": {}, "warnings": []}
    with open(path) as handle:
        for number, line in enumerate(handle.read().strip().split("\n"), 1):
            if number == 1 and line.startswith("# generated by "):
                continue
            match = RESULT_LINE.match(line)
            if not match:
                faults.add(f"{path}:{number}: unparsed line: {line}")
                continue
            crpr, side, wns, port, direction, *numbers, warning = match.groups()
            if crpr:
                found["crpr"] = crpr
            elif side:
                found["wns"][side] = float(wns)
            elif port:
                slack = dict(zip(SIDES, map(slack_value, numbers[:2])))
                credit = dict(zip(SIDES, map(slack_value, numbers[2:])))
                found["ports"][port] = (direction, slack, credit)
            else:
                found["warnings"].append(warning)
    for side in SIDES:
        if side not in found["wns"]:
            faults.add(f"{path}: no {side} WNS")
    if found["crpr"] is None:
        faults.add(f"{path}: no crpr line")
    if not found["ports"]:
        faults.add(f"{path}: no port slack")
    return found


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def picoseconds(ns):
    return f"{ns * 1000:.1f}"


def compare_off(label, flow, handoff, faults):
    """With no credit in either session every slack must agree. Largest port difference."""
    largest = (0.0, "-")
    for side in SIDES:
        difference = handoff["wns"][side] - flow["wns"][side]
        if abs(difference) > TOLERANCE_NS:
            faults.add(f"{label}, crpr off: {side} WNS {handoff['wns'][side]:.4f} ns at hand-off, "
                       f"{flow['wns'][side]:.4f} ns in the flow")
    for port, (direction, flow_slack, _) in sorted(flow["ports"].items()):
        handoff_slack = handoff["ports"][port][1]
        for side in SIDES:
            before, after = flow_slack[side], handoff_slack[side]
            if (before is None) != (after is None):
                faults.add(f"{label}, crpr off: {port} {side} slack {before} in the flow, {after} at hand-off")
                continue
            if before is None:
                continue
            largest = max(largest, (abs(after - before), f"{port} {side}"))
            if abs(after - before) > TOLERANCE_NS:
                faults.add(f"{label}, crpr off: {direction} {port} {side} slack {before:.4f} ns in the flow, "
                           f"{after:.4f} ns at hand-off")
    return largest


def compare_on(label, sessions, faults):
    """Hand-off slack is the flow's less the flow's own credit, port by port."""
    flow, flow_off, handoff = sessions["flow", "on"], sessions["flow", "off"], sessions["handoff", "on"]
    ports = []
    largest = {(direction, side): (0.0, "-") for direction in ("input", "output") for side in SIDES}
    for port, (direction, flow_slack, path_credit) in sorted(flow["ports"].items()):
        for side in SIDES:
            before = flow_slack[side]
            without = flow_off["ports"][port][1][side]
            after = handoff["ports"][port][1][side]
            if len({slack is None for slack in (before, without, after)}) > 1:
                faults.add(f"{label}, crpr on: {port} {side} slack {before} in the flow, {without} in the flow "
                           f"without credit, {after} at hand-off")
                continue
            if before is None:
                continue
            credit = before - without
            difference = after - before
            ports.append((port, direction, side, before, without, after, difference, credit, path_credit[side]))
            largest[direction, side] = max(largest[direction, side], (credit, port))
            if credit < -TOLERANCE_NS:
                faults.add(f"{label}: {port} {side} has {picoseconds(credit)} ps of credit in the flow")
            if difference > TOLERANCE_NS:
                faults.add(f"{label}, crpr on: {direction} {port} {side} slack {after:.4f} ns at hand-off "
                           f"is above the flow's {before:.4f} ns")
            elif abs(difference + credit) > TOLERANCE_NS:
                faults.add(f"{label}, crpr on: {direction} {port} {side} slack differs by "
                           f"{picoseconds(difference)} ps, and the flow's credit is {picoseconds(credit)} ps")

    # Worst slack, which only a port path can lower
    worst = {}
    for side in SIDES:
        flow_wns, handoff_wns = flow["wns"][side], handoff["wns"][side]
        difference = handoff_wns - flow_wns
        lowest = min(((without, port, credit) for port, _, path_side, _, without, _, _, credit, _ in ports
                      if path_side == side), default=(flow_wns, "-", 0.0))
        expected = min(flow_wns, lowest[0])
        worst[side] = (flow_wns, handoff_wns, difference, lowest[1], lowest[2])
        if difference > TOLERANCE_NS:
            faults.add(f"{label}, crpr on: {side} WNS {handoff_wns:.4f} ns at hand-off is above "
                       f"the flow's {flow_wns:.4f} ns")
        elif abs(handoff_wns - expected) > TOLERANCE_NS:
            faults.add(f"{label}, crpr on: {side} WNS {handoff_wns:.4f} ns at hand-off, where the flow's "
                       f"{flow_wns:.4f} ns and its port paths without credit give {expected:.4f} ns")
    return worst, largest, ports


def check_sessions(label, sessions, faults):
    """Each session timed as asked, and no credit where there can be none."""
    for (kind, crpr), found in sessions.items():
        if found["crpr"] != crpr:
            faults.add(f"{label}: the {kind} session asked for crpr {crpr} ran with crpr {found['crpr']}")
        if crpr == "on" and kind == "flow":
            continue
        for port, (_, _, credit) in found["ports"].items():
            for side in SIDES:
                if credit[side] is not None and abs(credit[side]) > TOLERANCE_NS:
                    faults.add(f"{label}: {port} {side} has {picoseconds(credit[side])} ps of credit "
                               f"in the {kind} session with crpr {crpr}")
    reference = set(sessions["flow", "on"]["ports"])
    for (kind, crpr), found in sessions.items():
        if set(found["ports"]) != reference:
            faults.add(f"{label}: the ports of the {kind} session with crpr {crpr} differ: "
                       f"{sorted(set(found['ports']) ^ reference)[:10]}")
            return False
    return True


def main():
    parser = argparse.ArgumentParser(description="Compare hand-off timing with the flow's.")
    parser.add_argument("--timer", required=True, help="batch command of the flow's timer")
    parser.add_argument("--handoff-timer", help="batch command for the hand-off sessions")
    parser.add_argument("--revision", required=True)
    parser.add_argument("--layout", required=True, help="folder of 6_final.odb and its SPEF")
    parser.add_argument("--handoff", required=True, help="folder of acq.v and acq_CORNER.spef")
    parser.add_argument("--constraints", required=True, help="folder of sdc/ and sram/")
    parser.add_argument("--views", required=True, help="folder of the SRAM views that sign-off reads")
    parser.add_argument("--cell-libs", required=True, help="folder of the standard-cell Liberty")
    parser.add_argument("--macro", action="append", required=True)
    parser.add_argument("--mode", action="append", required=True, help="NAME=committed SDC")
    parser.add_argument("--log-dir", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--script", default="scripts/handoff_timing.tcl")
    args = parser.parse_args()
    handoff_timer = args.handoff_timer or args.timer
    os.makedirs(args.log_dir, exist_ok=True)
    faults = Faults()

    modes = []
    for entry in args.mode:
        name, _, sdc = entry.partition("=")
        if not name or not sdc:
            sys.exit(f"handoff_timing: --mode takes NAME=SDC, not {entry}")
        modes.append((name, sdc))

    # Sessions of each mode and corner
    cases = []
    for mode, committed in modes:
        for corner, condition in CORNERS:
            cell_lib = f"{args.cell_libs}/sky130_fd_sc_hd__{condition}.lib"
            flow = {
                "HANDOFF_SESSION": "flow",
                "HANDOFF_LIBS": " ".join([cell_lib] + [f"{args.views}/{macro}_{condition}.lib"
                                                       for macro in args.macro]),
                "HANDOFF_DB": f"{args.layout}/6_final.odb",
                "HANDOFF_SPEF": f"{args.layout}/6_final_{corner}.spef",
                "HANDOFF_SDC": committed,
            }
            handoff = {
                "HANDOFF_SESSION": "handoff",
                "HANDOFF_LIBS": " ".join([cell_lib] + [f"{args.constraints}/sram/{macro}_{condition}.lib"
                                                       for macro in args.macro]),
                "HANDOFF_NETLIST": f"{args.handoff}/acq.v",
                "HANDOFF_SPEF": f"{args.handoff}/acq_{corner}.spef",
                "HANDOFF_SDC": f"{args.constraints}/sdc/acq_{mode}_{condition}.sdc",
            }
            cases.append((mode, corner, condition, flow, handoff))
    # Every stand-alone SDC that exists first, then every input
    for *_, handoff in cases:
        if os.path.isfile(handoff["HANDOFF_SDC"]):
            lint(handoff["HANDOFF_SDC"], faults)
    if faults:
        sys.exit(f"handoff_timing: FAIL, {len(faults)} faults in the stand-alone SDC")
    files = []
    for *_, flow, handoff in cases:
        for environment in (flow, handoff):
            files += environment["HANDOFF_LIBS"].split()
            files += [value for key, value in environment.items()
                      if key in ("HANDOFF_DB", "HANDOFF_SPEF", "HANDOFF_SDC", "HANDOFF_NETLIST")]
    for path in sorted(set(files)):
        if not os.path.isfile(path):
            faults.add(f"missing file: {path}")
    if faults:
        sys.exit(f"handoff_timing: FAIL, {len(faults)} missing files")

    # One session at a time, each with and without reconvergence credit
    rows = []
    credit_lines = []
    for mode, corner, condition, flow, handoff in cases:
        label = f"{args.revision} {mode} {condition}"
        sessions = {}
        for kind, timer, environment in (("flow", args.timer, flow), ("handoff", handoff_timer, handoff)):
            for crpr in ("on", "off"):
                stem = f"{args.log_dir}/{kind}_{mode}_{corner}_crpr_{crpr}"
                print(f"handoff_timing: {label}, {kind} session, crpr {crpr}", flush=True)
                found = run_session(timer, args.script,
                                    {**environment, "HANDOFF_CRPR": crpr, "HANDOFF_RESULT": stem + ".txt"},
                                    stem + ".log", stem + ".txt", args.timeout, faults)
                if found is not None:
                    sessions[kind, crpr] = found
        if len(sessions) < 4:
            continue
        for (kind, crpr), found in sessions.items():
            if crpr == "on":
                for warning in found["warnings"]:
                    sdc = (flow if kind == "flow" else handoff)["HANDOFF_SDC"]
                    faults.add(f"{label}: warning while reading {sdc}: {warning}")
        if any(len(found["wns"]) < 2 for found in sessions.values()):
            continue
        if not check_sessions(label, sessions, faults):
            continue
        largest_off = compare_off(label, sessions["flow", "off"], sessions["handoff", "off"], faults)
        worst, largest, ports = compare_on(label, sessions, faults)
        timed = [entry for entry in ports if entry[8] is not None]
        agreeing = sum(abs(entry[8] - entry[7]) <= TOLERANCE_NS for entry in timed)
        rows.append((mode, condition, sessions, largest_off, worst, largest, (agreeing, len(timed))))
        for port, direction, side, before, without, after, difference, credit, path_credit in ports:
            if abs(difference) > TOLERANCE_NS or credit > TOLERANCE_NS:
                path_text = "-" if path_credit is None else f"{path_credit * 1000:.1f}"
                credit_lines.append(f"{args.revision:9s} {mode:6s} {condition:13s} {port:22s} {direction:7s} "
                                    f"{side:6s} {before:9.4f} {without:9.4f} {after:9.4f} "
                                    f"{difference * 1000:9.1f} {credit * 1000:9.1f} {path_text:>9s}")

    # Tables
    head = f"{'revision':9s} {'mode':6s} {'corner':13s}"
    lines = [
        "# generated by scripts/handoff_timing.py",
        f"# layout {args.layout}, hand-off {args.handoff}, constraints {args.constraints}",
        "",
        "Worst slack (ns) with reconvergence credit off in both sessions, and the",
        "largest difference on any port path.",
        "",
        f"{head} {'flow setup':>10s} {'flow hold':>10s} {'hand-off setup':>14s} {'hand-off hold':>13s} "
        f"{'diff setup':>10s} {'diff hold':>10s}  largest port difference",
    ]
    for mode, condition, sessions, largest_off, *_ in rows:
        flow, handoff = sessions["flow", "off"]["wns"], sessions["handoff", "off"]["wns"]
        lines.append(f"{args.revision:9s} {mode:6s} {condition:13s} {flow['setup']:10.4f} {flow['hold']:10.4f} "
                     f"{handoff['setup']:14.4f} {handoff['hold']:13.4f} "
                     f"{(handoff['setup'] - flow['setup']) * 1000:8.2f}ps "
                     f"{(handoff['hold'] - flow['hold']) * 1000:8.2f}ps  "
                     f"{largest_off[0] * 1000:.3f} ps at {largest_off[1]}")
    lines += [
        "",
        "Worst slack (ns) with reconvergence credit on, as the flow times it. Where",
        "the two differ, the hand-off's worst path ends at the port named, and the",
        "flow credits that port's path with the amount given.",
        "",
        f"{head} {'flow setup':>10s} {'flow hold':>10s} {'hand-off setup':>14s} {'hand-off hold':>13s} "
        f"{'diff setup':>10s} {'diff hold':>10s}  hand-off worst path",
    ]
    for mode, condition, _, _, worst, *_ in rows:
        notes = [f"{side} at {worst[side][3]}, credit {worst[side][4] * 1000:.2f} ps"
                 for side in SIDES if abs(worst[side][2]) > TOLERANCE_NS]
        lines.append(f"{args.revision:9s} {mode:6s} {condition:13s} {worst['setup'][0]:10.4f} "
                     f"{worst['hold'][0]:10.4f} {worst['setup'][1]:14.4f} {worst['hold'][1]:13.4f} "
                     f"{worst['setup'][2] * 1000:8.2f}ps {worst['hold'][2] * 1000:8.2f}ps  "
                     f"{'; '.join(notes) or '-'}")
    lines += [
        "",
        "Largest reconvergence credit of a port path in the flow (flow slack with",
        "credit on less flow slack with credit off), which the hand-off SDC does not",
        "give. The last column counts the port paths whose own reconvergence line",
        "gives the same credit within 1 ps. Every port is listed in handoff_credit.rpt.",
        "",
        f"{head} {'input':>8s} {'output setup':>13s} {'output hold':>12s} {'path line':>10s}  output ports",
    ]
    for mode, condition, _, _, _, largest, (agreeing, timed) in rows:
        input_credit = max(largest["input", "setup"][0], largest["input", "hold"][0])
        lines.append(f"{args.revision:9s} {mode:6s} {condition:13s} {input_credit * 1000:6.1f}ps "
                     f"{largest['output', 'setup'][0] * 1000:11.1f}ps {largest['output', 'hold'][0] * 1000:10.1f}ps "
                     f"{f'{agreeing}/{timed}':>10s}  "
                     f"{largest['output', 'setup'][1]}, {largest['output', 'hold'][1]}")
    table = "\n".join(lines)
    print(table)
    with open(f"{args.log_dir}/handoff_timing.rpt", "w") as handle:
        handle.write(table + "\n")
    with open(f"{args.log_dir}/handoff_credit.rpt", "w") as handle:
        handle.write("# generated by scripts/handoff_timing.py\n"
                     "# slack in ns, difference and credit in ps; credit is flow on less flow off,\n"
                     "# path credit is the reconvergence line of the flow's worst path\n\n"
                     f"{head} {'port':22s} {'dir':7s} {'side':6s} {'flow on':>9s} {'flow off':>9s} "
                     f"{'hand-off':>9s} {'diff':>9s} {'credit':>9s} {'path':>9s}\n")
        handle.write("\n".join(credit_lines) + "\n")

    if len(rows) != len(cases):
        faults.add(f"{len(cases) - len(rows)} of {len(cases)} mode and corner pairs not compared")
    if faults:
        sys.exit(f"handoff_timing: FAIL, {len(faults)} faults")
    print(f"handoff_timing: PASS, {len(rows)} modes and corners: within {TOLERANCE_NS * 1000:.0f} ps "
          f"with credit off, and less by the flow's credit with it on")

if __name__ == "__main__":
    main()

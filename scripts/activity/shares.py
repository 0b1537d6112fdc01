#!/usr/bin/env python3
# ============================================================================
# shares.py : register-load shares of the workload run
# ============================================================================

import argparse
import json
import math
import re
import sys
import textwrap

COUNT_LINE = re.compile(r"^ACTIVITY (\S+) (\d+)$")

# Order of the units in the tables, and those shown with their instances
UNIT_ORDER = ["u_core_rst", "u_axi_rst", "u_ddc_rst", "u_sample_cdc", "u_capture_ctrl",
              "g_bank", "u_replay_bus", "g_lane", "u_search_ctrl", "u_metric",
              "u_track_loop", "u_axi_regs"]
EXPANDED = ("u_track_loop", "u_axi_regs")
GROUP_TABLES = ("u_search_ctrl", "u_track_loop")


class Fault(Exception):
    pass


# ============================================================================
# Inputs
# ============================================================================
def read_map(path):
    try:
        with open(path) as handle:
            table = json.load(handle)
    except (OSError, json.JSONDecodeError) as error:
        raise Fault(f"cannot read {path}: {error}")
    for part in ("clocks", "registers", "gates", "macros", "groups", "subtrees", "owns", "keys"):
        if part not in table:
            raise Fault(f"{path} has no {part}")
    return table


def read_counts(path, keys):
    known = set(keys)
    counts = {}
    verdicts = []
    try:
        with open(path, errors="replace") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Fault(f"cannot read {path}: {error}")

    for number, line in enumerate(lines, 1):
        if line in ("BENCH PASS", "BENCH FAIL"):
            verdicts.append(line)
        if not line.startswith("ACTIVITY"):
            continue
        match = COUNT_LINE.match(line)
        if not match:
            raise Fault(f"{path}:{number}: cannot parse '{line}'")
        key, value = match.group(1), int(match.group(2))
        if key not in known:
            raise Fault(f"{path}:{number}: no counter {key} in the register map")
        if key in counts:
            raise Fault(f"{path}:{number}: {key} is counted twice")
        counts[key] = value

    if verdicts != ["BENCH PASS"]:
        raise Fault(f"{path}: the run's verdicts are {verdicts or 'missing'}, one BENCH PASS expected")
    for key in keys:
        if key not in counts:
            what = f"register {key.split('/', 1)[1]}" if key.startswith("signal/") else f"counter {key}"
            raise Fault(f"{path}: no count for {what}")
    return counts


# ============================================================================
# Consistency
# ============================================================================
def check(counts, table):
    edges = {clock: counts[f"edges/{clock}"] for clock in table["clocks"]}
    core = table["clocks"][0]
    for clock, value in edges.items():
        if value == 0:
            raise Fault(f"no edge of {clock} in the run")

    def at_most(key, limit, what):
        if counts[key] > limit:
            raise Fault(f"{key} is {counts[key]}, more than {what} ({limit})")

    for signal, register in table["registers"].items():
        at_most(f"signal/{signal}", edges[register["clock"]], f"the edges of {register['clock']}")
    for group in table["groups"]:
        clock = table["registers"][group["registers"][0]]["clock"]
        at_most(f"group/{group['instance']}/{group['line']}", edges[clock], f"the edges of {clock}")
    for gate in table["gates"]:
        opened = counts[f"gate/{gate}/open"]
        at_most(f"gate/{gate}/open", edges[core], f"the edges of {core}")
        at_most(f"gate/{gate}/behind", opened, "the edges at which the gate is open")
        if counts[f"gate/{gate}/enabled"] != opened:
            raise Fault(f"gate {gate}: {opened} gated clock edges against "
                        f"{counts[f'gate/{gate}/enabled']} edges with its enable high")
    for macro, details in table["macros"].items():
        clock = counts[f"macro/{macro}/clock"]
        accesses = counts[f"macro/{macro}/read"] + counts[f"macro/{macro}/write"]
        stopped = counts.get(f"macro/{macro}/stopped", 0)
        if accesses + stopped != counts[f"macro/{macro}/select"]:
            raise Fault(f"macro {macro}: {accesses} accesses and {stopped} selects with clk0 stopped "
                        f"against {counts[f'macro/{macro}/select']} selects")
        at_most(f"macro/{macro}/load", clock, "the edges at clk0")
        if details["gate"] is None and clock != edges[core]:
            raise Fault(f"macro {macro} has no gate but sees {clock} of {edges[core]} edges")
        if details["gate"] and clock != counts[f"gate/{details['gate']}/open"]:
            raise Fault(f"macro {macro} sees {clock} edges, its gate opens {counts[f'gate/' + details['gate'] + '/open']}")
    return edges


# ============================================================================
# Formats
# ============================================================================
def percent(count, total):
    value = 100.0 * count / total
    if value == 0:
        return "0"
    rounded = float(f"{value:.3g}")
    decimals = max(0, 2 - math.floor(math.log10(rounded)))
    return f"{rounded:.{decimals}f}"


def number(value):
    return f"{value:,}"


def name(text):
    return f"``{text}``"


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def unit_rank(unit):
    for rank, prefix in enumerate(UNIT_ORDER):
        if unit == prefix or unit.startswith(prefix + "[") or unit.startswith(prefix + "."):
            return (rank, natural(unit))
    return (len(UNIT_ORDER), natural(unit))


def table(headers, rows):
    """Simple table; a cell may hold several lines, except in the first
    column."""
    split = [[cell.split("\n") for cell in row] for row in rows]
    widths = [len(header) for header in headers]
    for row in split:
        for column, lines in enumerate(row):
            widths[column] = max([widths[column]] + [len(line) for line in lines])
    rule = "  ".join("=" * width for width in widths)
    out = [rule, "  ".join(header.ljust(width) for header, width in zip(headers, widths)).rstrip(), rule]
    for row in split:
        if len(row[0]) != 1 or not row[0][0]:
            raise Fault("a table row needs one line in its first column")
        for index in range(max(len(lines) for lines in row)):
            cells = [lines[index] if index < len(lines) else "" for lines in row]
            out.append("  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip())
    out.append(rule)
    return out


# ============================================================================
# Document
# ============================================================================
def write_document(out, args, table_map, counts, edges, design):
    registers = table_map["registers"]
    clocks = table_map["clocks"]
    core = clocks[0]
    periods = {clock["port"]: clock["period_ns"] for clock in design["clocks"]}
    periods[core] = args.period_ns
    subtrees = {(item["clock"], item["path"]): item["registers"] for item in table_map["subtrees"]}
    owns = {(item["clock"], item["instance"]): item["registers"] for item in table_map["owns"]}

    def bits(members):
        return sum(registers[signal]["bits"] for signal in members)

    text = []
    add = text.append
    add("..  " + "=" * 75)
    add("..  activity_shares.rst : register-load shares of the workload run")
    add("..  " + "=" * 75)
    add(f"..  Generated from the testbench run +test={args.test} +period_ns={args.period_ns}")
    add("..  by make activity-shares (scripts/activity/activity.mk), which lists the")
    add("..  RTL's registers with scripts/activity/monitor.py and counts them in the")
    add("..  simulation. Edit the RTL, the testbench or the scripts, not this file.")
    add("")

    total_bits = bits(registers)
    reset_edges = counts[f"reset/{design['reset']['port']}"]
    add(f"The figures below are counted in the {args.test} run of the top-level testbench at the "
        f"90 MHz grade's core period of {args.period_ns} ns, on the RTL as it stands. The window is the "
        f"whole run, from the first core_clk edge to the end of the run with the reset included, as in "
        f"the sign-off's power check. The run ended with BENCH PASS. The core reset pin "
        f"({design['reset']['port']}) is low for the first {reset_edges} core_clk edges.")
    add("")
    add("The length of the run in rising edges of each clock is listed in the following table.")
    add("")
    rows = []
    for clock in clocks:
        microseconds = edges[clock] * periods[clock] / 1000.0
        rows.append([clock, f"{periods[clock]}", number(edges[clock]), f"{microseconds:,.1f}"])
    text += table(["Clock", "Period (ns)", "Rising edges", "Time (us)"], rows)
    add("")
    add(f"The registers are listed from the RTL by Yosys (read_slang and proc). They are "
        f"{len(registers)} registers of {number(total_bits)} bits in all, each a flip-flop vector or a "
        f"register array written on a clock edge. A register changes in an edge when any of its bits "
        f"differs from its value after the edge before. Each register is sampled at the falling edge "
        f"of its own clock, so the registers on axi_aclk and ddc_clk are counted against the edges of "
        f"their own clocks, and the registers behind a clock gate against every core_clk edge. A share "
        f"counts edges, not bits.")
    add("")
    add("The SRAM macros' own registers and arrays, the latches of the clock-gate cells, the "
        "testbench and the combinational logic are not counted. The sine and cosine tables are "
        "combinational and hold no register. The simulator starts every register at 0, so the "
        "first edges of each clock count the loads of the reset values.")
    add("")

    # Clock gates
    add("The clock gates are listed in the following table. A gate is open at a core_clk edge when "
        "its latched enable or scan_en is high. This was counted both as an edge of the gated clock "
        "and from the enables at each core_clk edge, with the same result. The change columns count "
        "the edges in which any register behind the gate changes.")
    add("")
    rows = []
    for gate in sorted(table_map["gates"], key=natural):
        opened = counts[f"gate/{gate}/open"]
        changed = counts[f"gate/{gate}/behind"]
        rows.append([name(gate), number(bits(table_map["behind"][gate])), number(opened),
                     percent(opened, edges[core]), number(changed), percent(changed, edges[core])])
    text += table(["Gate", "Bits behind", "Open edges", "Open (%)", "Edges with a change", "Change (%)"], rows)
    add("")

    # Units
    add("The registers of each unit are listed in the following table by clock, with the edges of "
        "that clock in which at least one of them changes. The instances inside u_track_loop and "
        "u_axi_regs have rows of their own, each with the instances below it, and the row marked "
        "own holds the registers of the unit itself.")
    add("")
    rows = []

    def unit_rows(path, label):
        for clock in clocks:
            if (clock, path) in subtrees:
                changed = counts[f"subtree/{clock}/{path}"]
                rows.append([label, clock, number(bits(subtrees[(clock, path)])), number(changed),
                             percent(changed, edges[clock])])

    units = sorted({register["unit"] for register in registers.values()}, key=unit_rank)
    for unit in units:
        unit_rows(unit, name(unit))
        if unit not in EXPANDED:
            continue
        for clock in clocks:
            if (clock, unit) in owns:
                changed = counts[f"own/{clock}/{unit}"]
                rows.append([name(unit) + " own", clock, number(bits(owns[(clock, unit)])), number(changed),
                             percent(changed, edges[clock])])
        inside = sorted({path for (clock, path) in subtrees if path.startswith(unit + ".")}, key=natural)
        for path in inside:
            unit_rows(path, name(path))
    unit_rows("design", "all units")
    text += table(["Unit", "Clock", "Bits", "Edges with a change", "Share (%)"], rows)
    add("")

    # Register groups
    for unit in GROUP_TABLES:
        groups = [group for group in table_map["groups"]
                  if group["instance"] == unit or group["instance"].startswith(unit + ".")]
        if not groups:
            raise Fault(f"no register group in {unit}")
        inside = " and of the instances inside it" if any(group["instance"] != unit for group in groups) else ""
        add(f"The register groups of {unit}{inside}, one for each always_ff block and named by its "
            f"registers, are listed in the following table.")
        add("")
        rows = []
        for group in sorted(groups, key=lambda item: (natural(item["instance"]), item["line"])):
            clock = registers[group["registers"][0]]["clock"]
            changed = counts[f"group/{group['instance']}/{group['line']}"]
            leaves = ", ".join(signal.rsplit(".", 1)[1] for signal in sorted(group["registers"], key=natural))
            rows.append([name(group["instance"]), number(bits(group["registers"])), number(changed),
                         percent(changed, edges[clock]), "\n".join(textwrap.wrap(leaves, 56))])
        text += table(["Instance", "Bits", "Edges with a change", "Share (%)", "Registers"], rows)
        add("")

    # Macros
    add("The accesses of the SRAM macros are listed in the following table. A capture macro is "
        "clocked only at the edges at which the gate of its column is open, and the metric store at "
        "every core_clk edge. A read or a write is an edge that reaches clk0 with csb0 low, and the "
        "read register loads at the edge after a read.")
    add("")
    rows = []
    stopped = []
    for macro in sorted(table_map["macros"], key=natural):
        details = table_map["macros"][macro]
        clock = counts[f"macro/{macro}/clock"]
        reads = counts[f"macro/{macro}/read"]
        writes = counts[f"macro/{macro}/write"]
        if counts.get(f"macro/{macro}/stopped", 0):
            stopped.append((macro, counts[f"macro/{macro}/stopped"], counts[f"macro/{macro}/stopped_last"]))
        rows.append([name(macro), number(clock), percent(clock, edges[core]), number(reads + writes),
                     number(reads), number(writes), number(counts[f"macro/{macro}/load"])])
    text += table(["Macro", "Edges at clk0", "Of core_clk (%)", "Selected", "Reads", "Writes",
                   "Read register loads"], rows)
    add("")
    if stopped:
        selects = sorted({count for _, count, _ in stopped})
        last = max(edge for _, _, edge in stopped)
        where = ("while the core reset pin is still low and the registers hold the simulator's start "
                 "values" if last <= reset_edges else "after the core reset pin has risen")
        edges_text = " or ".join(number(count) for count in selects)
        add(f"In {len(stopped)} of the {len(table_map['macros'])} macros, csb0 is also low at "
            f"{edges_text} core_clk {'edge' if selects == [1] else 'edges'} at which the gate of the "
            f"column is closed, and no clock edge reaches the macro there. The last of them is edge {number(last)} of the "
            f"run, {where}.")
    else:
        add("No macro has csb0 low at an edge at which its gate is closed.")
    early = [(macro, counts[f"macro/{macro}/in_reset"]) for macro in sorted(table_map["macros"], key=natural)
             if counts[f"macro/{macro}/in_reset"]]
    if early:
        add("")
        listed = " and ".join(f"{count} of {name(macro)}" for macro, count in early)
        add(f"The accesses counted above include {listed} at edges before the core reset pin first "
            f"rises, where csb0 and web0 come from registers that still hold the simulator's start "
            f"values.")

    wrapped = []
    for line in text:
        if line.startswith(("..", "=")) or len(line) <= 76 or "  " in line:
            wrapped.append(line)
        else:
            wrapped += textwrap.wrap(line, 76)
    with open(out, "w") as handle:
        handle.write("\n".join(wrapped) + "\n")


def write_registers(out, table_map, counts, edges):
    with open(out, "w") as handle:
        handle.write("register\tunit\tclock\tgate\tbits\tedges_with_change\tshare_percent\n")
        for signal in sorted(table_map["registers"], key=natural):
            register = table_map["registers"][signal]
            changed = counts[f"signal/{signal}"]
            handle.write(f"{signal}\t{register['unit']}\t{register['clock']}\t{register['gate'] or '-'}\t"
                         f"{register['bits']}\t{changed}\t{percent(changed, edges[register['clock']])}\n")


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--map", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--test", required=True)
    parser.add_argument("--period-ns", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--registers")
    args = parser.parse_args()

    try:
        with open(args.design) as handle:
            design = json.load(handle)
        table_map = read_map(args.map)
        counts = read_counts(args.log, table_map["keys"])
        edges = check(counts, table_map)
        args.period_ns = float(args.period_ns)
        write_document(args.out, args, table_map, counts, edges, design)
        if args.registers:
            write_registers(args.registers, table_map, counts, edges)
    except (Fault, KeyError, OSError, ValueError, json.JSONDecodeError) as error:
        print(f"shares: {error}", file=sys.stderr)
        return 1
    print(f"shares: {len(counts)} counts of {len(table_map['registers'])} registers, "
          f"{edges[table_map['clocks'][0]]:,} core_clk edges, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

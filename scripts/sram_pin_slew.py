#!/usr/bin/env python3
# ============================================================================
# sram_pin_slew.py : SRAM pin slew against the kit's best drivers
# ============================================================================
"""Compares the routed slew at the SRAM inputs with the kit's drivers."""

import argparse
import os
import re
import statistics
import sys

CORNERS = {
    "slow": "ss_100C_1v60",
    "typical": "tt_025C_1v80",
    "fast": "ff_n40C_1v95",
}

BANK_MASTER = "sky130_sram_2kbyte_1rw1r_32x512_8"
METRIC_MASTER = "sky130_sram_1kbyte_1rw1r_32x256_8"
BANK_INSTANCES = [f"g_bank[{column}].bank_{bank}.u_sram" for column in range(4) for bank in "ab"]
METRIC_INSTANCE = "u_metric.u_sram"
GROUP_WIDTHS = {
    BANK_MASTER: {"addr0": 9, "wmask0": 4, "addr1": 9, "din0": 32, "csb0": 1, "web0": 1, "clk0": 1},
    METRIC_MASTER: {"addr0": 8, "wmask0": 4, "addr1": 8, "din0": 32, "csb0": 1, "web0": 1, "clk0": 1},
}
LIMITED_GROUPS = ("addr0", "wmask0", "addr1")

# Single-input drivers of the cell library
DRIVER_FAMILIES = ("buf", "bufbuf", "bufinv", "clkbuf", "inv", "clkinv")
SHOWN_DRIVERS = 8


def fail(message):
    sys.exit(f"sram_pin_slew: {message}")


# ----------------------------------------------------------------------------
# Routed reports
# ----------------------------------------------------------------------------

def read_report(path, corner):
    # Returns the report and its faults, so that every corner is checked
    # before the script stops
    if not os.path.exists(path):
        return None, None, [f"{path} not found"]
    header = {}
    pins = {}
    slacks = {}
    faults = []
    with open(path, encoding="utf-8") as report:
        for line in report:
            words = line.split()
            if not words:
                continue
            if words[0] == "#":
                if len(words) >= 3 and words[1] in ("sram_pin_slew", "def", "spef"):
                    header[words[1]] = words[2:]
                elif len(words) == 7 and words[1] == "slack":
                    slacks[words[2]] = [float(value) for value in words[3:]]
                continue
            if len(words) != 7:
                faults.append(f"{path}: unreadable line: {line.strip()}")
                continue
            name, group, slew, load, wire, driver, input_slew = words
            pins[name] = {
                "group": group,
                "slew": float(slew),
                "load": float(load),
                "wire": float(wire),
                "driver": driver,
                "input": None if input_slew == "-" else float(input_slew),
            }
    if header.get("sram_pin_slew", [""])[:2] != ["corner", corner]:
        faults.append(f"{path} is not a report of the {corner} corner")
    for key in ("def", "spef"):
        if key not in header:
            faults.append(f"{path} does not name its {key}")
    missing = [instance for instance in BANK_INSTANCES + [METRIC_INSTANCE] if instance not in slacks]
    if missing:
        faults.append(f"{path} has no slack for {', '.join(missing)}")
    header["slack"] = slacks
    return header, pins, faults + check_pins(path, pins)


def check_pins(path, pins):
    expected = [(instance, BANK_MASTER) for instance in BANK_INSTANCES] + [(METRIC_INSTANCE, METRIC_MASTER)]
    faults = []
    missing = []
    for instance, master in expected:
        for group, width in GROUP_WIDTHS[master].items():
            if width == 1:
                names = [f"{instance}/{group}"]
            else:
                names = [f"{instance}/{group}[{bit}]" for bit in range(width)]
            for name in names:
                if name not in pins:
                    missing.append(name)
                elif pins[name]["group"] != group:
                    faults.append(f"{path}: {name} is listed in group {pins[name]['group']}")
    if missing:
        shown = ", ".join(missing[:4]) + (", ..." if len(missing) > 4 else "")
        faults.append(f"{path} lacks {len(missing)} expected pins: {shown}")
    extra = len(pins) + len(missing) - sum(sum(GROUP_WIDTHS[master].values()) for _, master in expected)
    if extra:
        faults.append(f"{path} holds {extra} pins beyond the expected ones")
    return faults


# ----------------------------------------------------------------------------
# Liberty tables
# ----------------------------------------------------------------------------

def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", text)]


def read_text(path):
    if not os.path.exists(path):
        fail(f"{path} not found")
    with open(path, encoding="utf-8") as handle:
        return handle.read()


def cell_blocks(text, pattern):
    blocks = {}
    starts = [(match.start(), match.group(1)) for match in re.finditer(r'\n\s*cell \("([^"]+)"\)', text)]
    for position, (start, name) in enumerate(starts):
        if re.fullmatch(pattern, name):
            end = starts[position + 1][0] if position + 1 < len(starts) else len(text)
            blocks[name] = text[start:end]
    return blocks


def slew_thresholds(text, path):
    values = {}
    for edge in ("rise", "fall"):
        for end in ("lower", "upper"):
            match = re.search(rf"slew_{end}_threshold_pct_{edge}\s*:\s*([0-9.]+)", text)
            if not match:
                fail(f"{path} has no slew_{end}_threshold_pct_{edge}")
            values[(edge, end)] = float(match.group(1))
    if values[("rise", "lower")] != values[("fall", "lower")] or values[("rise", "upper")] != values[("fall", "upper")]:
        fail(f"{path} measures rising and falling slew differently")
    return values[("rise", "lower")], values[("rise", "upper")]


def check_templates(text, path, names):
    for name in names:
        match = re.search(r'lu_table_template\s*\("' + name + r'"\)\s*\{(.*?)\}', text, re.S)
        if not match:
            fail(f"{path}: template {name} not found")
        variables = re.findall(r'variable_\d\s*:\s*"?(\w+)', match.group(1))
        if variables != ["input_net_transition", "total_output_net_capacitance"]:
            fail(f"{path}: template {name} has the axes {variables}")


def transition_tables(block):
    tables = []
    for kind in ("rise_transition", "fall_transition"):
        match = re.search(kind + r'\s*\("([^"]*)"\)\s*\{\s*index_1\("([^"]*)"\);\s*index_2\("([^"]*)"\);\s*values\((.*?)\);',
                          block, re.S)
        if not match:
            return None
        slews = numbers(match.group(2))
        loads = numbers(match.group(3))
        values = numbers(match.group(4))
        if len(values) != len(slews) * len(loads):
            return None
        rows = [values[row * len(loads):(row + 1) * len(loads)] for row in range(len(slews))]
        tables.append((slews, loads, rows, match.group(1)))
    return tables


def segment(index, value):
    # Beyond either end the outer segment is extended, as static timing does
    for position in range(len(index) - 2):
        if value <= index[position + 1]:
            return position
    return len(index) - 2


def lookup(table, slew, load):
    slews, loads, rows, _ = table
    row = segment(slews, slew)
    column = segment(loads, load)
    row_weight = (slew - slews[row]) / (slews[row + 1] - slews[row])
    column_weight = (load - loads[column]) / (loads[column + 1] - loads[column])
    low = rows[row][column] + (rows[row][column + 1] - rows[row][column]) * column_weight
    high = rows[row + 1][column] + (rows[row + 1][column + 1] - rows[row + 1][column]) * column_weight
    return low + (high - low) * row_weight


def output_slew(tables, slew, load):
    return max(lookup(table, slew, load) for table in tables)


def largest_load(tables, slew, limit, least):
    # Output slew rises with load, so the bound is found by bisection
    low, high = least, 1.0
    if output_slew(tables, slew, low) > limit:
        return None
    for _ in range(40):
        middle = (low + high) / 2
        if output_slew(tables, slew, middle) <= limit:
            low = middle
        else:
            high = middle
    return low


def read_drivers(path):
    text = read_text(path)
    pattern = r"sky130_fd_sc_hd__(" + "|".join(DRIVER_FAMILIES) + r")_\d+"
    drivers = {}
    for name, block in cell_blocks(text, pattern).items():
        tables = transition_tables(block)
        if tables is None:
            fail(f"{path}: {name} has no readable transition tables")
        drivers[name.replace("sky130_fd_sc_hd__", "")] = tables
    for strongest in ("buf_16", "buf_12", "clkbuf_16", "inv_16", "clkinv_16"):
        if strongest not in drivers:
            fail(f"{path} lacks sky130_fd_sc_hd__{strongest}")
    check_templates(text, path, {table[3] for tables in drivers.values() for table in tables})
    return drivers, slew_thresholds(text, path)


def read_macro_limits(path):
    text = read_text(path)
    templates = {}
    for match in re.finditer(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        body = match.group(2)
        variables = dict(re.findall(r"(variable_\d)\s*:\s*(\w+)", body))
        indices = {name: numbers(values) for name, values in re.findall(r'(index_\d)\("([^"]*)"\)', body)}
        templates[match.group(1)] = (variables, indices)

    pins = {}
    for match in re.finditer(r"\n\s*(?:bus|pin)\((\w+)\)\s*\{", text):
        name = match.group(1)
        following = re.search(r"\n\s*(?:bus|pin)\(\w+\)\s*\{", text[match.end():])
        body = text[match.end():match.end() + following.start()] if following else text[match.end():]
        limit = re.search(r"max_transition\s*:\s*([0-9.]+)", body)
        capacitance = re.search(r"\bcapacitance\s*:\s*([0-9.]+)", body)
        arcs = re.findall(r"timing_type\s*:\s*(setup_rising|hold_rising)\s*;.*?(?:rise|fall)_constraint\((\w+)\)",
                          body, re.S)
        pins[name] = {
            "limit": float(limit.group(1)) if limit else None,
            "capacitance": float(capacitance.group(1)) if capacitance else None,
            "templates": {template for _, template in arcs},
        }

    for group in list(GROUP_WIDTHS[BANK_MASTER]):
        if group == "clk0":
            continue
        if group not in pins or not pins[group]["templates"]:
            fail(f"{path}: no setup or hold table on {group}")
    for group in LIMITED_GROUPS:
        if pins[group]["limit"] is None or pins[group]["capacitance"] is None:
            fail(f"{path}: {group} carries no max_transition or capacitance")

    ranges = {"thresholds": slew_thresholds(text, path)}
    for group, pin in pins.items():
        for template in pin["templates"]:
            if template not in templates:
                fail(f"{path}: template {template} not found")
            variables, indices = templates[template]
            for key, variable in variables.items():
                index = indices[key.replace("variable", "index")]
                ranges.setdefault(group, {})[variable] = (min(index), max(index))
    return pins, ranges


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", required=True, help="folder of slow.rpt, typical.rpt and fast.rpt")
    parser.add_argument("--cells", default=f"{pdk_root}/sky130A/libs.ref/sky130_fd_sc_hd/lib")
    parser.add_argument("--macros", default=f"{pdk_root}/sky130A/libs.ref/sky130_sram_macros/lib")
    args = parser.parse_args()

    reports = {}
    faults = []
    for corner in CORNERS:
        header, pins, corner_faults = read_report(f"{args.reports}/{corner}.rpt", corner)
        reports[corner] = (header, pins)
        faults += corner_faults
    if faults:
        for fault in faults:
            print(f"fault: {fault}")
        fail(f"{len(faults)} faults in the routed reports")
    drivers = {corner: read_drivers(f"{args.cells}/sky130_fd_sc_hd__{name}.lib") for corner, name in CORNERS.items()}
    limits = {}
    for master in (BANK_MASTER, METRIC_MASTER):
        limits[master] = read_macro_limits(f"{args.macros}/{master}_TT_1p8V_25C.lib")
    macro_pins, ranges = limits[BANK_MASTER]
    if limits[METRIC_MASTER][1] != ranges:
        fail("the two SRAM views differ in their constraint table ranges")
    limit = macro_pins["addr0"]["limit"]

    first_header = reports["slow"][0]
    print(f"layout {first_header['def'][0]}")
    for corner, (header, _) in reports.items():
        print(f"{corner:8s} {header['spef'][0]}")

    # ------------------------------------------------------------------------
    # Routed slew and load
    # ------------------------------------------------------------------------
    print()
    print(f"Routed slew at the SRAM inputs (view limit {limit:.3f} ns on {', '.join(LIMITED_GROUPS)})")
    print(f"{'corner':8s} {'group':7s} {'pins':>4s} {'over':>4s} {'worst ns':>8s} {'load pF':>8s} "
          f"{'max pF':>8s} {'driver':14s} worst pin")
    worst_limited = {}
    for corner, (_, pins) in reports.items():
        for group in GROUP_WIDTHS[BANK_MASTER]:
            members = {name: pin for name, pin in pins.items() if pin["group"] == group}
            name, worst = max(members.items(), key=lambda item: item[1]["slew"])
            over = sum(1 for pin in members.values() if pin["slew"] > limit)
            largest = max(pin["load"] for pin in members.values())
            driver = worst["driver"].replace("sky130_fd_sc_hd__", "")
            print(f"{corner:8s} {group:7s} {len(members):4d} {over:4d} {worst['slew']:8.3f} {worst['load']:8.4f} "
                  f"{largest:8.4f} {driver:14s} {name}")
            if group in LIMITED_GROUPS:
                if corner not in worst_limited or worst["slew"] > worst_limited[corner][1]["slew"]:
                    worst_limited[corner] = (name, worst, largest)

    # ------------------------------------------------------------------------
    # Slack at the macros
    # ------------------------------------------------------------------------
    print()
    print("Worst slack through the read data (dout0) and into addr0, din0, csb0 and web0 (ns)")
    print(f"{'corner':8s} {'macro':26s} {'read setup':>10s} {'read hold':>10s} {'write setup':>11s} {'write hold':>10s}")
    for corner, (header, _) in reports.items():
        for instance in BANK_INSTANCES + [METRIC_INSTANCE]:
            read_setup, read_hold, write_setup, write_hold = header["slack"][instance]
            print(f"{corner:8s} {instance:26s} {read_setup:10.3f} {read_hold:10.3f} {write_setup:11.3f} {write_hold:10.3f}")

    # ------------------------------------------------------------------------
    # SRAM table ranges
    # ------------------------------------------------------------------------
    print()
    print("Setup and hold tables of the SRAM views, and the routed pins beyond their slew axes")
    print(f"{'group':7s} {'constrained ns':>15s} {'clock ns':>12s}   pins beyond the constrained axis (slow, typical, fast)")
    clock_range = None
    for group in GROUP_WIDTHS[BANK_MASTER]:
        if group == "clk0":
            continue
        constrained = ranges[group]["constrained_pin_transition"]
        related = ranges[group]["related_pin_transition"]
        clock_range = related
        beyond = []
        for corner, (_, pins) in reports.items():
            members = [pin for pin in pins.values() if pin["group"] == group]
            beyond.append(f"{sum(1 for pin in members if pin['slew'] > constrained[1])}/{len(members)}")
        print(f"{group:7s} {constrained[0]:6.5f}-{constrained[1]:.3f} {related[0]:6.5f}-{related[1]:.3f}   {', '.join(beyond)}")
    clock_beyond = []
    for corner, (_, pins) in reports.items():
        clocks = [pin["slew"] for pin in pins.values() if pin["group"] == "clk0"]
        clock_beyond.append(f"{corner} {sum(1 for slew in clocks if slew > clock_range[1])}/{len(clocks)} "
                            f"(worst {max(clocks):.3f} ns)")
    print(f"clk0 pins beyond the clock axis: {', '.join(clock_beyond)}")

    # ------------------------------------------------------------------------
    # Kit drivers beside the pin
    # ------------------------------------------------------------------------
    # Each driver is read at the median input slew of the present address
    # drivers, at the pin's own capacitance and at the worst pin's load. The
    # cells' tables give 20-80% slew and the SRAM view states 10-90%, so for
    # a linear edge the view's limit is also given scaled by the two spans.
    pin_load = macro_pins["addr0"]["capacitance"]
    cell_low, cell_high = drivers["typical"][1]
    macro_low, macro_high = ranges["thresholds"]
    own_limit = limit * (cell_high - cell_low) / (macro_high - macro_low)
    print()
    print(f"Kit drivers beside the pin, best {SHOWN_DRIVERS} at each corner: slew at the pin alone "
          f"({pin_load:.4f} pF) with the median and an ideal 0.01 ns input, at the worst pin's load,")
    print(f"and the largest load within {limit:.3f} ns as timed ({cell_low:g}-{cell_high:g}%) and within "
          f"{limit:.3f} ns of the view's {macro_low:g}-{macro_high:g}% ({own_limit:.3f} ns as timed)")
    print(f"{'corner':8s} {'input ns':>8s} {'driver':12s} {'alone ns':>8s} {'ideal ns':>8s} "
          f"{'routed ns':>9s} {'at pF':>7s} {'max pF':>7s} {'max pF':>7s}")
    verdicts = []
    for corner, (_, pins) in reports.items():
        inputs = [pin["input"] for pin in pins.values() if pin["group"] == "addr0" and pin["input"] is not None]
        if not inputs:
            fail(f"{corner}: no driver input slew at the address pins")
        input_slew = statistics.median(inputs)
        _, worst, _ = worst_limited[corner]
        rows = []
        for cell, tables in drivers[corner][0].items():
            rows.append((output_slew(tables, input_slew, pin_load), cell,
                         output_slew(tables, 0.01, pin_load),
                         output_slew(tables, input_slew, worst["load"]),
                         largest_load(tables, input_slew, limit, pin_load),
                         largest_load(tables, input_slew, own_limit, pin_load)))
        rows.sort()
        for alone, cell, ideal, routed, bound, own_bound in rows[:SHOWN_DRIVERS]:
            bounds = " ".join(f"{value:7.4f}" if value is not None else f"{'-':>7s}" for value in (bound, own_bound))
            print(f"{corner:8s} {input_slew:8.3f} {cell:12s} {alone:8.4f} {ideal:8.4f} {routed:9.4f} "
                  f"{worst['load']:7.4f} {bounds}")

        alone, cell, ideal, _, _, _ = rows[0]
        best_routed = min(rows, key=lambda row: row[3])
        verdicts.append(f"{corner}: at the worst pin's {worst['load']:.4f} pF the best driver is {best_routed[1]} "
                        f"with {best_routed[3]:.4f} ns")
        timed = [row for row in rows if row[0] <= limit]
        own = [row for row in rows if row[0] <= own_limit]
        if not timed:
            verdicts.append(f"{corner}: no driver meets {limit} ns, best {cell} {alone:.4f} ns at the pin alone, "
                            f"{ideal:.4f} ns with an ideal input")
            continue
        best_bound = max(timed, key=lambda row: row[4])
        verdict = (f"{corner}: {len(timed)} drivers meet {limit} ns as timed at the pin alone, best {cell} "
                   f"{alone:.4f} ns at {input_slew:.3f} ns in; the most load within it is {best_bound[4]:.4f} pF "
                   f"({best_bound[1]})")
        if own:
            best_own = max(own, key=lambda row: row[5])
            verdict += (f"; {len(own)} meet it as 10-90%, up to {best_own[5]:.4f} pF ({best_own[1]})")
        else:
            verdict += "; none meets it as 10-90%"
        verdicts.append(verdict)
    print()
    for verdict in verdicts:
        print(verdict)
    return 0


if __name__ == "__main__":
    sys.exit(main())

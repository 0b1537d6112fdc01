#!/usr/bin/env python3
# ============================================================================
# make_macro_views.py : run-time SRAM Liberty and LEF views
# ============================================================================

import argparse
import os
import re
import sys

MACROS = [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8",
]

TYPICAL = "tt_025C_1v80"
CORNERS = {
    "ss_100C_1v60": "slow",
    "tt_025C_1v80": "typical",
    "ff_n40C_1v95": "fast",
}

# Common cells whose mean mid-table delay gives the corner ratio
RATIO_CELLS = [
    "sky130_fd_sc_hd__inv_2",
    "sky130_fd_sc_hd__buf_2",
    "sky130_fd_sc_hd__nand2_1",
    "sky130_fd_sc_hd__nor2_1",
    "sky130_fd_sc_hd__xor2_1",
    "sky130_fd_sc_hd__mux2_1",
    "sky130_fd_sc_hd__fa_1",
    "sky130_fd_sc_hd__dfxtp_1",
]

DELAY_TABLES = {"cell_rise", "cell_fall", "rise_transition", "fall_transition"}
CONSTRAINT_TABLES = {"rise_constraint", "fall_constraint"}
ANTENNA_LINE = "ANTENNAGATEAREA 0.06 ;"


def fail(message):
    sys.exit(f"make_macro_views: {message}")


# ----------------------------------------------------------------------------
# Standard-cell delay ratio
# ----------------------------------------------------------------------------

def cell_block(text, cell):
    start = text.find(f'cell ("{cell}")')
    if start < 0:
        fail(f"cell {cell} not found")
    end = text.find("\n    cell (", start + 1)
    return text[start:end if end > 0 else len(text)]


def first_table(block, name):
    match = re.search(name + r'\s*\("[^"]*"\)\s*\{\s*index_1\("([^"]*)"\);\s*index_2\("([^"]*)"\);\s*values\((.*?)\);',
                      block, re.S)
    if not match:
        return None
    index_1 = [float(v) for v in match.group(1).split(",")]
    index_2 = [float(v) for v in match.group(2).split(",")]
    rows = [[float(v) for v in row.split(",")] for row in re.findall(r'"([^"]*)"', match.group(3))]
    if len(rows) != len(index_1) or any(len(row) != len(index_2) for row in rows):
        return None
    return index_1, index_2, rows


def bracket(index, value):
    for k in range(len(index) - 1):
        if index[k] <= value <= index[k + 1]:
            return k, (value - index[k]) / (index[k + 1] - index[k])
    fail(f"{value} lies outside the table axis {index}")


def lookup(table, slew, load):
    index_1, index_2, rows = table
    row, row_weight = bracket(index_1, slew)
    column, column_weight = bracket(index_2, load)
    low = rows[row][column] * (1 - column_weight) + rows[row][column + 1] * column_weight
    high = rows[row + 1][column] * (1 - column_weight) + rows[row + 1][column + 1] * column_weight
    return low * (1 - row_weight) + high * row_weight


def cell_tables(path):
    with open(path) as handle:
        text = handle.read()
    found = {}
    for cell in RATIO_CELLS:
        block = cell_block(text, cell)
        for name in ("cell_rise", "cell_fall"):
            table = first_table(block, name)
            if table is None:
                fail(f"{cell} has no readable {name} table in {path}")
            found[(cell, name)] = table
    voltage = re.search(r"nom_voltage\s*:\s*([0-9.]+)", text)
    temperature = re.search(r"nom_temperature\s*:\s*(-?[0-9.]+)", text)
    if not voltage or not temperature:
        fail(f"no nominal voltage or temperature in {path}")
    return found, float(voltage.group(1)), float(temperature.group(1))


def corner_ratio(typical, corner):
    # Each arc is read at the middle point of its typical table's axes, and
    # interpolated there at the corner, since the corners' axes differ.
    corner_sum = 0.0
    typical_sum = 0.0
    for key, table in typical.items():
        index_1, index_2, rows = table
        slew = index_1[len(index_1) // 2]
        load = index_2[len(index_2) // 2]
        typical_sum += lookup(table, slew, load)
        corner_sum += lookup(corner[key], slew, load)
    return corner_sum / typical_sum


# ----------------------------------------------------------------------------
# Scaled Liberty
# ----------------------------------------------------------------------------

def scale_numbers(text, function):
    return re.sub(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", lambda m: f"{function(float(m.group(0))):.6g}", text)


def scaled_liberty(source, corner, ratio, voltage, temperature, keep_slew_limit):
    with open(source) as handle:
        lines = handle.read().split("\n")

    stack = []
    timing_type = {}
    output = []
    counts = {"delay": 0, "constraint": 0, "slew_limit": 0}
    buffered = None

    for line in lines:
        if buffered is not None:
            buffered.append(line)
            if ");" not in line:
                continue
            line = "\n".join(buffered)
            buffered = None
        elif "values(" in line and ");" not in line:
            buffered = [line]
            continue

        stripped = line.strip()
        table = stack[-1] if stack else ""
        kind = timing_type.get(len(stack) - 1, "")

        if stripped.startswith("values(") and table in DELAY_TABLES:
            line = scale_numbers(line, lambda v: v * ratio)
            counts["delay"] += 1
        elif stripped.startswith("values(") and (table in CONSTRAINT_TABLES or kind in ("min_pulse_width", "minimum_period")):
            line = scale_numbers(line, lambda v: max(v * ratio, v / ratio))
            counts["constraint"] += 1
        elif stripped.startswith("max_transition"):
            counts["slew_limit"] += 1
            if not keep_slew_limit:
                continue
        elif stripped.startswith("library ("):
            name = corner if keep_slew_limit else f"{corner}_flow"
            line = re.sub(r"_TT_1p8V_25C_lib", f"_{name}_lib", line)
        elif corner != TYPICAL and re.match(r"(nom_)?voltage\s*:", stripped):
            line = re.sub(r":\s*[-0-9.]+", f": {voltage}", line)
        elif corner != TYPICAL and re.match(r"(nom_)?temperature\s*:", stripped):
            line = re.sub(r":\s*[-0-9.]+", f": {temperature:g}", line)
        elif corner != TYPICAL and stripped.startswith("voltage_map ( VCCD1"):
            line = re.sub(r"[0-9.]+\s*\)", f"{voltage} )", line)

        if stripped.startswith("timing_type"):
            timing_type[len(stack) - 1] = stripped.split(":")[1].strip(" ;\"")

        opened = line.count("{")
        closed = line.count("}")
        if opened:
            stack.append(stripped.split("(")[0].strip())
        for _ in range(closed):
            timing_type.pop(len(stack) - 1, None)
            stack.pop()
        output.append(line)

    if stack or buffered is not None:
        fail(f"{source}: unbalanced groups")
    if counts["delay"] == 0 or counts["constraint"] == 0 or counts["slew_limit"] == 0:
        fail(f"{source}: expected delay, constraint and max_transition entries, found {counts}")

    header = ["/*", f" * Generated by scripts/make_macro_views.py from {os.path.basename(source)}."]
    if corner == TYPICAL:
        header.append(" * The kit's typical view, unscaled.")
    else:
        header += [
            f" * ESTIMATE for {corner}: the kit ships only the typical view, so delays are",
            f" * scaled by {ratio:.4f}, the standard cells' delay ratio to {TYPICAL}, and each",
            " * constraint by the same ratio in its pessimistic direction.",
        ]
    if not keep_slew_limit:
        header.append(" * The 0.04 ns max_transition of the address and mask pins is removed (flow view).")
    header.append(" */")
    return "\n".join(header + output), counts


# ----------------------------------------------------------------------------
# LEF with antenna gate area
# ----------------------------------------------------------------------------

def antenna_lef(source):
    with open(source) as handle:
        lines = handle.read().split("\n")
    output = [
        f"# Generated by scripts/make_macro_views.py from {os.path.basename(source)}.",
        f"# Every input pin carries {ANTENNA_LINE}",
    ]
    inputs = 0
    pin = None
    for line in lines:
        output.append(line)
        words = line.split()
        if words[:1] == ["PIN"]:
            pin = words[1]
        elif words[:1] == ["END"] and pin is not None and words[1:2] == [pin]:
            pin = None
        elif words[:1] == ["ANTENNAGATEAREA"]:
            fail(f"{source}: pin {pin} already has an antenna gate area")
        elif pin is not None and words == ["DIRECTION", "INPUT", ";"]:
            indent = line[:len(line) - len(line.lstrip())]
            output.append(indent + ANTENNA_LINE)
            inputs += 1
    if inputs == 0:
        fail(f"{source}: no input pin found")
    return "\n".join(output), inputs


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    parser = argparse.ArgumentParser(description="Write run-time SRAM views.")
    parser.add_argument("--out", default="build/views")
    parser.add_argument("--cells", default=f"{pdk_root}/sky130A/libs.ref/sky130_fd_sc_hd/lib")
    parser.add_argument("--macros", default=f"{pdk_root}/sky130A/libs.ref/sky130_sram_macros")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    measured = {}
    for corner in CORNERS:
        measured[corner] = cell_tables(f"{args.cells}/sky130_fd_sc_hd__{corner}.lib")
    typical = measured[TYPICAL][0]

    for corner, role in CORNERS.items():
        delays, voltage, temperature = measured[corner]
        ratio = corner_ratio(typical, delays)
        if role == "slow" and ratio <= 1.0 or role == "fast" and ratio >= 1.0:
            fail(f"{corner} ratio {ratio:.4f} does not suit a {role} corner")
        print(f"{corner:14s} {role:8s} delay ratio {ratio:.4f}")

        for macro in MACROS:
            source = f"{args.macros}/lib/{macro}_TT_1p8V_25C.lib"
            for keep, suffix in ((True, ""), (False, "_flow")):
                text, counts = scaled_liberty(source, corner, ratio, voltage, temperature, keep)
                target = f"{args.out}/{macro}_{corner}{suffix}.lib"
                with open(target, "w") as handle:
                    handle.write(text)
            print(f"  {macro}: {counts['delay']} delay and {counts['constraint']} constraint tables")

    for macro in MACROS:
        text, inputs = antenna_lef(f"{args.macros}/lef/{macro}.lef")
        with open(f"{args.out}/{macro}.lef", "w") as handle:
            handle.write(text)
        print(f"{macro}.lef: antenna gate area on {inputs} input pins")


if __name__ == "__main__":
    main()

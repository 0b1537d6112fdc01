#!/usr/bin/env python3
# ============================================================================
# power_units.py : sign-off power by unit and class
# ============================================================================
"""Power of a sign-off power run by unit and class, as reStructuredText."""

import argparse
import collections
import json
import math
import os
import re
import sys
import tomllib

CLOCK_PORTS = ("core_clk", "axi_aclk", "ddc_clk")
SHOWN_FAULTS = 20


class Fault(Exception):
    pass


# ============================================================================
# Liberty
# ============================================================================
TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\n|[{}();:,]|[^\s{}();:,"]+', re.S)


def read_liberty(path):
    """The library group of a Liberty file as nested dictionaries."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Fault(f"cannot read {path}: {error}")
    root = {"type": "root", "args": [], "attrs": {}, "groups": []}
    stack = [root]
    words = []
    for token in TOKEN.findall(text):
        if token.startswith("/*") or token == "\\\n":
            continue
        if token == "{":
            if len(words) < 3 or words[1] != "(":
                raise Fault(f"cannot read a group header in {path}: {' '.join(words)}")
            group = {"type": words[0], "args": [word.strip('"') for word in words[2:-1] if word != ","],
                     "attrs": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
            words = []
        elif token == "}":
            if len(stack) == 1:
                raise Fault(f"unbalanced braces in {path}")
            stack.pop()
            words = []
        elif token == ";":
            if len(words) >= 3 and words[1] == ":":
                stack[-1]["attrs"][words[0]] = " ".join(word.strip('"') for word in words[2:])
            elif len(words) >= 3 and words[1] == "(":
                stack[-1]["attrs"][words[0]] = [word.strip('"') for word in words[2:-1] if word != ","]
            words = []
        else:
            words.append(token)
    libraries = [group for group in root["groups"] if group["type"] == "library"]
    if len(stack) != 1 or len(libraries) != 1:
        raise Fault(f"{path} holds no single, closed library group")
    return libraries[0]


def cell_views(library):
    """Kind and pin directions of each cell of a library."""
    views = {}
    for cell in library["groups"]:
        if cell["type"] != "cell":
            continue
        kind = "combinational"
        if "clock_gating_integrated_cell" in cell["attrs"]:
            kind = "clock gate"
        elif any(group["type"] in ("ff", "ff_bank") for group in cell["groups"]):
            kind = "flip-flop"
        elif any(group["type"] in ("latch", "latch_bank") for group in cell["groups"]):
            kind = "latch"
        pins = {}
        for group in cell["groups"]:
            if group["type"] in ("pin", "bus"):
                direction = group["attrs"].get("direction", "").strip()
                for name in group["args"]:
                    pins[name] = direction
        views[cell["args"][0]] = (kind, pins)
    return views


def edge_energy_pj(library, cell, pin, path):
    """Internal energy of one clock edge at a macro pin, in pJ, for rise and
    fall. Every when-state must give the same figure."""
    load = library["attrs"].get("capacitive_load_unit")
    volts = library["attrs"].get("voltage_unit", "").strip()
    if load != ["1", "pF"] or volts != "1V":
        raise Fault(f"{path} gives its energy in units other than pF and V ({load}, {volts})")
    figures = {"rise_power": set(), "fall_power": set()}
    for group in cell["groups"]:
        if group["type"] != "pin" or pin not in group["args"]:
            continue
        for power in group["groups"]:
            if power["type"] != "internal_power":
                continue
            for table in power["groups"]:
                if table["type"] in figures:
                    values = table["attrs"].get("values", [])
                    if len(values) != 1:
                        raise Fault(f"{path}: {pin} of {cell['args'][0]} has a {table['type']} table, not a scalar")
                    figures[table["type"]].add(float(values[0]))
    found = {}
    for edge, values in figures.items():
        if len(values) != 1:
            raise Fault(f"{path}: {pin} of {cell['args'][0]} gives {len(values)} different {edge} figures")
        found[edge] = values.pop()
    return found["rise_power"], found["fall_power"]


# ============================================================================
# Power file
# ============================================================================
def read_power(path):
    try:
        handle = open(path)
    except OSError as error:
        raise Fault(f"cannot read {path}: {error}")
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if not {"instance", "cell", "total_w"} <= set(header):
            raise Fault(f"line 1 of {path} is no header with instance, cell and total_w: {chr(9).join(header)}")
        parts = [name for name in ("internal_w", "switching_w", "leakage_w") if name in header]
        rows = {}
        bad = []
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(header):
                    raise ValueError
                record = dict(zip(header, fields))
                if not record["instance"] or not record["cell"]:
                    raise ValueError
                figures = {name: float(record[name]) for name in parts + ["total_w"]}
                if not all(math.isfinite(value) for value in figures.values()):
                    raise ValueError
                if record["instance"] in rows:
                    raise ValueError
            except ValueError:
                bad.append(f"line {number}: {line.rstrip(chr(10))}")
                continue
            rows[record["instance"]] = (number, record["cell"], figures)
    if bad:
        shown = "\n  ".join(bad[:SHOWN_FAULTS])
        raise Fault(f"cannot parse {len(bad)} line{'s' if len(bad) > 1 else ''} of {path}:\n  {shown}")
    if not rows:
        raise Fault(f"{path} holds no instance")
    return rows, parts


# ============================================================================
# Netlist
# ============================================================================
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(r"(\S+)\s+(" + IDENTIFIER + r")\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
DECLARATION = re.compile(r"(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(" + IDENTIFIER + r")")


def clean(name):
    return name.strip().lstrip("\\").strip()


def read_netlist(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Fault(f"cannot read {path}: {error}")
    start = text.find(");")
    if not text.lstrip().startswith("module") or start < 0:
        raise Fault(f"{path} holds no module")
    instances = {}
    ports = {"input": set(), "output": set()}
    for statement in text[start + 2:].split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("wire", "endmodule")):
            continue
        declaration = DECLARATION.match(statement)
        if declaration:
            direction, high, low, name = declaration.groups()
            name = clean(name)
            if high is None:
                ports.setdefault(direction, set()).add(name)
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports.setdefault(direction, set()).add(f"{name}[{bit}]")
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise Fault(f"cannot read this statement of {path}: {statement[:200]}")
        master, name, connections = match.groups()
        pins = {}
        for connection in CONNECTION.finditer(connections):
            value = connection.group(2).strip()
            nets = value[1:-1].split(",") if value.startswith("{") else [value]
            pins[connection.group(1)] = [clean(net) for net in nets if clean(net) and "'" not in net]
        instances[clean(name)] = (master, pins)
    if not instances:
        raise Fault(f"{path} holds no instance")
    return instances, ports


class Design:
    """Connectivity of the final netlist, with pin directions from Liberty."""

    def __init__(self, instances, ports, views):
        self.instances = instances
        self.ports = ports
        self.views = views
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.inputs = {}
        self.outputs = {}
        for name, (master, pins) in instances.items():
            directions = views[master][1] if master in views else {}
            inputs, outputs = [], []
            for pin, nets in pins.items():
                direction = directions.get(pin)
                if direction is None and master in views:
                    raise Fault(f"{name}: {master} has no pin {pin} in its Liberty")
                for net in nets:
                    if direction == "output":
                        self.driver[net] = (name, pin)
                        outputs.append(net)
                    elif direction in ("input", "inout"):
                        self.loads[net].append((name, pin))
                        inputs.append((pin, net))
            self.inputs[name] = inputs
            self.outputs[name] = outputs

    def kind(self, name):
        master = self.instances[name][0]
        if master not in self.views:
            return None
        return self.views[master][0]

    def is_buffer(self, name):
        return self.kind(name) == "combinational" and len(self.inputs[name]) == 1 and len(self.outputs[name]) == 1


# ============================================================================
# Rows
# ============================================================================
# Units whose instances split into rows by the next level of the hierarchy
PART_UNITS = ("u_track_loop", "u_axi_regs")
FLAT_UNITS = ("u_sample_cdc", "u_capture_ctrl", "u_replay_bus", "u_search_ctrl")
RESET_UNITS = ("u_core_rst", "u_axi_rst", "u_ddc_rst")
WRAPPER_PARTS = ("macro", "clock gate", "read register", "other")

LAYOUT_ROWS = {
    ("ports",): "Port buffers",
    ("scan",): "Scan chain end gates",
    ("spares",): "Spare cells",
    ("ties",): "Tie cells",
    ("diodes",): "Antenna diodes",
    ("physical",): "Taps and fill",
}

# Names that the router's repair gives its cells
REPAIR_BUFFER = re.compile(r"(rebuffer|load_slew|wire|antbuf|antload)\d+$")
HOLD_BUFFER = re.compile(r"hold\d+$")
REPAIR_LOGIC = re.compile(r"remap\d+$")
SYNTHESIS_CELL = re.compile(r"_\d+_$")
PORT_BUFFER = re.compile(r"(input|output)\d+$|port_(in|out|fork)_")
SPARE_CELL = re.compile(r"spare_")
SCAN_GATE = re.compile(r"scan_out_gate_\d+$")


def wrapper_part(rest):
    if rest == ["u_sram"]:
        return "macro"
    if rest[0] == "u_gate":
        return "clock gate"
    if len(rest) == 1 and rest[0].startswith("dout_q["):
        return "read register"
    return "other"


def named_row(name):
    """Row of an instance by its hierarchical name, or None."""
    parts = name.split(".")
    if len(parts) < 2:
        return None
    top = parts[0]
    if re.fullmatch(r"g_bank\[\d+\]", top) and len(parts) >= 3:
        return (f"{top}.{parts[1]}", wrapper_part(parts[2:]))
    if re.fullmatch(r"g_lane\[\d+\]", top) and len(parts) >= 3:
        return (f"{top}.{parts[1]}",)
    if top == "u_metric":
        return (top, wrapper_part(parts[1:]))
    if top in PART_UNITS:
        return (top, parts[1] if len(parts) > 2 and parts[1].startswith("u_") else "other")
    if top in FLAT_UNITS:
        return (top,)
    if top in RESET_UNITS:
        return ("resets",)
    return None


def logic_row(row):
    """Logic around a macro or a clock gate counts in its wrapper's own row."""
    if len(row) == 2 and row[1] in ("macro", "clock gate"):
        return (row[0], "other")
    return row


def row_label(row):
    if row in LAYOUT_ROWS:
        return LAYOUT_ROWS[row]
    if row == ("resets",):
        return "Reset synchronizers (" + ", ".join(f"``{name}``" for name in RESET_UNITS) + ")"
    if row[0] == "clock":
        if len(row) == 2:
            return f"``{row[1]}`` tree"
        if row[2] == "ungated":
            return f"``{row[1]}`` tree, trunk, taps and leaves"
        return f"``{row[1]}`` tree below the ``{row[2]}`` gates"
    if len(row) == 1:
        return f"``{row[0]}``"
    if row[1] in WRAPPER_PARTS or row[1] == "other":
        return f"``{row[0]}``, {row[1]}"
    return f"``{row[0]}.{row[1]}``"


def row_order(row):
    """Data-flow order of the units, then the cells that the layout added."""
    sequence = ["u_sample_cdc", "u_capture_ctrl", "g_bank", "u_replay_bus", "g_lane", "u_search_ctrl",
                "u_metric", "u_track_loop", "u_axi_regs", "resets", "clock", "ports", "scan", "spares",
                "ties", "diodes", "physical"]
    head = row[0].split("[")[0]
    numbers = [int(number) for number in re.findall(r"\[(\d+)\]", row[0])]
    part = row[1] if len(row) > 1 else ""
    if row[0] == "clock":
        rank = (CLOCK_PORTS.index(row[1]), 0 if len(row) < 3 or row[2] == "ungated" else 1, row[2:])
    elif part in WRAPPER_PARTS:
        rank = (WRAPPER_PARTS.index(part),)
    else:
        rank = (part == "other", part)
    return (sequence.index(head), numbers, row[0], rank)


# ============================================================================
# Placement
# ============================================================================
def trace_clocks(design):
    """Clock tree cells and gates reached from each clock port, with the
    gate that each cell lies below."""
    found = {}
    for port in CLOCK_PORTS:
        if port not in design.ports["input"]:
            raise Fault(f"the netlist has no input port {port}")
        stack = [(port, None)]
        while stack:
            net, gate = stack.pop()
            for name, pin in design.loads.get(net, []):
                if name in found:
                    continue
                kind = design.kind(name)
                if kind == "clock gate" and pin == "CLK":
                    found[name] = (port, gate)
                    stack += [(output, name) for output in design.outputs[name]]
                elif design.is_buffer(name):
                    found[name] = (port, gate)
                    stack += [(output, gate) for output in design.outputs[name]]
    return found


def common_row(rows):
    """Innermost unit that holds every row of a set, or None."""
    rows = list(rows)
    if not rows:
        return None
    prefix = rows[0]
    for row in rows[1:]:
        length = 0
        while length < min(len(prefix), len(row)) and prefix[length] == row[length]:
            length += 1
        prefix = prefix[:length]
    if not prefix:
        return None
    if prefix in rows:
        return prefix
    return (*prefix, "other")


def place(design, names):
    """Row and rule of each instance of the power file."""
    clock_cells = trace_clocks(design)
    row_of = {}
    rule_of = {}
    pending_logic = []
    pending_repair = []
    unplaced = []

    def fixed_row(name):
        """Row of an instance by a rule that needs no other placement."""
        master = design.instances[name][0]
        if not design.inputs[name] and not design.outputs[name]:
            return ("physical",), "taps and fill"
        if name in clock_cells:
            port, gate = clock_cells[name]
            if design.kind(name) == "clock gate":
                row = named_row(name)
                return (row, "clock gates") if row is not None else (None, None)
            if gate is None:
                return ("clock", port, "ungated") if port == "core_clk" else ("clock", port), "clock trees"
            return ("clock", port, gate.split("[")[0]), "clock trees"
        if SPARE_CELL.match(name):
            return ("spares",), "spare cells"
        if SCAN_GATE.match(name):
            return ("scan",), "scan chain end gates"
        if master in design.views and design.outputs[name] and not design.inputs[name]:
            return ("ties",), "tie cells"
        if master in design.views and design.inputs[name] and not any(
                direction == "output" for direction in design.views[master][1].values()):
            return ("diodes",), "antenna diodes"
        row = named_row(name)
        if row is not None:
            return row, "hierarchical name"
        if PORT_BUFFER.match(name):
            return ("ports",), "port buffers"
        return None, None

    for name in design.instances:
        row, rule = fixed_row(name)
        if row is not None:
            row_of[name], rule_of[name] = row, rule
        elif SYNTHESIS_CELL.match(name) or REPAIR_LOGIC.match(name):
            pending_logic.append(name)
        elif REPAIR_BUFFER.match(name) or HOLD_BUFFER.match(name):
            pending_repair.append(name)
        elif name in names:
            unplaced.append(f"{name} ({design.instances[name][0]}): no rule covers its name")

    # Logic cells of synthesis and of repair, by the registers around them
    logic = set(pending_logic) | set(pending_repair)
    successors = {name: set() for name in logic}
    endpoints = {name: set() for name in logic}
    for name in logic:
        for net in design.outputs[name]:
            for load, pin in design.loads.get(net, []):
                if load in logic:
                    successors[name].add(load)
                elif load in row_of:
                    endpoints[name].add(logic_row(row_of[load]))
    order = topological(successors)
    if len(order) < len(logic):
        looped = sorted(logic - set(order))
        raise Fault(f"{len(looped)} logic cells lie on combinational loops, such as {', '.join(looped[:5])}")
    reached = {}
    for name in reversed(order):
        rows = set(endpoints[name])
        for other in successors[name]:
            rows |= reached[other]
        reached[name] = rows
    feeding = {}
    for name in order:
        rows = set()
        for _, net in design.inputs[name]:
            source = design.driver.get(net)
            if source is None:
                continue
            if source[0] in logic:
                rows |= feeding[source[0]]
            elif source[0] in row_of and rule_of[source[0]] in ("hierarchical name", "clock gates"):
                rows.add(logic_row(row_of[source[0]]))
        feeding[name] = rows

    def unit_rows(rows):
        return {row for row in rows if row not in LAYOUT_ROWS and row[0] != "clock"}

    for name in pending_logic:
        forward, backward = unit_rows(reached[name]), unit_rows(feeding[name])
        for rows, rule in ((forward, "logic, by the registers it feeds"),
                           (backward, "logic, by the registers that feed it"),
                           (forward & backward, "logic, by the unit on both sides"),
                           (reached[name] - forward, "logic, by the layout cells it feeds")):
            row = common_row(rows)
            if row is not None:
                row_of[name], rule_of[name] = row, rule
                break
        else:
            if name in names:
                unplaced.append(f"{name} ({design.instances[name][0]}): it feeds and is fed by no single unit")

    # Repair and hold buffers, by the cell that drives their input
    for name in pending_repair:
        chain = []
        current = name
        while current in pending_repair and current not in row_of:
            chain.append(current)
            inputs = design.inputs[current]
            source = design.driver.get(inputs[0][1]) if len(inputs) == 1 else None
            if source is None:
                current = "port" if len(inputs) == 1 and inputs[0][1] in design.ports["input"] else None
                break
            current = source[0]
        row = None
        if current == "port":
            row = ("ports",)
        elif current in row_of:
            row = logic_row(row_of[current])
        for buffer in chain:
            if row is not None:
                row_of[buffer] = row
                rule_of[buffer] = "hold buffers" if HOLD_BUFFER.match(buffer) else "repair buffers"
            elif buffer in names:
                unplaced.append(f"{buffer} ({design.instances[buffer][0]}): no placed cell drives its input")

    for name in names:
        if name not in design.instances:
            unplaced.append(f"{name}: the netlist has no such instance")
    if unplaced:
        shown = "\n  ".join(sorted(unplaced)[:SHOWN_FAULTS])
        raise Fault(f"cannot place {len(unplaced)} instance{'s' if len(unplaced) > 1 else ''} "
                    f"in a unit:\n  {shown}")
    return row_of, rule_of


def topological(successors):
    """Cells in an order in which each comes before the cells it feeds."""
    incoming = collections.Counter()
    for following in successors.values():
        for other in following:
            incoming[other] += 1
    ready = [name for name in successors if incoming[name] == 0]
    order = []
    while ready:
        name = ready.pop()
        order.append(name)
        for other in successors[name]:
            incoming[other] -= 1
            if incoming[other] == 0:
                ready.append(other)
    return order


def power_class(design, name, rule):
    kind = design.kind(name)
    if kind == "macro":
        return "macro"
    if kind == "clock gate" or rule == "clock trees":
        return "clock network"
    if kind in ("flip-flop", "latch"):
        return "sequential"
    return "combinational"


# ============================================================================
# Sign-off inputs
# ============================================================================
def read_config(path, seen=None):
    """Power added for each macro, the power corner and the corners of a
    sign-off configuration and its includes."""
    seen = seen if seen is not None else set()
    merged = {"macro_mw": {}, "corner": None, "corners": []}
    if path in seen:
        return merged
    seen.add(path)
    try:
        with open(path, "rb") as handle:
            data = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise Fault(f"cannot read {path}: {error}")
    includes = data.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        part = read_config(include, seen)
        merged["macro_mw"].update(part["macro_mw"])
        merged["corner"] = part["corner"] or merged["corner"]
        merged["corners"] += part["corners"]
    power = data.get("power", {})
    merged["macro_mw"].update(power.get("macro_mw", {}))
    merged["corner"] = power.get("corner", merged["corner"])
    merged["corners"] += data.get("corner", [])
    return merged


def power_corner(config, path):
    if config["corner"]:
        return config["corner"]
    typical = [corner["name"] for corner in config["corners"] if corner.get("role") == "typical"]
    if len(typical) != 1:
        raise Fault(f"{path} names no single typical corner for power")
    return typical[0]


def read_report(path):
    try:
        with open(path) as handle:
            figures = json.load(handle).get("figures", {})
    except (OSError, json.JSONDecodeError) as error:
        raise Fault(f"cannot read {path}: {error}")
    for key in ("power_mw", "workload_ns"):
        if not isinstance(figures.get(key), (int, float)):
            raise Fault(f"{path} gives no {key}")
    return figures


ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path, wanted):
    """Toggle rate in 1/s of each wanted pin or port."""
    rates = {}
    try:
        with open(path) as handle:
            for line in handle:
                match = ACTIVITY.match(line.strip())
                if match:
                    name = match.group(1).replace("\\", "")
                    if name in wanted:
                        rates[name] = float(match.group(2))
    except (OSError, ValueError) as error:
        raise Fault(f"cannot read {path}: {error}")
    missing = sorted(set(wanted) - set(rates))
    if missing:
        raise Fault(f"{path} gives no activity for {', '.join(missing)}")
    return rates


# ============================================================================
# Tables
# ============================================================================
def rst_table(headings, rows):
    widths = [max(len(str(cell)) for cell in column)
              for column in zip(headings, *[row for row in rows if row is not None])]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(headings, widths)).rstrip(), rule]
    for row in rows:
        if row is None:
            lines.append(rule.replace("=", "-"))
            continue
        lines.append("  ".join(f"{str(cell):<{width}}" for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def milliwatts(watts):
    return f"{round(watts * 1000.0, 3) + 0.0:.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--power", required=True, help="instances.tsv of a sign-off power run")
    parser.add_argument("--activity", required=True, help="activity.tcl of the same run")
    parser.add_argument("--report", required=True, help="report.json of the same run")
    parser.add_argument("--config", required=True, help="sign-off configuration of the level")
    parser.add_argument("--netlist", required=True, help="final netlist of the layout")
    parser.add_argument("--cell-liberty", required=True, help="standard cells' Liberty at the power corner")
    parser.add_argument("--macro-liberty", nargs="+", required=True, help="macros' typical Liberty")
    parser.add_argument("--run", required=True, help="run named in the table")
    parser.add_argument("--target", default="power-units")
    parser.add_argument("--placements", help="TSV of each instance's row and rule to write")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        text, summary, placements = build(arguments)
    except Fault as fault:
        print(f"power_units: {fault}")
        return 1
    if arguments.out == "-":
        sys.stdout.write(text)
    else:
        os.makedirs(os.path.dirname(arguments.out) or ".", exist_ok=True)
        with open(arguments.out, "w") as handle:
            handle.write(text)
    if arguments.placements:
        with open(arguments.placements, "w") as handle:
            handle.write("instance\tcell\trow\trule\ttotal_w\n")
            for row in placements:
                handle.write("\t".join(row) + "\n")
    for line in summary:
        print(f"power_units: {line}")
    print(f"power_units: written to {arguments.out}")
    return 0


def build(arguments):
    records, parts = read_power(arguments.power)

    # Cells and connectivity
    views = cell_views(read_liberty(arguments.cell_liberty))
    macro_libraries = {}
    for path in arguments.macro_liberty:
        library = read_liberty(path)
        for cell in library["groups"]:
            if cell["type"] == "cell":
                macro_libraries[cell["args"][0]] = (library, cell, path)
        views.update({name: ("macro", pins) for name, (_, pins) in cell_views(library).items()})
    instances, ports = read_netlist(arguments.netlist)
    design = Design(instances, ports, views)

    for name, (number, cell, _) in records.items():
        if name in instances and instances[name][0] != cell:
            raise Fault(f"line {number} of {arguments.power} gives {name} as {cell}, "
                        f"the netlist as {instances[name][0]}")
    row_of, rule_of = place(design, records)

    # Sums by row and class
    classes = ["macro", "clock network", "sequential", "combinational"]
    leakage = "leakage_w" in parts and "internal_w" in parts and "switching_w" in parts
    table = collections.defaultdict(lambda: collections.defaultdict(float))
    cells = collections.Counter()
    repair = collections.defaultdict(float)
    by_rule = collections.defaultdict(lambda: [0, 0.0])
    file_total = 0.0
    for name, (number, cell, figures) in records.items():
        file_total += figures["total_w"]
        row = row_of[name]
        kind = power_class(design, name, rule_of[name])
        if leakage:
            table[row][kind] += figures["internal_w"] + figures["switching_w"]
            table[row]["leakage"] += figures["leakage_w"]
        else:
            table[row][kind] += figures["total_w"]
        table[row]["total"] += figures["total_w"]
        cells[row] += 1
        if rule_of[name] in ("repair buffers", "hold buffers") or REPAIR_LOGIC.match(name):
            repair[row] += figures["total_w"]
        by_rule[rule_of[name]][0] += 1
        by_rule[rule_of[name]][1] += figures["total_w"]
    if leakage:
        classes.append("leakage")

    rows = sorted(table, key=row_order)
    block = collections.defaultdict(float)
    for row in rows:
        for key, value in table[row].items():
            block[key] += value
    if abs(block["total"] - file_total) > 1e-9:
        raise Fault(f"the rows sum to {block['total'] * 1000.0:.6f} mW, the file to {file_total * 1000.0:.6f} mW")
    rounded = sum(round(table[row]["total"] * 1000.0, 3) for row in rows)
    if abs(rounded - round(file_total * 1000.0, 3)) > 0.0005 * len(rows) + 1e-9:
        raise Fault(f"the rounded rows sum to {rounded:.3f} mW, the file to {file_total * 1000.0:.3f} mW")
    for row in rows:
        parts_sum = sum(table[row][key] for key in classes)
        if abs(parts_sum - table[row]["total"]) > 1e-9:
            raise Fault(f"the classes of {row_label(row)} sum to {parts_sum * 1000.0:.6f} mW, "
                        f"its total is {table[row]['total'] * 1000.0:.6f} mW")

    # Sign-off total and macros' clock pins
    report = read_report(arguments.report)
    config = read_config(arguments.config)
    corner = power_corner(config, arguments.config)
    added_mw = config["macro_mw"]
    macros = sorted((name for name in records if design.kind(name) == "macro"),
                    key=lambda name: row_order(row_of[name]))
    added = sum(float(added_mw.get(design.instances[name][0], 0.0)) for name in macros)
    difference = file_total * 1000.0 + added - report["power_mw"]
    if abs(difference) > 0.001:
        raise Fault(f"the file's {file_total * 1000.0:.3f} mW and {added:.3f} mW added for the macros give "
                    f"{file_total * 1000.0 + added:.3f} mW, the report {report['power_mw']:.3f} mW")
    clock_pins = ("clk0", "clk1")
    wanted = ["core_clk"] + [f"{name}.{pin}" for name in macros for pin in clock_pins]
    rates = read_activity(arguments.activity, wanted)
    workload_ns = report["workload_ns"]
    core_edges = rates["core_clk"] * workload_ns * 1e-9

    energy = {}
    for name in macros:
        master = design.instances[name][0]
        library, cell, path = macro_libraries[master]
        for pin in clock_pins:
            energy[(master, pin)] = edge_energy_pj(library, cell, pin, path)

    # Tables
    headings = ["Unit", "Cells"] + [key.capitalize() for key in classes] + ["Total", "Repair"]
    body = []
    for row in rows:
        body.append([row_label(row), f"{cells[row]:,}"] + [milliwatts(table[row][key]) for key in classes]
                    + [milliwatts(table[row]["total"]), milliwatts(repair[row])])
    body.append(None)
    body.append(["Block", f"{sum(cells.values()):,}"] + [milliwatts(block[key]) for key in classes]
                + [milliwatts(block["total"]), milliwatts(sum(repair.values()))])

    rule_rows = []
    rule_text = [
        ("hierarchical name", "Hierarchical name of the RTL instance", "that instance's unit"),
        ("logic, by the registers it feeds", "Synthesis and repair logic, by the registers and macros it feeds",
         "innermost unit that holds them all"),
        ("logic, by the registers that feed it", "The same, by the registers and macros that feed it",
         "innermost unit that holds them all"),
        ("logic, by the unit on both sides", "The same, by the units found on both sides", "innermost of those"),
        ("logic, by the layout cells it feeds", "The same, by the layout cells it feeds", "their row"),
        ("repair buffers", "Repair buffers, by the cell that drives their input", "that cell's unit"),
        ("hold buffers", "Hold buffers, by the cell that drives their input", "that cell's unit"),
        ("clock gates", "Clock gates, by hierarchical name", "their unit"),
        ("clock trees", "Clock tree cells traced from each clock port (``clock_trunk_*``, ``clkbuf_*``)",
         "their clock's tree"),
        ("port buffers", "Port buffers (``input*``, ``output*``)", "own row"),
        ("scan chain end gates", "Gates at the chain ends (``scan_out_gate_*``)", "own row"),
        ("spare cells", "Spare islands (``spare_*``)", "own row"),
        ("tie cells", "Tie cells outside the spare islands", "own row"),
        ("antenna diodes", "Antenna diodes", "own row"),
        ("taps and fill", "Cells without signal pins (taps, fill and decap)", "own row"),
    ]
    for rule, description, counted in rule_text:
        count, watts = by_rule.get(rule, [0, 0.0])
        rule_rows.append([description, counted, f"{count:,}", milliwatts(watts)])
    known = {rule for rule, _, _ in rule_text}
    if set(by_rule) - known:
        raise Fault(f"rules without a line in the table: {', '.join(sorted(set(by_rule) - known))}")

    macro_rows = []
    macro_sum = 0.0
    for name in macros:
        master, pins = design.instances[name]
        share = 0.0
        edges = []
        for pin in clock_pins:
            rise, fall = energy[(master, pin)]
            rate = rates[f"{name}.{pin}"]
            share += (rise + fall) / 2.0 * rate * 1e-9
            edges.append(rate * workload_ns * 1e-9)
        macro_sum += share
        nets = [", ".join(f"``{net}``" for net in pins.get(pin, [])) or "none" for pin in clock_pins]
        counts = " / ".join(sorted({f"{count:,.0f}" for count in edges}))
        line_mw = records[name][2].get("internal_w", records[name][2]["total_w"]) * 1000.0
        macro_rows.append([f"``{name}``", nets[0], nets[1], counts,
                           " / ".join(sorted({f"{100.0 * count / core_edges:.2f}" for count in edges})),
                           f"{share:.3f}", f"{line_mw:.3f}"])
    energy_lines = []
    for master in sorted({design.instances[name][0] for name in macros}):
        _, _, path = macro_libraries[master]
        phrases = collections.defaultdict(list)
        for pin in clock_pins:
            rise, fall = energy[(master, pin)]
            if f"{rise:.3f}" == f"{fall:.3f}":
                phrases[f"{rise:.3f} pJ at every edge"].append(pin)
            else:
                phrases[f"{rise:.3f} pJ at every rising and {fall:.3f} pJ at every falling edge"].append(pin)
        figures = " and ".join(f"{phrase} of " + " and of ".join(pins) for phrase, pins in phrases.items())
        energy_lines.append((master, path, figures))

    power_file = arguments.power
    lines = [f".. generated by scripts/power_units.py (make {arguments.target}) from {power_file}", ""]
    lines += [
        f"The power of {arguments.run} on the sign-off's workload ({workload_ns / 1000.0:,.3f} us at "
        f"{corner}) is listed by unit and class in the following table, in mW. "
        + ("The class columns hold internal and switching power, and leakage stands in its own column. "
           if leakage else "Each class column holds the whole power of its cells. ")
        + "The repair column gives the part of each row that the layout's repair and hold cells draw, "
          "which is already counted in the combinational column. The macro figures rest on the "
          "macros' typical Liberty alone and are estimates, and so are the totals.",
        "",
    ]
    lines += rst_table(headings, body)
    additions = ", ".join(f"{value:g} mW a ``{key}``" for key, value in sorted(added_mw.items()))
    lines += [
        "",
        f"The block's total of {block['total'] * 1000.0:.3f} mW is the sum of the {len(records):,} lines of "
        f"the power file. The sign-off report gives {report['power_mw']:.3f} mW, because it adds "
        f"{added:.3f} mW for the {len(macros)} macros ({additions}), and no row holds that part.",
        "",
        "The synthesized netlist is flat, so only registers, macros and clock gates keep a hierarchical "
        "name. Every cell was placed in a row by one of the rules in the following table. A logic "
        "cell takes the innermost unit that holds every register and macro that it feeds through "
        "other logic. Where those lie in several units, it takes the innermost unit of the registers "
        "and macros that feed it, and then the unit found on both sides. Logic that reaches a macro "
        "or a clock gate counts in its wrapper's own row, not in the macro's or the gate's. No repair "
        "buffer carries a hierarchical name, so each was placed in the unit of the cell that drives "
        "its input net in the final netlist. A buffer driven by a port buffer counts with the port "
        "buffers, so that row holds the scan enable and test mode trees.",
        "",
    ]
    lines += rst_table(["Rule", "Counted in", "Cells", "Power (mW)"], rule_rows)
    lines += [
        "",
        "The macros' clock pins draw the internal energy that the typical Liberty of each macro "
        "(" + ", ".join(os.path.basename(path) for _, path, _ in energy_lines) + ") gives for every "
        "state of the macro. "
        + " ".join(f"``{master}`` takes {figures}." for master, _, figures in energy_lines)
        + " The two clock pins of each macro sit on two leaves of the same clock. The edge counts "
        "are the toggle rates that the sign-off's activity file (activity.tcl of the same run) gives "
        "for the entries ``NAME.clk0`` and ``NAME.clk1`` of each macro, times the workload's "
        f"{workload_ns:,.3f} ns, in which ``core_clk`` makes {core_edges:,.0f} edges. The clock-pin "
        "power is the energy of each pin's edges over the workload's time, and the last column gives "
        "the macro's internal power in the power file. All are estimates.",
        "",
    ]
    lines += rst_table(["Macro", "Net at clk0", "Net at clk1", "Edges at each pin", "Share of core_clk (%)",
                        "Clock pins (mW)", "Internal (mW)"], macro_rows)
    text = "\n".join(lines) + "\n"

    summary = [f"{len(records):,} instances of {power_file}, {len(instances) - len(records):,} netlist "
               f"instances without a line",
               f"block {block['total'] * 1000.0:.3f} mW, sum of the file {file_total * 1000.0:.3f} mW, "
               f"with {added:.3f} mW for the macros {file_total * 1000.0 + added:.3f} mW against "
               f"{report['power_mw']:.3f} mW in {arguments.report}"]
    summary += [f"{master}: {figures}" for master, _, figures in energy_lines]
    summary += [f"{row[0].strip('`'):<24} {row[3]} edges at each clock pin ({row[4]}% of core_clk), "
                f"{row[5]} mW on the clock pins" for row in macro_rows]
    summary.append(f"macros' clock pins {macro_sum:.3f} mW in all, core_clk {core_edges:,.0f} edges "
                   f"in {workload_ns:,.3f} ns")
    placements = [(name, cell, row_label(row_of[name]).replace("``", ""), rule_of[name], repr(figures["total_w"]))
                  for name, (_, cell, figures) in records.items()]
    return text, summary, placements


if __name__ == "__main__":
    sys.exit(main())

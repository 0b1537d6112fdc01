#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed design against the floorplan and scan plan
# ============================================================================
"""Holds a placed DEF, its scan chain report and the layout settings to the
floorplan and scan targets. Every fault is printed as a line starting with
FAULT, and the script exits with 1 if there is any, or if an input cannot be
read."""

import argparse
import os
import re
import sys

faults = []


def fault(text):
    faults.append(text)
    print(f"FAULT {text}")


def clean(name):
    return name.replace("\\", "")


# ============================================================================
# Settings
# ============================================================================
def read_settings(path, values=None):
    if values is None:
        values = {}
    text = open(path).read()
    # A grade's settings file sources the base settings first
    for match in re.finditer(r"^source\s+(\S+)\s*$", text, re.M):
        read_settings(match.group(1), values)
    for match in re.finditer(r"^set\s+(\w+)\s+(\{.*?\}|\S+)", text, re.M | re.S):
        name, value = match.group(1), match.group(2)
        if value.startswith("{"):
            values[name] = ("literal", value[1:-1])
        else:
            values[name] = ("word", value)

    def expand(value):
        kind, value = value if isinstance(value, tuple) else ("word", value)
        if kind == "literal":
            return value
        value = re.sub(r"\$::env\((\w+)\)", lambda m: os.environ[m.group(1)], value)
        return re.sub(r"\$(\w+)", lambda m: expand(values[m.group(1)]), value)

    return {name: expand(value) for name, value in values.items()}


# ============================================================================
# LEF and DEF
# ============================================================================
def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": None, "class": None, "pins": {}}
            elif name is None:
                continue
            elif words[0] == "CLASS" and masters[name]["class"] is None and pin is None:
                masters[name]["class"] = words[1]
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                masters[name]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return masters


def statements(text, section):
    match = re.search(rf"^{section}\s+\d+\s*;(.*?)^END {section}", text, re.M | re.S)
    if not match:
        return []
    return [part.strip() for part in match.group(1).split(";") if part.strip().startswith("-")]


def read_def(path):
    text = open(path).read()
    design = {"components": {}, "pins": {}, "rows": [], "soft": [], "nets": {}}
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        raise ValueError(f"{path}: no UNITS line")
    scale = float(units.group(1))
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not die:
        raise ValueError(f"{path}: no DIEAREA")
    design["die"] = tuple(int(value) / scale for value in die.groups())
    for row in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site, x, y, orient, count_x, count_y, step_x, step_y = row.groups()
        design["rows"].append((int(x) / scale, int(y) / scale, int(count_x) * int(step_x) / scale, site))
    for part in statements(text, "COMPONENTS"):
        words = part.split()
        placed = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", part)
        location = None
        if placed:
            location = (int(placed.group(2)) / scale, int(placed.group(3)) / scale, placed.group(4), placed.group(1))
        design["components"][clean(words[1])] = {"master": words[2], "place": location}
    for part in statements(text, "PINS"):
        words = part.split()
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", part)
        placed = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", part)
        net = re.search(r"\+\s+NET\s+(\S+)", part)
        special = re.search(r"\+\s+SPECIAL", part) or re.search(r"\+\s+USE\s+(POWER|GROUND)", part)
        design["pins"][clean(words[1])] = {
            "layer": layer.group(1) if layer else None,
            "place": (int(placed.group(1)) / scale, int(placed.group(2)) / scale) if placed else None,
            "net": clean(net.group(1)) if net else None,
            "supply": bool(special),
        }
    for block in re.finditer(r"-\s+PLACEMENT\s+\+\s+SOFT\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text):
        design["soft"].append(tuple(int(value) / scale for value in block.groups()))
    for part in statements(text, "NETS"):
        head = part.split("+", 1)[0]
        words = head.split()
        name = clean(words[1])
        pins = [(clean(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", part))
        design["nets"][name] = {"pins": pins, "layers": layers}
    return design


# ============================================================================
# Geometry
# ============================================================================
ORIENT = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S"}


def box_of(component, masters):
    x, y, orient, status = component["place"]
    width, height = masters[component["master"]]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    if width <= 1e-6 or height <= 1e-6:
        return 0.0
    return width * height


def expand_bus(word):
    match = re.match(r"^(.*)\[(\d+):(\d+)\]$", word)
    if not match:
        return [word]
    base, high, low = match.group(1), int(match.group(2)), int(match.group(3))
    step = -1 if high > low else 1
    return [f"{base}[{bit}]" for bit in range(high, low + step, step)]


# ============================================================================
# Checks
# ============================================================================
def check(settings, design, netlist, masters, chains_path, pin_order_path):
    get = lambda name: float(settings[name])
    halo = get("floor_halo_um")
    channel = get("floor_channel_um")
    grid = get("floor_macro_grid_um")
    components = design["components"]

    # Macros
    def macros(pattern, master):
        found = sorted(name for name, part in components.items()
                       if part["master"] == master and re.fullmatch(pattern, name))
        return found

    north = macros(r"g_bank\[\d+\]\.bank_a\.u_sram", settings["bank_master"])
    south = macros(r"g_bank\[\d+\]\.bank_b\.u_sram", settings["bank_master"])
    metric = macros(r"u_metric\.u_sram", settings["metric_master"])
    if len(north) != 4 or len(south) != 4 or len(metric) != 1:
        fault(f"macros: found {len(north)} + {len(south)} banks and {len(metric)} metric macros, expected 4 + 4 and 1")
        return
    boxes = {}
    for name in north + south + metric:
        part = components[name]
        if part["place"] is None or part["place"][3] not in ("FIXED", "FIRM"):
            fault(f"macro {name}: not placed and fixed")
            return
        boxes[name] = box_of(part, masters)
        want = ORIENT[settings["floor_south_orient"] if name in south else settings["floor_north_orient"]]
        if part["place"][2] != want:
            fault(f"macro {name}: orientation {part['place'][2]}, plan {want}")
        over = boxes[name][3] % grid
        if not 0.8 - 1e-6 <= over <= 1.5 + 1e-6:
            fault(f"macro {name}: top edge {over:.2f} um above the {grid} um grid")

    rows = [(x, y, x + width, y + 2.72) for x, y, width, site in design["rows"]]
    if not rows:
        fault("rows: none in the DEF")
        return
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    for name, box in boxes.items():
        if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
            fault(f"macro {name}: outside the core")
        halo_box = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
        for other, other_box in boxes.items():
            if other > name and overlap(halo_box, other_box) > 0:
                fault(f"macro {name}: within its halo of {other}")
        for row in rows:
            if overlap(row, halo_box) > 0:
                fault(f"rows: a row at y {row[1]:.2f} runs into {name} or its halo")
                break
    order = sorted(north, key=lambda name: boxes[name][0])
    if order != north or max(boxes[name][0] for name in north) > boxes[metric[0]][0]:
        fault("macros: north row is not bank_a[0..3] then metric from west to east")
    if sorted(south, key=lambda name: boxes[name][0]) != south:
        fault("macros: south row is not bank_b[0..3] from west to east")
    if min(boxes[name][1] for name in north) < max(boxes[name][3] for name in south):
        fault("macros: the north row is not above the south row")

    # Keep-outs from the plan
    band_bottom = max(boxes[name][3] for name in south) + halo
    band_top = min(boxes[name][1] for name in north) - halo
    north_top = max(boxes[name][3] for name in north)
    south_y = min(boxes[name][1] for name in south)
    row_north = sorted(north + metric, key=lambda name: boxes[name][0])
    keepouts = [("north channel", (core[0], north_top, core[2], core[3]))]
    edges = [core[0]] + [value for name in row_north for value in (boxes[name][0], boxes[name][2])] + [core[2]]
    for index in range(0, len(edges), 2):
        keepouts.append((f"north gap {index // 2}", (edges[index], band_top, edges[index + 1], north_top)))
    south_east = boxes[south[-1]][2] + halo
    keepouts.append(("south channel", (core[0], core[1], south_east, south_y)))
    edges = [core[0]] + [value for name in south for value in (boxes[name][0], boxes[name][2])]
    for index in range(0, len(edges) - 1, 2):
        keepouts.append((f"south gap {index // 2}", (edges[index], south_y, edges[index + 1], band_bottom)))
    if north_top - max(boxes[name][3] for name in north + metric) > 1e-6 or core[3] - north_top < channel - 1e-6:
        fault("channels: the north channel is narrower than the plan")
    if south_y - core[1] < channel - 1e-6:
        fault("channels: the south channel is narrower than the plan")

    for label, area in keepouts:
        if area[2] - area[0] <= 1e-6 or area[3] - area[1] <= 1e-6:
            continue
        covered = sum(overlap(area, soft) for soft in design["soft"])
        need = area[2] - area[0]
        if covered < (area[2] - area[0]) * (area[3] - area[1]) - need:
            fault(f"keep-out {label}: no soft blockage covers it")

    tap = settings["tap_master"]
    cell_area = 0.0
    intruders = {}
    for name, part in components.items():
        master = masters.get(part["master"])
        if master is None:
            fault(f"cell {name}: master {part['master']} is in no LEF")
            continue
        if master["class"] == "BLOCK":
            continue
        if part["master"] != tap:
            cell_area += master["size"][0] * master["size"][1]
        if part["place"] is None:
            fault(f"cell {name}: not placed")
            continue
        if part["master"] == tap:
            continue
        # A cell is in a keep-out when its centre is, since global placement
        # leaves cells straddling the edges of their rows.
        box = box_of(part, masters)
        point = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2, (box[0] + box[2]) / 2 + 1e-3, (box[1] + box[3]) / 2 + 1e-3)
        for label, area in keepouts:
            if overlap(point, area) > 0:
                intruders.setdefault(label, []).append(name)
        for macro, macro_box in boxes.items():
            if overlap(point, (macro_box[0] - halo, macro_box[1] - halo, macro_box[2] + halo, macro_box[3] + halo)) > 0:
                intruders.setdefault(f"halo of {macro}", []).append(name)
    for label, names in sorted(intruders.items()):
        fault(f"keep-out {label}: {len(names)} cells, such as {names[0]}")

    # Utilization of the netlist after scan replacement, before the placer's
    # buffers and sizing
    cell_area = 0.0
    for name, part in netlist["components"].items():
        master = masters.get(part["master"])
        if master is not None and master["class"] != "BLOCK" and part["master"] != tap:
            cell_area += master["size"][0] * master["size"][1]
    free = 0.0
    for row in rows:
        free += (row[2] - row[0]) * (row[3] - row[1]) - sum(overlap(row, soft) for soft in design["soft"])
    utilization = cell_area / free if free > 0 else 0.0
    # A grade on a fixed outline is held below a bound instead of to the
    # start utilization
    if "check_utilization_max" in settings:
        bound = get("check_utilization_max")
        print(f"utilization {utilization:.4f} of {free:.0f} um2 (at most {bound:.3f})")
        if utilization > bound:
            fault(f"utilization: {utilization:.4f}, above the bound {bound:.3f}")
    else:
        target = get("floor_utilization")
        tolerance = get("check_utilization_points") / 100.0
        print(f"utilization {utilization:.4f} of {free:.0f} um2 (target {target:.2f})")
        if abs(utilization - target) > tolerance:
            fault(f"utilization: {utilization:.4f}, target {target:.2f} within {tolerance:.3f}")

    # Pins
    die = design["die"]
    spans = {
        "sample_gap": ("north", boxes[north[-1]][2], boxes[metric[0]][0]),
        "symbol_end": ("south", die[2] - get("floor_symbol_span_um"), die[2]),
        "band": ("west", band_bottom, band_top),
    }
    for line in open(pin_order_path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        edge, span = words[0], words[1]
        side, low, high = spans[span]
        if side != edge:
            fault(f"pins: span {span} lies on the {side} edge, not {edge}")
        for word in words[2:]:
            for name in expand_bus(word):
                pin = design["pins"].get(name)
                if pin is None or pin["place"] is None:
                    fault(f"pin {name}: not placed")
                    continue
                x, y = pin["place"]
                found = {"north": abs(y - die[3]) < 2, "south": abs(y - die[1]) < 2,
                         "west": abs(x - die[0]) < 2, "east": abs(x - die[2]) < 2}
                along = x if side in ("north", "south") else y
                if not found[side] or not low <= along <= high:
                    fault(f"pin {name}: at ({x:.2f}, {y:.2f}), not on the {side} edge within {low:.2f} to {high:.2f} um")

    # Routing layers
    allowed = {"met1", "met2", "met3", "met4"}
    for key in ("route_signal_layers", "route_clock_layers"):
        low, high = settings[key].split("-")
        if int(high[-1]) > 4 or int(low[-1]) < 1:
            fault(f"settings: {key} {settings[key]} reaches beyond met1 to met4")
    for name, pin in design["pins"].items():
        if not pin["supply"] and pin["layer"] not in allowed:
            fault(f"pin {name}: on {pin['layer']}, signals are on met1 to met4")
    for name, net in design["nets"].items():
        extra = net["layers"] - allowed
        if extra:
            fault(f"net {name}: routed on {' '.join(sorted(extra))}")

    check_chains(settings, design, masters, chains_path)


# ============================================================================
# Scan chains
# ============================================================================
def check_chains(settings, design, masters, path):
    components = design["components"]
    twins = settings["scan_twins"].split()
    scan_masters = set(twins[1::2])
    plan = settings["scan_chains"].split()
    plan = [(plan[index], int(plan[index + 1])) for index in range(0, len(plan), 2)]
    expected = [clock for clock, count in plan for _ in range(count)]

    chains = {}
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#") or words[0] == "chain":
            continue
        if len(words) != 5 or not words[0].isdigit() or not words[1].isdigit():
            raise ValueError(f"{path}: cannot read the line {line.strip()}")
        chains.setdefault(int(words[0]), []).append(clean(words[2]))
    if sorted(chains) != list(range(len(expected))):
        fault(f"chains: {len(chains)} in the report, the plan has {len(expected)}")

    # Net of each instance pin, and the driver of each net
    pin_net = {}
    drivers = {}
    for name, net in design["nets"].items():
        for inst, pin in net["pins"]:
            pin_net[(inst, pin)] = name
            if inst == "PIN":
                port = design["pins"].get(pin)
                if port is not None and name not in drivers:
                    drivers.setdefault(name, ("port", pin))
            elif inst in components:
                direction = masters[components[inst]["master"]]["pins"].get(pin)
                if direction == "OUTPUT":
                    drivers[name] = ("cell", inst)

    def inputs(inst):
        master = masters[components[inst]["master"]]
        return [pin for pin, direction in master["pins"].items()
                if direction == "INPUT" and (inst, pin) in pin_net]

    roots = {}

    def clock_root(net):
        if net in roots:
            return roots[net]
        roots[net] = "unknown"
        kind, source = drivers.get(net, ("none", None))
        root = "unknown"
        if kind == "port":
            root = source
        elif kind == "cell":
            master = components[source]["master"]
            if "dlclkp" in master:
                root = clock_root(pin_net.get((source, "CLK")))
            elif len(inputs(source)) == 1:
                root = clock_root(pin_net[(source, inputs(source)[0])])
        roots[net] = root
        return root

    domain = {}
    for name, part in components.items():
        if part["master"] in scan_masters:
            domain[name] = clock_root(pin_net.get((name, "CLK")))
    chained = {}
    for index, flops in chains.items():
        for flop in flops:
            if flop in chained:
                fault(f"chains: {flop} is in chains {chained[flop]} and {index}")
            chained[flop] = index
    missing = [name for name in domain if name not in chained]
    if missing:
        fault(f"chains: {len(missing)} scan flops in no chain, such as {missing[0]}")

    # Buffers that repair puts on a chain net pass its value on
    def source(net):
        for _ in range(16):
            kind, cell = drivers.get(net, ("none", None))
            if kind != "cell" or "buf" not in components[cell]["master"] or len(inputs(cell)) != 1:
                return net
            net = pin_net[(cell, inputs(cell)[0])]
        return net

    def first_stage(flop):
        net = pin_net.get((flop, "D"))
        for _ in range(8):
            kind, source = drivers.get(net, ("none", None))
            if kind == "port":
                return True
            if kind != "cell":
                return False
            if source in domain:
                return domain[source] != domain[flop]
            pins = inputs(source)
            if len(pins) != 1:
                return False
            net = pin_net[(source, pins[0])]
        return False

    for index, flops in sorted(chains.items()):
        if index >= len(expected):
            continue
        unknown = [flop for flop in flops if flop not in domain]
        if unknown:
            fault(f"chain {index}: {unknown[0]} is no scan flop of the DEF")
            continue
        clocks = sorted(set(domain[flop] for flop in flops))
        if clocks != [expected[index]]:
            fault(f"chain {index}: clocks {' '.join(clocks)}, plan {expected[index]}")
        scan_in = pin_net.get(("PIN", f"scan_in[{index}]"))
        if scan_in is None or source(pin_net.get((flops[0], "SCD"))) != scan_in:
            fault(f"chain {index}: head {flops[0]} is not fed from scan_in[{index}]")
        for before, after in zip(flops, flops[1:]):
            if pin_net.get((after, "SCD")) is None or source(pin_net.get((after, "SCD"))) != pin_net.get((before, "Q")):
                fault(f"chain {index}: {after} does not follow {before}")
                break
        tail_net = pin_net.get((flops[-1], "Q"))
        out_net = pin_net.get(("PIN", f"scan_out[{index}]"))
        test_net = pin_net.get(("PIN", settings["scan_test_port"]))
        kind, gate = drivers.get(source(out_net), ("none", None))
        gate_nets = set()
        if kind == "cell":
            gate_nets = {source(pin_net.get((gate, pin))) for pin in inputs(gate)}
        if kind != "cell" or gate_nets != {tail_net, test_net}:
            fault(f"chain {index}: scan_out[{index}] is not the AND of test_mode and {flops[-1]}")
        if first_stage(flops[-1]):
            fault(f"chain {index}: ends on {flops[-1]}, a first stage fed from a port or another clock")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--def", dest="def_path", default="build/flow/4_scan.def")
    parser.add_argument("--chains", default="build/flow/reports/scan_chains.rpt")
    parser.add_argument("--netlist-def", default="build/flow/2_scan_replace.def",
                        help="DEF of the netlist after scan replacement, for utilization")
    arguments = parser.parse_args()
    try:
        settings = read_settings(arguments.settings)
        views = settings["view_dir"]
        lefs = [settings["tech_lef"], settings["cell_lef"]]
        for master in (settings["bank_master"], settings["metric_master"]):
            own = os.path.join(views, master + ".lef")
            lefs.append(own if os.path.exists(own) else os.path.join(settings["kit_macro_dir"], "lef", master + ".lef"))
        masters = read_lef(lefs)
        design = read_def(arguments.def_path)
        netlist = read_def(arguments.netlist_def) if arguments.netlist_def else design
        check(settings, design, netlist, masters, arguments.chains, settings["floor_pin_order"])
    except (OSError, KeyError, ValueError, IndexError) as problem:
        print(f"FAULT check could not run: {problem!r}")
        return 1
    if faults:
        print(f"check_floorplan: {len(faults)} faults")
        return 1
    print("check_floorplan: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())

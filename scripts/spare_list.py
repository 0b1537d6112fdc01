#!/usr/bin/env python3
# ============================================================================
# spare_list.py : spare cell list, ties and use from a DEF
# ============================================================================
import argparse
import collections
import os
import re
import sys

from check_floorplan import clean, read_def, read_lef, read_settings

PREFIX = "sky130_fd_sc_hd__"
SUPPLY_PINS = ("VPWR", "VGND", "VPB", "VNB")
SCAN_PINS = ("CLK", "SCD", "SCE")


def parse_arguments():
    parser = argparse.ArgumentParser(description="List the spare cells of a DEF and check their ties, "
                                                 "or report their use against a start DEF.")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--added", help="settings of a change that adds islands and buffers to the base's")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", help="scan chain report of the same layout")
    parser.add_argument("--run", help="run named in the list and table")
    parser.add_argument("--list", dest="list_file", help="CSV of every spare to write")
    parser.add_argument("--table", help="RST table of spares by kind and region to write")
    parser.add_argument("--start", help="DEF that the metal-only change started from")
    parser.add_argument("--use-list", help="CSV of every spare with its state and nets to write")
    parser.add_argument("--use-table", help="RST tables of used and free spares to write")
    arguments = parser.parse_args()
    if arguments.start is None and (arguments.chains is None or arguments.run is None):
        parser.error("the list needs --chains and --run")
    if arguments.start is not None and (arguments.list_file or arguments.table):
        parser.error("--start writes --use-list and --use-table, not --list and --table")
    return arguments


faults = []


def fault(text):
    faults.append(text)
    print(f"FAULT {text}")


# ============================================================================
# Islands
# ============================================================================
# Repair may resize a spare flop, which the tree builder needs free, so flops
# count by kind and gates by master.
def kind_of(master, masters):
    if "CLK" in masters.get(master, {}).get("pins", {}):
        return re.sub(r"_\d+$", "", master)
    return master


def planned_islands(settings, masters):
    kit = collections.Counter()
    words = settings["spare_island"].split()
    for master, count in zip(words[0::2], words[1::2]):
        kit[kind_of(master, masters)] += int(count)
    kit[settings["spare_tie"]] += 1
    grid = settings["spare_grid"].split()
    islands = {}
    for region, columns, rows in zip(grid[0::3], grid[1::3], grid[2::3]):
        for number in range(int(columns) * int(rows)):
            islands[f"spare_{region}_{number}"] = region
    return kit, islands


# Lists of a Tcl settings file, braces matched, for the few entries that
# hold nested lists
def tcl_list(text):
    words = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
        elif text[index] == "{":
            depth = 0
            for end in range(index, len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
            else:
                raise ValueError("unbalanced braces in a settings list")
            words.append(text[index + 1:end])
            index = end + 1
        else:
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            words.append(text[index:end])
            index = end
    return words


def tcl_setting(text, name):
    match = re.search(r"^set\s+" + name + r"\s+", text, re.M)
    if not match:
        raise KeyError(name)
    words = tcl_list(text[match.end():])
    return words[0]


# Names of the additions in a change's settings, and in the layout settings
# of a grade whose spare stage makes them
CHANGE_NAMES = {"strong_cells": "all_strong_cells", "strong_regions": "all_strong_regions",
                "island_extra": "all_island_extra", "islands": "all_islands"}
FLOW_NAMES = {"strong_cells": "spare_strong_cells", "strong_regions": "spare_strong_regions",
              "island_extra": "spare_anchor_extra", "islands": "spare_anchor_islands"}


def added_islands(path, masters, kit, islands, names=CHANGE_NAMES):
    text = open(path).read()
    kits = {island: kit for island in islands}
    strong = collections.Counter()
    cells = tcl_list(tcl_setting(text, names["strong_cells"]))
    for master, count in zip(cells[0::2], cells[1::2]):
        strong[kind_of(master, masters)] += int(count)
    regions = tcl_list(tcl_setting(text, names["strong_regions"]))
    for island, region in islands.items():
        if region in regions:
            kits[island] = kit + strong
    extra = collections.Counter()
    cells = tcl_list(tcl_setting(text, names["island_extra"]))
    for master, count in zip(cells[0::2], cells[1::2]):
        extra[kind_of(master, masters)] += int(count)
    entries = tcl_list(tcl_setting(text, names["islands"]))
    for region in entries[0::3]:
        islands[f"spare_{region}_0"] = region
        kits[f"spare_{region}_0"] = kit + extra
    return kits


def island_of(name, islands):
    for prefix in sorted(islands, key=len, reverse=True):
        if name == f"{prefix}_tie" or name.startswith(f"{prefix}_"):
            return prefix
    return None


def find_spares(design, islands, where=""):
    spares = {}
    for name, component in design["components"].items():
        if not name.startswith("spare_"):
            continue
        island = island_of(name, islands)
        if island is None:
            fault(f"{where}{name}: belongs to no planned island")
            continue
        spares[name] = (island, component)
    return spares


def check_kit(spares, masters, kit, islands):
    found = collections.defaultdict(collections.Counter)
    for name, (island, component) in spares.items():
        found[island][kind_of(component["master"], masters)] += 1
    for island in islands:
        wanted = kit if isinstance(kit, collections.Counter) else kit[island]
        if found[island] != wanted:
            missing = wanted - found[island]
            extra = found[island] - wanted
            fault(f"{island}: kit differs, missing {dict(missing)}, extra {dict(extra)}")


def pin_index(design):
    pins_of = collections.defaultdict(dict)
    for net, entry in design["nets"].items():
        for inst, pin in entry["pins"]:
            pins_of[inst][pin] = net
    return pins_of


def loads_of(design, net, inst, pin):
    if net is None:
        return set()
    return set(design["nets"][net]["pins"]) - {(inst, pin)}


# ============================================================================
# Ties, clock and chain
# ============================================================================
def check(settings, design, masters, chained, kit, islands):
    pins_of = pin_index(design)
    drivers = {}
    for net, entry in design["nets"].items():
        for inst, pin in entry["pins"]:
            if inst == "PIN":
                continue
            master = design["components"].get(inst, {}).get("master")
            if master and masters.get(master, {}).get("pins", {}).get(pin) == "OUTPUT":
                drivers[net] = master

    spares = find_spares(design, islands)
    check_kit(spares, masters, kit, islands)

    clock_port = settings["spare_clock_port"]
    for name, (island, component) in sorted(spares.items()):
        master = component["master"]
        if component["place"] is None:
            fault(f"{name}: not placed")
        directions = masters.get(master, {}).get("pins")
        if directions is None:
            fault(f"{name}: master {master} not in the LEF")
            continue
        connected = pins_of.get(name, {})
        low, high = f"{island}_low", f"{island}_high"
        is_flop = "CLK" in directions
        for pin, direction in directions.items():
            if pin in SUPPLY_PINS:
                continue
            net = connected.get(pin)
            if direction == "OUTPUT":
                if master == settings["spare_tie"]:
                    wanted = {"HI": high, "LO": low}.get(pin)
                    if net != wanted:
                        fault(f"{name}/{pin}: on {net}, not {wanted}")
                elif not is_flop and net is not None:
                    fault(f"{name}/{pin}: output drives {net}")
                continue
            if is_flop and pin == "CLK":
                if net is None or net == clock_port or "clk" not in drivers.get(net, ""):
                    fault(f"{name}/CLK: on {net}, not on a leaf of the clock tree")
            elif is_flop and pin in ("SCD", "SCE"):
                if net is None:
                    fault(f"{name}/{pin}: open")
            elif pin in ("RESET_B", "SET_B"):
                if net != high:
                    fault(f"{name}/{pin}: on {net}, not tied high by {high}")
            elif net != low:
                fault(f"{name}/{pin}: on {net}, not tied low by {low}")
        if is_flop and name not in chained:
            fault(f"{name}: in no scan chain")
    return spares


def read_chains(path):
    chained = set()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 3 and words[0].isdigit() and words[1].isdigit():
                chained.add(clean(words[2]))
    if not chained:
        raise ValueError(f"{path}: no chain order found")
    return chained


# ============================================================================
# Use after a metal-only change
# ============================================================================
# A spare is used when an input has left its island's tie nets or an output
# has gained a load. Loads are compared with the start DEF, because a spare
# flop's Q already drives the next element of its chain there.
def judge_use(settings, design, start, masters, kit, islands):
    spares = find_spares(design, islands)
    before = find_spares(start, islands, "start DEF: ")
    if not before:
        fault("start DEF: no spare cell found")
    for name in sorted(before.keys() - spares.keys()):
        fault(f"{name}: in the start DEF, missing here")
    for name in sorted(spares.keys() - before.keys()):
        fault(f"{name}: not in the start DEF")
    check_kit(spares, masters, kit, islands)

    pins_of = pin_index(design)
    start_pins_of = pin_index(start)
    use = {}
    for name in sorted(spares.keys() & before.keys()):
        island, component = spares[name]
        master = component["master"]
        start_master = before[name][1]["master"]
        if master != start_master:
            fault(f"{name}: resized, master {master}, {start_master} in the start DEF")
        place = component["place"]
        start_place = before[name][1]["place"]
        if place is None or start_place is None:
            fault(f"{name}: not placed")
        elif place[:3] != start_place[:3]:
            fault(f"{name}: moved from ({start_place[0]:.3f}, {start_place[1]:.3f}) {start_place[2]} "
                  f"to ({place[0]:.3f}, {place[1]:.3f}) {place[2]}")
        directions = masters.get(master, {}).get("pins")
        if directions is None:
            fault(f"{name}: master {master} not in the LEF")
            continue
        signal_pins = [pin for pin in directions if pin not in SUPPLY_PINS]
        connected = pins_of.get(name, {})
        start_connected = start_pins_of.get(name, {})
        low, high = f"{island}_low", f"{island}_high"
        pins = {pin: connected.get(pin) for pin in signal_pins}

        if master == settings["spare_tie"]:
            use[name] = {"state": tie_state(name, island, design, connected, spares, low, high), "pins": pins}
            continue

        is_flop = "CLK" in directions
        used = False
        loaded = False
        scan_moves = []
        tie_moves = []
        for pin in signal_pins:
            net = connected.get(pin)
            if directions[pin] == "OUTPUT":
                now = loads_of(design, net, name, pin)
                then = loads_of(start, start_connected.get(pin), name, pin)
                for inst, load_pin in sorted(then - now):
                    fault(f"{name}/{pin}: no longer drives {inst}/{load_pin}")
                if now - then:
                    loaded = True
            elif is_flop and pin in SCAN_PINS:
                if net != start_connected.get(pin):
                    scan_moves.append((pin, net, start_connected.get(pin)))
            elif net is None:
                fault(f"{name}/{pin}: open")
            elif net not in (low, high):
                used = True
            else:
                wanted = high if pin in ("RESET_B", "SET_B") else low
                if net != wanted:
                    tie_moves.append((pin, net, wanted))

        # A used spare may take either tie net as a constant, but one that
        # gains no load is a change left half made.
        state = "used" if used or loaded else "free"
        if used and not loaded:
            outputs = [pin for pin in signal_pins if directions[pin] == "OUTPUT"]
            fault(f"{name}/{'/'.join(outputs)}: used, but drives no new load")
        for pin, net, wanted in scan_moves:
            fault(f"{name}/{pin}: {state} flop on {net}, the start DEF has {wanted}")
        if state == "free":
            for pin, net, wanted in tie_moves:
                fault(f"{name}/{pin}: free, but on {net}, not {wanted}")
        use[name] = {"state": state, "pins": pins}
    return spares, use


# The tie cell counts as used when its nets reach a pin outside its island.
def tie_state(name, island, design, connected, spares, low, high):
    used = False
    for pin, wanted in (("HI", high), ("LO", low)):
        net = connected.get(pin)
        if net != wanted:
            fault(f"{name}/{pin}: on {net}, not {wanted}")
            continue
        for inst, load_pin in loads_of(design, net, name, pin):
            if spares.get(inst, (None,))[0] != island:
                used = True
    return "used" if used else "free"


# ============================================================================
# Outputs
# ============================================================================
def rst_table(header, rows):
    widths = [max(len(row[index]) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def write_list(path, spares, islands, run):
    with open(path, "w") as handle:
        handle.write(f"# generated by scripts/spare_list.py from the final DEF of {run}\n")
        handle.write("name,master,region,x_um,y_um,orient\n")
        for name, (island, component) in sorted(spares.items()):
            x, y, orient, status = component["place"]
            handle.write(f"{name},{component['master']},{islands[island]},{x:.3f},{y:.3f},{orient}\n")


def write_table(path, spares, islands, run):
    regions = list(dict.fromkeys(islands.values()))
    counts = collections.defaultdict(collections.Counter)
    for name, (island, component) in spares.items():
        counts[component["master"].replace(PREFIX, "")][islands[island]] += 1
    kinds = sorted(counts)
    island_count = collections.Counter(islands.values())
    header = ["Cell"] + regions + ["Total"]
    rows = [["islands"] + [str(island_count[region]) for region in regions] + [str(len(islands))]]
    for kind in kinds:
        rows.append([kind] + [str(counts[kind][region]) for region in regions]
                    + [str(sum(counts[kind].values()))])
    rows.append(["total"] + [str(sum(counts[kind][region] for kind in kinds)) for region in regions]
                + [str(len(spares))])
    lines = [f".. generated by scripts/spare_list.py from the final DEF of {run}", ""]
    lines += rst_table(header, rows)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def pin_text(pins):
    return " ".join(f"{pin}={net if net else '-'}" for pin, net in pins.items())


def write_use_list(path, spares, use, islands, source):
    with open(path, "w") as handle:
        handle.write(f"# generated by scripts/spare_list.py from {source}\n")
        handle.write("name,master,region,state,nets\n")
        for name in sorted(use):
            island, component = spares[name]
            handle.write(f"{name},{component['master']},{islands[island]},{use[name]['state']},"
                         f"{pin_text(use[name]['pins'])}\n")


def state_counts(states):
    return [str(sum(states.values())), str(states["used"]), str(states["free"])]


def write_use_table(path, spares, use, islands, source):
    regions = list(dict.fromkeys(islands.values()))
    island_count = collections.Counter(islands.values())
    by_region = collections.defaultdict(collections.Counter)
    by_kind = collections.defaultdict(collections.Counter)
    for name, entry in use.items():
        island, component = spares[name]
        by_region[islands[island]][entry["state"]] += 1
        by_kind[component["master"].replace(PREFIX, "")][entry["state"]] += 1
    total = collections.Counter(entry["state"] for entry in use.values())

    region_rows = [[region, str(island_count[region])] + state_counts(by_region[region]) for region in regions]
    region_rows.append(["total", str(len(islands))] + state_counts(total))
    kind_rows = [[kind] + state_counts(by_kind[kind]) for kind in sorted(by_kind)]
    kind_rows.append(["total"] + state_counts(total))

    lines = [f".. generated by scripts/spare_list.py from {source}", "",
             "The spares by region are listed in the following table.", ""]
    lines += rst_table(["Region", "Islands", "Total", "Used", "Free"], region_rows)
    lines += ["", "The spares by cell are listed in the following table.", ""]
    lines += rst_table(["Cell", "Total", "Used", "Free"], kind_rows)
    used = [name for name in sorted(use) if use[name]["state"] == "used"]
    if used:
        lines += ["", "The used spares and the nets on their pins are listed in the following table.", ""]
        lines += rst_table(["Spare", "Cell", "Region", "Nets"],
                           [[name, spares[name][1]["master"].replace(PREFIX, ""), islands[spares[name][0]],
                             pin_text(use[name]["pins"])] for name in used])
    else:
        lines += ["", "No spare is used."]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# ============================================================================
# Main
# ============================================================================
def read_layout(path):
    design = read_def(path)
    if not design["components"] or not design["nets"]:
        raise ValueError(f"{path}: no COMPONENTS or NETS section")
    return design


def main():
    arguments = parse_arguments()
    outputs = [arguments.list_file, arguments.table, arguments.use_list, arguments.use_table]
    for path in outputs:
        if path and os.path.exists(path):
            os.remove(path)
    try:
        settings = read_settings(arguments.settings)
        masters = read_lef([settings["tech_lef"], settings["cell_lef"]])
        kit, islands = planned_islands(settings, masters)
        if arguments.added:
            kit = added_islands(arguments.added, masters, kit, islands)
        elif settings.get("spare_anchor_islands", "").strip():
            kit = added_islands(arguments.settings, masters, kit, islands, FLOW_NAMES)
        design = read_layout(arguments.def_file)
        if arguments.start:
            start = read_layout(arguments.start)
        else:
            chained = read_chains(arguments.chains)
    except (OSError, KeyError, ValueError) as error:
        print(f"spare_list: cannot read the inputs: {error}")
        return 1

    if arguments.start:
        spares, use = judge_use(settings, design, start, masters, kit, islands)
        used = sum(entry["state"] == "used" for entry in use.values())
        print(f"spare_list: {len(spares)} spares in {len(islands)} islands, {used} used, "
              f"{len(use) - used} free, {len(faults)} faults")
    else:
        spares = check(settings, design, masters, chained, kit, islands)
        print(f"spare_list: {len(spares)} spares in {len(islands)} islands, {len(faults)} faults")
    if not spares:
        fault("no spare cell found")
    if faults:
        print("spare_list: FAIL")
        return 1

    source = f"{arguments.def_file} against {arguments.start}"
    if arguments.list_file:
        write_list(arguments.list_file, spares, islands, arguments.run)
    if arguments.table:
        write_table(arguments.table, spares, islands, arguments.run)
    if arguments.use_list:
        write_use_list(arguments.use_list, spares, use, islands, source)
    if arguments.use_table:
        write_use_table(arguments.use_table, spares, use, islands, source)
    print("spare_list: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

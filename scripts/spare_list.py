#!/usr/bin/env python3
# ============================================================================
# spare_list.py : spare cell list and table from a DEF
# ============================================================================
import argparse
import collections
import re
import sys

from check_floorplan import clean, read_def, read_lef, read_settings

PREFIX = "sky130_fd_sc_hd__"


def parse_arguments():
    parser = argparse.ArgumentParser(description="List the spare cells of a DEF and check their ties.")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True, help="scan chain report of the same layout")
    parser.add_argument("--run", required=True, help="run named in the generated files")
    parser.add_argument("--list", dest="list_file", help="CSV of every spare to write")
    parser.add_argument("--table", help="RST table of spares by kind and region to write")
    return parser.parse_args()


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


def island_of(name, islands):
    for prefix in sorted(islands, key=len, reverse=True):
        if name == f"{prefix}_tie" or name.startswith(f"{prefix}_"):
            return prefix
    return None


# ============================================================================
# Checks
# ============================================================================
def check(settings, design, masters, chained, kit, islands):
    pins_of = collections.defaultdict(dict)
    drivers = {}
    for net, entry in design["nets"].items():
        for inst, pin in entry["pins"]:
            pins_of[inst][pin] = net
            if inst == "PIN":
                continue
            master = design["components"].get(inst, {}).get("master")
            if master and masters.get(master, {}).get("pins", {}).get(pin) == "OUTPUT":
                drivers[net] = master

    spares = {}
    for name, component in design["components"].items():
        if not name.startswith("spare_"):
            continue
        island = island_of(name, islands)
        if island is None:
            fault(f"{name}: belongs to no planned island")
            continue
        spares[name] = (island, component)

    found = collections.defaultdict(collections.Counter)
    for name, (island, component) in spares.items():
        found[island][kind_of(component["master"], masters)] += 1
    for island in islands:
        if found[island] != kit:
            missing = kit - found[island]
            extra = found[island] - kit
            fault(f"{island}: kit differs, missing {dict(missing)}, extra {dict(extra)}")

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
            if pin in ("VPWR", "VGND", "VPB", "VNB"):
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
# Outputs
# ============================================================================
def write_list(path, spares, islands, run, def_file):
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
    widths = [max(len(row[index]) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [f".. generated by scripts/spare_list.py from the final DEF of {run}", "", rule,
             "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    arguments = parse_arguments()
    try:
        settings = read_settings(arguments.settings)
        masters = read_lef([settings["tech_lef"], settings["cell_lef"]])
        design = read_def(arguments.def_file)
        chained = read_chains(arguments.chains)
        kit, islands = planned_islands(settings, masters)
    except (OSError, KeyError, ValueError) as error:
        print(f"spare_list: cannot read the inputs: {error}")
        return 1
    spares = check(settings, design, masters, chained, kit, islands)
    print(f"spare_list: {len(spares)} spares in {len(islands)} islands, {len(faults)} faults")
    if not spares:
        fault("no spare cell found")
    if faults:
        print("spare_list: FAIL")
        return 1
    if arguments.list_file:
        write_list(arguments.list_file, spares, islands, arguments.run, arguments.def_file)
    if arguments.table:
        write_table(arguments.table, spares, islands, arguments.run)
    print("spare_list: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

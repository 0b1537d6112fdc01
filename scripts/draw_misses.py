#!/usr/bin/env python3
# ============================================================================
# draw_misses.py : PNG of a lock miss change against its start DEF
# ============================================================================
# Draws the wiring of every net whose NETS entry differs from the start DEF,
# by layer (met1 blue, met2 red, met3 green, met4 orange), the spares whose
# pins the change uses (black) and the other spares (grey), over the macros,
# in the box that holds the changed wiring. With --cells, the cells that the
# change added are drawn instead: logic black, spares violet.

import argparse
import re
import sys

from draw_congestion import read_def, read_lef_sizes, write_png

COLOURS = {
    "met1": (40, 90, 220),
    "met2": (210, 40, 40),
    "met3": (30, 150, 60),
    "met4": (230, 140, 0),
}
MARGIN = 40.0  # um around the changed wiring


def fail(message):
    sys.exit(f"draw_misses: {message}")


def read_nets(path):
    """Returns the units and each net's NETS entry text, by name."""
    units = None
    nets = {}
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not match:
        fail(f"no UNITS in {path}")
    units = int(match.group(1))
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        fail(f"no NETS section in {path}")
    for entry in text[start:end].split(";"):
        match = re.search(r"^\s*-\s+(\S+)", entry, re.M)
        if match:
            nets[match.group(1)] = entry.strip()
    return units, nets


def read_components(path, units):
    """Returns each spare's place and master, by instance name."""
    spares = {}
    pattern = re.compile(r"^\s*-\s+(spare_\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = pattern.match(line)
                if match:
                    spares[match.group(1)] = (int(match.group(3)) / units, int(match.group(4)) / units)
    if not spares:
        fail(f"no spare cell in the COMPONENTS of {path}")
    return spares


def read_placed(path, units):
    """Returns each cell's place and master, fill left out, by instance name."""
    cells = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = pattern.match(line)
                if match and "__fill_" not in match.group(2):
                    cells[match.group(1)] = (int(match.group(3)) / units, int(match.group(4)) / units)
    return cells


def segments(entry, units):
    """Yields (layer, x0, y0, x1, y1) for each wire of a NETS entry."""
    for part in re.split(r"\b(?:ROUTED|NEW)\b", entry)[1:]:
        tokens = part.split()
        if not tokens:
            continue
        layer = tokens[0]
        points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", part)
        previous = None
        for x_text, y_text in points:
            x = previous[0] if x_text == "*" else int(x_text) / units
            y = previous[1] if y_text == "*" else int(y_text) / units
            if previous is not None:
                yield layer, previous[0], previous[1], x, y
            previous = (x, y)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--start", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--scale", type=float, default=1.0, help="pixels per um")
    parser.add_argument("--out", required=True)
    parser.add_argument("--cells", action="store_true", help="draw the cells added to the start")
    args = parser.parse_args()

    units, new_nets = read_nets(args.def_path)
    _, old_nets = read_nets(args.start)
    changed = [name for name, entry in new_nets.items() if old_nets.get(name) != entry]
    if not changed:
        fail("no net differs from the start DEF")
    wires = [wire for name in changed for wire in segments(new_nets[name], units)
             if wire[0] in COLOURS]
    if not wires:
        fail("the changed nets have no wiring on met1 to met4")
    (die_x, die_y), macros = read_def(args.def_path, read_lef_sizes(args.lef))
    spares = read_components(args.def_path, units)
    # A spare is used where one of its pins joined a net in the change
    pin_pattern = re.compile(r"\(\s*(spare_\S+)\s+(\S+)\s*\)")
    used = set()
    for name in changed:
        before = set(pin_pattern.findall(old_nets.get(name, "")))
        used.update(inst for inst, pin in pin_pattern.findall(new_nets[name]) if (inst, pin) not in before)

    xs = [x for wire in wires for x in (wire[1], wire[3])]
    ys = [y for wire in wires for y in (wire[2], wire[4])]
    left, right = max(0.0, min(xs) - MARGIN), min(die_x, max(xs) + MARGIN)
    bottom, top = max(0.0, min(ys) - MARGIN), min(die_y, max(ys) + MARGIN)
    width = int((right - left) * args.scale) + 1
    height = int((top - bottom) * args.scale) + 1
    pixels = bytearray([255] * (width * height * 3))

    def put(x, y, colour):
        col = int((x - left) * args.scale)
        row = height - 1 - int((y - bottom) * args.scale)
        if 0 <= col < width and 0 <= row < height:
            pixels[(row * width + col) * 3:(row * width + col) * 3 + 3] = bytes(colour)

    def box(x0, y0, x1, y1, colour):
        steps = 1.0 / args.scale
        y = max(y0, bottom)
        while y <= min(y1, top):
            x = max(x0, left)
            while x <= min(x1, right):
                put(x, y, colour)
                x += steps
            y += steps

    for mx, my, (mw, mh) in macros:
        box(mx, my, mx + mw, my + mh, (215, 215, 215))
    for layer, x0, y0, x1, y1 in sorted(wires, key=lambda wire: wire[0]):
        length = max(abs(x1 - x0), abs(y1 - y0))
        count = max(1, int(length * args.scale * 2))
        for step in range(count + 1):
            put(x0 + (x1 - x0) * step / count, y0 + (y1 - y0) * step / count, COLOURS[layer])
    if args.cells:
        before = read_placed(args.start, units)
        added = {name: place for name, place in read_placed(args.def_path, units).items() if name not in before}
        if not added:
            fail("no cell was added to the start DEF")
        for name, (x, y) in spares.items():
            if name not in added:
                box(x, y, x + 3.0, y + 3.0, (150, 150, 150))
        for name, (x, y) in added.items():
            colour = (140, 40, 200) if name.startswith("spare_") else (0, 0, 0)
            box(x, y, x + 3.0, y + 3.0, colour)
        used = set(added)
    else:
        for name, (x, y) in spares.items():
            colour = (0, 0, 0) if name in used else (150, 150, 150)
            box(x, y, x + 3.0, y + 3.0, colour)

    write_png(args.out, width, height, pixels)
    print(f"draw_misses: {len(changed)} nets changed, {len(wires)} wire segments, "
          f"{len(used)} {'cells added' if args.cells else 'spares used'}, {width} x {height} pixels, box ({left:.0f}, {bottom:.0f}) to "
          f"({right:.0f}, {top:.0f}) um, wrote {args.out}")


if __name__ == "__main__":
    main()

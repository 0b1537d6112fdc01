#!/usr/bin/env python3
# ============================================================================
# measure_pin_access.py : track share of local wiring per routing layer
# ============================================================================
# Reads a routed DEF and counts, in each global-route cell, the track
# length that wires no longer than one cell and via pads take on each
# layer. Global routing sees none of it, so this share is what its layer
# adjustment must hold back. Rails lie in special nets, which global
# routing already takes off its track count, and are not read here.

import argparse
import collections
import re
import sys

LAYERS = ("met1", "met2", "met3", "met4")
PITCH_UM = {"met1": 0.34, "met2": 0.46, "met3": 0.68, "met4": 0.92}
HORIZONTAL = {"met1": True, "met2": False, "met3": True, "met4": False}
VIA_LAYERS = {"L1M1_PR": ("met1",), "M1M2_PR": ("met1", "met2"), "M1M2_PR_M": ("met1", "met2"),
              "M2M3_PR": ("met2", "met3"), "M2M3_PR_R": ("met2", "met3"),
              "M3M4_PR": ("met3", "met4"), "M3M4_PR_R": ("met3", "met4")}
RAIL_SHARE = {"met1": 0.25, "met2": 0.0, "met3": 0.0, "met4": 0.0}


def fail(message):
    sys.exit(f"measure_pin_access: {message}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path")
    parser.add_argument("--gcell-um", type=float, default=6.9)
    parser.add_argument("--box", default="", help="llx,lly,urx,ury in um: the cells counted")
    parser.add_argument("--min-cells", type=int, default=1,
                        help="count a global-route cell only if this many pins lie in it")
    args = parser.parse_args()
    box = [float(value) for value in args.box.split(",")] if args.box else None
    gcell = args.gcell_um

    local = {layer: collections.Counter() for layer in LAYERS}
    pads = {layer: collections.Counter() for layer in LAYERS}
    pins = collections.Counter()
    units = None
    in_nets = False
    in_components = False
    via_layers = {}
    nets_read = 0
    wires_read = 0
    with open(args.def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("VIAS"):
                pass
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components:
                match = re.search(r"\+ (?:PLACED|FIXED) \( (\d+) (\d+) \)", line)
                if match and "sky130_sram" not in line and "fill" not in line and "tap" not in line:
                    key = (int(int(match.group(1)) / units // gcell), int(int(match.group(2)) / units // gcell))
                    pins[key] += 1
            elif line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                break
            elif in_nets:
                text = line.strip()
                if text.startswith("- "):
                    nets_read += 1
                    continue
                match = re.search(r"(?:ROUTED|NEW) (li1|met\d)\s+(?:\d+\s+)?(.*)", text)
                if not match:
                    continue
                layer = match.group(1)
                wires_read += 1
                points = []
                last_x = last_y = None
                for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", match.group(2)):
                    last_x = int(x) if x != "*" else last_x
                    last_y = int(y) if y != "*" else last_y
                    if last_x is None or last_y is None:
                        fail(f"unparsed point in: {text}")
                    points.append((last_x / units, last_y / units))
                via = re.search(r"\)\s+(\w+)\s*;?\s*$", match.group(2))
                if via and points:
                    if via.group(1) not in VIA_LAYERS:
                        fail(f"unknown via {via.group(1)}")
                    x, y = points[-1]
                    for pad_layer in VIA_LAYERS[via.group(1)]:
                        pads[pad_layer][(int(x // gcell), int(y // gcell))] += 1
                if layer not in LAYERS or len(points) < 2:
                    continue
                (x0, y0), (x1, y1) = points[0], points[-1]
                cell0 = (int(x0 // gcell), int(y0 // gcell))
                cell1 = (int(x1 // gcell), int(y1 // gcell))
                if cell0 == cell1:
                    local[layer][cell0] += abs(x1 - x0) + abs(y1 - y0)
    if not units or nets_read == 0 or wires_read == 0:
        fail(f"{args.def_path} has no UNITS, no NETS or no routed wire")

    def counted(key):
        if pins[key] < args.min_cells:
            return False
        if not box:
            return True
        x, y = (key[0] + 0.5) * gcell, (key[1] + 0.5) * gcell
        return box[0] <= x <= box[2] and box[1] <= y <= box[3]

    cells = [key for key in pins if counted(key)]
    if not cells:
        fail("no global-route cell in the box")
    print(f"# generated by scripts/measure_pin_access.py from {args.def_path}")
    print(f"# {len(cells)} global-route cells of {gcell} um, {nets_read} nets")
    print(f"{'layer':6} {'tracks':>7} {'mean':>6} {'p50':>6} {'p90':>6} {'p99':>6}   share of the free tracks")
    # A via pad blocks about one pitch of its layer's track
    for layer in LAYERS:
        tracks = gcell / PITCH_UM[layer] * (1 - RAIL_SHARE[layer])
        shares = sorted((local[layer][key] + pads[layer][key] * PITCH_UM[layer]) / (tracks * gcell)
                        for key in cells)

        def quantile(q):
            return shares[min(len(shares) - 1, int(q * len(shares)))]

        print(f"{layer:6} {tracks:7.1f} {sum(shares) / len(shares):6.3f} {quantile(0.5):6.3f}"
              f" {quantile(0.9):6.3f} {quantile(0.99):6.3f}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ============================================================================
# merge_gds.py : final DEF and cell layouts into one GDS
# ============================================================================

import argparse
import os
import sys

import klayout.db as db

# sky130 metal layers whose pin shapes need a drawing copy
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20
METAL_LAYERS = [67, 68, 69, 70, 71, 72]


def parse_arguments():
    parser = argparse.ArgumentParser(description="Merge the layout's DEF with its cells' GDS.")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", action="append", required=True, help="LEF files, technology first")
    parser.add_argument("--gds", action="append", required=True, help="GDS files of the cells and macros")
    parser.add_argument("--top", required=True, help="name of the design's top cell")
    parser.add_argument("--out", required=True, help="GDS file to write")
    return parser.parse_args()


def main():
    arguments = parse_arguments()

    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    # The reader looks for relative LEF paths beside the DEF.
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in arguments.lef]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"merge_gds: the DEF has no cell {arguments.top}")

    # Cell layouts by name
    libraries = []
    sources = {}
    for path in arguments.gds:
        library = db.Layout()
        library.read(path)
        libraries.append(library)
        for cell in library.each_cell():
            sources.setdefault(cell.name, cell)

    # The DEF reader makes each cell from its LEF abstract. Each is replaced
    # by its drawn layout; vias and the top cell stay as read.
    placed = set()
    for instance in top.each_inst():
        placed.add(instance.cell.name)
    missing = []
    for name in sorted(placed):
        if name.startswith("VIA_"):
            continue
        if name not in sources:
            missing.append(name)
            continue
        cell = layout.cell(name)
        cell.clear()
        cell.copy_tree(sources[name])
    if missing:
        sys.exit("merge_gds: no layout for " + ", ".join(missing))

    # Pins on drawing layers too, so that wires of the level above meet them
    copied = 0
    for layer in METAL_LAYERS:
        pin = layout.find_layer(layer, PIN_DATATYPE)
        if pin is None:
            continue
        drawing = layout.layer(layer, DRAWING_DATATYPE)
        for shape in top.shapes(pin).each():
            if shape.is_text():
                continue
            top.shapes(drawing).insert(shape)
            copied += 1

    layout.write(arguments.out)
    print(f"merge_gds: {len(placed)} cells placed, {copied} pin shapes copied to drawing, wrote {arguments.out}")


if __name__ == "__main__":
    main()

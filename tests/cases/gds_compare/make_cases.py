#!/usr/bin/env python3
# ============================================================================
# make_cases.py : small GDS cases for compare_gds.py
# ============================================================================

import argparse
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))
from compare_gds import NAME_PROPERTY, read_layer_map

TOP = "gds_case"


def parse_arguments():
    parser = argparse.ArgumentParser(description="Write a small GDS and changed copies of it.")
    parser.add_argument("--layer-map", required=True, help="kit's KLayout layer properties (.lyp)")
    parser.add_argument("--out", required=True, help="folder for the GDS files")
    return parser.parse_args()


class Case:
    def __init__(self, numbers):
        self.numbers = numbers
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.cells = {}

    def layer(self, name):
        layer, datatype = self.numbers[name]
        return self.layout.layer(layer, datatype)

    def box(self, cell, name, left, bottom, right, top):
        cell.shapes(self.layer(name)).insert(db.DBox(left, bottom, right, top))

    def place(self, parent, child, x, y, name=None, mirror=False):
        transform = db.DCplxTrans(1.0, 0.0, mirror, x, y)
        instance = parent.insert(db.DCellInstArray(child.cell_index(), transform))
        if name is not None:
            instance.set_property(NAME_PROPERTY, name)
        return instance


# ============================================================================
# Start layout
# ============================================================================
def draw_gate(case, name, width):
    cell = case.layout.create_cell(name)
    case.box(cell, "nwell.drawing", -0.19, 1.305, width + 0.19, 2.91)
    case.box(cell, "diff.drawing", 0.27, 0.235, width - 0.27, 1.05)
    case.box(cell, "diff.drawing", 0.27, 1.64, width - 0.27, 2.55)
    case.box(cell, "nsdm.drawing", 0.0, -0.19, width, 1.015)
    case.box(cell, "psdm.drawing", 0.0, 1.355, width, 2.91)
    case.box(cell, "poly.drawing", 0.46, 0.105, 0.61, 2.585)
    case.box(cell, "licon1.drawing", 0.345, 0.4, 0.515, 0.57)
    case.box(cell, "licon1.drawing", 0.345, 2.0, 0.515, 2.17)
    case.box(cell, "li1.drawing", 0.0, -0.085, width, 0.085)
    case.box(cell, "li1.drawing", 0.0, 2.635, width, 2.805)
    case.box(cell, "li1.drawing", 0.7, 0.255, 0.87, 2.465)
    case.box(cell, "mcon.drawing", 0.145, -0.085, 0.315, 0.085)
    case.box(cell, "met1.drawing", 0.0, -0.24, width, 0.24)
    case.box(cell, "met1.drawing", 0.0, 2.48, width, 2.96)
    case.box(cell, "prBoundary.boundary", 0.0, 0.0, width, 2.72)
    return cell


def draw_via(case, name, lower, cut, upper, size):
    cell = case.layout.create_cell(name)
    half = size / 2
    case.box(cell, lower, -half - 0.06, -half - 0.06, half + 0.06, half + 0.06)
    case.box(cell, cut, -half, -half, half, half)
    case.box(cell, upper, -half - 0.07, -half - 0.07, half + 0.07, half + 0.07)
    return cell


def draw_start(numbers):
    case = Case(numbers)
    gate = draw_gate(case, "case_inv", 1.38)
    via_m1m2 = draw_via(case, "VIA_M1M2_PR", "met1.drawing", "via.drawing", "met2.drawing", 0.15)
    via_m4m5 = draw_via(case, "VIA_M4M5_PR", "met4.drawing", "via4.drawing", "met5.drawing", 0.8)
    top = case.layout.create_cell(TOP)
    case.cells = {"gate": gate, "via_m1m2": via_m1m2, "via_m4m5": via_m4m5, "top": top}

    # Cells and vias
    case.place(top, gate, 0.0, 0.0, "u_first")
    case.place(top, gate, 2.76, 0.0, "u_second")
    case.place(top, gate, 0.0, 5.44, mirror=True)
    case.place(top, via_m1m2, 0.785, 1.36)
    case.place(top, via_m1m2, 3.545, 1.36)
    case.place(top, via_m4m5, 2.0, 4.0)

    # Wires, pin and outline
    wire = db.DPath([db.DPoint(0.785, 1.36), db.DPoint(3.545, 1.36)], 0.14)
    top.shapes(case.layer("met2.drawing")).insert(wire)
    case.box(top, "met1.drawing", 0.715, 1.2, 0.855, 1.52)
    case.box(top, "met2.pin", 5.0, 1.29, 5.2, 1.43)
    case.box(top, "met2.drawing", 3.545, 1.29, 5.2, 1.43)
    top.shapes(case.layer("met2.label")).insert(db.DText("out", 5.1, 1.36))
    case.box(top, "met4.drawing", 1.2, 3.2, 2.8, 4.8)
    case.box(top, "met5.drawing", 0.0, 3.2, 6.0, 4.8)
    case.box(top, "prBoundary.boundary", 0.0, 0.0, 6.0, 5.44)
    return case


# ============================================================================
# Changed copies
# ============================================================================
def instance_named(cell, name):
    for instance in cell.each_inst():
        if instance.property(NAME_PROPERTY) == name:
            return instance
    raise SystemExit(f"make_cases: no instance {name}")


def poly_top(case):
    case.box(case.cells["top"], "poly.drawing", 1.5, 0.3, 1.65, 2.4)


def diff_cell(case):
    case.box(case.cells["gate"], "diff.drawing", 0.27, 1.1, 0.6, 1.2)


def moved(case):
    instance = instance_named(case.cells["top"], "u_second")
    instance.transform(db.Trans(460, 0))


def resized(case):
    wider = draw_gate(case, "case_buf", 1.84)
    instance_named(case.cells["top"], "u_second").cell_index = wider.cell_index()


def unnamed_resized(case):
    wider = draw_gate(case, "case_buf", 1.84)
    for instance in case.cells["top"].each_inst():
        if instance.property(NAME_PROPERTY) is None and instance.cell.name == "case_inv":
            instance.cell_index = wider.cell_index()
            return
    raise SystemExit("make_cases: no unnamed instance of case_inv")


def met5(case):
    case.box(case.cells["top"], "met5.drawing", 0.0, 0.5, 6.0, 1.0)


def met1(case):
    case.box(case.cells["top"], "met1.drawing", 3.475, 1.2, 3.615, 1.52)


def via_renamed(case):
    via = case.cells["via_m1m2"]
    via.name = "VIA_via1_case"
    case.place(case.cells["top"], via, 5.1, 1.36)


def li1(case):
    case.box(case.cells["top"], "li1.drawing", 1.5, 0.3, 1.67, 2.4)


def second_top(case):
    spare = case.layout.create_cell("case_spare")
    case.box(spare, "met1.drawing", 0.0, 0.0, 1.0, 1.0)


# ============================================================================
# Cell changes
# ============================================================================
def cell_added(case):
    case.place(case.cells["top"], case.cells["gate"], 2.76, 5.44, "u_third", mirror=True)


def cell_removed(case):
    case.cells["top"].erase(instance_named(case.cells["top"], "u_first"))


def moved_resized(case):
    resized(case)
    moved(case)


def poly_added_cell(case):
    cell_added(case)
    case.box(case.cells["top"], "poly.drawing", 3.3, 3.0, 3.45, 5.0)


# The poly box is inside neither box alone, only inside their union.
def poly_across(case):
    resized(case)
    cell_added(case)
    case.box(case.cells["top"], "poly.drawing", 3.3, 1.0, 3.45, 4.0)


def poly_removed_cell(case):
    cell_removed(case)
    case.box(case.cells["top"], "poly.drawing", 0.9, 0.3, 1.05, 2.4)


def poly_via(case):
    via = draw_via(case, "VIA_L1PL_case", "poly.drawing", "licon1.drawing", "li1.drawing", 0.17)
    case.place(case.cells["top"], via, 5.0, 4.0)


def poly_label(case):
    case.cells["top"].shapes(case.layer("poly.label")).insert(db.DText("gate", 1.0, 4.0))


def met5_cell(case):
    ring = case.layout.create_cell("case_ring")
    case.box(ring, "met4.drawing", 0.0, 0.0, 1.6, 1.6)
    case.box(ring, "met5.drawing", 0.0, 0.0, 1.6, 1.6)
    case.place(case.cells["top"], ring, 4.0, 3.2, "u_ring")


VARIANTS = {
    "same": None,
    "poly_top": poly_top,
    "diff_cell": diff_cell,
    "moved": moved,
    "resized": resized,
    "unnamed_resized": unnamed_resized,
    "met5": met5,
    "met1": met1,
    "via_renamed": via_renamed,
    "li1": li1,
    "second_top": second_top,
    "cell_added": cell_added,
    "cell_removed": cell_removed,
    "moved_resized": moved_resized,
    "poly_added_cell": poly_added_cell,
    "poly_across": poly_across,
    "poly_removed_cell": poly_removed_cell,
    "poly_via": poly_via,
    "poly_label": poly_label,
    "met5_cell": met5_cell,
}


def main():
    arguments = parse_arguments()
    numbers = {}
    for number, name in sorted(read_layer_map(arguments.layer_map).items()):
        numbers.setdefault(name, number)
    os.makedirs(arguments.out, exist_ok=True)
    draw_start(numbers).layout.write(os.path.join(arguments.out, "start.gds"))
    for name, change in VARIANTS.items():
        case = draw_start(numbers)
        if change is not None:
            change(case)
        case.layout.write(os.path.join(arguments.out, name + ".gds"))
    print(f"make_cases: wrote start.gds and {len(VARIANTS)} changed copies to {arguments.out}")


if __name__ == "__main__":
    main()

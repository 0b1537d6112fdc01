#!/usr/bin/env python3
# ============================================================================
# compare_gds.py : metal or cell change of a GDS against its start
# ============================================================================

import argparse
import collections
import hashlib
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# scripts/merge_gds.py keeps the via cells of the DEF reader, which names
# each one VIA_ and the DEF via name.
VIA_PREFIX = "VIA_"

# GDS property attribute that holds the DEF instance name
NAME_PROPERTY = 1

STACK_TYPES = {"ROUTING", "CUT"}

# Instance changes that --cells-may-change accepts
CELL_CHANGES = ("added", "removed", "another master")

# Faults listed per layer for top shapes outside the changed instances
OUTSIDE_LISTED = 20


class CheckError(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser(description="Compare a GDS with the GDS that it was changed from.")
    parser.add_argument("--new", required=True, help="changed GDS")
    parser.add_argument("--start", required=True, help="GDS that the change started from")
    parser.add_argument("--top", required=True, help="top cell name")
    parser.add_argument("--layer-map", required=True, help="kit's KLayout layer properties (.lyp)")
    parser.add_argument("--tech-lef", required=True, help="technology LEF, for the order of the layer stack")
    parser.add_argument("--lowest", required=True, help="lowest layer that may change")
    parser.add_argument("--held", action="append", default=[], help="stack layer that must not change")
    parser.add_argument("--report", required=True, help="report file to write")
    parser.add_argument("--cells-may-change", action="store_true",
                        help="accept instances added, removed or given another master in place")
    return parser.parse_args()


# ============================================================================
# Layer names and classes
# ============================================================================
def read_layer_map(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CheckError(f"cannot read the layer map {path}: {error}")
    names = {}
    for entry in root.iter("properties"):
        name = entry.findtext("name")
        source = entry.findtext("source")
        if not name or not source:
            continue
        match = re.match(r"^(\d+)/(\d+)", source.strip())
        if not match:
            continue
        number = (int(match.group(1)), int(match.group(2)))
        names.setdefault(number, name.rsplit(" - ", 1)[0].strip())
    if not names:
        raise CheckError(f"the layer map {path} names no GDS layer")
    return names


def read_stack(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read the technology LEF {path}: {error}")
    stack = []
    current = None
    for line in lines:
        layer = re.match(r"^\s*LAYER\s+(\S+)\s*$", line)
        if layer:
            current = layer.group(1)
            continue
        kind = re.match(r"^\s*TYPE\s+(\S+)\s*;", line)
        if kind and current:
            if kind.group(1) in STACK_TYPES:
                stack.append(current)
            current = None
    if not stack:
        raise CheckError(f"the technology LEF {path} has no routing or cut layer")
    return stack


class LayerClasses:
    def __init__(self, names, stack, lowest, held):
        if lowest not in stack:
            raise CheckError(f"{lowest} is not a layer of the technology LEF")
        above = stack[stack.index(lowest):]
        for name in held:
            if name not in above:
                raise CheckError(f"held layer {name} is not at or above {lowest} in the technology LEF")
        self.names = names
        self.lowest = lowest
        self.held = set(held)
        self.changeable = set(above) - self.held

    def name(self, number):
        text = "%d/%d" % number
        if number in self.names:
            return f"{self.names[number]} {text}"
        return f"{text} (not in the layer map)"

    def kind(self, number):
        base = self.names.get(number, "").split(".")[0]
        if base in self.held:
            return "held"
        if base == self.lowest:
            return "lowest"
        if base in self.changeable:
            return "changeable"
        return "fixed"


# ============================================================================
# Shapes, placements and cell signatures
# ============================================================================
# Properties (the DEF net and instance names) are left out of every key.
def shape_key(shape):
    if shape.is_box():
        box = shape.box
        return ("b", box.left, box.bottom, box.right, box.top)
    if shape.is_path():
        return ("p", shape.path.to_s())
    if shape.is_polygon() or shape.is_simple_polygon():
        return ("g", shape.polygon.to_s())
    if shape.is_text():
        text = shape.text
        return ("t", text.string, text.trans.to_s(), text.size)
    if shape.is_edge():
        return ("e", shape.edge.to_s())
    if shape.is_edge_pair():
        return ("ep", shape.edge_pair.to_s())
    if shape.is_point():
        return ("pt", shape.point.to_s())
    raise CheckError(f"cannot compare a shape of kind {shape.type()}: {shape.to_s()}")


def instance_key(instance):
    key = (instance.cplx_trans.to_s(),)
    if instance.is_regular_array():
        key += (instance.a.to_s(), instance.b.to_s(), instance.na, instance.nb)
    return key


def placement_keys(instance):
    if not instance.is_regular_array() and not instance.is_complex():
        transform = instance.trans
        return [(transform.disp.x, transform.disp.y, transform.angle, transform.is_mirror())]
    keys = []
    transform = instance.cplx_trans
    steps = [(0, 0)]
    if instance.is_regular_array():
        steps = [(step_a, step_b) for step_a in range(instance.na) for step_b in range(instance.nb)]
    for step_a, step_b in steps:
        shift = instance.a * step_a + instance.b * step_b
        keys.append(transform_key(db.ICplxTrans(1.0, 0.0, False, shift) * transform))
    return keys


def transform_key(transform):
    # Integer keys for the usual case of no magnification and a right angle
    if transform.is_ortho() and transform.mag == 1.0:
        return (transform.disp.x, transform.disp.y, round(transform.angle) // 90, transform.is_mirror())
    return (transform.disp.x, transform.disp.y, transform.to_s())


def describe_transform(key, dbu):
    x = key[0] * dbu
    y = key[1] * dbu
    if len(key) == 4:
        orientation = ("m" if key[3] else "r") + str((key[2] * (45 if key[3] else 90)) % 360)
    else:
        orientation = key[2]
    return f"({x:.3f}, {y:.3f}) {orientation}"


class Layout:
    def __init__(self, path, top_name):
        if not os.path.isfile(path):
            raise CheckError(f"cannot read {path}: no such file")
        started = time.time()
        self.path = path
        self.layout = db.Layout()
        try:
            self.layout.read(path)
        except RuntimeError as error:
            raise CheckError(f"cannot read {path}: {error}")
        self.read_seconds = time.time() - started
        self.dbu = self.layout.dbu
        self.top = self.layout.cell(top_name)
        if self.top is None:
            raise CheckError(f"{path} has no cell {top_name}")
        self.top_names = sorted(cell.name for cell in self.layout.top_cells())
        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            self.layers[index] = (info.layer, info.datatype)
        self.layer_indexes = {number: index for index, number in self.layers.items()}
        self.sign_cells()
        self.read_top()

    # Per layer, a hash of a cell's own shapes and of its instances'
    # placements and hashes, from the leaves up, so that two cells hash alike
    # exactly when their hierarchies hold the same shapes.
    def sign_cells(self):
        top_index = self.top.cell_index()
        self.signatures = {}
        self.shape_counts = {}
        for cell_index in self.layout.each_cell_bottom_up():
            if cell_index == top_index:
                continue
            cell = self.layout.cell(cell_index)
            own = {}
            counts = collections.Counter()
            for layer_index, number in self.layers.items():
                shapes = cell.shapes(layer_index)
                if shapes.is_empty():
                    continue
                keys = sorted(shape_key(shape) for shape in shapes.each())
                own[number] = repr(keys)
                counts[number] += len(keys)
            children = collections.defaultdict(list)
            for instance in cell.each_inst():
                child = instance.cell_index
                placement = instance_key(instance)
                repeat = instance.size()
                for number, digest in self.signatures[child].items():
                    children[number].append((digest, placement))
                for number, count in self.shape_counts[child].items():
                    counts[number] += count * repeat
            signature = {}
            for number in set(own) | set(children):
                digest = hashlib.blake2b(digest_size=16)
                digest.update(own.get(number, "").encode())
                digest.update(repr(sorted(children.get(number, []))).encode())
                signature[number] = digest.hexdigest()
            self.signatures[cell_index] = signature
            self.shape_counts[cell_index] = counts

    def read_top(self):
        self.top_shapes = {}
        for layer_index, number in self.layers.items():
            shapes = self.top.shapes(layer_index)
            if shapes.is_empty():
                continue
            self.top_shapes[number] = collections.Counter(shape_key(shape) for shape in shapes.each())
        self.via_content = {}
        self.via_cells = {}
        self.via_instances = collections.Counter()
        self.cell_instances = collections.Counter()
        self.instance_names = collections.defaultdict(list)
        self.masters = {}
        cell_names = {cell.cell_index(): cell.name for cell in self.layout.each_cell()}
        for instance in self.top.each_inst():
            cell_index = instance.cell_index
            cell_name = cell_names[cell_index]
            if cell_name.startswith(VIA_PREFIX):
                content = self.via_content.get(cell_name)
                if content is None:
                    content = tuple(sorted(self.signatures[cell_index].items()))
                    self.via_content[cell_name] = content
                    self.via_cells[content] = cell_index
                for placement in placement_keys(instance):
                    self.via_instances[(content,) + placement] += 1
                continue
            self.masters[cell_name] = cell_index
            name = instance.property(NAME_PROPERTY)
            for placement in placement_keys(instance):
                key = (cell_name,) + placement
                self.cell_instances[key] += 1
                self.instance_names[key].append(name)
        self.via_counts = {}
        for cell_name, content in self.via_content.items():
            self.via_counts[content] = self.shape_counts[self.layout.cell(cell_name).cell_index()]

    def cell_names(self):
        top_index = self.top.cell_index()
        return {cell.name for cell in self.layout.each_cell()
                if cell.cell_index() != top_index and not cell.name.startswith(VIA_PREFIX)}


# ============================================================================
# Comparison
# ============================================================================
def counter_changes(new, start):
    return new - start, start - new


def compare_layers(new, start):
    added = collections.Counter()
    removed = collections.Counter()
    for number in set(new.top_shapes) | set(start.top_shapes):
        more, fewer = counter_changes(new.top_shapes.get(number, collections.Counter()),
                                      start.top_shapes.get(number, collections.Counter()))
        added[number] += sum(more.values())
        removed[number] += sum(fewer.values())
    more, fewer = counter_changes(new.via_instances, start.via_instances)
    via_counts = dict(start.via_counts)
    via_counts.update(new.via_counts)
    for changes, total in ((more, added), (fewer, removed)):
        for key, repeat in changes.items():
            for number, count in via_counts[key[0]].items():
                total[number] += count * repeat
    via_change = (sum(more.values()), sum(fewer.values()))
    return added, removed, via_change


def compare_cells(new, start):
    differences = []
    for name in sorted(set(new.masters) & set(start.masters)):
        new_signature = new.signatures[new.masters[name]]
        start_signature = start.signatures[start.masters[name]]
        layers = sorted(number for number in set(new_signature) | set(start_signature)
                        if new_signature.get(number) != start_signature.get(number))
        if layers:
            differences.append((name, layers))
    return differences


def instance_changes(new, start):
    more, fewer = counter_changes(new.cell_instances, start.cell_instances)

    def entries(changes, layout):
        result = []
        for key, repeat in sorted(changes.items(), key=lambda item: repr(item[0])):
            names = layout.instance_names[key]
            # Where instances share a placement, the last names stand for the surplus
            for name in names[len(names) - repeat:]:
                result.append((name, key))
        return result

    added = entries(more, new)
    removed = entries(fewer, start)
    changes = []

    # Paired by instance name, and unnamed ones by placement
    added_by_name = {name: key for name, key in added if name is not None}
    paired = set()
    for name, old_key in removed:
        new_key = added_by_name.get(name) if name is not None else None
        if new_key is None:
            continue
        paired.add(name)
        changes.append(("changed", name, old_key, new_key))
    removed = [(name, key) for name, key in removed if name is None or name not in paired]
    added = [(name, key) for name, key in added if name is None or name not in paired]

    unnamed_by_place = collections.defaultdict(list)
    for name, key in added:
        if name is None:
            unnamed_by_place[key[1:]].append(key)
        else:
            changes.append(("added", name, None, key))
    for name, old_key in removed:
        candidates = unnamed_by_place.get(old_key[1:]) if name is None else None
        if candidates:
            changes.append(("changed", None, old_key, candidates.pop()))
        else:
            changes.append(("removed", name, old_key, None))
    for keys in unnamed_by_place.values():
        for key in keys:
            changes.append(("added", None, None, key))
    return changes


def change_kind(change):
    kind, name, old_key, new_key = change
    if kind != "changed":
        return kind
    if old_key[0] == new_key[0]:
        return "moved"
    if old_key[1:] == new_key[1:]:
        return "another master"
    return "moved, another master"


def describe_instance(change, dbu):
    kind, name, old_key, new_key = change
    label = f"instance {name}" if name else "unnamed instance"
    if kind == "removed":
        return f"{label} ({old_key[0]}) at {describe_transform(old_key[1:], dbu)} removed"
    if kind == "added":
        return f"{label} ({new_key[0]}) at {describe_transform(new_key[1:], dbu)} added"
    old_place = describe_transform(old_key[1:], dbu)
    new_place = describe_transform(new_key[1:], dbu)
    kind = change_kind(change)
    if kind == "moved":
        return f"{label} ({old_key[0]}) moved from {old_place} to {new_place}"
    if kind == "another master":
        return f"{label} at {old_place} changed master from {old_key[0]} to {new_key[0]}"
    return f"{label} changed from {old_key[0]} at {old_place} to {new_key[0]} at {new_place}"


# ============================================================================
# Cell changes
# ============================================================================
def placement_transform(placement):
    if len(placement) == 4:
        x, y, rotation, mirror = placement
        return db.ICplxTrans(db.Trans(rotation, mirror, x, y))
    return db.ICplxTrans.from_s(placement[2])


def box_corners(box):
    return (box.left, box.bottom, box.right, box.top)


def shape_box(key):
    kind = key[0]
    if kind == "b":
        return db.Box(*key[1:])
    if kind == "p":
        return db.Path.from_s(key[1]).bbox()
    if kind == "g":
        return db.Polygon.from_s(key[1]).bbox()
    if kind == "e":
        return db.Edge.from_s(key[1]).bbox()
    if kind == "ep":
        return db.EdgePair.from_s(key[1]).bbox()
    if kind == "t":
        point = db.Trans.from_s(key[2]).disp
    else:
        point = db.Point.from_s(key[1])
    return db.Box(point, point)


def cell_layer_changes(changes, new, start):
    added = collections.Counter()
    removed = collections.Counter()
    boxes = []
    for change in changes:
        if change_kind(change) not in CELL_CHANGES:
            continue
        _, _, old_key, new_key = change
        for key, layout, total in ((new_key, new, added), (old_key, start, removed)):
            if key is None:
                continue
            cell = layout.layout.cell(key[0])
            for number, count in layout.shape_counts[cell.cell_index()].items():
                total[number] += count
            boxes.append(cell.bbox().transformed(placement_transform(key[1:])))
    return added, removed, boxes


# Keyed by layer, direction, origin and box corners, counting repeats
def fixed_top_changes(new, start, classes):
    found = collections.Counter()
    empty = collections.Counter()
    for number in set(new.top_shapes) | set(start.top_shapes):
        if classes.kind(number) != "fixed":
            continue
        more, fewer = counter_changes(new.top_shapes.get(number, empty), start.top_shapes.get(number, empty))
        for changes, direction in ((more, "added"), (fewer, "removed")):
            for key, repeat in changes.items():
                found[(number, direction, "shape", box_corners(shape_box(key)))] += repeat

    more, fewer = counter_changes(new.via_instances, start.via_instances)
    for changes, layout, direction in ((more, new, "added"), (fewer, start, "removed")):
        for key, repeat in changes.items():
            content = key[0]
            cell = layout.layout.cell(layout.via_cells[content])
            transform = placement_transform(key[1:])
            for number in layout.via_counts[content]:
                if classes.kind(number) != "fixed":
                    continue
                box = cell.bbox(layout.layer_indexes[number]).transformed(transform)
                found[(number, direction, "via placement", box_corners(box))] += repeat
    return found


# Boxes of zero area go as texts or edges, because a region drops them.
def outside_boxes(found, boxes):
    union = db.Region()
    for box in boxes:
        union.insert(box)
    union.merge()

    areas = db.Region()
    areas.merged_semantics = False
    points = db.Texts()
    lines = db.Edges()
    for corners in {key[3] for key in found}:
        box = db.Box(*corners)
        if box.width() > 0 and box.height() > 0:
            areas.insert(box)
        elif box.width() == 0 and box.height() == 0:
            points.insert(db.Text("", db.Trans(box.p1)))
        else:
            lines.insert(db.Edge(box.p1, box.p2))

    outside = set()
    for polygon in areas.not_inside(union).each():
        outside.add(box_corners(polygon.bbox()))
    # Texts.not_interacting gives nothing against an empty region, so the
    # points outside are taken as those that do not interact.
    inside = {text.trans.disp for text in points.interacting(union).each()}
    for text in points.each():
        point = text.trans.disp
        if point not in inside:
            outside.add((point.x, point.y, point.x, point.y))
    for edge in lines.not_inside(union).each():
        outside.add(box_corners(edge.bbox()))
    return outside


def describe_box(corners, dbu):
    left, bottom, right, top = (value * dbu for value in corners)
    return f"({left:.3f}, {bottom:.3f})-({right:.3f}, {top:.3f})"


# ============================================================================
# Report
# ============================================================================
METHOD = [
    "Both files are compared by their hierarchy and never flattened.",
    "Standard cells and macros are matched by name, and each placed master",
    "must have the same hash on every layer in both files. That hash covers",
    "the cell's own shapes and the placements and hashes of its instances,",
    "down to the leaves. The top cell's instances are compared as multisets",
    "of master and transformation, and its own shapes as multisets per",
    "layer. Via cells are taken by their contents, not their names, and",
    "each via placed or removed counts its shapes on the via's layers.",
    "Shapes are compared exactly as stored, so a shape rewritten in another",
    "form counts as removed and added. Net and instance names are not",
    "compared.",
]


def cell_method(lowest):
    return [
        "",
        "Cells may change in this run. An instance added, removed or given",
        "another master at the same place is accepted and listed, and its",
        "master's shapes count per layer as added or removed, in rows of",
        "origin \"in cells\". A moved instance is still a fault. Top shapes",
        f"and via placements on layers below {lowest} must lie inside the union",
        "of the bounding boxes of the accepted instances, taken from the new",
        "file for added and resized ones and from the start file for removed",
        "and resized ones. A shape other than a box is taken by its bounding",
        "box.",
    ]


def write_report(path, lines):
    folder = os.path.dirname(path)
    if folder:
        os.makedirs(folder, exist_ok=True)
    with open(path, "w") as report:
        report.write("\n".join(lines) + "\n")


def report_header(arguments):
    rule = "# " + "=" * 75
    return [
        "# generated by scripts/compare_gds.py",
        rule,
        f"# GDS comparison of {arguments.top} : {arguments.new} against {arguments.start}",
        rule,
        "",
        f"{'new':<10} {arguments.new}",
        f"{'start':<10} {arguments.start}",
        f"{'top cell':<10} {arguments.top}",
        f"{'lowest':<10} {arguments.lowest} (may change, and is named)",
        f"{'held':<10} {' '.join(arguments.held) or '-'}",
    ] + ([f"{'cells':<10} may be added, removed or resized in place"] if arguments.cells_may_change else []) + [
        "",
    ]


def main():
    arguments = parse_arguments()
    if os.path.exists(arguments.report):
        os.remove(arguments.report)
    started = time.time()
    try:
        classes = LayerClasses(read_layer_map(arguments.layer_map), read_stack(arguments.tech_lef),
                               arguments.lowest, arguments.held)
        start = Layout(arguments.start, arguments.top)
        new = Layout(arguments.new, arguments.top)
    except CheckError as error:
        message = f"compare_gds: error: {error}"
        print(message)
        write_report(arguments.report, report_header(arguments) + [message])
        return 2

    faults = []
    notes = []
    lines = report_header(arguments)
    method = METHOD + (cell_method(arguments.lowest) if arguments.cells_may_change else [])
    lines += ["Method", ""] + [("  " + text if text else "") for text in method] + [""]

    # Files and top cells
    if new.dbu != start.dbu:
        faults.append(f"database unit {new.dbu} um in the new file, {start.dbu} um in the start")
    for layout, label in ((new, "new"), (start, "start")):
        for name in layout.top_names:
            if name != arguments.top:
                faults.append(f"the {label} file has a second top cell {name}")

    # Layers
    cells_may_change = arguments.cells_may_change
    added, removed, via_change = compare_layers(new, start)
    changes = instance_changes(new, start)
    rows = [(number, "top", added[number], removed[number])
            for number in set(added) | set(removed) if added[number] or removed[number]]
    if cells_may_change:
        cell_added, cell_removed, cell_boxes = cell_layer_changes(changes, new, start)
        rows += [(number, "in cells", cell_added[number], cell_removed[number])
                 for number in set(cell_added) | set(cell_removed) if cell_added[number] or cell_removed[number]]
    rows.sort(key=lambda row: (row[0], row[1] != "top"))
    changed = sorted({row[0] for row in rows})
    fixed_at_top = {}
    lines += ["Layers", ""]
    if cells_may_change:
        lines.append(f"  {'layer':<36} {'class':<11} {'origin':<9} {'added':>9} {'removed':>9}")
    else:
        lines.append(f"  {'layer':<36} {'class':<11} {'added':>9} {'removed':>9}")
    for number, origin, more, fewer in rows:
        kind = classes.kind(number)
        label = classes.name(number)
        if cells_may_change:
            lines.append(f"  {label:<36} {kind:<11} {origin:<9} {more:>9} {fewer:>9}")
        else:
            lines.append(f"  {label:<36} {kind:<11} {more:>9} {fewer:>9}")
        counts = f"{more} added, {fewer} removed"
        where = " in cells" if origin == "in cells" else ""
        if kind == "held":
            faults.append(f"{label} changed{where} ({counts}), and {label.split('.')[0]} is held")
        elif origin != "top":
            continue
        elif kind == "fixed" and cells_may_change:
            fixed_at_top[number] = counts
        elif kind == "fixed":
            faults.append(f"{label} changed ({counts}), and only {arguments.lowest} and the layers above it may change")
        elif kind == "lowest":
            notes.append(f"{arguments.lowest} changed on {label} ({counts})")
    if not changed:
        lines.append("  (no layer changed)")
    lines += ["", f"  Via placements: {via_change[0]} added, {via_change[1]} removed.", ""]

    # Fixed layers at the top
    if cells_may_change:
        found = fixed_top_changes(new, start, classes)
        outside = outside_boxes(found, cell_boxes)
        listed = collections.Counter()
        unlisted = collections.Counter()
        for key in sorted(found):
            number, direction, origin, corners = key
            if corners not in outside:
                continue
            if listed[number] == OUTSIDE_LISTED:
                unlisted[number] += found[key]
                continue
            listed[number] += 1
            repeat = f" ({found[key]} alike)" if found[key] > 1 else ""
            faults.append(f"{classes.name(number)} {origin} {direction} at {describe_box(corners, start.dbu)}"
                          f"{repeat}, outside every added, removed or resized instance")
        for number in sorted(unlisted):
            faults.append(f"{classes.name(number)}: {unlisted[number]} more shapes outside every added, "
                          "removed or resized instance")
        for number, counts in sorted(fixed_at_top.items()):
            if not listed[number]:
                notes.append(f"{classes.name(number)} changed at the top ({counts}), inside the added, "
                             "removed or resized instances")

    # Cell definitions
    differences = compare_cells(new, start)
    lines += ["Cells", ""]
    new_names = new.cell_names()
    start_names = start.cell_names()
    lines.append(f"  {'cell definitions':<36} {len(new_names):>9} new {len(start_names):>9} start")
    lines.append(f"  {'placed masters':<36} {len(new.masters):>9} new {len(start.masters):>9} start")
    lines.append(f"  {'via cells':<36} {len(new.via_content):>9} new {len(start.via_content):>9} start")
    for name in sorted(set(new.masters) - set(start.masters)):
        lines.append(f"  master only in the new file: {name}")
    for name in sorted(set(start.masters) - set(new.masters)):
        lines.append(f"  master only in the start file: {name}")
    for name, layers in differences:
        text = ", ".join(classes.name(number) for number in layers)
        lines.append(f"  {name} differs on {text}")
        faults.append(f"cell {name} differs on {text}")
    if not differences:
        lines.append("  Every master placed in both files is the same in both.")
    lines.append("")

    # Instances
    lines += ["Instances", ""]
    lines.append(f"  {'instances of cells':<36} {sum(new.cell_instances.values()):>9} new "
                 f"{sum(start.cell_instances.values()):>9} start")
    lines.append(f"  {'via placements':<36} {sum(new.via_instances.values()):>9} new "
                 f"{sum(start.via_instances.values()):>9} start")
    kinds = collections.Counter(change_kind(change) for change in changes)
    for kind in ("moved", "another master", "moved, another master", "added", "removed"):
        lines.append(f"  {kind:<36} {kinds[kind]:>9}")
    accepted = []
    for change in changes:
        if cells_may_change and change_kind(change) in CELL_CHANGES:
            accepted.append(describe_instance(change, start.dbu))
        else:
            faults.append(describe_instance(change, start.dbu))
    lines.append("")
    if cells_may_change:
        lines += ["Changed instances", ""]
        lines += ["  " + text for text in accepted] or ["  (none)"]
        lines.append("")

    # Verdict
    elapsed = time.time() - started
    lines += ["Run time", ""]
    lines.append(f"  read start {start.read_seconds:.1f} s, read new {new.read_seconds:.1f} s, "
                 f"whole check {elapsed:.1f} s")
    lines.append("")
    for number, origin, more, fewer in rows:
        where = " in cells" if origin == "in cells" else ""
        print(f"changed{where}: {classes.name(number)}: {more} added, {fewer} removed")
    for text in accepted:
        print(f"cell change: {text}")
    for text in notes:
        lines.append(f"note: {text}")
        print(f"note: {text}")
    for text in faults:
        lines.append(f"fault: {text}")
        print(f"fault: {text}")
    if cells_may_change:
        tally = (f"compare_gds: instances {kinds['added']} added, {kinds['removed']} removed, "
                 f"{kinds['another master']} resized")
        lines.append(tally)
        print(tally)
    if faults:
        verdict = f"compare_gds: FAIL, {len(faults)} fault" + ("s" if len(faults) != 1 else "")
    elif changed:
        verdict = f"compare_gds: PASS, {len(changed)} layer" + ("s" if len(changed) != 1 else "") + " changed"
    else:
        verdict = "compare_gds: PASS, no layer changed"
    lines.append(verdict)
    write_report(arguments.report, lines)
    print(verdict)
    print(f"compare_gds: {elapsed:.1f} s, report in {arguments.report}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ============================================================================
# check_abstract.py : block abstract LEF against the routed DEF
# ============================================================================
import argparse
import re
import sys
from decimal import Decimal, InvalidOperation

# Shape corners after the pin's orientation, by DEF orientation name
ORIENTATIONS = {
    "N":  lambda x, y: (x, y),
    "S":  lambda x, y: (-x, -y),
    "W":  lambda x, y: (-y, x),
    "E":  lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}
SUPPLY_USES = {"POWER", "GROUND"}
EDGE_SIDES = ["west", "east"]

faults = []


class ParseError(Exception):
    pass


def fault(text):
    faults.append(text)
    print(f"FAULT {text}")


def clean(name):
    return name.replace("\\", "")


# ============================================================================
# Rectangles and regions
# ============================================================================
# Coordinates are integers in DEF database units. A region is kept as the
# canonical list of rectangles that regions() returns, so two regions are
# equal exactly when their lists are.
def merge_intervals(intervals):
    merged = []
    for low, high in sorted(intervals):
        if merged and low <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    return [tuple(interval) for interval in merged]


def subtract_intervals(intervals, cuts):
    result = []
    for low, high in intervals:
        pieces = [(low, high)]
        for cut_low, cut_high in cuts:
            next_pieces = []
            for piece_low, piece_high in pieces:
                if cut_high <= piece_low or cut_low >= piece_high:
                    next_pieces.append((piece_low, piece_high))
                    continue
                if piece_low < cut_low:
                    next_pieces.append((piece_low, cut_low))
                if cut_high < piece_high:
                    next_pieces.append((cut_high, piece_high))
            pieces = next_pieces
        result.extend(pieces)
    return result


def slabs(rects, extra_rects=()):
    edges = sorted({y for rect in list(rects) + list(extra_rects) for y in (rect[1], rect[3])})
    for low, high in zip(edges, edges[1:]):
        yield low, high, [(r[0], r[2]) for r in rects if r[1] <= low and r[3] >= high]


def from_slabs(slab_list):
    rows = []
    for low, high, intervals in slab_list:
        intervals = merge_intervals(intervals)
        if not intervals:
            continue
        if rows and rows[-1][1] == low and rows[-1][2] == intervals:
            rows[-1][1] = high
        else:
            rows.append([low, high, intervals])
    return sorted((x1, low, x2, high) for low, high, intervals in rows for x1, x2 in intervals)


def region(rects):
    return from_slabs(slabs(rects))


def subtract(rects, cuts):
    result = []
    for low, high, intervals in slabs(rects, cuts):
        blocked = [(r[0], r[2]) for r in cuts if r[1] <= low and r[3] >= high]
        result.append((low, high, subtract_intervals(merge_intervals(intervals), merge_intervals(blocked))))
    return from_slabs(result)


def overlaps(first, second):
    return (max(first[0], second[0]) < min(first[2], second[2])
            and max(first[1], second[1]) < min(first[3], second[3]))


# ============================================================================
# Units and text
# ============================================================================
class Units:
    def __init__(self, per_micron):
        self.per_micron = per_micron

    def from_microns(self, text, where):
        try:
            value = Decimal(text) * self.per_micron
        except InvalidOperation:
            raise ParseError(f"{where}: '{text}' is not a number")
        if value != value.to_integral_value():
            raise ParseError(f"{where}: {text} um is not on the DEF's grid of 1/{self.per_micron} um")
        return int(value)

    def microns(self, value):
        text = format(Decimal(value) / self.per_micron, "f")
        return text.rstrip("0").rstrip(".") if "." in text else text

    def rect(self, rect):
        return "RECT " + " ".join(self.microns(v) for v in rect)

    def rects(self, rects, limit=3):
        shown = ", ".join(self.rect(r) for r in rects[:limit])
        more = f" and {len(rects) - limit} more" if len(rects) > limit else ""
        return shown + more


def tokens_of(text, pattern):
    text = re.sub(r"#[^\n]*", "", text)
    return re.findall(pattern, text)


class Stream:
    def __init__(self, tokens, source):
        self.tokens = tokens
        self.position = 0
        self.source = source

    def peek(self, ahead=0):
        index = self.position + ahead
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self):
        token = self.peek()
        if token is None:
            raise ParseError(f"{self.source}: ends too early")
        self.position += 1
        return token

    def expect(self, wanted):
        token = self.take()
        if token != wanted:
            raise ParseError(f"{self.source}: '{wanted}' expected, found '{token}'")

    def skip_statement(self):
        while self.take() != ";":
            pass

    def statement(self):
        words = []
        while (token := self.take()) != ";":
            words.append(token)
        return words


# ============================================================================
# LEF abstract
# ============================================================================
def read_lef(path):
    stream = Stream(tokens_of(open(path).read(), r'"[^"]*"|;|[^\s;]+'), path)
    lef = {"macro": None}
    while (token := stream.peek()) is not None:
        stream.take()
        if token in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            stream.skip_statement()
        elif token == "UNITS":
            while stream.take() != "END":
                stream.skip_statement()
            stream.expect("UNITS")
        elif token == "MACRO":
            if lef["macro"] is not None:
                raise ParseError(f"{path}: more than one MACRO")
            lef["macro"] = read_macro(stream, stream.take())
        elif token == "END" and stream.peek() == "LIBRARY":
            stream.take()
            if stream.peek() is not None:
                raise ParseError(f"{path}: text after END LIBRARY")
        else:
            raise ParseError(f"{path}: cannot parse '{token}' outside a MACRO")
    if lef["macro"] is None:
        raise ParseError(f"{path}: no MACRO")
    return lef


def read_macro(stream, name):
    macro = {"name": name, "class": None, "origin": ("0", "0"), "size": None,
             "symmetry": None, "pins": {}, "obstructions": []}
    while True:
        token = stream.take()
        if token == "END":
            stream.expect(name)
            return macro
        if token == "CLASS":
            macro["class"] = stream.statement()[0]
        elif token == "ORIGIN":
            words = stream.statement()
            macro["origin"] = (words[0], words[1])
        elif token == "SIZE":
            words = stream.statement()
            if len(words) != 3 or words[1] != "BY":
                raise ParseError(f"{stream.source}: cannot parse SIZE {' '.join(words)}")
            macro["size"] = (words[0], words[2])
        elif token == "SYMMETRY":
            macro["symmetry"] = stream.statement()
        elif token in ("FOREIGN", "SITE", "EEQ", "SOURCE", "PROPERTY", "FIXEDMASK"):
            stream.skip_statement()
        elif token == "PIN":
            pin_name = clean(stream.take())
            if pin_name in macro["pins"]:
                raise ParseError(f"{stream.source}: PIN {pin_name} given twice")
            macro["pins"][pin_name] = read_lef_pin(stream, pin_name)
        elif token == "OBS":
            macro["obstructions"].extend(read_shapes(stream, "OBS"))
        else:
            raise ParseError(f"{stream.source}: cannot parse '{token}' in MACRO {name}")


def read_lef_pin(stream, name):
    pin = {"direction": None, "use": "SIGNAL", "shapes": []}
    while True:
        token = stream.take()
        if token == "END":
            ending = clean(stream.take())
            if ending != name:
                raise ParseError(f"{stream.source}: PIN {name} ends as {ending}")
            return pin
        if token == "DIRECTION":
            pin["direction"] = stream.statement()[0]
        elif token == "USE":
            pin["use"] = stream.statement()[0]
        elif token == "PORT":
            pin["shapes"].extend(read_shapes(stream, f"PIN {name}"))
        elif token.startswith("ANTENNA") or token in (
                "SHAPE", "TAPERRULE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY",
                "GROUNDSENSITIVITY", "PROPERTY"):
            stream.skip_statement()
        else:
            raise ParseError(f"{stream.source}: cannot parse '{token}' in PIN {name}")


def read_shapes(stream, owner):
    """LAYER and RECT statements up to END, as (layer, corners in microns)."""
    shapes = []
    layer = None
    while True:
        token = stream.take()
        if token == "END":
            return shapes
        words = stream.statement()
        if token == "LAYER":
            layer = words[0]
        elif token in ("WIDTH", "CLASS"):
            continue
        elif token == "RECT":
            if words and words[0] == "MASK":
                words = words[2:]
            if layer is None or len(words) != 4:
                raise ParseError(f"{stream.source}: cannot parse 'RECT {' '.join(words)}' in {owner}")
            shapes.append((layer, words))
        else:
            raise ParseError(f"{stream.source}: cannot parse '{token} {' '.join(words)}' in {owner}")


# ============================================================================
# DEF
# ============================================================================
def section(text, name, path, required=True):
    match = re.search(rf"^\s*{name}\s+(\d+)\s*;", text, re.M)
    if not match:
        if required:
            raise ParseError(f"{path}: no {name} section")
        return None, 0
    end = text.find(f"END {name}", match.end())
    if end < 0:
        raise ParseError(f"{path}: {name} section without END {name}")
    return text[match.end():end], int(match.group(1))


def def_statements(body, path, name):
    tokens = tokens_of(body, r"\(|\)|;|[^\s();]+")
    statements = []
    current = None
    for token in tokens:
        if current is None:
            if token != "-":
                raise ParseError(f"{path}: cannot parse '{token}' between {name} statements")
            current = []
        elif token == ";":
            statements.append(current)
            current = None
        else:
            current.append(token)
    if current is not None:
        raise ParseError(f"{path}: last {name} statement has no ';'")
    return statements


def read_point(words, index, previous, where):
    """A point ( x y [ext] ) at words[index], with * for a repeated value."""
    if words[index] != "(":
        raise ParseError(f"{where}: '(' expected, found '{words[index]}'")
    close = words.index(")", index)
    values = words[index + 1:close]
    if len(values) not in (2, 3):
        raise ParseError(f"{where}: cannot parse point ( {' '.join(values)} )")
    point = []
    for axis, value in enumerate(values[:2]):
        if value == "*":
            if previous is None:
                raise ParseError(f"{where}: '*' in a first point")
            point.append(previous[axis])
        else:
            point.append(int(value))
    extension = int(values[2]) if len(values) == 3 else 0
    return (point[0], point[1]), extension, close + 1


def read_def_pin(words, path):
    name = clean(words[0])
    where = f"{path}: PIN {name}"
    pin = {"net": None, "direction": None, "use": "SIGNAL", "ports": []}
    port = None
    index = 1
    while index < len(words):
        if words[index] != "+":
            raise ParseError(f"{where}: cannot parse '{words[index]}'")
        keyword = words[index + 1]
        index += 2
        if keyword == "PORT" or (port is None and keyword in ("LAYER", "PLACED", "FIXED", "COVER")):
            port = {"shapes": [], "place": None}
            pin["ports"].append(port)
            if keyword == "PORT":
                continue
        if keyword == "NET":
            pin["net"] = clean(words[index])
            index += 1
        elif keyword == "SPECIAL":
            continue
        elif keyword == "DIRECTION":
            pin["direction"] = words[index]
            index += 1
        elif keyword == "USE":
            pin["use"] = words[index]
            index += 1
        elif keyword == "LAYER":
            layer = words[index]
            index += 1
            while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            first, _, index = read_point(words, index, None, where)
            second, _, index = read_point(words, index, None, where)
            port["shapes"].append((layer, first, second))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            location, _, index = read_point(words, index, None, where)
            orientation = words[index]
            if orientation not in ORIENTATIONS:
                raise ParseError(f"{where}: unknown orientation '{orientation}'")
            port["place"] = (location, orientation)
            index += 1
        elif keyword.startswith("ANTENNA") or keyword in ("SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"):
            while index < len(words) and words[index] != "+":
                index += 1
        else:
            raise ParseError(f"{where}: cannot parse '+ {keyword}'")

    # Shapes in die coordinates
    pin["shapes"] = []
    for port in pin["ports"]:
        if port["shapes"] and port["place"] is None:
            raise ParseError(f"{where}: a port with shapes is not placed")
        for layer, first, second in port["shapes"]:
            (x, y), orientation = port["place"]
            corners = [ORIENTATIONS[orientation](*first), ORIENTATIONS[orientation](*second)]
            xs = [x + corner[0] for corner in corners]
            ys = [y + corner[1] for corner in corners]
            pin["shapes"].append((layer, (min(xs), min(ys), max(xs), max(ys))))
    return name, pin


def wire_rects(layer, width, points, where):
    """Rectangles of one special path, ending flush at its points as the
    layout tool writes them, plus any extension given with a point."""
    if width % 2:
        raise ParseError(f"{where}: odd width {width} on {layer}")
    half = width // 2
    rects = []
    for (start, start_ext), (end, end_ext) in zip(points, points[1:]):
        (x1, y1), (x2, y2) = start, end
        if y1 == y2:
            low_ext, high_ext = (start_ext, end_ext) if x1 <= x2 else (end_ext, start_ext)
            rects.append((min(x1, x2) - low_ext, y1 - half, max(x1, x2) + high_ext, y1 + half))
        elif x1 == x2:
            low_ext, high_ext = (start_ext, end_ext) if y1 <= y2 else (end_ext, start_ext)
            rects.append((x1 - half, min(y1, y2) - low_ext, x1 + half, max(y1, y2) + high_ext))
        else:
            raise ParseError(f"{where}: diagonal path on {layer}")
    return rects


def read_special_net(words, path):
    """Wire rectangles by layer, and the number of paths by layer."""
    name = clean(words[0])
    where = f"{path}: SPECIALNETS {name}"
    rects = {}
    paths = {}
    index = 1
    while index < len(words) and words[index] != "+":
        index += 1
    while index < len(words):
        if words[index] != "+":
            raise ParseError(f"{where}: cannot parse '{words[index]}'")
        keyword = words[index + 1]
        index += 2
        if keyword in ("ROUTED", "FIXED", "COVER", "SHIELD"):
            if keyword == "SHIELD":
                index += 1
            while True:
                layer = words[index]
                width = int(words[index + 1])
                index += 2
                while words[index] == "+" and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
                    index += 3
                points = []
                previous = None
                while index < len(words) and words[index] not in ("+", "NEW"):
                    if words[index] == "(":
                        previous, extension, index = read_point(words, index, previous, where)
                        points.append((previous, extension))
                    elif words[index] == "MASK":
                        index += 2
                    elif words[index] in ("DO", "POLYGON", "RECT"):
                        raise ParseError(f"{where}: cannot parse '{words[index]}' in a path on {layer}")
                    else:
                        index += 1
                        if index < len(words) and words[index] in ORIENTATIONS:
                            index += 1
                if not points:
                    raise ParseError(f"{where}: path on {layer} without points")
                paths[layer] = paths.get(layer, 0) + 1
                rects.setdefault(layer, []).extend(wire_rects(layer, width, points, where))
                if index < len(words) and words[index] == "NEW":
                    index += 1
                    continue
                break
        elif keyword == "RECT":
            layer = words[index]
            first, _, index = read_point(words, index + 1, None, where)
            second, _, index = read_point(words, index, None, where)
            paths[layer] = paths.get(layer, 0) + 1
            rects.setdefault(layer, []).append((*first, *second))
        elif keyword in ("POLYGON", "VIA"):
            raise ParseError(f"{where}: cannot parse '+ {keyword}'")
        else:
            while index < len(words) and words[index] != "+":
                index += 1
    return name, rects, paths


def read_def(path):
    text = open(path).read()
    design = {}
    match = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not match:
        raise ParseError(f"{path}: no UNITS DISTANCE MICRONS")
    design["units"] = int(match.group(1))
    match = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    if not match:
        raise ParseError(f"{path}: no DESIGN")
    design["name"] = match.group(1)
    match = re.search(r"^\s*DIEAREA\s+([^;]*);", text, re.M)
    if not match:
        raise ParseError(f"{path}: no DIEAREA")
    values = re.findall(r"-?\d+", match.group(1))
    if len(values) != 4:
        raise ParseError(f"{path}: DIEAREA is not a rectangle ({match.group(1).strip()})")
    x1, y1, x2, y2 = map(int, values)
    design["die"] = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))

    body, count = section(text, "PINS", path)
    design["pins"] = dict(read_def_pin(words, path) for words in def_statements(body, path, "PINS"))
    if len(design["pins"]) != count:
        raise ParseError(f"{path}: PINS declares {count} pins, {len(design['pins'])} read")

    design["special"] = {}
    design["special_paths"] = {}
    body, count = section(text, "SPECIALNETS", path)
    for words in def_statements(body, path, "SPECIALNETS"):
        name, rects, paths = read_special_net(words, path)
        design["special"][name] = rects
        for layer, number in paths.items():
            design["special_paths"][layer] = design["special_paths"].get(layer, 0) + number

    # Regular wiring is counted by layer only
    body, count = section(text, "NETS", path)
    design["signal_paths"] = {}
    for layer in re.findall(r"(?:\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)|\bNEW)\s+(\S+)", body):
        design["signal_paths"][layer] = design["signal_paths"].get(layer, 0) + 1
    return design


# ============================================================================
# Checks
# ============================================================================
def check_outline(macro, design, units):
    die = design["die"]
    if macro["name"] != design["name"]:
        fault(f"macro {macro['name']}: the DEF's design is {design['name']}")
    if macro["class"] != "BLOCK":
        fault(f"macro {macro['name']}: CLASS {macro['class']}, not BLOCK")
    if macro["size"] is None:
        raise ParseError("the LEF has no SIZE")
    width, height = (units.from_microns(v, "SIZE") for v in macro["size"])
    origin = tuple(units.from_microns(v, "ORIGIN") for v in macro["origin"])
    if (width, height) != (die[2] - die[0], die[3] - die[1]):
        fault(f"outline: SIZE {' BY '.join(macro['size'])} um, DIEAREA is "
              f"{units.microns(die[2] - die[0])} by {units.microns(die[3] - die[1])} um")
    print(f"outline: SIZE {' BY '.join(macro['size'])} at ORIGIN {' '.join(macro['origin'])}, "
          f"DIEAREA ( {die[0]} {die[1]} ) ( {die[2]} {die[3]} )")

    # A LEF shape lands at its own coordinates plus ORIGIN, with the block's
    # corner at the die's lower-left corner.
    shift_x, shift_y = origin[0] + die[0], origin[1] + die[1]

    def place(shape, owner):
        layer, corners = shape
        x1, y1, x2, y2 = (units.from_microns(v, owner) for v in corners)
        return layer, (min(x1, x2) + shift_x, min(y1, y2) + shift_y, max(x1, x2) + shift_x, max(y1, y2) + shift_y)

    return place


def by_layer(shapes):
    layers = {}
    for layer, rect in shapes:
        layers.setdefault(layer, []).append(rect)
    return layers


def check_pins(macro, design, place, units):
    lef_pins = macro["pins"]
    def_pins = design["pins"]
    for name in sorted(set(def_pins) - set(lef_pins)):
        fault(f"pin {name}: in the DEF, not in the LEF")
    for name in sorted(set(lef_pins) - set(def_pins)):
        fault(f"pin {name}: in the LEF, not in the DEF")

    compared = 0
    lef_shapes = 0
    def_shapes = 0
    for name in sorted(set(lef_pins) & set(def_pins)):
        lef_pin, def_pin = lef_pins[name], def_pins[name]
        compared += 1
        if lef_pin["direction"] != def_pin["direction"]:
            fault(f"pin {name}: direction {lef_pin['direction']} in the LEF, {def_pin['direction']} in the DEF")
        if lef_pin["use"] != def_pin["use"]:
            fault(f"pin {name}: use {lef_pin['use']} in the LEF, {def_pin['use']} in the DEF")
        lef_layers = by_layer(place(shape, f"PIN {name}") for shape in lef_pin["shapes"])
        def_layers = by_layer(def_pin["shapes"])
        lef_shapes += len(lef_pin["shapes"])
        def_shapes += len(def_pin["shapes"])
        if not def_layers:
            fault(f"pin {name}: no shapes in the DEF")
            continue
        if set(lef_layers) != set(def_layers):
            fault(f"pin {name}: layer {', '.join(sorted(lef_layers)) or 'none'} in the LEF, "
                  f"{', '.join(sorted(def_layers))} in the DEF")
            continue
        for layer in sorted(def_layers):
            lef_region, def_region = region(lef_layers[layer]), region(def_layers[layer])
            if lef_region != def_region:
                lef_only = subtract(lef_region, def_region)
                def_only = subtract(def_region, lef_region)
                fault(f"pin {name}: shapes on {layer} differ, LEF alone has {units.rects(lef_only) or 'nothing'}, "
                      f"DEF alone has {units.rects(def_only) or 'nothing'}")
    print(f"pins compared: {compared} ({len(def_pins)} in the DEF, {len(lef_pins)} in the LEF), "
          f"shapes compared: {lef_shapes} in the LEF, {def_shapes} in the DEF")


def supply_regions(design):
    """Region of each supply pin of the DEF, by layer."""
    supplies = {}
    for name, pin in design["pins"].items():
        if pin["use"] in SUPPLY_USES:
            supplies[name] = {layer: region(rects) for layer, rects in by_layer(pin["shapes"]).items()}
    return supplies


def check_straps(design, supplies, units):
    """Each supply pin against its net's special wiring on the same layer."""
    for name, layers in sorted(supplies.items()):
        net = design["pins"][name]["net"]
        for layer, pin_region in sorted(layers.items()):
            wiring = region(design["special"].get(net, {}).get(layer, []))
            if wiring != pin_region:
                fault(f"supply pin {name}: shapes on {layer} differ from net {net}'s special wiring, "
                      f"pin alone has {units.rects(subtract(pin_region, wiring)) or 'nothing'}, "
                      f"wiring alone has {units.rects(subtract(wiring, pin_region)) or 'nothing'}")
            print(f"supply pin {name}: {len(pin_region)} straps on {layer}, "
                  f"{len(wiring)} in net {net}'s special wiring on {layer}")


def check_edges(design, supplies, units):
    """Every strap must run from the west to the east outline."""
    die = design["die"]
    for name, layers in sorted(supplies.items()):
        for layer, pin_region in sorted(layers.items()):
            short = {side: [] for side in EDGE_SIDES}
            for rect in pin_region:
                if rect[0] > die[0]:
                    short["west"].append(rect[0] - die[0])
                if rect[2] < die[2]:
                    short["east"].append(die[2] - rect[2])
            for side in EDGE_SIDES:
                if short[side]:
                    gaps = sorted(set(short[side]))
                    span = units.microns(gaps[0]) + (f" to {units.microns(gaps[-1])}" if len(gaps) > 1 else "")
                    fault(f"supply pin {name}: {len(short[side])} of {len(pin_region)} straps on {layer} "
                          f"end {span} um inside the {side} outline")


def check_symmetry(macro):
    symmetry = macro["symmetry"]
    if symmetry is None:
        fault("symmetry: no SYMMETRY statement, so a placer offers R0 alone and not MY")
        return
    if "Y" not in symmetry:
        fault(f"symmetry: SYMMETRY {' '.join(symmetry)} lacks Y, so a placer does not offer MY")
    if "X" in symmetry:
        fault("symmetry: X lets a placer offer MX and R180, which are not allowed")
    if "R90" in symmetry:
        fault("symmetry: R90 lets a placer offer rotated orientations, which are not allowed")
    print(f"symmetry: {' '.join(symmetry)}")


def check_obstructions(macro, design, place, supplies, units):
    die = design["die"]
    obstructions = by_layer(place(shape, "OBS") for shape in macro["obstructions"])
    for layer, rects in sorted(obstructions.items()):
        for rect in rects:
            if rect[0] < die[0] or rect[1] < die[1] or rect[2] > die[2] or rect[3] > die[3]:
                fault(f"obstruction on {layer}: {units.rect(rect)} lies outside the outline")

    # Supply pins, and the strips from their ends to the outline, stay open
    supply_layers = set()
    for name, layers in sorted(supplies.items()):
        for layer, pin_region in layers.items():
            supply_layers.add(layer)
            for rect in obstructions.get(layer, []):
                hits = {"the straps of supply pin": [], "the strips to the west outline from supply pin": [],
                        "the strips to the east outline from supply pin": []}
                for strap in pin_region:
                    zones = {"the straps of supply pin": strap,
                             "the strips to the west outline from supply pin": (die[0], strap[1], strap[0], strap[3]),
                             "the strips to the east outline from supply pin": (strap[2], strap[1], die[2], strap[3])}
                    for label, zone in zones.items():
                        if overlaps(rect, zone):
                            hits[label].append(strap)
                for label, straps in hits.items():
                    if straps:
                        spans = ", ".join(f"y {units.microns(s[1])} to {units.microns(s[3])}" for s in straps[:3])
                        more = f" and {len(straps) - 3} more" if len(straps) > 3 else ""
                        fault(f"obstruction on {layer}: {units.rect(rect)} overlaps {label} {name} "
                              f"on {len(straps)} of {len(pin_region)} straps ({spans}{more})")

    # Every layer that the DEF wires, but for the supply pins' own, must be
    # obstructed over the whole outline.
    wired = dict(design["signal_paths"])
    if not wired:
        fault("the DEF has no routed signal wiring, so the obstructions cannot be judged")
    for layer, count in design["special_paths"].items():
        if layer not in supply_layers:
            wired[layer] = wired.get(layer, 0) + count
    open_layers = []
    for layer, count in sorted(wired.items()):
        left_open = subtract([die], obstructions.get(layer, []))
        if left_open:
            open_layers.append(layer)
            fault(f"obstruction on {layer}: the DEF has {count} paths there, but the abstract leaves "
                  f"{units.rects(left_open)} of the outline open")
    covered = [layer for layer in sorted(obstructions) if not subtract([die], obstructions[layer])]
    print(f"obstructions over the whole outline: {', '.join(covered) or 'none'}; "
          f"wired layers: {', '.join(f'{layer} ({count})' for layer, count in sorted(wired.items()))}; "
          f"supply layers: {', '.join(sorted(supply_layers))}, obstructed there: "
          f"{sum(len(obstructions.get(layer, [])) for layer in supply_layers)} boxes")


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description="Compare a block's abstract LEF with its routed DEF.")
    parser.add_argument("--lef", required=True, help="abstract LEF of the block")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the same layout")
    arguments = parser.parse_args()

    print(f"check_abstract: {arguments.lef} against {arguments.def_file}")
    try:
        lef = read_lef(arguments.lef)
        design = read_def(arguments.def_file)
        units = Units(design["units"])
        macro = lef["macro"]
        place = check_outline(macro, design, units)
        check_pins(macro, design, place, units)
        supplies = supply_regions(design)
        if not supplies:
            fault("the DEF has no supply pins")
        check_straps(design, supplies, units)
        check_edges(design, supplies, units)
        check_symmetry(macro)
        check_obstructions(macro, design, place, supplies, units)
    except (OSError, ParseError, ValueError, IndexError) as error:
        fault(f"cannot check: {type(error).__name__}: {error}")

    if faults:
        print(f"check_abstract: FAIL, {len(faults)} faults")
        return 1
    print("check_abstract: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

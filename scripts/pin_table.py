#!/usr/bin/env python3
# ============================================================================
# pin_table.py : edge pin tables of a routed DEF in RST
# ============================================================================
import argparse
import os
import re
import shlex
import sys
import textwrap

EDGES = ["north", "south", "east", "west"]
ORDER_WORDS = {"north": "west to east", "south": "west to east",
               "east": "south to north", "west": "south to north"}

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


class DefError(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser(description="Write the edge pin tables of a DEF as RST.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--title", required=True, help="revision named in the text, such as 'base revision'")
    parser.add_argument("--out", required=True, help="RST file to write, or - for standard output")
    return parser.parse_args()


# ============================================================================
# DEF reading
# ============================================================================
def tokens_of(lines, first_line):
    """Tokens with their line numbers, comments dropped."""
    for offset, line in enumerate(lines):
        line = line.split("#", 1)[0]
        for token in re.findall(r"\(|\)|;|[^\s();]+", line):
            yield token, first_line + offset


def read_sections(path):
    with open(path) as handle:
        lines = handle.read().splitlines()

    units = None
    die = None
    pins_start = None
    pins_end = None
    for number, line in enumerate(lines, start=1):
        text = line.split("#", 1)[0].strip()
        if text.startswith("UNITS DISTANCE MICRONS"):
            match = re.fullmatch(r"UNITS DISTANCE MICRONS (\d+) ;", text)
            if not match:
                raise DefError(f"line {number}: cannot parse units: {line.strip()}")
            units = int(match.group(1))
        elif text.startswith("DIEAREA"):
            points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
            if len(points) < 2 or not text.endswith(";"):
                raise DefError(f"line {number}: cannot parse the die area: {line.strip()}")
            xs = [int(x) for x, _ in points]
            ys = [int(y) for _, y in points]
            die = (min(xs), min(ys), max(xs), max(ys))
        elif re.match(r"PINS\s+\d+\s*;", text):
            pins_start = number
        elif text == "END PINS" and pins_start is not None:
            pins_end = number
            break

    if units is None:
        raise DefError("no UNITS DISTANCE MICRONS line")
    if die is None:
        raise DefError("no DIEAREA line")
    if pins_start is None:
        raise DefError("no PINS section")
    if pins_end is None:
        raise DefError(f"line {pins_start}: PINS section without END PINS")

    declared = int(re.match(r"PINS\s+(\d+)", lines[pins_start - 1].strip()).group(1))
    body = lines[pins_start:pins_end - 1]
    pins = parse_pins(body, pins_start + 1, lines)
    if len(pins) != declared:
        raise DefError(f"line {pins_start}: PINS declares {declared} pins, the section holds {len(pins)}")
    return units, die, pins


def parse_pins(body, first_line, lines):
    """Each pin: name, net, direction, use, and ports of shapes and a place."""
    pins = []
    stream = list(tokens_of(body, first_line))
    index = 0

    def fail(number, why):
        raise DefError(f"line {number}: {why}: {lines[number - 1].strip()}")

    def take(count):
        nonlocal index
        if index + count > len(stream):
            fail(stream[-1][1], "pin statement cut short")
        words = stream[index:index + count]
        index += count
        return words

    def point():
        (open_token, number), (x, _), (y, _), (close_token, _) = take(4)
        if open_token != "(" or close_token != ")":
            fail(number, "expected a point ( x y )")
        try:
            return int(x), int(y)
        except ValueError:
            fail(number, "expected integer coordinates")

    while index < len(stream):
        token, number = take(1)[0]
        if token != "-":
            fail(number, "expected '-' and a pin name")
        name, _ = take(1)[0]
        pin = {"name": name.replace("\\", ""), "line": number, "net": None, "direction": None,
               "use": "SIGNAL", "special": False, "ports": []}
        port = None
        while True:
            token, number = take(1)[0]
            if token == ";":
                break
            if token != "+":
                fail(number, f"expected '+' or ';', found '{token}'")
            keyword, number = take(1)[0]
            if keyword == "NET":
                pin["net"] = take(1)[0][0]
            elif keyword == "SPECIAL":
                pin["special"] = True
            elif keyword == "DIRECTION":
                value, number = take(1)[0]
                if value not in ("INPUT", "OUTPUT", "INOUT", "FEEDTHRU"):
                    fail(number, f"unknown direction '{value}'")
                pin["direction"] = value
            elif keyword == "USE":
                pin["use"] = take(1)[0][0]
            elif keyword == "PORT":
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            elif keyword == "LAYER":
                if port is None:
                    port = {"shapes": [], "place": None}
                    pin["ports"].append(port)
                layer = take(1)[0][0]
                while index < len(stream) and stream[index][0] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    take(2)
                low = point()
                high = point()
                port["shapes"].append((layer, low, high))
            elif keyword in ("PLACED", "FIXED", "COVER"):
                if port is None:
                    port = {"shapes": [], "place": None}
                    pin["ports"].append(port)
                location = point()
                orientation, number = take(1)[0]
                if orientation not in ORIENTATIONS:
                    fail(number, f"unknown orientation '{orientation}'")
                port["place"] = (location, orientation)
            else:
                fail(number, f"cannot parse '+ {keyword}'")
        if pin["direction"] is None:
            fail(pin["line"], f"pin {pin['name']} has no direction")
        if not pin["ports"]:
            fail(pin["line"], f"pin {pin['name']} has no shape")
        for each in pin["ports"]:
            if each["place"] is None or not each["shapes"]:
                fail(pin["line"], f"pin {pin['name']} has a port without a place or a shape")
        pins.append(pin)
    return pins


# ============================================================================
# Geometry
# ============================================================================
def placed_shapes(pin):
    """Layer and box of every shape of a pin in die coordinates."""
    boxes = []
    for port in pin["ports"]:
        (origin_x, origin_y), orientation = port["place"]
        turn = ORIENTATIONS[orientation]
        for layer, low, high in port["shapes"]:
            corners = [turn(*low), turn(*high)]
            xs = [origin_x + x for x, _ in corners]
            ys = [origin_y + y for _, y in corners]
            boxes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
    return boxes


def edge_of(pin, box, die):
    touching = []
    if box[0] <= die[0]:
        touching.append("west")
    if box[2] >= die[2]:
        touching.append("east")
    if box[1] <= die[1]:
        touching.append("south")
    if box[3] >= die[3]:
        touching.append("north")
    if len(touching) != 1:
        where = "no edge" if not touching else " and ".join(touching)
        raise DefError(f"line {pin['line']}: pin {pin['name']} touches {where} of the die")
    return touching[0]


def strap_summary(pin, units):
    """Layer, count, width, pitch, centres and extent of a supply pin's straps."""
    boxes = placed_shapes(pin)
    # A strap that reaches the die edge comes with a square at each end,
    # inside the strap, which is not a strap of its own.
    boxes = [(layer, box) for layer, box in boxes
             if not any(other_layer == layer and other != box
                        and other[0] <= box[0] and other[1] <= box[1]
                        and other[2] >= box[2] and other[3] >= box[3]
                        for other_layer, other in boxes)]
    layers = sorted({layer for layer, _ in boxes})
    horizontal = all(box[2] - box[0] >= box[3] - box[1] for _, box in boxes)
    if horizontal:
        centres = sorted((box[1] + box[3]) / 2 for _, box in boxes)
        widths = {box[3] - box[1] for _, box in boxes}
        extent = (min(box[0] for _, box in boxes), max(box[2] for _, box in boxes))
    else:
        centres = sorted((box[0] + box[2]) / 2 for _, box in boxes)
        widths = {box[2] - box[0] for _, box in boxes}
        extent = (min(box[1] for _, box in boxes), max(box[3] for _, box in boxes))
    steps = {round(b - a) for a, b in zip(centres, centres[1:])}
    return {
        "layer": ", ".join(layers),
        "direction": "horizontal" if horizontal else "vertical",
        "count": len(boxes),
        "width": microns(min(widths), units) if len(widths) == 1 else "varies",
        "pitch": microns(steps.pop(), units) if len(steps) == 1 else ("none" if not steps else "varies"),
        "first": microns(centres[0], units),
        "last": microns(centres[-1], units),
        "extent": f"{microns(extent[0], units)} to {microns(extent[1], units)}",
    }


def microns(value, units):
    return f"{value / units:.3f}"


# ============================================================================
# RST
# ============================================================================
def table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def render(arguments, units, die, pins):
    edges = {edge: [] for edge in EDGES}
    supplies = []
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            supplies.append(pin)
            continue
        for layer, box in placed_shapes(pin):
            edge = edge_of(pin, box, die)
            centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            edges[edge].append((pin["name"], layer, centre, pin["direction"].lower()))

    for edge in EDGES:
        axis = 0 if edge in ("north", "south") else 1
        edges[edge].sort(key=lambda row: (row[2][axis], row[0]))

    out_name = os.path.basename(arguments.out) if arguments.out != "-" else "pins.rst"
    command = " ".join(shlex.quote(word) for word in ["python3", "scripts/pin_table.py"] + sys.argv[1:])
    width = microns(die[2] - die[0], units).rstrip("0").rstrip(".")
    height = microns(die[3] - die[1], units).rstrip("0").rstrip(".")

    text = [
        "..  " + "=" * 75,
        f"..  {out_name} : edge pins of the {arguments.title}",
        "..  " + "=" * 75,
        f"..  Generated from {arguments.def_file} by:",
        f"..  {command}",
        "..  Edit the layout or the script, not this file.",
        "",
        f"The pins of the {arguments.title} are read from its routed DEF. Each",
        "coordinate is the centre of the pin shape in um, from the lower-left",
        f"corner of the {width} x {height} um outline, with the block placed R0.",
        "",
        "The pins of each edge are counted in the following table.",
        "",
    ]
    rows = []
    for edge in EDGES:
        members = edges[edge]
        if not members:
            rows.append([edge, "0", "none", "none"])
            continue
        axis = 0 if edge in ("north", "south") else 1
        layers = ", ".join(sorted({row[1] for row in members}))
        span = f"{microns(members[0][2][axis], units)} to {microns(members[-1][2][axis], units)}"
        rows.append([edge, str(len(members)), layers, span])
    text += table(["Edge", "Pins", "Layer", "Span along the edge (um)"], rows)

    for edge in EDGES:
        members = edges[edge]
        text.append("")
        if not members:
            text.append(f"The {edge} edge has no pins in the {arguments.title}.")
            continue
        text += [f"The pins of the {edge} edge are listed in the following table, "
                 f"{ORDER_WORDS[edge]}.", ""]
        rows = [[f"``{name}``", layer, microns(centre[0], units), microns(centre[1], units), direction]
                for name, layer, centre, direction in members]
        text += table(["Pin", "Layer", "x (um)", "y (um)", "Direction"], rows)

    if supplies:
        text += [""] + textwrap.wrap("The supply pins are listed in the following table. The centres "
                                     "are those of the first and last strap, and the extent runs "
                                     "along the straps.", 75) + [""]
        rows = []
        for pin in supplies:
            summary = strap_summary(pin, units)
            rows.append([f"``{pin['name']}``", summary["layer"], summary["direction"], str(summary["count"]),
                         summary["width"], summary["pitch"], summary["first"], summary["last"],
                         summary["extent"]])
        text += table(["Pin", "Layer", "Runs", "Straps", "Width (um)", "Pitch (um)",
                       "First centre (um)", "Last centre (um)", "Extent (um)"], rows)
    return "\n".join(text) + "\n"


def main():
    arguments = parse_arguments()
    try:
        units, die, pins = read_sections(arguments.def_file)
        text = render(arguments, units, die, pins)
    except (DefError, OSError) as error:
        print(f"pin_table: {arguments.def_file}: {error}", file=sys.stderr)
        return 1

    if arguments.out == "-":
        sys.stdout.write(text)
    else:
        with open(arguments.out, "w") as handle:
            handle.write(text)
        print(f"pin_table: {arguments.out} from {arguments.def_file}, {len(pins)} pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())

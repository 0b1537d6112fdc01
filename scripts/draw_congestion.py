#!/usr/bin/env python3
# ============================================================================
# draw_congestion.py : PNG map of global-route overflow
# ============================================================================

import argparse
import re
import struct
import sys
import zlib

SCALE = 0.25  # pixels per um


def fail(message):
    sys.exit(f"draw_congestion: {message}")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if fields[:1] == ["MACRO"]:
                    name = fields[1]
                elif fields[:1] == ["SIZE"] and name:
                    sizes[name] = (float(fields[1]), float(fields[3]))
    return sizes


def read_def(path, sizes):
    die = None
    macros = []
    units = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[2] / units, numbers[3] / units
            elif "sky130_sram" in line and "FIXED" in line:
                match = re.search(r"- (\S+) (sky130_sram_\w+) \+ FIXED \( (\d+) (\d+) \)", line)
                if not match or match.group(2) not in sizes:
                    fail(f"unparsed macro line or macro without a LEF: {line.strip()}")
                macros.append((int(match.group(3)) / units, int(match.group(4)) / units, sizes[match.group(2)]))
            elif line.startswith("PINS"):
                break
    if not die or not units:
        fail(f"{path} has no DIEAREA or UNITS")
    return die, macros


def read_regions(path):
    regions = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 9 and re.match(r"^\d", fields[1]):
                regions.append((fields[0], *[float(value) for value in fields[1:5]]))
    if not regions:
        fail(f"{path} lists no region")
    return regions


def read_congestion(path):
    spots = []
    congestion = None
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("comment:"):
                match = re.search(r"congestion:(\d+)", line)
                if not match:
                    fail(f"unparsed comment: {line}")
                congestion = int(match.group(1))
            elif line.startswith("bbox"):
                numbers = [float(value) for value in re.findall(r"-?\d+\.\d+", line)]
                if len(numbers) != 4 or congestion is None:
                    fail(f"unparsed box: {line}")
                spots.append((numbers, congestion))
                congestion = None
            elif line and not line.startswith(("violation type", "srcs:")):
                fail(f"unparsed line: {line}")
    return spots


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--regions", required=True)
    parser.add_argument("--congestion", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    (die_x, die_y), macros = read_def(args.def_path, read_lef_sizes(args.lef))
    regions = read_regions(args.regions)
    spots = read_congestion(args.congestion)
    width, height = int(die_x * SCALE) + 1, int(die_y * SCALE) + 1
    pixels = bytearray([24, 24, 32] * width * height)

    def fill(x0, y0, x1, y1, colour):
        for y in range(max(0, int(y0 * SCALE)), min(height, int(y1 * SCALE) + 1)):
            row = (height - 1 - y) * width
            for x in range(max(0, int(x0 * SCALE)), min(width, int(x1 * SCALE) + 1)):
                pixels[(row + x) * 3:(row + x) * 3 + 3] = bytes(colour)

    def outline(x0, y0, x1, y1, colour):
        fill(x0, y0, x1, y0 + 1 / SCALE, colour)
        fill(x0, y1 - 1 / SCALE, x1, y1, colour)
        fill(x0, y0, x0 + 1 / SCALE, y1, colour)
        fill(x1 - 1 / SCALE, y0, x1, y1, colour)

    # Macros and regions
    for x, y, (size_x, size_y) in macros:
        fill(x, y, x + size_x, y + size_y, (60, 60, 90))
    for name, x0, y0, x1, y1 in regions:
        outline(x0, y0, x1, y1, (90, 140, 90))

    # Overflow, summed over the layers of each gcell
    total = {}
    for (x0, y0, x1, y1), congestion in spots:
        key = (x0, y0, x1, y1)
        total[key] = total.get(key, 0) + congestion
    for (x0, y0, x1, y1), congestion in sorted(total.items(), key=lambda item: item[1]):
        level = min(congestion, 8) / 8
        fill(x0, y0, x1, y1, (255, int(230 * (1 - level)), 0))

    write_png(args.out, width, height, pixels)
    print(f"draw_congestion: {len(spots)} overflowing gcell edges, {sum(c for _, c in spots)} tracks,"
          f" wrote {args.out}")


if __name__ == "__main__":
    main()

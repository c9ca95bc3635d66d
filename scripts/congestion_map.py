#!/usr/bin/env python3
"""Global-route congestion map: a PNG from OpenROAD's heat-map dump, and its figures
outside macros and blockages."""

import argparse
import struct
import sys
import zlib

# Usage in percent to colour: blue, green, yellow, red at 100% and above
RAMP = [(0.0, (40, 60, 160)), (50.0, (60, 170, 80)), (80.0, (235, 210, 40)), (100.0, (210, 40, 30))]


def fail(message):
    print(f"congestion_map: {message}", file=sys.stderr)
    sys.exit(1)


def colour(value):
    if value <= RAMP[0][0]:
        return RAMP[0][1]
    for (low, low_colour), (high, high_colour) in zip(RAMP, RAMP[1:]):
        if value <= high:
            share = (value - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(low_colour, high_colour))
    return RAMP[-1][1]


def read_map(path):
    cells = []
    try:
        with open(path) as stream:
            header = stream.readline().strip()
            if not header.startswith("x0,y0,x1,y1"):
                fail(f"{path} does not start with the heat map's header, but with '{header}'")
            for number, line in enumerate(stream, start=2):
                fields = line.strip().split(",")
                if len(fields) != 5:
                    fail(f"{path} line {number} has {len(fields)} fields, not 5")
                cells.append(tuple(float(field) for field in fields))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    except ValueError:
        fail(f"{path} line {number} holds a value that is not a number")
    if not cells:
        fail(f"{path} holds no grid cells")
    return cells


def read_outlines(path):
    die = None
    macros = []
    try:
        with open(path) as stream:
            for line in stream:
                fields = line.split()
                if fields and fields[0] == "die":
                    die = tuple(float(field) for field in fields[1:5])
                elif fields and fields[0] == "macro":
                    macros.append((tuple(float(field) for field in fields[1:5]), fields[5]))
                elif fields and fields[0] == "blockage":
                    macros.append((tuple(float(field) for field in fields[1:5]), "blockage"))
                elif fields:
                    fail(f"{path}: unknown line '{line.strip()}'")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if die is None:
        fail(f"{path} gives no die area")
    return die, macros


def inside(x, y, box):
    return box[0] <= x < box[2] and box[1] <= y < box[3]


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(tag, data):
        return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--map", required=True, help="heat-map dump (CSV)")
    parser.add_argument("--outlines", required=True, help="die and macro outlines")
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=480)
    parser.add_argument("--region", action="append", default=[], metavar="NAME=X0,Y0,X1,Y1",
                        help="an area, in um, to give figures for")
    args = parser.parse_args()
    regions = []
    for text in args.region:
        name, _, corners = text.partition("=")
        try:
            box = tuple(float(value) for value in corners.split(","))
        except ValueError:
            fail(f"region '{text}' is not NAME=X0,Y0,X1,Y1")
        if not name or len(box) != 4:
            fail(f"region '{text}' is not NAME=X0,Y0,X1,Y1")
        regions.append((name, box))

    cells = read_map(args.map)
    die, macros = read_outlines(args.outlines)
    scale = args.width / (die[2] - die[0])
    width = args.width
    height = max(1, round((die[3] - die[1]) * scale))
    pixels = bytearray([255, 255, 255] * width * height)

    def paint(box, rgb):
        x0 = max(0, int((box[0] - die[0]) * scale))
        x1 = min(width, max(x0 + 1, round((box[2] - die[0]) * scale)))
        y0 = max(0, int((die[3] - box[3]) * scale))
        y1 = min(height, max(y0 + 1, round((die[3] - box[1]) * scale)))
        for y in range(y0, y1):
            row = y * width
            for x in range(x0, x1):
                pixels[(row + x) * 3:(row + x) * 3 + 3] = bytes(rgb)

    # Routing cells outside the macros carry the figures
    free = []
    for x0, y0, x1, y1, value in cells:
        box = (x0, y0, x1, y1)
        centre = ((x0 + x1) / 2, (y0 + y1) / 2)
        if any(inside(*centre, outline) for outline, _ in macros):
            continue
        free.append((value, centre))
        paint(box, colour(value))
    for outline, _ in macros:
        paint(outline, (150, 150, 150))
    write_png(args.png, width, height, pixels)

    if not free:
        fail("every grid cell lies inside a macro")
    values = sorted(value for value, _ in free)
    worst, where = max(free)
    count = len(values)
    over = {bar: sum(1 for value in values if value >= bar) for bar in (60, 80, 100)}
    print(f"congestion_map: {count} grid cells outside {len(macros)} macros and blockages")
    print(f"congestion_map: mean {sum(values) / count:.1f}%, median {values[count // 2]:.1f}%, "
          f"worst {worst:.1f}% at ({where[0]:.1f}, {where[1]:.1f}) um")
    for bar, number in over.items():
        print(f"congestion_map: {number} cells ({100.0 * number / count:.2f}%) at {bar}% or more")
    for name, box in regions:
        inner = sorted(value for value, centre in free if inside(*centre, box))
        if not inner:
            fail(f"region {name} holds no grid cell outside the macros")
        size = len(inner)
        print(f"congestion_map: {name}: {size} cells, mean {sum(inner) / size:.1f}%, "
              f"90th percentile {inner[int(size * 0.9)]:.1f}%, worst {inner[-1]:.1f}%, "
              f"{sum(1 for value in inner if value >= 100)} at 100% or more")


if __name__ == "__main__":
    main()

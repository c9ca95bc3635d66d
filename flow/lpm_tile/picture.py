#!/usr/bin/env python3
"""Placement picture of a DEF, with macros grey, flops blue, clock gates red,
other cells green and signal pins orange."""

import argparse
import re
import struct
import zlib

COLOURS = {
    "macro": (150, 150, 150),
    "flop": (40, 80, 200),
    "gate": (220, 30, 30),
    "buffer": (140, 200, 120),
    "logic": (40, 150, 60),
    "pin": (240, 130, 0),
}


def cell_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        text = open(path).read()
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def kind(master):
    if master.startswith(("fakeram", "lpm_")):
        return "macro"
    if re.match(r"(SDF|DFF|DHL|DLL)", master):
        return "flop"
    if master.startswith("ICG"):
        return "gate"
    if re.match(r"(BUF|INV|HB)", master):
        return "buffer"
    if re.match(r"(TAPCELL|FILL|DECAP)", master):
        return None
    return "logic"


def read_def(path, sizes):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).group(1, 2, 3, 4)]
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    boxes = []
    pattern = r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)"
    for name, master, x, y, orient in re.findall(pattern, components, re.S):
        what = kind(master)
        if what is None or master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x = float(x) / units
        y = float(y) / units
        boxes.append((what, x, y, x + width, y + height))
    pins = []
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if section:
        for block in section.group(1).split(";\n")[:-1]:
            if "USE POWER" in block or "USE GROUND" in block:
                continue
            placed = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(\S+)\s+(\S+)\s*\)", block)
            if placed:
                pins.append((float(placed.group(1)) / units, float(placed.group(2)) / units))
    return die, boxes, pins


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
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=640)
    args = parser.parse_args()

    die, boxes, pins = read_def(args.def_file, cell_sizes(args.lef))
    scale = args.width / (die[2] - die[0])
    width = args.width
    height = int(round((die[3] - die[1]) * scale))
    pixels = bytearray([255] * (width * height * 3))

    def paint(x0, y0, x1, y1, colour):
        left = max(0, int((x0 - die[0]) * scale))
        right = min(width, max(left + 1, int((x1 - die[0]) * scale)))
        top = max(0, int((die[3] - y1) * scale))
        bottom = min(height, max(top + 1, int((die[3] - y0) * scale)))
        for row in range(top, bottom):
            start = (row * width + left) * 3
            pixels[start:start + (right - left) * 3] = bytes(colour) * (right - left)

    for what in ("macro", "logic", "buffer", "flop", "gate"):
        for box in boxes:
            if box[0] == what:
                paint(*box[1:], COLOURS[what])
    for x, y in pins:
        paint(x - 0.3, y - 0.3, x + 0.3, y + 0.3, COLOURS["pin"])

    write_png(args.png, width, height, pixels)
    print(f"picture: {len(boxes)} instances, {len(pins)} pins, {width} x {height} px")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Routing load of the channels between the tiles of lpm_top."""

import argparse
import os
import re
import sys

BROADCAST = re.compile(r"probe_(word|ctx)\[\d+\]$")


def read_lef_tile(path, macro):
    """Size and pin centres (um, in the tile's own frame) of one macro."""
    text = open(path).read()
    match = re.search(r"^MACRO\s+%s\b(.*?)^END\s+%s\b" % (re.escape(macro), re.escape(macro)), text, re.S | re.M)
    if not match:
        raise SystemExit(f"channel_tracks: no MACRO {macro} in {path}")
    body = match.group(1)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    if not size:
        raise SystemExit(f"channel_tracks: {macro} has no SIZE in {path}")
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        name, pin_body = pin.group(1), pin.group(2)
        if re.search(r"USE\s+(POWER|GROUND)", pin_body):
            continue
        rects = [tuple(map(float, r)) for r in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin_body)]
        if not rects:
            raise SystemExit(f"channel_tracks: pin {name} of {macro} has no shape")
        x0, y0, x1, y1 = rects[0]
        pins[name] = ((x0 + x1) / 2, (y0 + y1) / 2)
    if not pins:
        raise SystemExit(f"channel_tracks: {macro} in {path} has no signal pins")
    return float(size.group(1)), float(size.group(2)), pins


def read_tech_layers(path):
    """Direction and pitch of each routing layer."""
    layers = {}
    for match in re.finditer(r"^LAYER\s+(\S+)(.*?)^END\s+\1", open(path).read(), re.S | re.M):
        name, body = match.groups()
        if not re.search(r"TYPE\s+ROUTING", body):
            continue
        direction = re.search(r"DIRECTION\s+(HORIZONTAL|VERTICAL)", body)
        pitch = re.search(r"^\s*PITCH\s+([\d.]+)(?:\s+([\d.]+))?\s*;", body, re.M)
        if direction and pitch:
            # With two pitches, a horizontal layer's tracks step by the second (y).
            step = pitch.group(2) if pitch.group(2) and direction.group(1) == "HORIZONTAL" else pitch.group(1)
            layers[name] = (direction.group(1), float(step))
    return layers


def read_def(path, macro):
    """Die box, placed instances of the macro and routing blockage boxes, in um."""
    text = open(path).read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise SystemExit(f"channel_tracks: {path} has no UNITS or DIEAREA")
    scale = float(units.group(1))
    tiles = []
    components = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if components:
        for item in components.group(1).split(";"):
            found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", item, re.S)
            if found and found.group(2) == macro:
                name, _, x, y, orientation = found.groups()
                tiles.append((name, int(x) / scale, int(y) / scale, orientation))
    blockages = []
    section = re.search(r"^BLOCKAGES\s+\d+\s*;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if section:
        for item in section.group(1).split(";"):
            if "LAYER" not in item:
                continue
            for box in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item):
                box = tuple(int(v) / scale for v in box)
                if box not in blockages:
                    blockages.append(box)
    return tuple(int(v) / scale for v in die.groups()), tiles, blockages


def place(point, width, height, x, y, orientation):
    """A pin centre of the tile in the die, for DEF orientations without rotation."""
    px, py = point
    flips = {"N": (px, py), "S": (width - px, height - py), "FN": (width - px, py), "FS": (px, height - py)}
    if orientation not in flips:
        raise SystemExit(f"channel_tracks: tile orientation {orientation} is rotated, which the floorplan never uses")
    fx, fy = flips[orientation]
    return x + fx, y + fy


def facing(a, b, max_gap):
    """The channel between two boxes: (axis, low, high, start, end), or None.

    axis "x" means the boxes sit side by side and the channel runs north-south.
    """
    ax0, ay0, ax1, ay1 = a
    bx0, by0, bx1, by1 = b
    for axis, (lo, hi) in (("x", (ax1, bx0)), ("x", (bx1, ax0)), ("y", (ay1, by0)), ("y", (by1, ay0))):
        gap = hi - lo
        if not 0 < gap <= max_gap:
            continue
        if axis == "x":
            start, end = max(ay0, by0), min(ay1, by1)
        else:
            start, end = max(ax0, bx0), min(ax1, bx1)
        if end - start > 0:
            return axis, lo, hi, start, end
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--tile-lef", required=True)
    parser.add_argument("--floorplan", required=True, help="DEF of the top's floorplan")
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser.add_argument("--tech-lef", default=f"{flow_home}/platforms/asap7/lef/asap7_tech_1x_201209.lef")
    parser.add_argument("--layers", default="M2,M3,M4,M5,M6,M7", help="the top's routing layers")
    parser.add_argument("--macro", default="lpm_tile")
    parser.add_argument("--max-gap", type=float, default=20.0)
    parser.add_argument("--limit", type=float, default=60.0)
    args = parser.parse_args()

    width, height, pins = read_lef_tile(args.tile_lef, args.macro)
    layers = read_tech_layers(args.tech_lef)
    routing = [name for name in args.layers.split(",") if name]
    missing = [name for name in routing if name not in layers]
    if missing:
        raise SystemExit(f"channel_tracks: no pitch for {', '.join(missing)} in {args.tech_lef}")
    _, tiles, blockages = read_def(args.floorplan, args.macro)
    if len(tiles) < 2:
        raise SystemExit(f"channel_tracks: {len(tiles)} placed {args.macro} in {args.floorplan}")

    boxes = {name: (x, y, x + width, y + height) for name, x, y, _ in tiles}
    placed = {name: {pin: place(point, width, height, x, y, orientation) for pin, point in pins.items()}
              for name, x, y, orientation in tiles}
    obstacles = dict(boxes)
    for index, box in enumerate(blockages):
        obstacles[f"blockage{index}"] = box

    # A channel is a gap of at most --max-gap um between two tiles, or between
    # a tile and a routing blockage, over the length where they face each
    # other. Each pin on a facing edge within that length sends one net along
    # the channel, and a broadcast bit that both tiles carry is one net, since
    # it crosses straight from pin to pin. The load is those nets over the
    # tracks of the layers that run along the channel.
    print(f"tile {args.macro} {width:.3f} x {height:.3f} um, {len(pins)} signal pins; "
          f"{len(tiles)} tiles, {len(blockages)} routing blockages in {args.floorplan}")
    names = sorted(obstacles)
    channels = []
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            if first not in boxes and second not in boxes:
                continue
            found = facing(obstacles[first], obstacles[second], args.max_gap)
            if found:
                channels.append((first, second) + found)
    if not channels:
        print("channel_tracks: FAIL no channel between tiles found")
        return 1

    worst = 0.0
    for first, second, axis, low, high, start, end in channels:
        along = "VERTICAL" if axis == "x" else "HORIZONTAL"
        gap = high - low
        tracks = {name: int(gap / layers[name][1]) for name in routing if layers[name][0] == along}
        nets = set()
        for tile in (first, second):
            if tile not in placed:
                continue
            for pin, (px, py) in placed[tile].items():
                across, lengthwise = (px, py) if axis == "x" else (py, px)
                on_edge = abs(across - low) < 0.5 or abs(across - high) < 0.5
                if on_edge and start <= lengthwise <= end:
                    broadcast = BROADCAST.match(pin) is not None
                    nets.add(pin if broadcast else f"{tile}/{pin}")
        broadcast_nets = sum(1 for net in nets if "/" not in net)
        total = sum(tracks.values())
        load = 100.0 * len(nets) / total if total else float("inf")
        worst = max(worst, load)
        layer_text = " ".join(f"{name} {count}" for name, count in tracks.items())
        print(f"channel {first} / {second}: {gap:.2f} um wide, {end - start:.1f} um long, "
              f"{len(nets)} nets ({broadcast_nets} broadcast, {len(nets) - broadcast_nets} own) "
              f"on {total} tracks ({layer_text}): {load:.1f}%")
    if worst > args.limit:
        print(f"channel_tracks: FAIL worst channel {worst:.1f}% above {args.limit:g}%")
        return 1
    print(f"channel_tracks: PASS worst channel {worst:.1f}% of {args.limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())

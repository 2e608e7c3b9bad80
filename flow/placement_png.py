#!/usr/bin/env python3
"""Draw the placement of a routed nextpnr-ecp5 JSON as a PNG, one colour per unit."""

import argparse
import colorsys
import json
import re
import struct
import sys
import zlib
from collections import Counter, defaultdict
from pathlib import Path

BEL = re.compile(r"^X(?P<x>[0-9]+)/Y(?P<y>[0-9]+)/")
BACKGROUND = (24, 24, 28)
GRID = (40, 40, 46)


def unit_of(name, core):
    if name.startswith("$"):
        return "top"
    parts = name.split(".")
    if parts[0] == core and len(parts) > 2:
        return parts[1]
    if len(parts) > 1:
        return parts[0]
    return "top"


def palette(count):
    colours = []
    for index in range(count):
        hue = (index * 0.61803398875) % 1.0
        red, green, blue = colorsys.hsv_to_rgb(hue, 0.75, 0.95)
        colours.append((int(red * 255), int(green * 255), int(blue * 255)))
    return colours


def write_png(path, width, height, pixels):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    raw = bytearray()
    for row in range(height):
        raw.append(0)
        for column in range(width):
            raw.extend(pixels[row * width + column])
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    data = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(bytes(raw), 9))
    data += chunk(b"IEND", b"")
    Path(path).write_bytes(data)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("routed", help="JSON written by nextpnr --write after routing")
    parser.add_argument("png")
    parser.add_argument("--scale", type=int, default=4, help="pixels per tile")
    parser.add_argument("--core", default="core", help="instance whose children are the units")
    args = parser.parse_args()

    try:
        design = json.loads(Path(args.routed).read_text())
        modules = list(design["modules"].values())
    except (OSError, ValueError, KeyError) as error:
        print(f"placement_png: cannot read {args.routed}: {error}", file=sys.stderr)
        return 1
    if len(modules) != 1:
        print(f"placement_png: expected one flattened module, found {len(modules)}", file=sys.stderr)
        return 1

    tiles = defaultdict(Counter)
    units = Counter()
    unplaced = 0
    for name, cell in modules[0]["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        match = BEL.match(bel) if bel else None
        if not match:
            unplaced += 1
            continue
        unit = unit_of(name, args.core)
        units[unit] += 1
        tiles[(int(match["x"]), int(match["y"]))][unit] += 1
    if not tiles:
        print("placement_png: no placed cells", file=sys.stderr)
        return 1
    if unplaced:
        print(f"placement_png: {unplaced} cells have no placement", file=sys.stderr)
        return 1

    names = sorted(units)
    colours = dict(zip(names, palette(len(names))))
    columns = max(x for x, _ in tiles) + 1
    rows = max(y for _, y in tiles) + 1
    width, height = columns * args.scale, rows * args.scale
    pixels = [BACKGROUND] * (width * height)
    for (x, y), counts in tiles.items():
        colour = colours[counts.most_common(1)[0][0]]
        for row in range(y * args.scale, (y + 1) * args.scale):
            for column in range(x * args.scale, (x + 1) * args.scale):
                edge = args.scale > 2 and (row % args.scale == args.scale - 1 or column % args.scale == args.scale - 1)
                pixels[row * width + column] = GRID if edge else colour
    write_png(args.png, width, height, pixels)

    print(f"{args.png}: {columns} x {rows} tiles, {sum(units.values())} cells")
    for name in names:
        red, green, blue = colours[name]
        print(f"  #{red:02x}{green:02x}{blue:02x}  {units[name]:7d}  {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

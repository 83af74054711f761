#!/usr/bin/env python3
"""Draw the placement of a routed nextpnr JSON as a small PNG, one colour per unit."""

import argparse
import json
import re
import struct
import sys
import zlib
from collections import Counter, defaultdict

# Unit of a cell from the first level of its hierarchical name
UNITS = [
    ("inputs.g_node", (70, 130, 220)),
    ("inputs", (40, 180, 200)),
    ("core_unit", (220, 60, 60)),
    ("readout", (240, 160, 40)),
    ("timing", (150, 90, 200)),
    ("ethernet", (60, 170, 80)),
    ("clocks", (120, 120, 120)),
]
OTHER = (200, 200, 200)
EMPTY = (255, 255, 255)
OUTLINE = (0, 0, 0)
SCALE = 4


def unit_of(name):
    for prefix, colour in UNITS:
        if name.startswith(prefix):
            return prefix
    return "other"


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(v for rgb in row for v in rgb) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9))
                     + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed_json")
    parser.add_argument("png")
    parser.add_argument("--regions", help="output of the pre-place script, whose region lines are outlined")
    args = parser.parse_args()

    print(f"placement_picture: reading {args.routed_json}")
    with open(args.routed_json) as handle:
        design = json.load(handle)
    top = next(iter(m for m in design["modules"].values() if m.get("attributes", {}).get("top")), None)
    if top is None:
        sys.exit("placement_picture: no top module in the JSON")

    tiles = defaultdict(Counter)
    placed = 0
    for name, cell in top["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            continue
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not match:
            sys.exit(f"placement_picture: unparsed BEL {bel}")
        tiles[(int(match.group(1)), int(match.group(2)))][unit_of(name)] += 1
        placed += 1
    if not placed:
        sys.exit("placement_picture: no placed cells")

    width = 1 + max(x for x, _ in tiles)
    height = 1 + max(y for _, y in tiles)
    colours = dict(UNITS)
    pixels = [[EMPTY] * (width * SCALE) for _ in range(height * SCALE)]
    for (x, y), counts in tiles.items():
        unit = counts.most_common(1)[0][0]
        colour = colours.get(unit, OTHER)
        for dy in range(SCALE):
            for dx in range(SCALE):
                pixels[y * SCALE + dy][x * SCALE + dx] = colour

    # Outline the floorplan regions
    if args.regions:
        outlined = 0
        with open(args.regions) as handle:
            for line in handle:
                match = re.match(r"core_dsp: region (\S+) x (\d+) to (\d+), y (\d+) to (\d+),", line)
                if not match:
                    continue
                x0, x1, y0, y1 = (int(value) for value in match.group(2, 3, 4, 5))
                left, right = x0 * SCALE, min((x1 + 1) * SCALE, width * SCALE) - 1
                top, bottom = y0 * SCALE, min((y1 + 1) * SCALE, height * SCALE) - 1
                for x in range(left, right + 1):
                    pixels[top][x] = pixels[bottom][x] = OUTLINE
                for y in range(top, bottom + 1):
                    pixels[y][left] = pixels[y][right] = OUTLINE
                print(f"placement_picture: region {match.group(1)} outlined")
                outlined += 1
        if not outlined:
            sys.exit(f"placement_picture: no region lines in {args.regions}")

    write_png(args.png, width * SCALE, height * SCALE, pixels)

    totals = Counter()
    for counts in tiles.values():
        totals.update(counts)
    for unit, count in totals.most_common():
        print(f"placement_picture: {unit:15s} {count} cells")
    print(f"placement_picture: wrote {args.png}, {width} x {height} tiles")
    return 0


if __name__ == "__main__":
    sys.exit(main())

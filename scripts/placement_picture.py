#!/usr/bin/env python3
# ============================================================================
# placement_picture.py
# Small PNG of a routed design's placement, coloured by unit
# ============================================================================
"""Usage: placement_picture.py ROUTED_JSON OUT_PNG [--scale N]

Reads the netlist that nextpnr writes with --write, takes each cell's
NEXTPNR_BEL tile and colours the tile by the unit that owns most of its cells.
The unit is found from the cell's hierarchical name.
"""

import collections
import json
import os
import re
import struct
import sys
import zlib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from units import UNITS, unit_of  # noqa: E402

EMPTY = (255, 255, 255)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        block = kind + data
        return struct.pack(">I", len(data)) + block + struct.pack(">I", zlib.crc32(block) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main(argv):
    if len(argv) < 2:
        sys.exit(__doc__)
    scale = int(argv[argv.index("--scale") + 1]) if "--scale" in argv else 4
    with open(argv[0]) as handle:
        netlist = json.load(handle)
    top = next(iter(netlist["modules"].values()))
    tiles = collections.defaultdict(collections.Counter)
    placed = 0
    for name, cell in top["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not match:
            continue
        unit = unit_of(name)
        tiles[(int(match.group(1)), int(match.group(2)))][unit] += 1
        placed += 1
    if not placed:
        print(f"placement: no placed cells in {argv[0]}")
        return 1
    width = max(x for x, _ in tiles) + 1
    height = max(y for _, y in tiles) + 1
    pixels = [[EMPTY] * (width * scale) for _ in range(height * scale)]
    for (x, y), counts in tiles.items():
        colour = UNITS[counts.most_common(1)[0][0]][4]
        for row in range(y * scale, (y + 1) * scale):
            pixels[row][x * scale:(x + 1) * scale] = [colour] * scale
    write_png(argv[1], width * scale, height * scale, pixels)
    totals = collections.Counter()
    for counts in tiles.values():
        totals.update(counts)
    for index, (label, _, _, _, colour) in enumerate(UNITS):
        print(f"{label:36s} rgb{colour}  {totals[index]:6d} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))

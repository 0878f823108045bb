#!/usr/bin/env python3
# ============================================================================
# congestion_map.py
# Wire demand estimate of a placed design by unit
# ============================================================================
"""Usage: congestion_map.py PLACED_JSON

Reads the netlist that nextpnr writes with --write (placed or routed) and
spreads each net's half-perimeter wire length evenly over its bounding box of
tiles (the RUDY estimate).  Nets of one pin and nets of more than 200 pins,
which are clocks, resets and constants, are left out.  Prints the largest and
mean demand per tile, the demand that each unit's nets put on the hottest
tenth of the tiles, and a coarse map.
"""

import collections
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from units import UNITS, unit_of  # noqa: E402

MAX_PINS = 200
SHADES = " .:-=+*#%@"


def unit_label(name):
    label = UNITS[unit_of(name)][0]
    match = re.match(r"subsystem\.coproc\.(\w+)", name)
    return f"{label}, {match.group(1)}" if match else label


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    design = json.load(open(sys.argv[1]))
    module = next(m for m in design["modules"].values() if m.get("attributes", {}).get("top"))

    # Cell tiles and net pins
    tile = {}
    pins = collections.defaultdict(list)
    driver = {}
    for name, cell in module["cells"].items():
        match = re.match(r"X(\d+)/Y(\d+)/", cell["attributes"].get("NEXTPNR_BEL", ""))
        if not match:
            continue
        tile[name] = (int(match.group(1)), int(match.group(2)))
        for port, bits in cell["connections"].items():
            for bit in bits:
                if isinstance(bit, int):
                    pins[bit].append(name)
                    if cell["port_directions"].get(port) == "output":
                        driver[bit] = name
    if not tile:
        sys.exit("congestion_map.py: no placed cell in " + sys.argv[1])

    width = max(x for x, _ in tile.values()) + 2
    height = max(y for _, y in tile.values()) + 2

    # Demand per tile, added as corner differences and summed once
    total = [[0.0] * (width + 1) for _ in range(height + 1)]
    by_unit = collections.defaultdict(lambda: [[0.0] * (width + 1) for _ in range(height + 1)])
    for bit, cells in pins.items():
        if len(cells) < 2 or len(cells) > MAX_PINS:
            continue
        xs = [tile[c][0] for c in cells]
        ys = [tile[c][1] for c in cells]
        x0, x1, y0, y1 = min(xs), max(xs) + 1, min(ys), max(ys) + 1
        density = ((x1 - x0) + (y1 - y0)) / ((x1 - x0) * (y1 - y0))
        owner = unit_label(driver.get(bit, cells[0]))
        for grid in (total, by_unit[owner]):
            grid[y0][x0] += density
            grid[y0][x1] -= density
            grid[y1][x0] -= density
            grid[y1][x1] += density

    def integrate(grid):
        for y in range(height + 1):
            for x in range(width + 1):
                grid[y][x] += (grid[y - 1][x] if y else 0.0) + (grid[y][x - 1] if x else 0.0) - \
                              (grid[y - 1][x - 1] if x and y else 0.0)

    integrate(total)
    for grid in by_unit.values():
        integrate(grid)

    # Summary
    values = sorted((total[y][x], x, y) for y in range(height) for x in range(width) if total[y][x] > 0)
    peak, peak_x, peak_y = values[-1]
    mean = sum(v for v, _, _ in values) / len(values)
    hot = values[int(0.9 * len(values)):]
    print(f"tiles with demand {len(values)}, largest {peak:.1f} at X{peak_x}/Y{peak_y}, mean {mean:.1f}")
    print("demand on the hottest tenth of the tiles by driving unit:")
    shares = sorted(((sum(grid[y][x] for _, x, y in hot), label) for label, grid in by_unit.items()), reverse=True)
    for share, label in shares[:12]:
        print(f"  {share:10.0f}  {label}")

    # Map, 2 columns by 4 rows per character
    print("map, Y down:")
    for y in range(0, height, 4):
        line = ""
        for x in range(0, width, 2):
            block = [total[v][u] for v in range(y, min(y + 4, height)) for u in range(x, min(x + 2, width))]
            line += SHADES[min(9, int(10 * (sum(block) / len(block)) / (peak + 1e-9)))]
        print("  " + line)


if __name__ == "__main__":
    main()

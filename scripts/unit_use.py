#!/usr/bin/env python3
# ============================================================================
# unit_use.py
# LUT, flip-flop and EBR use per unit of the design
# ============================================================================
"""Usage: unit_use.py NETLIST_JSON

Reads the flattened netlist that `make synth` writes, gives each cell to a
unit by its hierarchical name and prints the use of each unit beside the
plan's unit table. LUTs count one per LUT4, two per CCU2C and four per
TRELLIS_DPR16X4, the LUTs that each occupies in a slice. Fails if the netlist
has no cells or a unit has none.
"""

import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from units import LUT_WEIGHT, UNITS, unit_of


def main(argv):
    if len(argv) != 1:
        sys.exit(__doc__)
    with open(argv[0]) as handle:
        netlist = json.load(handle)
    modules = netlist.get("modules", {})
    top = next((module for module in modules.values()
                if module.get("attributes", {}).get("top")), None)
    if top is None or not top.get("cells"):
        print(f"unit_use: no top module with cells in {argv[0]}")
        return 1

    luts = [0] * len(UNITS)
    flops = [0] * len(UNITS)
    rams = [0] * len(UNITS)
    for name, cell in top["cells"].items():
        unit = unit_of(name)
        kind = cell["type"]
        luts[unit] += LUT_WEIGHT.get(kind, 0)
        flops[unit] += kind == "TRELLIS_FF"
        rams[unit] += kind == "DP16KD"

    print(f"{'Unit':38s} {'LUTs':>7s} {'plan':>7s} {'ratio':>6s} {'FFs':>7s} {'EBR':>4s} {'plan':>5s}")
    status = 0
    for index, (label, _, planned_luts, planned_rams, _) in enumerate(UNITS):
        print(f"{label:38s} {luts[index]:7d} {planned_luts:7d} {luts[index] / planned_luts:6.2f} "
              f"{flops[index]:7d} {rams[index]:4d} {planned_rams:5d}")
        if luts[index] + flops[index] + rams[index] == 0:
            print(f"unit_use: no cell matched {label}")
            status = 1
    planned = sum(unit[2] for unit in UNITS)
    print(f"{'Total':38s} {sum(luts):7d} {planned:7d} {sum(luts) / planned:6.2f} "
          f"{sum(flops):7d} {sum(rams):4d} {sum(unit[3] for unit in UNITS):5d}")
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))

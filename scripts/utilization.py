#!/usr/bin/env python3
# ============================================================================
# utilization.py
# Device use of the synthesized design against the LFE5U-85F
# ============================================================================
"""Usage: utilization.py STAT_FILE

Reads the yosys `stat` output and prints LUT, flip-flop, EBR and multiplier
use against the device, with LUTs counted as in unit_use.py. Fails if a count
is missing or exceeds the device.
"""

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from units import LUT_WEIGHT  # noqa: E402

DEVICE = {"LUT4": 83640, "TRELLIS_FF": 83640, "DP16KD": 208, "MULT18X18D": 156}


def main(argv):
    if len(argv) != 1:
        sys.exit(__doc__)
    with open(argv[0]) as handle:
        text = handle.read()
    # The last statistics block is the whole design.
    blocks = text.split("=== ")
    counts = {}
    for line in blocks[-1].splitlines():
        match = re.match(r"\s+(\d+)\s+(\S+)\s*$", line)
        if match:
            counts[match.group(2)] = int(match.group(1))
    if "LUT4" not in counts or "TRELLIS_FF" not in counts:
        print(f"utilization: no LUT4 or TRELLIS_FF count in {argv[0]}")
        return 1
    luts = sum(weight * counts.get(kind, 0) for kind, weight in LUT_WEIGHT.items())
    rows = [("LUT sites (units.LUT_WEIGHT)", luts, DEVICE["LUT4"]),
            ("flip-flops", counts.get("TRELLIS_FF", 0), DEVICE["TRELLIS_FF"]),
            ("EBR (DP16KD)", counts.get("DP16KD", 0), DEVICE["DP16KD"]),
            ("multipliers", counts.get("MULT18X18D", 0), DEVICE["MULT18X18D"])]
    status = 0
    for name, used, available in rows:
        print(f"{name:28s} {used:7d} of {available:6d}  {100.0 * used / available:5.1f} %")
        if used > available:
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))

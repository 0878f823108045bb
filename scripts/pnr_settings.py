#!/usr/bin/env python3
# ============================================================================
# pnr_settings.py
# Copy a synthesized netlist and add nextpnr settings to its top module
# ============================================================================
"""Usage: pnr_settings.py IN.json OUT.json NAME=VALUE [NAME=VALUE ...]

nextpnr reads the "settings" object of the top module of its input netlist
into its context, which is how settings without a command-line option (such
as router2's congestion weights) reach the tools.  Each value must be a
number.  The top module is the one with the attribute top = 1.  The output is
written only when every argument is valid.
"""
import json
import re
import sys

NUMBER = re.compile(r"^-?[0-9]+(\.[0-9]+)?$")


def fail(message):
    print(f"pnr_settings.py: {message}", file=sys.stderr)
    sys.exit(1)


def main(argv):
    if len(argv) < 4:
        fail("usage: pnr_settings.py IN.json OUT.json NAME=VALUE [NAME=VALUE ...]")
    source, target, pairs = argv[1], argv[2], argv[3:]
    settings = {}
    for pair in pairs:
        name, sep, value = pair.partition("=")
        if not sep or not name or not NUMBER.match(value):
            fail(f"not a NAME=NUMBER setting: {pair!r}")
        settings[name] = value
    with open(source) as handle:
        netlist = json.load(handle)
    tops = [name for name, module in netlist.get("modules", {}).items()
            if int(str(module.get("attributes", {}).get("top", "0")), 2) == 1]
    if len(tops) != 1:
        fail(f"expected one top module in {source}, found {len(tops)}")
    module = netlist["modules"][tops[0]]
    module.setdefault("settings", {}).update(settings)
    with open(target, "w") as handle:
        json.dump(netlist, handle)
    for name, value in settings.items():
        print(f"pnr_settings.py: {tops[0]} {name} = {value}")


if __name__ == "__main__":
    main(sys.argv)

#!/usr/bin/env python3
# ============================================================================
# pnr_settings.py
# Copy a synthesized netlist and add nextpnr settings to its top module
# ============================================================================
"""Usage: pnr_settings.py IN.json OUT.json [NAME=VALUE | --drop NAME]...

nextpnr reads the "settings" object of the top module of its input netlist
into its context after its command line, which is how settings without a
command-line option (such as router2's congestion weights) reach the tools.
A placed netlist that nextpnr wrote carries the settings of its own run
(router, timing_driven, timing/allowFail and others), which would override
the next run's options, so --drop removes a setting.  Each value must be a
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
        fail("usage: pnr_settings.py IN.json OUT.json [NAME=VALUE | --drop NAME]...")
    source, target, words = argv[1], argv[2], argv[3:]
    settings = {}
    dropped = []
    pairs = []
    index = 0
    while index < len(words):
        if words[index] == "--drop":
            if index + 1 == len(words):
                fail("--drop needs a setting name")
            dropped.append(words[index + 1])
            index += 2
        else:
            pairs.append(words[index])
            index += 1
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
    present = module.setdefault("settings", {})
    for name in dropped:
        if present.pop(name, None) is not None:
            print(f"pnr_settings.py: {tops[0]} {name} dropped")
    present.update(settings)
    with open(target, "w") as handle:
        json.dump(netlist, handle)
    for name, value in settings.items():
        print(f"pnr_settings.py: {tops[0]} {name} = {value}")


if __name__ == "__main__":
    main(sys.argv)

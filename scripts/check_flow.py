#!/usr/bin/env python3
# ============================================================================
# check_flow.py
# Device and sign-off settings of the implementation flow
# ============================================================================
"""Usage: check_flow.py [MAKEFILE]

The specification fixes the device (LFE5U-85F, CABGA554, speed grade 7), the
constraint file, and a sign-off run with no allow-fail or allow-unconstrained
option. This check reads the Makefile's nextpnr settings (NEXTPNR and
NEXTPNR_OPTS) and the pnr target.
"""

import os
import re
import sys

REQUIRED = ["--85k", "--package CABGA554", "--speed 7"]
FORBIDDEN_SIGNOFF = ["--timing-allow-fail", "--ignore-loops", "--no-tmdriv"]


def target_body(text, name):
    match = re.search(rf"^{name}:.*?\n((?:\t.*\n|\s*\n)+)", text, re.MULTILINE)
    return match.group(1) if match else None


def main(argv):
    path = argv[0] if argv else "Makefile"
    with open(path) as handle:
        text = handle.read()
    checks = []
    setting = re.search(r"^NEXTPNR\s*:?=\s*(.*)$", text, re.MULTILINE)
    if not setting:
        print(f"FAIL no NEXTPNR setting in {path}")
        print("0 passed, 1 failed")
        return 1
    for option in REQUIRED:
        checks.append((f"nextpnr option {option}", re.search(rf"(?<!\S){re.escape(option)}(?!\S)",
                                                             setting.group(1)) is not None))
    extra = re.search(r"^NEXTPNR_OPTS\s*:?=\s*(.*)$", text, re.MULTILINE)
    extra_options = extra.group(1) if extra else ""
    lpf = re.search(r"^LPF\s*:?=\s*(\S+)", text, re.MULTILINE)
    checks.append(("constraint file constraints/hvc_top.lpf", bool(lpf) and lpf.group(1) == "constraints/hvc_top.lpf"))
    body = target_body(text, "pnr")
    checks.append(("sign-off target pnr exists", body is not None))
    if body is not None:
        checks.append(("sign-off run reads the constraint file", "--lpf $(LPF)" in body))
        for option in FORBIDDEN_SIGNOFF:
            checks.append((f"sign-off run has no {option}",
                           option not in body and option not in setting.group(1) and option not in extra_options))
    synth = open("flow/synth.tcl").read() if os.path.isfile("flow/synth.tcl") else ""
    checks.append(("synthesis maps to ECP5 with top hvc_top", "synth_ecp5 -top hvc_top" in synth))
    passed = sum(ok for _, ok in checks)
    for name, ok in checks:
        print(f"{'PASS' if ok else 'FAIL'} {name}")
    print(f"{passed} passed, {len(checks) - passed} failed")
    return 0 if passed == len(checks) else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))

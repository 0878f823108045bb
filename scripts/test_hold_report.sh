#!/usr/bin/env bash
# ============================================================================
# test_hold_report.sh
# Hold report run on small SDF cases
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
report="$root/scripts/hold_report.py"
cases="$root/tests/cases/hold"
work="$root/build/hold"
mkdir -p "$work"

passed=0
failed=0
. "$root/scripts/report_case.sh" || { echo "FAIL scripts/report_case.sh missing"; echo "0 passed, 1 failed"; exit 1; }


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

# Each case gives the exit status and a line that its output must hold.
check() { report_case "$1" "$2" "$3" python3 "$report" "$cases/$1.sdf"; }

# 379 ps clock-to-output, 283 + 20 ps of interconnect and 100 ps of logic
# against a 268 ps hold time
check pass 0 "0.514 ns  first/Q -> second/DI"

# 100 ps clock-to-output and 20 ps of interconnect
check negative 1 "-0.148 ns  first/Q -> second/DI"

check loop 1 "combinational loop"
check unreadable 1 "unreadable line: (RECREM"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

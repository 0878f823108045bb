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

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

# Each case gives the exit status and a line that its output must hold.  A
# traceback is never a pass, whatever the status.
check() {
    local name=$1 expected_status=$2 expected_line=$3
    local output="$work/$name.out"
    python3 "$report" "$cases/$name.sdf" > "$output" 2>&1
    local status=$?
    if [ "$status" -ne "$expected_status" ]; then
        echo "FAIL $name (exit status $status, expected $expected_status)"; failed=$((failed + 1))
    elif grep -q '^Traceback' "$output"; then
        echo "FAIL $name (report crashed)"; failed=$((failed + 1))
    elif ! grep -qF -- "$expected_line" "$output"; then
        echo "FAIL $name (no line: $expected_line)"; failed=$((failed + 1))
    else
        echo "PASS $name"; passed=$((passed + 1))
    fi
}

# 379 ps clock-to-output, 283 + 20 ps of interconnect and 100 ps of logic
# against a 268 ps hold time
check pass 0 "0.514 ns  first/Q -> second/DI"

# 100 ps clock-to-output and 20 ps of interconnect
check negative 1 "-0.148 ns  first/Q -> second/DI"

check loop 1 "combinational loop"
check unreadable 1 "unreadable line: (RECREM"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

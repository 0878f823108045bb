#!/usr/bin/env bash
# ============================================================================
# ci_pack.sh
# Synthesize, place, route and pack the whole design
# ============================================================================
set -u
cd "$(dirname "$0")/.."
passed=0
failed=0

broken=""

# A step after a failed one does not run and counts as failed. Exit 124 under
# timeout is reported as a time-out, the one place and route failure that
# tests/known_failures.txt excuses.
step() {
    local name=$1; shift
    if [ -n "$broken" ]; then
        echo "FAIL $name: not run, $broken"; failed=$((failed + 1)); return
    fi
    "$@"
    local status=$?
    if [ "$status" -eq 0 ]; then
        echo "PASS $name"; passed=$((passed + 1)); return
    fi
    if [ "$1" = timeout ] && [ "$status" -eq 124 ]; then
        echo "FAIL $name: timed out (bound $PNR_SECONDS s)"; broken="$name timed out"
    else
        echo "FAIL $name: exit $status"; broken="$name failed"
    fi
    failed=$((failed + 1))
}

# Place and route is bounded so that a design that does not converge fails
# here, with its reason, inside CI's time. A placer that ignores the TERM
# signal is killed a minute later and fails with exit 137.
PNR_SECONDS=${PNR_SECONDS:-600}

step synth make -s synth
step utilization python3 scripts/utilization.py build/synth/utilization.txt
step unit_use python3 scripts/unit_use.py build/synth/hvc_top.json
step place_route timeout --kill-after=60 "$PNR_SECONDS" make -s pnr-ci
step timing_report python3 scripts/timing_report.py build/pnr-ci --no-gate
step hold python3 scripts/hold_report.py build/pnr-ci/hvc_top.sdf
step crossings python3 scripts/crossing_report.py build/pnr-ci/report.json --out build/pnr-ci/crossings.txt
step pack make -s pack
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

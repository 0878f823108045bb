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

# A step after a failed one does not run and counts as failed.
step() {
    local name=$1; shift
    if [ -n "$broken" ]; then
        echo "FAIL $name: not run, $broken failed"; failed=$((failed + 1)); return
    fi
    if "$@"; then echo "PASS $name"; passed=$((passed + 1))
    else echo "FAIL $name"; failed=$((failed + 1)); broken=$name; fi
}

# Place and route is bounded so that a design that does not converge fails
# here, with its reason, inside CI's time.
PNR_SECONDS=${PNR_SECONDS:-600}

step synth make -s synth
step utilization python3 scripts/utilization.py build/synth/utilization.txt
step unit_use python3 scripts/unit_use.py build/synth/hvc_top.json
step place_route timeout "$PNR_SECONDS" make -s pnr-ci
step timing_report python3 scripts/timing_report.py build/pnr-ci --no-gate
step hold python3 scripts/hold_report.py build/pnr-ci/hvc_top.sdf
step crossings python3 scripts/crossing_report.py build/pnr-ci/report.json --out build/pnr-ci/crossings.txt
step pack make -s pack
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

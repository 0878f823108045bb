#!/usr/bin/env bash
# ============================================================================
# run_trace.sh
# Build and run the trace ring testbench
# ============================================================================
# Usage: tb/trace/run_trace.sh [--full] [--work DIR] [--jobs N]
set -u
cd "$(dirname "$0")/../.."
export TMPDIR=/tmp

WORK=build/trace_tb
JOBS=2
FULL=0
while [ $# -gt 0 ]; do
    case "$1" in
        --full) FULL=1 ;;
        --work) WORK="$2"; shift ;;
        --jobs) JOBS="$2"; shift ;;
        *) echo "FAIL unknown option $1"; echo "0 passed, 1 failed"; exit 1 ;;
    esac
    shift
done

# every test of the testbench, in its order
TESTS=(start wrap post_count_across trigger_after sdram_model)
PLUSARGS=()
LIMIT=900
if [ "$FULL" -eq 1 ]; then
    TESTS=(start wrap post_count_across trigger_after full_ring sdram_model)
    PLUSARGS=(+full_ring)
    LIMIT=1800
fi

fail_all() {
    echo "FAIL $1"
    echo "0 passed, ${#TESTS[@]} failed"
    exit 1
}

command -v verilator > /dev/null || fail_all "verilator missing"
[ -e flow/rtl_fpga.f ] || fail_all "flow/rtl_fpga.f missing"
mapfile -t RTL < <(sed -e 's/#.*//' -e '/^[[:space:]]*$/d' flow/rtl_fpga.f)
TB=(tb/models/ecp5_primitives.sv tb/models/sdram_model.sv tb/models/sdram_board.sv tb/trace/tb_trace_ring.sv)
for file in "${RTL[@]}" "${TB[@]}"; do
    [ -e "$file" ] || fail_all "$file missing"
done

mkdir -p "$WORK"
started=$(date +%s)
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$JOBS" \
        --timescale 1ns/1ps --top-module tb_trace_ring -O2 \
        -Mdir "$WORK/obj" -o tb_trace_ring "${RTL[@]}" "${TB[@]}" > "$WORK/build.log" 2>&1; then
    grep -E "%Error" "$WORK/build.log" | head -n 20
    fail_all "Verilator build (see $WORK/build.log)"
fi
echo "build took $(( $(date +%s) - started )) s"

started=$(date +%s)
timeout "$LIMIT" "$WORK/obj/tb_trace_ring" "${PLUSARGS[@]}" > "$WORK/run.log" 2>&1
status=$?
echo "run took $(( $(date +%s) - started )) s, exit status $status (log $WORK/run.log)"

passed=0
failed=0
for name in "${TESTS[@]}"; do
    line=$(grep -E "^(PASS|FAIL) $name(:|$)" "$WORK/run.log" | tail -n 1)
    if [ -z "$line" ]; then
        echo "FAIL $name: no verdict in $WORK/run.log"
        failed=$((failed + 1))
    elif [ "${line%% *}" = PASS ] && [ "$status" -eq 0 ]; then
        echo "$line"
        passed=$((passed + 1))
    elif [ "${line%% *}" = PASS ]; then
        echo "FAIL $name: simulation exit status $status"
        failed=$((failed + 1))
    else
        echo "$line"
        failed=$((failed + 1))
    fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

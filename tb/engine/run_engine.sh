#!/usr/bin/env bash
# ============================================================================
# run_engine.sh
# Build and run the engine boundary testbench
# ============================================================================
# Usage: tb/engine/run_engine.sh [--jobs N] [--work DIR]
set -u
cd "$(dirname "$0")/../.."
export TMPDIR=/tmp

WORK=build/engine_tb
JOBS=3
. tb/scripts/suite.sh "$@" 2> /dev/null || { echo "FAIL tb/scripts/suite.sh missing"; echo "0 passed, 1 failed"; exit 1; }

need verilator iverilog vvp timeout

TESTBENCH=tb/engine/tb_hvc_engine.sv
ENGINE=(rtl/engine/hvc_engine.sv rtl/engine/hvc_engine_decode.sv rtl/engine/hvc_engine_host.sv)
CELLS=(rtl/cells/fpga/hvc_clock_gate.sv rtl/cells/fpga/hvc_ram_sdp.sv)
IMAGES=(+imem=build/firmware/reference.imem.hex +dmem=build/firmware/reference.dmem.hex)
for file in "$TESTBENCH" "${ENGINE[@]}" "${CELLS[@]}"; do
    [ -e "$file" ] || { fail "$file missing"; finish; }
done
for image in "${IMAGES[@]}"; do
    [ -e "${image#*=}" ] || { fail "${image#*=} missing (make firmware)"; finish; }
done

# Faults planted in copies of the engine RTL: name, file, a sed substitution
# that must change exactly one line, and the check that must fail on it.
# A thread blocked on a response is never idle, so the gate plant counts such
# a thread as idle to reach the hold that a withheld answer needs.
PLANTS=(
    "gate_ignores_blocked_thread@hvc_engine.sv@s/idle == 8'hFF && !response_pending/(idle | (issued \& ~answered)) == 8'hFF/@gate stays open while a withheld answer is due after the restart"
    "gated_cycles_when_open@hvc_engine_host.sv@s/else if (!gate_enable) gated_cycles/else if (gate_enable) gated_cycles/@ENGINE_GATED_CYCLES counts closed cycles during host accesses"
    "idle_ignores_queue@hvc_engine.sv@s/= trapped | (waiting & queue_empty);/= trapped | waiting;/@packet handed over with the gate closed is processed"
)

rm -rf "$WORK"
mkdir -p "$WORK"

# ----------------------------------------------------------------------------
# Build and run steps
# ----------------------------------------------------------------------------

# build_run NAME FILE...
build_run() {
    local name=$1
    shift
    local log="$WORK/$name.log"
    if ! verilator --binary --timing -Wno-fatal --top-module tb_hvc_engine \
            --x-assign unique --x-initial unique \
            -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --build-jobs 1 \
            --Mdir "$WORK/$name.obj" "$@" "$TESTBENCH" > "$WORK/$name.build.log" 2>&1; then
        echo "build failed, see $WORK/$name.build.log" > "$log"
        return
    fi
    timeout 600 "$WORK/$name.obj/Vtb_hvc_engine" "${IMAGES[@]}" \
        +verilator+rand+reset+2 +verilator+seed+1 > "$log" 2>&1
    echo "exit $?" >> "$log"
}

# icarus_run NAME FILE...
icarus_run() {
    local name=$1
    shift
    local log="$WORK/$name.log"
    if ! iverilog -g2012 -s tb_hvc_engine -o "$WORK/$name.vvp" "$@" "$TESTBENCH" \
            > "$WORK/$name.build.log" 2>&1; then
        echo "build failed, see $WORK/$name.build.log" > "$log"
        return
    fi
    timeout 600 vvp -n "$WORK/$name.vvp" "${IMAGES[@]}" > "$log" 2>&1
    echo "exit $?" >> "$log"
}

plant_run() {
    local name=$1 file=$2 expression=$3
    local tree="$WORK/plant_$name"
    mkdir -p "$tree"
    cp "${ENGINE[@]}" "$tree/"
    sed -i "$expression" "$tree/$file"
    local changed
    changed=$(diff "rtl/engine/$file" "$tree/$file" | grep -c '^[<>]')
    if [ "$changed" -ne 2 ]; then
        echo "plant did not change exactly one line" > "$WORK/plant_$name.log"
        return
    fi
    build_run "plant_$name" "$tree"/*.sv "${CELLS[@]}"
}

started=$(date +%s)
start_job build_run rtl "${ENGINE[@]}" "${CELLS[@]}"
start_job icarus_run icarus "${ENGINE[@]}" "${CELLS[@]}"
for plant in "${PLANTS[@]}"; do
    IFS='@' read -r name file expression check <<< "$plant"
    start_job plant_run "$name" "$file" "$expression"
done
wait
echo "runs took $(( $(date +%s) - started )) s"

# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------

REQUIRED=(
    "gate requested once every thread waits"
    "host reads and writes with the gate closed"
    "host accesses leave the gate closed"
    "ENGINE_GATED_CYCLES counts closed cycles during host accesses"
    "packet handed over with the gate closed is processed"
    "thread waiting for an answer keeps the gate open"
    "stopped thread keeps its PC and its outstanding request"
    "gate stays open while a withheld answer is due after the restart"
    "restarted thread takes its answer and completes its packet"
    "answer and descriptor taken while stopped"
    "no instruction issued while stopped"
    "threads resume where they stopped"
    "ENGINE_GATED_CYCLES equals the cycles with the gate enable low"
    "coprocessor port rules"
)

source tb/scripts/verdict.sh

verdict "Verilator" "$WORK/rtl.log"
verdict "Icarus" "$WORK/icarus.log"

# A faulty engine must fail the check named for it.
for plant in "${PLANTS[@]}"; do
    IFS='@' read -r name file expression check <<< "$plant"
    caught "planted fault $name" "$WORK/plant_$name.log" "$check"
done

finish

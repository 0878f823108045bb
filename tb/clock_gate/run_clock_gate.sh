#!/usr/bin/env bash
# ============================================================================
# run_clock_gate.sh
# Build and run the ASIC clock gate testbench
# ============================================================================
# Usage: tb/clock_gate/run_clock_gate.sh [--jobs N] [--work DIR]
set -u
cd "$(dirname "$0")/../.."
export TMPDIR=/tmp

WORK=build/clock_gate_tb
JOBS=3
. tb/scripts/suite.sh "$@" 2> /dev/null || { echo "FAIL tb/scripts/suite.sh missing"; echo "0 passed, 1 failed"; exit 1; }

need verilator iverilog vvp timeout

TESTBENCH=tb/clock_gate/tb_clock_gate.sv
FILE_LIST=flow/rtl_asic.f
for file in "$TESTBENCH" "$FILE_LIST"; do
    [ -e "$file" ] || { fail "$file missing"; finish; }
done
mapfile -t RTL < <(sed -e 's/#.*//' -e '/^[[:space:]]*$/d' "$FILE_LIST")
for file in "${RTL[@]}"; do
    [ -e "$file" ] || { fail "$file missing"; finish; }
done
grep -qx 'rtl/cells/asic/hvc_clock_gate.sv' <<< "$(printf '%s\n' "${RTL[@]}")" \
    || { fail "$FILE_LIST does not hold the ASIC clock gate"; finish; }

IMAGES=()
for engine in 0 1 2 3; do
    IMAGES+=("+imem$engine=build/firmware/reference.imem.hex" "+dmem$engine=build/firmware/reference.dmem.hex")
done
for image in build/firmware/reference.imem.hex build/firmware/reference.dmem.hex; do
    [ -e "$image" ] || { fail "$image missing (make firmware)"; finish; }
done

# Faults planted in copies of the RTL: name, file, a sed substitution that
# must change exactly one line, and the check that must fail on it
PLANTS=(
    "gate_cell_ignores_enable@rtl/cells/asic/hvc_clock_gate.sv@s/enable_latched = enable | test_enable;/enable_latched = 1'b1;/@gate closes once every thread waits"
    "host_access_opens_gate@rtl/subsystem/hvc_subsystem.sv@s/assign gate_enable = ~gate_request | response_valid\[engine\];/assign gate_enable = ~gate_request | response_valid[engine] | register_select[1 + engine] | register_select[5 + engine] | register_select[9 + engine];/@host accesses leave the gate closed"
    "host_slave_on_gated_clock@rtl/engine/hvc_engine.sv@s/\.clock               (clock),/.clock               (gated_clock),/@host reads and writes answered with the gate closed"
    "gated_cycles_when_open@rtl/engine/hvc_engine_host.sv@s/else if (!gate_enable) gated_cycles/else if (gate_enable) gated_cycles/@ENGINE_GATED_CYCLES advances by the closed cycles through host accesses"
    "idle_ignores_queue@rtl/engine/hvc_engine.sv@s/= trapped | (waiting & queue_empty);/= trapped | waiting;/@packet handed to a thread opens the gate"
    "gate_ignores_response@rtl/subsystem/hvc_subsystem.sv@s/assign gate_enable = ~gate_request | response_valid\[engine\];/assign gate_enable = ~gate_request;/@pending coprocessor response opens the gate"
    "gate_ignores_allow@rtl/engine/hvc_engine.sv@s/gate_request <= running && allow_gate && idle/gate_request <= running \&\& idle/@gate never closes with gating not allowed"
    "data_write_while_running@rtl/engine/hvc_engine_host.sv@s/assign dmem_write_allowed = dmem_address_ok && !run;/assign dmem_write_allowed = dmem_address_ok;/@refused writes left the memories unchanged"
    "reset_keeps_gate_closed@rtl/engine/hvc_engine.sv@s/if (reset) gate_request <= 1'b0;/if (reset) gate_request <= gate_request;/@2-cycle reset clears the gated part"
)

# A reset shorter than the specified two cycles must leave the gated part
# uncleared, so the check is seen to fail on it.
SHORT_RESET="1-cycle reset clears the gated part"

rm -rf "$WORK"
mkdir -p "$WORK"

# ----------------------------------------------------------------------------
# Build and run steps
# ----------------------------------------------------------------------------

verilator_run() {
    local log="$WORK/verilator.log"
    if ! verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module tb_clock_gate \
            --x-assign unique --x-initial unique \
            -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --build-jobs 1 \
            --Mdir "$WORK/verilator.obj" "${RTL[@]}" "$TESTBENCH" > "$WORK/verilator.build.log" 2>&1; then
        echo "build failed, see $WORK/verilator.build.log" > "$log"
        cp "$log" "$WORK/short_reset.log"
        return
    fi
    timeout 300 "$WORK/verilator.obj/Vtb_clock_gate" "${IMAGES[@]}" \
        +verilator+rand+reset+2 +verilator+seed+1 > "$log" 2>&1
    echo "exit $?" >> "$log"
    timeout 300 "$WORK/verilator.obj/Vtb_clock_gate" "${IMAGES[@]}" +reset_cycles=1 \
        +verilator+rand+reset+2 +verilator+seed+1 > "$WORK/short_reset.log" 2>&1
    echo "exit $?" >> "$WORK/short_reset.log"
}

# icarus_run NAME LAST_CHECK FILE...
icarus_run() {
    local name=$1 last=$2
    shift 2
    local log="$WORK/$name.log"
    if ! iverilog -g2012 -s tb_clock_gate -o "$WORK/$name.vvp" "$@" "$TESTBENCH" \
            > "$WORK/$name.build.log" 2>&1; then
        echo "build failed, see $WORK/$name.build.log" > "$log"
        return
    fi
    timeout 300 vvp -n "$WORK/$name.vvp" "${IMAGES[@]}" "+stop_after=$last" > "$log" 2>&1
    echo "exit $?" >> "$log"
}

# A planted run stops after the check that must catch it.
plant_run() {
    local name=$1 file=$2 expression=$3 check=$4
    local tree="$WORK/plant_$name"
    mkdir -p "$tree"
    cp "$file" "$tree/"
    sed -i "$expression" "$tree/$(basename "$file")"
    local changed
    changed=$(diff "$file" "$tree/$(basename "$file")" | grep -c '^[<>]')
    if [ "$changed" -ne 2 ]; then
        echo "plant did not change exactly one line" > "$WORK/plant_$name.log"
        return
    fi
    local files=() entry
    for entry in "${RTL[@]}"; do
        if [ "$entry" = "$file" ]; then files+=("$tree/$(basename "$file")"); else files+=("$entry"); fi
    done
    icarus_run "plant_$name" "$check" "${files[@]}"
}

echo "$(verilator --version), $(iverilog -V 2>&1 | head -n 1)"

started=$(date +%s)
start_job verilator_run
start_job icarus_run icarus "" "${RTL[@]}"
for plant in "${PLANTS[@]}"; do
    IFS='@' read -r name file expression check <<< "$plant"
    start_job plant_run "$name" "$file" "$expression" "$check"
done
wait
echo "runs took $(( $(date +%s) - started )) s"

# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------

REQUIRED=(
    "gate closes once every thread waits"
    "gated clock stops with the gate closed"
    "host reads and writes answered with the gate closed"
    "host accesses leave the gate closed"
    "ENGINE_GATED_CYCLES advances by the closed cycles through host accesses"
    "packet handed to a thread opens the gate"
    "engine runs the packets once the gate is open"
    "gate closes again after the packets"
    "gates of idle engines stay closed"
    "ENGINE_GATED_CYCLES equals the closed cycles across the packets"
    "pending coprocessor response opens the gate"
    "response taken while the gate request was held is not lost"
    "gate never closes with gating not allowed"
    "ENGINE_GATED_CYCLES stays with gating not allowed"
    "gate closes again once gating is allowed"
    "16-cycle reset opens the gate from its second cycle"
    "16-cycle reset clears the gated part"
    "gate closes and frames pass after the 16-cycle reset"
    "2-cycle reset opens the gate from its second cycle"
    "2-cycle reset clears the gated part"
    "gate closes and frames pass after the 2-cycle reset"
    "refused writes left the memories unchanged"
    "coprocessor port and transmit rules"
)

source tb/scripts/verdict.sh

verdict "Verilator" "$WORK/verilator.log"
verdict "Icarus" "$WORK/icarus.log"

for plant in "${PLANTS[@]}"; do
    IFS='@' read -r name file expression check <<< "$plant"
    caught "planted fault $name" "$WORK/plant_$name.log" "$check"
done
caught "1-cycle reset" "$WORK/short_reset.log" "$SHORT_RESET"

finish

#!/usr/bin/env bash
# ============================================================================
# run_counter.sh
# Build and run the counter file testbench
# ============================================================================
# Usage: tb/counter/run_counter.sh [--reference] [--seed N] [--jobs N]
#
# Runs tb_counter_file on hvc_counter_file in Verilator and Icarus for each
# parameter set, then on copies of the RTL with one planted fault and on the
# behavioural reference with each of its faults, all of which must fail.
# --reference runs the parameter sets on the reference instead of the RTL.
set -u
cd "$(dirname "$0")/../.."
export TMPDIR=/tmp

WORK=build/counter_tb
SEED=1
JOBS=4
REFERENCE=0
while [ $# -gt 0 ]; do
    case "$1" in
        --reference) REFERENCE=1 ;;
        --seed)      SEED="$2"; shift ;;
        --jobs)      JOBS="$2"; shift ;;
        *) echo "FAIL unknown option $1"; echo "0 passed, 1 failed"; exit 1 ;;
    esac
    shift
done

passed=0
failed=0
pass() { echo "PASS $1"; passed=$((passed + 1)); }
fail() { echo "FAIL $1"; failed=$((failed + 1)); }
finish() { echo "$passed passed, $failed failed"; [ "$failed" -eq 0 ]; exit $?; }

for tool in verilator iverilog vvp timeout; do
    command -v "$tool" > /dev/null || { fail "$tool missing"; finish; }
done

TESTBENCH=tb/counter/tb_counter_file.sv
REFERENCE_MODEL=tb/counter/counter_file_reference.sv
RTL=rtl/subsystem/hvc_counter_file.sv
CELLS=rtl/cells/fpga/hvc_ram_sdp.sv
for file in "$TESTBENCH" "$REFERENCE_MODEL" "$CELLS"; do
    [ -e "$file" ] || { fail "$file missing"; finish; }
done
if [ "$REFERENCE" -eq 0 ] && [ ! -e "$RTL" ]; then
    fail "$RTL missing"
    finish
fi

# Wrap needs 2^32 / (2^AMOUNT - 1) cycles. Icarus gets a lower limit, so it
# checks wrap only at AMOUNT=16.
VERILATOR_WRAP_LIMIT=3000000
ICARUS_WRAP_LIMIT=200000

# COUNT  AMOUNT  latency of the reference
CONFIGS=(
    "11 11 2"
    "8  1  1"
    "32 16 4"
    "1  16 3"
)

# Faults planted in copies of the RTL: name and a sed substitution that must
# change exactly one line. They follow the current text of the RTL, so a
# rewrite of the RTL shows up here as a plant that no longer applies.
PLANTS=(
    "read_without_pending|s/read_value <= fold_total;/read_value <= fold_base;/"
    "fold_drops_own_event|s/fold_amount  = pending_next\[index\];/fold_amount  = pending[index];/"
    "reset_keeps_written|s/written\[index\] <= 1'b0;/written[index] <= 1'b1;/"
    "pending_one_bit_short|s/PENDING = \$clog2(LARGEST + 1);/PENDING = \$clog2(LARGEST + 1) - 1;/"
)

REFERENCE_FAULTS=9

rm -rf "$WORK"
mkdir -p "$WORK"

# ----------------------------------------------------------------------------
# Build and run steps
# ----------------------------------------------------------------------------

# verilator_build DIR COUNT AMOUNT LATENCY FILE...
verilator_build() {
    local dir=$1 count=$2 amount=$3 latency=$4
    shift 4
    verilator --binary --timing -Wno-fatal --top-module tb_counter_file \
        -GCOUNT="$count" -GAMOUNT="$amount" -GLATENCY="$latency" \
        --x-assign unique --x-initial unique \
        -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --build-jobs 2 \
        --Mdir "$dir" "$@" "$TESTBENCH" > "$dir.build.log" 2>&1
}

# verilator_run DIR LOG PLUSARG...
verilator_run() {
    local dir=$1 log=$2
    shift 2
    if [ ! -x "$dir/Vtb_counter_file" ]; then
        echo "build failed, see $dir.build.log" > "$log"
        return
    fi
    timeout 1200 "$dir/Vtb_counter_file" +seed="$SEED" +wrap_limit="$VERILATOR_WRAP_LIMIT" \
        +verilator+rand+reset+2 +verilator+seed+"$SEED" "$@" > "$log" 2>&1
    echo "exit $?" >> "$log"
}

# icarus_build_run NAME COUNT AMOUNT LATENCY FILE...
icarus_build_run() {
    local name=$1 count=$2 amount=$3 latency=$4
    shift 4
    local log="$WORK/$name.log"
    if ! iverilog -g2012 -s tb_counter_file -o "$WORK/$name.vvp" \
            -Ptb_counter_file.COUNT="$count" -Ptb_counter_file.AMOUNT="$amount" \
            -Ptb_counter_file.LATENCY="$latency" "$@" "$TESTBENCH" \
            > "$WORK/$name.build.log" 2>&1; then
        echo "build failed, see $WORK/$name.build.log" > "$log"
        return
    fi
    timeout 1800 vvp -n "$WORK/$name.vvp" +seed="$SEED" +wrap_limit="$ICARUS_WRAP_LIMIT" > "$log" 2>&1
    echo "exit $?" >> "$log"
}

running=0
start_job() {
    if [ "$running" -ge "$JOBS" ]; then
        wait -n
        running=$((running - 1))
    fi
    "$@" &
    running=$((running + 1))
}

# ----------------------------------------------------------------------------
# Start every build and run
# ----------------------------------------------------------------------------

if [ "$REFERENCE" -eq 1 ]; then
    DESIGN=(-DCOUNTER_REFERENCE "$REFERENCE_MODEL")
    DESIGN_NAME=reference
else
    DESIGN=("$RTL" "$CELLS")
    DESIGN_NAME=rtl
fi

design_verilator() {
    local name=$1 count=$2 amount=$3 latency=$4
    verilator_build "$WORK/$name" "$count" "$amount" "$latency" "${DESIGN[@]}"
    verilator_run "$WORK/$name" "$WORK/$name.log"
}

started=$(date +%s)
for config in "${CONFIGS[@]}"; do
    read -r count amount latency <<< "$config"
    start_job design_verilator "verilator_${DESIGN_NAME}_${count}_${amount}" "$count" "$amount" "$latency"
    start_job icarus_build_run "icarus_${DESIGN_NAME}_${count}_${amount}" "$count" "$amount" "$latency" "${DESIGN[@]}"
done

# Planted faults in copies of the RTL
plant_run() {
    local name=$1 expression=$2
    local tree="$WORK/plant_$name"
    mkdir -p "$tree"
    cp "$RTL" "$tree/hvc_counter_file.sv"
    sed -i "$expression" "$tree/hvc_counter_file.sv"
    local changed
    changed=$(diff "$RTL" "$tree/hvc_counter_file.sv" | grep -c '^[<>]')
    if [ "$changed" -ne 2 ]; then
        echo "plant did not change exactly one line" > "$tree.log"
        return
    fi
    verilator_build "$tree/obj" 11 11 2 "$tree/hvc_counter_file.sv" "$CELLS"
    verilator_run "$tree/obj" "$tree.log"
}

if [ "$REFERENCE" -eq 0 ]; then
    for plant in "${PLANTS[@]}"; do
        start_job plant_run "${plant%%|*}" "${plant#*|}"
    done
fi

# Reference with each of its faults, at 32 counters so that wrap is quick
reference_faults() {
    local dir="$WORK/reference_faults"
    verilator_build "$dir" 32 16 3 -DCOUNTER_REFERENCE "$REFERENCE_MODEL"
    for fault in $(seq 0 "$REFERENCE_FAULTS"); do
        verilator_run "$dir" "$dir.fault$fault.log" +fault="$fault"
    done
}
start_job reference_faults

wait
echo "runs took $(( $(date +%s) - started )) s"

# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------

REQUIRED=(
    "reset to zero, first-cycle read"
    "random events and reads"
    "one counter at maximum every cycle"
    "reset in the middle of traffic"
    "final sweep"
    "read latency fixed and at most 4"
)

# verdict LABEL LOG AMOUNT WRAP_LIMIT
verdict() {
    local label=$1 log=$2 amount=$3 limit=$4 name line
    if ! grep -q '^END ' "$log"; then
        grep -m 3 -E 'error|Error|failed|%' "$log"
        fail "$label: no END line (see $log)"
        return
    fi
    while IFS= read -r line; do
        case "$line" in
            "PASS "*) pass "$label: ${line#PASS }" ;;
            "FAIL "*) fail "$label: ${line#FAIL }" ;;
        esac
    done < "$log"
    grep -E '^\[cycle' "$log" | head -n 5

    local names
    names=$(sed -n 's/^\(PASS\|FAIL\) \([^:(]*\).*/\2/p' "$log" | sed 's/ *$//')
    for name in "${REQUIRED[@]}"; do
        grep -qxF "$name" <<< "$names" || fail "$label: no verdict for $name"
    done

    local needed=$(( ((1 << 32) + (1 << amount) - 2) / ((1 << amount) - 1) ))
    if [ $((needed + 1000)) -le "$limit" ]; then
        grep -qxF "wrap past 2^32" <<< "$names" || fail "$label: no verdict for wrap past 2^32"
    else
        echo "note $label: wrap not run, it needs $needed cycles"
    fi
}

for config in "${CONFIGS[@]}"; do
    read -r count amount latency <<< "$config"
    verdict "Verilator $DESIGN_NAME COUNT=$count AMOUNT=$amount" \
        "$WORK/verilator_${DESIGN_NAME}_${count}_${amount}.log" "$amount" "$VERILATOR_WRAP_LIMIT"
    verdict "Icarus $DESIGN_NAME COUNT=$count AMOUNT=$amount" \
        "$WORK/icarus_${DESIGN_NAME}_${count}_${amount}.log" "$amount" "$ICARUS_WRAP_LIMIT"
done

# caught LABEL LOG: a faulty design must end its run with a failed check.
caught() {
    local label=$1 log=$2
    if grep -q '^FAIL ' "$log" && grep -q '^END ' "$log"; then
        pass "$label is caught: $(grep -m 1 '^FAIL ' "$log" | sed 's/^FAIL //')"
    elif grep -q '^END ' "$log"; then
        fail "$label is not caught"
    else
        fail "$label did not run: $(head -n 1 "$log")"
    fi
}

if [ "$REFERENCE" -eq 0 ]; then
    for plant in "${PLANTS[@]}"; do
        caught "planted fault ${plant%%|*}" "$WORK/plant_${plant%%|*}.log"
    done
fi

log="$WORK/reference_faults.fault0.log"
if grep -q '^END .* 0 failed' "$log"; then
    pass "reference without fault passes"
else
    fail "reference without fault does not pass (see $log)"
fi
for fault in $(seq 1 "$REFERENCE_FAULTS"); do
    description=$(sed -n "s|^//   $fault  ||p" "$REFERENCE_MODEL")
    caught "reference fault $fault ($description)" "$WORK/reference_faults.fault$fault.log"
done

finish

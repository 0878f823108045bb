#!/usr/bin/env bash
# ============================================================================
# run_coproc.sh
# Build and run the coprocessor testbench with both cell libraries
# ============================================================================
set -u
cd "$(dirname "$0")/../.."
ROOT=$PWD

RTL_DIR=rtl/coproc
BUILD=build/coproctb/run
JOBS=4
LIBS="fpga asic"
ONLY=""
DEFINES=()

# Coverage events that only the slot observation ports show
SLOT_EVENTS='^(two-slot edits|second-slot|starved|empty grants)'

# ----------------------------------------------------------------------------
# One simulation (called back through xargs)
# ----------------------------------------------------------------------------

run_job() {
    local lib=$1 name=$2 ops=$3 seed=$4 expect=$5 tbops=$6
    shift 6
    local options=("$@")
    local prefix="$BUILD/$lib/cases/$name"
    local result="$BUILD/results/$lib.${name//\//.}.result"
    local started=$SECONDS
    local plusargs=(+ops="$tbops" +out="$prefix.observed" +trace="$prefix.trace" +ports="$prefix.ports"
                    +seed="$seed")
    local unchecked=()
    [ "$lib" = fpga ] && plusargs+=(+ram_collision_check)
    mkdir -p "$(dirname "$prefix")"

    timeout 240 "$BUILD/$lib/Vtb" "${plusargs[@]}" "${options[@]}" > "$prefix.log" 2>&1
    local status=$?
    local reason=""
    if [ $status -eq 124 ]; then
        reason="simulation timed out after 240 s"
    elif [ $status -ne 0 ]; then
        reason="simulator exit $status: $(grep -m1 -E '%Error|TB-ERROR|Assertion' "$prefix.log")"
    elif grep -q '%Error' "$prefix.log"; then
        reason="$(grep -m1 '%Error' "$prefix.log")"
    elif ! grep -q '^TB-RESULT PASS' "$prefix.log"; then
        reason="testbench checks: $(grep -E '^TB-(ERROR|CHECK|RESULT)' "$prefix.log" | head -n 4 | tr '\n' ' ')"
    elif ! python3 tb/coproc/compare_ops.py "$expect" "$prefix.observed" "$prefix.trace" \
            > "$prefix.compare" 2>&1; then
        reason="output differs from the model: $(head -n 3 "$prefix.compare" | tr '\n' ' ')"
    elif [ "$CYCLE_COMPARE" = 1 ] && ! "$MODEL" cycle "$prefix.ports" -o "$prefix.cycle" \
            > "$prefix.cycle.log" 2>&1; then
        reason="hvc_model cycle rejects the port log: $(head -n 2 "$prefix.cycle.log" | tr '\n' ' ')"
    elif [ "$CYCLE_COMPARE" = 1 ] && ! python3 tb/coproc/compare_cycle.py "$prefix.cycle" "$prefix.ports" \
            "$prefix.observed" > "$prefix.compare" 2>&1; then
        reason="timing differs from hvc_model cycle: $(head -n 3 "$prefix.compare" | tr '\n' ' ')"
    else
        while read -r required; do
            [ -z "$required" ] && continue
            if [ "$CYCLE_COMPARE" != 1 ] && [[ $required =~ $SLOT_EVENTS ]]; then
                unchecked+=("$required")
            elif ! grep -qE "^TB-COVER $required [1-9]" "$prefix.log"; then
                reason="coverage '$required' not reached"
                break
            fi
        done < <(sed -n 's/^# tb-require //p' "$ops")
        while read -r counter; do
            [ -z "$counter" ] && continue
            if ! grep -qE "^TB-INFO counter $counter [1-9]" "$prefix.log"; then
                reason="COPROC counter '$counter' stayed 0"
                break
            fi
        done < <(sed -n 's/^# tb-require-counter //p' "$ops")
    fi

    local elapsed=$((SECONDS - started))
    if [ -z "$reason" ]; then
        echo "PASS $lib/$name (${elapsed} s, $(grep -m1 '^TB-INFO cycles' "$prefix.log" | cut -d' ' -f3) cycles)" > "$result"
        for required in "${unchecked[@]}"; do
            echo "     not checked: '$required' needs slot_grant and slot_empty" >> "$result"
        done
    else
        {
            echo "FAIL $lib/$name: $reason"
            echo "     log $prefix.log"
            [ -s "$prefix.compare" ] && sed -n '1,40p' "$prefix.compare" | sed 's/^/     /'
            grep -E '^TB-ERROR' "$prefix.log" | head -n 5 | cut -c1-400 | sed 's/^/     /'
        } > "$result"
    fi
}

if [ "${1:-}" = "--job" ]; then
    shift
    BUILD=$1
    shift
    run_job "$@"
    exit 0
fi

while [ $# -gt 0 ]; do
    case $1 in
        --rtl)    RTL_DIR=$2; shift 2 ;;
        --build)  BUILD=$2; shift 2 ;;
        --define) DEFINES+=("-D$2"); shift 2 ;;
        --jobs)   JOBS=$2; shift 2 ;;
        --libs)   LIBS=$2; shift 2 ;;
        --only)   ONLY=$2; shift 2 ;;
        *)        echo "usage: $0 [--rtl DIR] [--build DIR] [--define NAME]... [--jobs N]" \
                       "[--libs \"fpga asic\"] [--only REGEX]"
                  exit 2 ;;
    esac
done

passed=0
failed=0
skipped=0
pass() { echo "PASS $*"; passed=$((passed + 1)); }
fail() { echo "FAIL $*"; failed=$((failed + 1)); }
skip() { echo "SKIP $*"; skipped=$((skipped + 1)); }
finish() {
    echo "$passed passed, $failed failed$([ "$skipped" -gt 0 ] && echo ", $skipped skipped")"
    [ "$failed" -eq 0 ]
    exit $?
}
started=$SECONDS

# ----------------------------------------------------------------------------
# Tools, model and RTL
# ----------------------------------------------------------------------------

MODEL=${HVC_MODEL:-build/model/hvc_model}
for tool in verilator python3 timeout; do
    command -v $tool > /dev/null || { fail "setup ($tool missing)"; finish; }
done
[ -x "$MODEL" ] || { fail "setup ($MODEL missing, run make refmodel)"; finish; }
[ -f "$RTL_DIR/hvc_coproc.sv" ] || { fail "setup ($RTL_DIR/hvc_coproc.sv missing)"; finish; }

# Only the revised coprocessor has the slot observation ports. Without them
# the port log has no grant or empty lines, so hvc_model cycle cannot judge it.
if grep -qE '\bslot_grant\b' "$RTL_DIR/hvc_coproc.sv"; then
    CYCLE_COMPARE=1
    DEFINES+=(-DHVC_REVISED_COPROC)
    echo "$RTL_DIR/hvc_coproc.sv has slot_grant: revised rules, port logs compared with $MODEL cycle"
else
    CYCLE_COMPARE=0
    echo "$RTL_DIR/hvc_coproc.sv has no slot_grant: previous bank geometry, port logs written but not compared"
fi
export CYCLE_COMPARE MODEL

mkdir -p "$BUILD/expect" "$BUILD/results" "$BUILD/stress"
rm -f "$BUILD"/results/*.result

# Packages compile first.
RTL_FILES=($(ls "$RTL_DIR"/*_pkg.sv 2> /dev/null) $(ls "$RTL_DIR"/*.sv | grep -v '_pkg\.sv$'))

# ----------------------------------------------------------------------------
# Builds, one per cell library, side by side
# ----------------------------------------------------------------------------

build_lib() {
    local lib=$1
    local dir="$BUILD/$lib"
    local sources=(rtl/cells/$lib/*.sv "${RTL_FILES[@]}" tb/coproc/tb_hvc_coproc.sv)
    local stamp
    stamp=$( (echo "${DEFINES[*]}"; cat "${sources[@]}") | sha1sum | cut -d' ' -f1)
    mkdir -p "$dir"
    if [ -x "$dir/Vtb" ] && [ "$(cat "$dir/stamp" 2> /dev/null)" = "$stamp" ]; then
        return 0
    fi
    rm -f "$dir/Vtb" "$dir/stamp"
    verilator --binary --timing -j "$BUILD_THREADS" -Wno-fatal -Wno-TIMESCALEMOD --top-module tb_hvc_coproc \
        "${DEFINES[@]}" -Mdir "$dir/obj" -o ../Vtb "${sources[@]}" > "$dir/build.log" 2>&1 \
        && [ -x "$dir/Vtb" ] && echo "$stamp" > "$dir/stamp"
}

# The builds run side by side and share the job count.
BUILD_THREADS=$(( JOBS / 2 > 0 ? JOBS / 2 : 1 ))
declare -A build_pid
for lib in $LIBS; do
    build_lib $lib &
    build_pid[$lib]=$!
done
BUILT_LIBS=""
for lib in $LIBS; do
    if wait "${build_pid[$lib]}"; then
        pass "build/$lib ($(verilator --version | cut -d' ' -f1-2), $((SECONDS - started)) s)"
        BUILT_LIBS="$BUILT_LIBS $lib"
    else
        fail "build/$lib (see $BUILD/$lib/build.log)"
        grep -m5 '%Error' "$BUILD/$lib/build.log" | sed 's/^/     /'
    fi
done

# ----------------------------------------------------------------------------
# Cases: known-answer files, timing cases and generated stress files
# ----------------------------------------------------------------------------

STRESS_SEEDS=(
    "1 --packets 8"
    "2 --packets 8"
    "3 --packets 8 --hammer 60"
    "4 --packets 16 --inject 12"
    "5 --packets 8"
    "6 --packets 12 --hammer 30"
)
STRESS_OPTIONS=(
    ""
    "+barrel=1"
    "+enable_percent=100 +gap_percent=0 +spacing_percent=0 +access_percent=0"
    "+enable_percent=40 +gap_percent=6"
    "+barrel=1 +enable_percent=90 +gap_percent=1 +verilator+rand+reset+2 +verilator+seed+5"
    "+enable_percent=100 +gap_percent=0 +spacing_percent=0"
)
for index in "${!STRESS_SEEDS[@]}"; do
    set -- ${STRESS_SEEDS[$index]}
    seed=$1
    shift
    python3 tb/coproc/gen_stress.py --seed "$seed" "$@" -o "$BUILD/stress/stress_$seed.ops"
done

JOBLIST="$BUILD/jobs.txt"
: > "$JOBLIST"
CASES=()
declare -A CASE_PREFIX CASE_EXPECT

add_case() {
    local name=$1 ops=$2
    shift 2
    [ -n "$ONLY" ] && ! [[ $name =~ $ONLY ]] && return
    local base=${name//\//.}
    local expect="$BUILD/expect/$base.expect"
    local tbops="$BUILD/expect/$base.tbops"
    if ! "$MODEL" ops "$ops" -o "$expect" > "$BUILD/expect/$base.model.log" 2>&1; then
        fail "$name (model rejected $ops: $(head -n 1 "$BUILD/expect/$base.model.log"))"
        return
    fi
    if ! python3 tb/coproc/ops_to_tb.py "$ops" "$tbops" > "$BUILD/expect/$base.convert.log" 2>&1; then
        fail "$name ($(head -n 1 "$BUILD/expect/$base.convert.log"))"
        return
    fi
    local seed=$(( $(echo -n "$name" | cksum | cut -d' ' -f1) % 9973 + 1 ))
    local runs=()
    mapfile -t runs < <(sed -n 's/^# tb-run *//p' "$ops")
    [ ${#runs[@]} -eq 0 ] && runs=("$*")
    local variant=0
    for options in "${runs[@]}"; do
        local run_name=$name
        [ ${#runs[@]} -gt 1 ] && run_name="$name.$variant"
        for lib in $BUILT_LIBS; do
            # xargs -L joins a line that ends in a blank to the next one.
            echo "$lib $run_name $ops $((seed + variant)) $expect $tbops $options" | sed 's/ *$//' >> "$JOBLIST"
            CASES+=("$lib.${run_name//\//.}")
            CASE_PREFIX["$lib.${run_name//\//.}"]="$BUILD/$lib/cases/$run_name"
            CASE_EXPECT["$lib.${run_name//\//.}"]=$expect
        done
        variant=$((variant + 1))
    done
}

check_reject() {
    local name=$1 ops=$2 golden=$3
    [ -n "$ONLY" ] && ! [[ $name =~ $ONLY ]] && return
    local line
    line=$(sed -n 's/^error //p' "$golden")
    local model_log="$BUILD/expect/${name//\//.}.model.log"
    if "$MODEL" ops "$ops" -o /dev/null > "$model_log" 2>&1; then
        fail "$name (the model accepted a file it must reject)"
    elif ! python3 tb/coproc/ops_to_tb.py "$ops" /dev/null > "$model_log.convert" 2>&1; then
        if grep -q "$(basename "$ops"):$line:" "$model_log.convert"; then
            pass "$name (model and converter reject line $line)"
        else
            fail "$name (converter message does not name line $line: $(cat "$model_log.convert"))"
        fi
    else
        fail "$name (the converter accepted a file it must reject)"
    fi
}

for ops in tests/cases/coproc/*.ops; do
    name="coproc/$(basename "$ops" .ops)"
    if [ -f "${ops%.ops}.error.golden" ]; then
        check_reject "$name" "$ops" "${ops%.ops}.error.golden"
    else
        add_case "$name" "$ops"
    fi
done
for ops in tests/cases/coproc_tb/*.ops; do
    [ -e "$ops" ] && add_case "coproc_tb/$(basename "$ops" .ops)" "$ops"
done
for index in "${!STRESS_SEEDS[@]}"; do
    set -- ${STRESS_SEEDS[$index]}
    add_case "stress/seed_$1" "$BUILD/stress/stress_$1.ops" ${STRESS_OPTIONS[$index]}
done

# ----------------------------------------------------------------------------
# Simulations, up to JOBS at once
# ----------------------------------------------------------------------------

if [ -s "$JOBLIST" ]; then
    xargs -P "$JOBS" -L 1 bash tb/coproc/run_coproc.sh --job "$BUILD" < "$JOBLIST"
fi
for entry in "${CASES[@]}"; do
    result="$BUILD/results/$entry.result"
    if [ ! -f "$result" ]; then
        fail "$entry (no result written)"
    elif head -n 1 "$result" | grep -q '^PASS'; then
        echo "$(cat "$result")"
        passed=$((passed + 1))
    else
        cat "$result"
        failed=$((failed + 1))
    fi
done

# ----------------------------------------------------------------------------
# Negative control: the comparison must reject a wrong expected file
# ----------------------------------------------------------------------------

control_case=""
for entry in "${CASES[@]}"; do
    if head -n 1 "$BUILD/results/$entry.result" 2> /dev/null | grep -q '^PASS'; then
        control_case=$entry
        break
    fi
done
if [ -n "$control_case" ]; then
    observed="${CASE_PREFIX[$control_case]}.observed"
    expect=${CASE_EXPECT[$control_case]}
    wrong="$BUILD/expect/negative_control.expect"
    # One hex digit of the first response or release line, then one counter.
    awk '!done && /^(response|release)/ { last = substr($0, length($0)); sub(/.$/, last == "0" ? "1" : "0"); done = 1 } { print }' \
        "$expect" > "$wrong"
    if python3 tb/coproc/compare_ops.py "$wrong" "$observed" > /dev/null 2>&1; then
        fail "negative_control/changed_line (compare accepted a changed line of $expect)"
    else
        pass "negative_control/changed_line (compare rejects a changed line of $expect)"
    fi
    awk '/^counter coproc.requests/ { $3 = $3 + 1 } { print }' "$expect" > "$wrong"
    if python3 tb/coproc/compare_ops.py "$wrong" "$observed" > /dev/null 2>&1; then
        fail "negative_control/changed_counter (compare accepted a changed counter)"
    else
        pass "negative_control/changed_counter (compare rejects a changed counter)"
    fi
else
    fail "negative_control (no passing case to compare against)"
fi

# ----------------------------------------------------------------------------
# Negative controls of the cycle comparison: an edited port log or counter
# ----------------------------------------------------------------------------

if [ "$CYCLE_COMPARE" != 1 ]; then
    skip "negative_control/cycle (no slot_grant in $RTL_DIR, so no port log is compared)"
elif [ -n "$control_case" ]; then
    prefix=${CASE_PREFIX[$control_case]}
    wrong="$BUILD/expect/negative_control"
    # The first taken loader or rewriter word of the log, logged as not taken
    awk '!done && $2 ~ /^(load|read)$/ && $6 == 1 { $6 = 0; done = 1 } { print }' \
        "$prefix.ports" > "$wrong.ports"
    if "$MODEL" cycle "$wrong.ports" -o "$wrong.cycle" > "$wrong.cycle.log" 2>&1; then
        fail "negative_control/port_log (hvc_model cycle accepted a changed TAKEN in $prefix.ports)"
    else
        pass "negative_control/port_log (hvc_model cycle rejects a changed TAKEN: $(head -n 1 "$wrong.cycle.log"))"
    fi
    awk '/^counter coproc.bank_conflicts/ { $3 = $3 + 1 } { print }' "$prefix.cycle" > "$wrong.cycle"
    if python3 tb/coproc/compare_cycle.py "$wrong.cycle" "$prefix.ports" "$prefix.observed" > /dev/null 2>&1; then
        fail "negative_control/cycle_counter (compare accepted a changed COPROC_BANK_CONFLICTS)"
    else
        pass "negative_control/cycle_counter (compare rejects a changed COPROC_BANK_CONFLICTS)"
    fi
    awk '!done && $2 == "release" { $5 = $5 + 1; done = 1 } { print }' "$prefix.ports" > "$wrong.ports"
    if python3 tb/coproc/compare_cycle.py "$prefix.cycle" "$wrong.ports" "$prefix.observed" > /dev/null 2>&1; then
        fail "negative_control/release_statistics (compare accepted a changed release line)"
    else
        pass "negative_control/release_statistics (compare rejects a changed release line)"
    fi
fi

echo "wall time $((SECONDS - started)) s"
finish

#!/usr/bin/env bash
# ============================================================================
# run_top.sh
# Build the top-level testbench and run its cases
# ============================================================================
# Usage: tb/run_top.sh [--rate] [--standin DIR] [--case NAME]... [--jobs N]
#                      [--counters REGEX] [--plusargs ARGS] [--work DIR] [--no-build]
#                      [--coverage DIR]
set -u
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

WORK=build/tb
JOBS=8
RATE=0
BUILD=1
STANDIN=""
COUNTERS=""
PLUSARGS=""
COVERAGE=""
CASES=()
while [ $# -gt 0 ]; do
    case "$1" in
        --rate)     RATE=1 ;;
        --standin)  STANDIN="$2"; shift ;;
        --case)     CASES+=("$2"); shift ;;
        --jobs)     JOBS="$2"; shift ;;
        --counters) COUNTERS="$2"; shift ;;
        --plusargs) PLUSARGS="$2"; shift ;;
        --work)     WORK="$2"; shift ;;
        --no-build) BUILD=0 ;;
        --coverage) COVERAGE="$2"; shift ;;
        *) echo "run_top.sh: unknown option $1"; echo "0 passed, 1 failed"; exit 1 ;;
    esac
    shift
done

fail_all() {
    echo "FAIL $1"
    echo "0 passed, 1 failed"
    exit 1
}

mkdir -p "$WORK"

# ----------------------------------------------------------------------------
# Reference model and firmware images
# ----------------------------------------------------------------------------

[ -x build/model/hvc_model ] || fail_all "reference model build/model/hvc_model is missing (make refmodel)"
[ -e build/firmware/reference.imem.hex ] || fail_all "firmware images are missing (make firmware)"

# Test programs under tests/cases/top join the reference images in one folder.
FIRMWARE="$WORK/firmware"
mkdir -p "$FIRMWARE"
for image in build/firmware/*.hex; do
    ln -sf "$(realpath "$image")" "$FIRMWARE/$(basename "$image")"
done
for source in tests/cases/top/*.S; do
    [ -e "$source" ] || continue
    name=$(basename "$source" .S)
    riscv64-unknown-elf-as -march=rv32i -mabi=ilp32 -I firmware -o "$FIRMWARE/$name.o" "$source" \
        && riscv64-unknown-elf-ld -m elf32lriscv -Ttext=0x0 -Tdata=0x10000 -e _start --no-relax \
               -o "$FIRMWARE/$name.elf" "$FIRMWARE/$name.o" \
        && python3 firmware/make_image.py "$FIRMWARE/$name.elf" "$FIRMWARE/$name" \
        || fail_all "test program $source does not build"
done

# ----------------------------------------------------------------------------
# Verilator build
# ----------------------------------------------------------------------------

if [ -n "$STANDIN" ]; then
    RTL=("$STANDIN"/*.sv rtl/top/hvc_pll.sv)
    BINARY_DIR="$WORK/standin_obj"
elif [ -e flow/rtl_fpga.f ]; then
    mapfile -t RTL < <(sed -e 's/#.*//' -e '/^[[:space:]]*$/d' flow/rtl_fpga.f)
    BINARY_DIR="$WORK/obj"
else
    RTL=(rtl/cells/fpga/*.sv rtl/*/*.sv)
    BINARY_DIR="$WORK/obj"
fi
[ -e rtl/top/hvc_top.sv ] || [ -n "$STANDIN" ] || fail_all "rtl/top/hvc_top.sv does not exist yet"

TB=(tb/models/*.sv tb/top/*.sv)

# The port log and the turn count refer to the coprocessor and engines inside
# the RTL, which a stand-in top does not have, and the log's grant lines need
# the revised coprocessor's observation ports.
DEFINES=()
if [ -z "$STANDIN" ]; then
    DEFINES+=(-DHVC_PORT_LOG -DHVC_TURN_COUNT)
    grep -qE '\bslot_grant\b' rtl/coproc/hvc_coproc.sv 2> /dev/null && DEFINES+=(-DHVC_REVISED_COPROC)
fi

# A line-coverage build has its own folder and writes one data file per case.
COVERAGE_FLAGS=()
if [ -n "$COVERAGE" ]; then
    BINARY_DIR="${BINARY_DIR}_coverage"
    COVERAGE_FLAGS=(--coverage-line)
    mkdir -p "$COVERAGE"
fi
if [ "$BUILD" -eq 1 ] || [ ! -x "$BINARY_DIR/tb_hvc_top" ]; then
    echo "building tb_hvc_top with ${#RTL[@]} RTL files into $BINARY_DIR"
    build_started=$(date +%s)
    if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$JOBS" \
            --timescale 1ns/1ps --top-module tb_hvc_top -O2 "${COVERAGE_FLAGS[@]}" "${DEFINES[@]}" \
            -Mdir "$BINARY_DIR" -o tb_hvc_top "${RTL[@]}" "${TB[@]}" > "$WORK/build.log" 2>&1; then
        grep -E "%Error" "$WORK/build.log" | head -n 20
        fail_all "Verilator build (see $WORK/build.log)"
    fi
    echo "${DEFINES[*]}" > "$BINARY_DIR/defines"
    echo "build took $(( $(date +%s) - build_started )) s"
fi

# A binary built elsewhere, such as the netlist testbench, has no port log.
BUILT_DEFINES=$(cat "$BINARY_DIR/defines" 2> /dev/null)
if [[ " $BUILT_DEFINES " == *" -DHVC_REVISED_COPROC "* ]]; then
    echo "port logs compared with build/model/hvc_model cycle (revised coprocessor)"
elif [[ " $BUILT_DEFINES " == *" -DHVC_PORT_LOG "* ]]; then
    echo "port logs written but not compared: rtl/coproc/hvc_coproc.sv has no slot_grant, so trace cases fail for want of grant lines"
else
    echo "no port log: $BINARY_DIR/tb_hvc_top was built without HVC_PORT_LOG, trace timestamps not checked"
fi

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

STIMS=()
if [ ${#CASES[@]} -gt 0 ]; then
    for name in "${CASES[@]}"; do
        if [ -e "$name" ]; then STIMS+=("$name"); else STIMS+=("tests/cases/top/$name.stim"); fi
    done
elif [ "$RATE" -eq 1 ]; then
    STIMS=(tests/cases/top/rate_*.stim)
else
    for stim in tests/cases/top/*.stim; do
        case "$(basename "$stim")" in rate_*) continue ;; esac
        STIMS+=("$stim")
    done
fi
[ -e "${STIMS[0]}" ] || fail_all "no stimulus files found"

RUN=(python3 tb/scripts/run_cases.py --binary "$BINARY_DIR/tb_hvc_top" --firmware-dir "$FIRMWARE"
     --work "$WORK" --jobs "$JOBS")
[ -n "$COUNTERS" ] && RUN+=(--counters "$COUNTERS")
[ "$RATE" -eq 1 ] && PLUSARGS="$PLUSARGS +turns"
[ -n "$PLUSARGS" ] && RUN+=(--plusargs "$PLUSARGS")
[ -n "$COVERAGE" ] && RUN+=(--coverage-dir "$COVERAGE")
[[ " $BUILT_DEFINES " == *" -DHVC_PORT_LOG "* ]] && RUN+=(--port-log)
[[ " $BUILT_DEFINES " == *" -DHVC_REVISED_COPROC "* ]] && RUN+=(--cycle-compare)
[ "$RATE" -eq 1 ] && RUN+=(--timeout 7200)
"${RUN[@]}" "${STIMS[@]}"
status=$?

# A rate case below its line rate fails the run unless its rate is only
# measured (rate_report.py).
if [ "$RATE" -eq 1 ]; then
    for stim in "${STIMS[@]}"; do
        python3 tb/scripts/rate_report.py "$WORK/logs/$(basename "$stim" .stim).log" "$stim" || status=1
    done
fi
exit $status

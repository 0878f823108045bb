#!/usr/bin/env bash
# ============================================================================
# run_fabric.sh
# Register fabric through resets with both cell libraries
# ============================================================================
# Usage: tb/fabric/run_fabric.sh [--jobs N] [--work DIR]
set -u
cd "$(dirname "$0")/../.."
export TMPDIR=/tmp

WORK=build/fabric_tb
JOBS=2
. tb/scripts/suite.sh "$@" 2> /dev/null || { echo "FAIL tb/scripts/suite.sh missing"; echo "0 passed, 1 failed"; exit 1; }

need iverilog vvp timeout

TESTBENCH=tb/fabric/tb_register_fabric.sv
FABRIC=rtl/top/hvc_register_fabric.sv
for file in "$TESTBENCH" "$FABRIC" flow/rtl_asic.f flow/rtl_fpga.f; do
    [ -e "$file" ] || { fail "$file missing"; finish; }
done

# The divider, clock gate and synchronizer of each cell library, as its file list names them
cells() {
    local list=$1 library=$2 cell file
    for cell in hvc_slow_divider hvc_clock_gate hvc_sync; do
        file=$(sed -e 's/#.*//' -e '/^[[:space:]]*$/d' "$list" | grep -x "rtl/cells/$library/$cell.sv")
        [ -n "$file" ] && [ -e "$file" ] || return 1
        echo "$file"
    done
}
ASIC_CELLS=$(cells flow/rtl_asic.f asic) || { fail "flow/rtl_asic.f does not name the ASIC divider, clock gate and synchronizer"; finish; }
FPGA_CELLS=$(cells flow/rtl_fpga.f fpga) || { fail "flow/rtl_fpga.f does not name the FPGA divider, clock gate and synchronizer"; finish; }
mapfile -t ASIC_CELLS <<< "$ASIC_CELLS"
mapfile -t FPGA_CELLS <<< "$FPGA_CELLS"

# Faults planted in copies of the fabric, run with the FPGA cells: name, a
# sed substitution that must change exactly one line, and the check that
# must fail on it
PLANTS=(
    "seen_low_kept@s/if (reset) *request_seen_low <= 1'b0;/if (1'b0) request_seen_low <= 1'b0;/@request raised before the core reset is not executed"
    "read_data_kept@/if (reset) begin/,/end else if/s/bus_read_data   <= '0;/bus_read_data   <= bus_read_data;/@outputs known and idle after a core reset"
)

rm -rf "$WORK"
mkdir -p "$WORK"

# ----------------------------------------------------------------------------
# Build and run steps
# ----------------------------------------------------------------------------

# icarus_run NAME FILE...
icarus_run() {
    local name=$1
    shift
    local log="$WORK/$name.log"
    if ! iverilog -g2012 -s tb_register_fabric -o "$WORK/$name.vvp" "$@" "$TESTBENCH" \
            > "$WORK/$name.build.log" 2>&1; then
        echo "build failed, see $WORK/$name.build.log" > "$log"
        return
    fi
    timeout 120 vvp -n "$WORK/$name.vvp" > "$log" 2>&1
    echo "exit $?" >> "$log"
}

plant_run() {
    local name=$1 expression=$2
    local tree="$WORK/plant_$name"
    mkdir -p "$tree"
    cp "$FABRIC" "$tree/"
    sed -i "$expression" "$tree/$(basename "$FABRIC")"
    local changed
    changed=$(diff "$FABRIC" "$tree/$(basename "$FABRIC")" | grep -c '^[<>]')
    if [ "$changed" -ne 2 ]; then
        echo "plant did not change exactly one line" > "$WORK/plant_$name.log"
        return
    fi
    icarus_run "plant_$name" "${FPGA_CELLS[@]}" "$tree/$(basename "$FABRIC")"
}

echo "$(iverilog -V 2>&1 | head -n 1)"

started=$(date +%s)
start_job icarus_run asic "${ASIC_CELLS[@]}" "$FABRIC"
start_job icarus_run fpga "${FPGA_CELLS[@]}" "$FABRIC"
for plant in "${PLANTS[@]}"; do
    IFS='@' read -r name expression check <<< "$plant"
    start_job plant_run "$name" "$expression"
done
wait
echo "runs took $(( $(date +%s) - started )) s"

# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------

REQUIRED=(
    "outputs known and idle after the power-on reset"
    "write in the first cycle after the power-on reset is served once"
    "accesses after the power-on reset"
    "outputs known and idle after a core reset with a request held"
    "request raised before the core reset is not executed"
    "access after the request raised before the core reset is served"
    "outputs known and idle after a core reset with a request raised in it"
    "request raised during the core reset is not executed"
    "access after the request raised during the core reset is served"
    "outputs known and idle after a core reset"
    "read in the first cycle after a core reset is served once"
    "held requests never reached their unit"
)

source tb/scripts/verdict.sh

verdict "ASIC cells" "$WORK/asic.log"
verdict "FPGA cells" "$WORK/fpga.log"

for plant in "${PLANTS[@]}"; do
    IFS='@' read -r name expression check <<< "$plant"
    caught "planted fault $name" "$WORK/plant_$name.log" "$check"
done

finish

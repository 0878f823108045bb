#!/usr/bin/env bash
# ============================================================================
# test_crossing_report.sh
# Crossing report run on small netlists and routed reports
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
report="$root/scripts/crossing_report.py"
cases="$root/tests/cases/crossing"
work="$root/build/crossing"
mkdir -p "$work"

passed=0
failed=0
. "$root/scripts/report_case.sh" || { echo "FAIL scripts/report_case.sh missing"; echo "0 passed, 1 failed"; exit 1; }


# ----------------------------------------------------------------------------
# Netlists of the small design
# ----------------------------------------------------------------------------

# Each variant of tests/cases/crossing/design.sv plants one fault through a
# macro. A variant that does not synthesize fails every case that reads it.
synthesize() {
    local name=$1 define=$2
    rm -f "$work/$name.json"
    TMPDIR=/tmp yosys -q -l "$work/$name.log" -p "read_slang $(yosys-config --datdir)/ecp5/cells_bb.v \
        $root/rtl/cells/fpga/hvc_sync.sv $root/rtl/port/hvc_port_handshake.sv \
        $root/rtl/port/hvc_port_rx_reset.sv $cases/design.sv $define \
        --top hvc_top --blackboxed-module EHXPLLL; synth_ecp5 -top hvc_top -json $work/$name.json" \
        > /dev/null 2>&1 || echo "synthesis of $name failed, see $work/$name.log"
}

synthesize clean ""
synthesize gate_tree "-D GATE_TREE"
synthesize stray "-D STRAY"
synthesize publish "-D PUBLISH_FAULT"
synthesize oscillator "-D OSCILLATOR_CLOCK"

# Copies of the plan with one row renamed, one row's clocks changed and one
# bound changed
sed -e 's/^   \* - Attention$/   * - Attention level/' "$root/doc/clocks_resets.rst" > "$work/plan_renamed.rst"
sed -e '/^   \* - Attention$/,/^   \* - /s/- clk_core, clk_usb$/- clk_mem, clk_usb/' \
    "$root/doc/clocks_resets.rst" > "$work/plan_clocks.rst"
sed -e '/^   \* - Record FIFO$/,/^   \* - /s/10 ns delay and skew/20 ns delay and skew/' \
    "$root/doc/clocks_resets.rst" > "$work/plan_bound.rst"

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

# Each case gives the exit status and a line that its output must hold.
check() {
    local name=$1 expected_status=$2 expected_line=$3
    shift 3
    report_case "$name" "$expected_status" "$expected_line" python3 "$report" "$@"
}

check netlist_clean 0 "4 passed, 0 failed" --netlist "$work/clean.json"

check netlist_gate_tree 1 "FAIL logic before the synchronizer host_bridge.attention_sync.metastable" \
    --netlist "$work/gate_tree.json"

check netlist_unmatched 1 "FAIL unmatched host_bridge.stray_seen" --netlist "$work/stray.json"

# The clock-loss hold clears the receive domain asynchronously from clk_core,
# so the publish flop can change just ahead of an RXC edge under the Gray
# pointer, which that reset does not clear.
check netlist_publish 1 "(LSR) <- ethernet[0].mac." --netlist "$work/publish.json"

check netlist_oscillator 1 "has no clock of the plan (pin clk25)" --netlist "$work/oscillator.json"

check plan_renamed 1 "plan: row 'Attention' of the script is not in the plan" \
    --netlist "$work/clean.json" --plan "$work/plan_renamed.rst"

check plan_clocks 1 "FAIL matches Attention but runs from clk_core to clk_usb" \
    --netlist "$work/clean.json" --plan "$work/plan_clocks.rst"

check netlist_absent 1 "crossings: cannot run: FileNotFoundError" --netlist "$work/absent.json"

check routed_pass 0 "6 passed, 0 failed" "$cases/routed_pass.json" --netlist "$work/clean.json"

# 10.412 ns against the clk_mem period of 10 ns
check routed_held_over 1 "FAIL over bound  sdram.<rtl/port/hvc_port_handshake.sv:" \
    "$cases/routed_held_over.json" --netlist "$work/clean.json"

# 8.146 ns against the receive clock period of 8 ns
check routed_gray_over 1 "FAIL over bound  ethernet[0].mac.rx_fifo.write_pointer_sync.metastable" \
    "$cases/routed_gray_over.json" --netlist "$work/clean.json"

check routed_missing 1 "FAIL no routed delay for 1 of 4" "$cases/routed_missing.json" --netlist "$work/clean.json"

check routed_no_timings 1 "timings: the report has no detailed_net_timings" \
    "$cases/routed_no_timings.json" --netlist "$work/clean.json"

# The clean netlist placed and routed without constraints, so that the cell
# and port names of a real nextpnr report are read
rm -f "$work/clean_report.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json "$work/clean.json" --timing-allow-fail -q \
    --report "$work/clean_report.json" --detailed-timing-report --log "$work/clean_pnr.log" > /dev/null 2>&1 \
    || echo "nextpnr on the clean netlist failed, see $work/clean_pnr.log"
check routed_nextpnr 0 "6 passed, 0 failed" "$work/clean_report.json" --netlist "$work/clean.json"

check routed_plan_bound 1 "the rule gives 10.00 ns for clk_core to clk_mem" \
    "$cases/routed_pass.json" --netlist "$work/clean.json" --plan "$work/plan_bound.rst"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

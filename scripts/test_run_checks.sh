#!/usr/bin/env bash
# ============================================================================
# test_run_checks.sh
# Known-miss handling of run_checks.py and ci_pack.sh
# ============================================================================
set -u
cd "$(dirname "$0")/.."
root=$(pwd)
cases=$root/tests/cases/run_checks
work=$root/build/test_run_checks
passed=0
failed=0

# Scratch tree with the real scripts and list, and stand-ins for the tools
rm -rf "$work"
mkdir -p "$work/tree/scripts" "$work/tree/tests" "$work/bin"
cp scripts/run_checks.py scripts/ci_pack.sh "$work/tree/scripts/"
cp tests/known_failures.txt "$work/tree/tests/"
for report in utilization unit_use timing_report hold_report crossing_report; do
    cp "$cases/report.py" "$work/tree/scripts/$report.py"
done
cp "$cases/make" "$work/bin/make"
chmod +x "$work/bin/make"

# check NAME STATUS LAST_LINE SUITE COMMAND...
check() {
    local name=$1 want_status=$2 want_last=$3; shift 3
    local output status last
    output=$(cd "$work/tree" && python3 scripts/run_checks.py --one "$@" 2>&1)
    status=$?
    last=$(printf '%s\n' "$output" | tail -n 1)
    printf '%s\n' "$output" > "$work/$name.log"
    if [ "$status" -eq "$want_status" ] && [[ "$last" == "$want_last"* ]]; then
        echo "PASS $name"; passed=$((passed + 1))
    else
        echo "FAIL $name: exit $status, last line '$last', expected exit $want_status and '$want_last' ($work/$name.log)"
        failed=$((failed + 1))
    fi
}

fake=(env PATH="$work/bin:$PATH" PNR_SECONDS=2)
replay() { echo "cat $cases/$1; exit $2"; }

# Pack suite through ci_pack.sh
check pack_timeout         0 "pack: 3 passed, 0 failed, 5 known"  pack "${fake[@]}" FAKE_PNR=hang bash scripts/ci_pack.sh
check pack_nextpnr_error   1 "pack: 3 passed, 5 failed, 0 known"  pack "${fake[@]}" FAKE_PNR=error bash scripts/ci_pack.sh
check pack_synth_error     1 "pack: 0 passed, 8 failed, 0 known"  pack "${fake[@]}" FAKE_FAIL=synth bash scripts/ci_pack.sh
check pack_hold_negative   1 "pack: 5 passed, 3 failed, 0 known"  pack "${fake[@]}" FAKE_FAIL=hold_report bash scripts/ci_pack.sh
check pack_crossing_bound  1 "pack: 6 passed, 2 failed, 0 known"  pack "${fake[@]}" FAKE_FAIL=crossing_report bash scripts/ci_pack.sh
check pack_bitstream_error 1 "pack: 7 passed, 1 failed, 0 known"  pack "${fake[@]}" FAKE_FAIL=pack bash scripts/ci_pack.sh
check pack_all_pass        0 "pack: 8 passed, 0 failed, 0 known  listed as known but passed" pack "${fake[@]}" bash scripts/ci_pack.sh

# Recorded logs
check pack_old_format      1 "pack: 3 passed, 5 failed, 0 known"  pack sh -c "$(replay pack_old.log 1)"
check pack_crash_bare      1 "pack: 0 passed, 1 failed, 0 known  no summary line" pack sh -c "$(replay pack_crash_bare.log 137)"
check pack_crash_inner     1 "pack: 0 passed, 1 failed, 0 known  no miss excused" pack sh -c "$(replay pack_crash_inner.log 137)"
check mutants_survived     0 "mutants: 8 passed, 0 failed, 1 known" mutants sh -c "$(replay mutants_survived.log 1)"
check mutants_anchor       1 "mutants: 8 passed, 1 failed, 0 known" mutants sh -c "$(replay mutants_anchor.log 1)"
check mutants_crash        1 "mutants: 0 passed, 1 failed, 0 known  no summary line" mutants sh -c "$(replay mutants_crash.log 1)"

# A list line without its outcome stops the run
cp "$cases/known_malformed.txt" "$work/tree/tests/known_failures.txt"
check known_malformed      1 "tests/known_failures.txt:1: expected SUITE CASE OUTCOME: REASON" pack true
cp tests/known_failures.txt "$work/tree/tests/"

# A suite past the time-out of a full run
echo "slow sleep 30" > "$work/suites.txt"
output=$(cd "$work/tree" && python3 scripts/run_checks.py --timeout 2 "$work/suites.txt" 2>&1)
status=$?
if [ "$status" -eq 1 ] && [ "$(printf '%s\n' "$output" | tail -n 1)" = "0 passed, 1 failed" ] \
        && printf '%s\n' "$output" | grep -q "timed out after 2 s"; then
    echo "PASS suite_timeout"; passed=$((passed + 1))
else
    echo "FAIL suite_timeout: exit $status"; printf '%s\n' "$output" | tail -n 5
    failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

# ============================================================================
# report_case.sh
# Exit status and output line verdict for report tests
# ============================================================================
# Sourced by a report test that sets work, passed and failed.

# report_case NAME STATUS LINE COMMAND...: the command must exit with STATUS
# and print LINE. A traceback is never a pass, whatever the status.
report_case() {
    local name=$1 expected_status=$2 expected_line=$3
    shift 3
    local output="$work/$name.out"
    "$@" > "$output" 2>&1
    local status=$?
    if [ "$status" -ne "$expected_status" ]; then
        echo "FAIL $name (exit status $status, expected $expected_status)"; failed=$((failed + 1))
    elif grep -q '^Traceback' "$output"; then
        echo "FAIL $name (report crashed)"; failed=$((failed + 1))
    elif ! grep -qF -- "$expected_line" "$output"; then
        echo "FAIL $name (no line: $expected_line)"; failed=$((failed + 1))
    else
        echo "PASS $name"; passed=$((passed + 1))
    fi
}

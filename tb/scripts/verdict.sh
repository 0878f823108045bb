# ============================================================================
# verdict.sh
# Testbench log verdicts for the run scripts
# ============================================================================
# Sourced by a run script that defines pass, fail and the REQUIRED list of
# check names that every log must report.

# verdict LABEL LOG
verdict() {
    local label=$1 log=$2 line names name
    if ! grep -q '^END ' "$log"; then
        head -n 5 "$log"
        fail "$label: no END line (see $log)"
        return
    fi
    while IFS= read -r line; do
        case "$line" in
            "PASS "*) pass "$label: ${line#PASS }" ;;
            "FAIL "*) fail "$label: ${line#FAIL }" ;;
        esac
    done < "$log"
    names=$(sed -n 's/^\(PASS\|FAIL\) \([^:(]*\).*/\2/p' "$log" | sed 's/ *$//')
    for name in "${REQUIRED[@]}"; do
        grep -qxF "$name" <<< "$names" || fail "$label: no verdict for $name"
    done
}

# caught LABEL LOG CHECK: the run must end with the named check failed
caught() {
    local label=$1 log=$2 check=$3
    if ! grep -q '^END ' "$log"; then
        fail "$label did not run: $(head -n 1 "$log")"
    elif grep -q "^FAIL $check:" "$log"; then
        pass "$label is caught by $check ($(grep -c '^FAIL ' "$log") checks failed)"
    else
        fail "$label is not caught by $check ($(grep -c '^FAIL ' "$log") other checks failed)"
    fi
}

# ============================================================================
# suite.sh
# Options, counts and summary line of the run scripts
# ============================================================================
# Sourced with the script's arguments once WORK and JOBS hold their defaults.

while [ $# -gt 0 ]; do
    case "$1" in
        --jobs) JOBS="$2"; shift ;;
        --work) WORK="$2"; shift ;;
        *) echo "FAIL unknown option $1"; echo "0 passed, 1 failed"; exit 1 ;;
    esac
    shift
done

passed=0
failed=0
pass() { echo "PASS $1"; passed=$((passed + 1)); }
fail() { echo "FAIL $1"; failed=$((failed + 1)); }
finish() { echo "$passed passed, $failed failed"; [ "$failed" -eq 0 ]; exit $?; }

# need TOOL...
need() {
    local tool
    for tool in "$@"; do
        command -v "$tool" > /dev/null || { fail "$tool missing"; finish; }
    done
}

# start_job COMMAND...: at most JOBS in the background
running=0
start_job() {
    if [ "$running" -ge "$JOBS" ]; then
        wait -n
        running=$((running - 1))
    fi
    "$@" &
    running=$((running + 1))
}

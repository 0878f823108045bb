#!/usr/bin/env bash
# ============================================================================
# test_rate_report.sh
# Rate report run on small rate-run logs
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
report="$root/tb/scripts/rate_report.py"
cases="$root/tests/cases/rate_report"
work="$root/build/rate_report"
mkdir -p "$work"

passed=0
failed=0
. "$root/scripts/report_case.sh" || { echo "FAIL scripts/report_case.sh missing"; echo "0 passed, 1 failed"; exit 1; }


# ----------------------------------------------------------------------------
# Stimulus files
# ----------------------------------------------------------------------------

# Only the frame lengths matter to the report, so the frames are zero bytes.
# LENGTHS are wire lengths with the FCS, sent in turn on every port.
stimulus() {
    local name=$1
    shift
    python3 - "$work/$name.stim" "$@" <<'EOF'
import sys
lines = ["firmware reference"]
for length in sys.argv[2:]:
    for port in range(4):
        lines.append(f"frame {port} 12 - {'00' * (int(length) - 4)}")
open(sys.argv[1], "w").write("\n".join(lines) + "\n")
EOF
}

stimulus frames_128 128 128
stimulus frames_64 64 64
stimulus frames_mixed 1518 128 1518

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

# Each case gives its stimulus, the exit status and a line that its output
# must hold.
check() { report_case "$1" "$3" "$4" python3 "$report" "$cases/$1.log" "$work/$2.stim"; }

check met           frames_128   0 "line rate met on every port (target)"
check met           frames_128   0 "0       ten_request      1709   31.50    40   14.00    14    17.50    26   0.00     0      0    27.70       59.2   53.2%"
check short         frames_128   1 "line rate not met on port 2 (target)"
check no_turns      frames_128   1 "incomplete log, missing turns engine 2"
check long_path     frames_128   1 "engine 1: 15 instructions in a packet, above the 14 of the longest path of ten_request"

# 1,200,000 frames/s is 80.6 % of the 64-byte line rate.
check measured      frames_64    0 "line rate not met on port 0, 1, 2, 3 (measured only, frames below 128 bytes)"
check measured      frames_64    0 "64-byte frames: line rate 1,488,095 frames/s per port, 33.6 turns per packet available"
check measured_fail frames_64    1 "the case failed"
check no_verdict    frames_64    1 "incomplete log, missing the verdict"

# The mix of 1518, 128 and 1518 bytes has a line rate of 10^9 / (8 x 1074.7)
# frames/s and 429.9 turns. The end times of three frames span the last two,
# 128 and 1518 bytes, at 10^9 / (8 x 843) = 148,280 frames/s, and port 3 is
# one 8-byte gap slower.
check mixed         frames_mixed 0 "1518-byte frames, mean 1054.7 bytes: line rate 116,315 frames/s per port, 429.9 turns per packet available"
check mixed         frames_mixed 0 "3            3        13.6      147579     148,280        99.5%"
check mixed         frames_mixed 0 "line rate met on every port (target)"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

#!/usr/bin/env python3
# ============================================================================
# run_checks.py
# Run the check suites side by side and total them
# ============================================================================
"""Usage: run_checks.py [--jobs N] [--timeout S] SUITE_FILE
       run_checks.py --one SUITE COMMAND...

Each line of SUITE_FILE is `NAME COMMAND...` (# starts a comment). Every
command must end its output with a line `N passed, N failed`. A suite that
exits non-zero with no failures counted, prints no such line, or runs past the
timeout, counts as one failure. Logs go to build/logs/NAME.log.

tests/known_failures.txt lists failing cases that are known misses, one
`SUITE CASE OUTCOME: REASON` a line. A case's FAIL line is
`FAIL CASE[ DETAIL]: MESSAGE`, and it is a known miss only when MESSAGE is the
listed OUTCOME, alone or followed by a note in parentheses, and the log ends
with a summary line that counts every FAIL line. Any other FAIL of a listed
case is a failure. A listed case that passes is reported so the list can be
corrected.

--one runs a single command as suite SUITE, prints its log and exits 0 only
when it has no failure beyond the listed misses.
"""

import concurrent.futures
import os
import re
import shlex
import subprocess
import sys
import time

SUMMARY = re.compile(r"^(?:\w+: )?(\d+) passed, (\d+) failed(?:, \d+ skipped)?\s*$")
CASE = re.compile(r"^(PASS|FAIL)\s+(\S+?):?(?:\s|$)")
KNOWN_FILE = os.path.join("tests", "known_failures.txt")


def read_known():
    known = {}
    if os.path.isfile(KNOWN_FILE):
        with open(KNOWN_FILE) as handle:
            for number, line in enumerate(handle, 1):
                line = line.split("#", 1)[0].strip()
                if not line:
                    continue
                words = line.split(None, 2)
                outcome = words[2].split(": ", 1)[0].strip() if len(words) == 3 else ""
                if not outcome or ": " not in words[2]:
                    sys.exit(f"{KNOWN_FILE}:{number}: expected SUITE CASE OUTCOME: REASON")
                if words[1] in known.setdefault(words[0], {}):
                    sys.exit(f"{KNOWN_FILE}:{number}: {words[0]} {words[1]} is listed twice")
                known[words[0]][words[1]] = outcome
    return known


def is_listed_miss(line, outcome):
    message = line.split(": ", 1)[1].strip() if ": " in line else ""
    return message == outcome or message.startswith(outcome + " (")


def run_suite(name, command, timeout, known):
    log_path = os.path.join("build", "logs", name + ".log")
    started = time.time()
    with open(log_path, "w") as log:
        try:
            status = subprocess.call(command, shell=True, stdout=log,
                                     stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return name, 0, 1, 0, f"timed out after {timeout} s", time.time() - started
    passed = failed = None
    last = ""
    fail_lines = 0
    misses, unlisted, fixed = set(), set(), set()
    with open(log_path, errors="replace") as log:
        for line in log:
            line = line.strip()
            last = line or last
            match = SUMMARY.match(line)
            if match:
                passed, failed = int(match.group(1)), int(match.group(2))
            case = CASE.match(line)
            fail_lines += bool(case) and case.group(1) == "FAIL"
            if not case or case.group(2) not in known:
                continue
            if case.group(1) == "PASS":
                fixed.add(case.group(2))
            elif is_listed_miss(line, known[case.group(2)]):
                misses.add(case.group(2))
            else:
                unlisted.add(case.group(2))
    elapsed = time.time() - started
    if passed is None:
        return name, 0, 1, 0, f"no summary line (exit {status})", elapsed
    if status != 0 and failed == 0:
        return name, passed, 1, 0, f"exit {status} with no failure counted", elapsed
    notes = []
    # A summary line printed by one of the suite's own tools can stand in for
    # the suite's, so misses are only excused when the log ends with a summary
    # that counts every FAIL line.
    if misses and (not SUMMARY.match(last) or failed != fail_lines):
        notes.append("no miss excused, the log does not end with a summary of its FAIL lines")
        unlisted |= misses
        misses = set()
    failed -= min(failed, len(misses))
    if misses:
        notes.append(f"known misses: {' '.join(sorted(misses))}")
    if unlisted:
        notes.append(f"failed other than listed: {' '.join(sorted(unlisted))}")
    if fixed:
        notes.append(f"listed as known but passed: {' '.join(sorted(fixed))}")
    if failed:
        notes.append("see " + log_path)
    return name, passed, failed, len(misses), "; ".join(notes), elapsed


def run_one(argv):
    if len(argv) < 2:
        sys.exit(__doc__)
    os.makedirs(os.path.join("build", "logs"), exist_ok=True)
    name, passed, failed, misses, note, elapsed = run_suite(
        argv[0], " ".join(shlex.quote(word) for word in argv[1:]), 3600, read_known().get(argv[0], {}))
    with open(os.path.join("build", "logs", name + ".log"), errors="replace") as log:
        sys.stdout.write(log.read())
    print(f"{name}: {passed} passed, {failed} failed, {misses} known  {note}")
    return 1 if failed else 0


def main(argv):
    if argv and argv[0] == "--one":
        return run_one(argv[1:])
    jobs, timeout, args = 4, 3600, list(argv)
    while args and args[0].startswith("--"):
        option = args.pop(0)
        if option == "--jobs":
            jobs = int(args.pop(0))
        elif option == "--timeout":
            timeout = int(args.pop(0))
        else:
            sys.exit(__doc__)
    if len(args) != 1:
        sys.exit(__doc__)
    suites = []
    with open(args[0]) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            words = shlex.split(line)
            if len(words) < 2:
                sys.exit(f"{args[0]}:{number}: expected NAME COMMAND")
            suites.append((words[0], line[len(words[0]):].strip()))
    os.makedirs(os.path.join("build", "logs"), exist_ok=True)

    known = read_known()
    total_passed = total_failed = total_misses = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = [pool.submit(run_suite, name, command, timeout, known.get(name, {}))
                   for name, command in suites]
        for future in futures:
            name, passed, failed, misses, note, elapsed = future.result()
            total_passed += passed
            total_failed += failed
            total_misses += misses
            print(f"{name:16s} {passed:5d} passed {failed:5d} failed {misses:3d} known {elapsed:7.1f} s  {note}",
                  flush=True)
    print(f"known misses (listed in {KNOWN_FILE} and the README): {total_misses}")
    print(f"{total_passed} passed, {total_failed} failed")
    return 1 if total_failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))

#!/usr/bin/env python3
# ============================================================================
# run_cases.py
# Run top-level testbench cases side by side
# ============================================================================
"""Usage: run_cases.py --binary BIN --firmware-dir DIR [--jobs N] [--timeout S]
                     [--counters REGEX] [--plusargs ARGS] [--work DIR]
                     [--coverage-dir DIR] [--port-log [--cycle-compare]] STIM...

For each stimulus file: converts it with top_case.py, runs the simulation and
reads the verdict line (PASS NAME or FAIL NAME: reason) from its log. A case
without a verdict, a failing conversion, a crash or a time-out is a failure.
With --coverage-dir, a coverage build writes DIR/NAME.dat for each case.
Prints one line per case with its wall time and ends with `N passed, N failed`.

With --port-log the binary logs the coprocessor's port events (specification,
section 13.5) to PREFIX.ports, and to PREFIX.resetK.ports after the K-th core
reset of the case. At the end it reads COPROC_REQUESTS, COPROC_SLOTS,
COPROC_BANK_CONFLICTS, COPROC_INTERLOCK_STALLS and COPROC_STARVED into
PREFIX.coproc and, in a trace case, the timing fields and the timestamp of
every record read back into PREFIX.records. A case whose log is missing or has
no end line fails. With --cycle-compare, hvc_model cycle replays every segment,
and any segment that it rejects fails the case. The counters and records are
compared with the model's output for the last segment, which is all that a
case with a core reset can compare, because the reset clears the counters. In
a trace case, trace_timestamps.py then compares every record's timestamp with
the grant of its RELEASE in the log, and a case without records, with a core
reset or with a log that it cannot read fails.
"""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent


def run_case(stim, args):
    name = Path(stim).stem
    work = Path(args.work)
    prefix = work / "cases" / name
    log_path = work / "logs" / (name + ".log")
    started = time.time()

    command = [sys.executable, str(HERE / "top_case.py"), stim, "--out", str(prefix),
               "--model", args.model, "--firmware-dir", args.firmware_dir,
               "--expect", str(work / (name + ".expect"))]
    if args.counters:
        command += ["--counters", args.counters]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        log_path.write_text(result.stdout + result.stderr)
        return name, False, "stimulus conversion failed: " + result.stderr.strip().splitlines()[-1], \
            time.time() - started

    firmware = Path(args.firmware_dir)
    image = (prefix.with_name(name + ".case")).read_text().split("firmware ", 1)[1].split()[0]
    plusargs = [f"+case={prefix}"]
    for kind in ("imem", "dmem"):
        path = firmware / f"{image}.{kind}.hex"
        if not path.exists():
            return name, False, f"missing firmware image {path}", time.time() - started
        plusargs.append(f"+{kind}={path}")
        plusargs += [f"+{kind}{engine}={path}" for engine in range(4)]
    plusargs += args.plusargs.split() if args.plusargs else []
    if args.port_log:
        plusargs.append(f"+ports={prefix}")
        for stale in prefix.parent.glob(prefix.name + ".*ports"):
            stale.unlink()
    if args.coverage_dir:
        plusargs.append(f"+verilator+coverage+file+{Path(args.coverage_dir) / (name + '.dat')}")

    with open(log_path, "w") as log:
        try:
            status = subprocess.call([args.binary] + plusargs, stdout=log, stderr=subprocess.STDOUT,
                                     timeout=args.timeout)
        except subprocess.TimeoutExpired:
            return name, False, f"wall-time limit of {args.timeout} s reached", time.time() - started
    elapsed = time.time() - started

    verdict = None
    for line in log_path.read_text(errors="replace").splitlines():
        match = re.match(r"^(PASS|FAIL) (\S+)(?:: (.*))?$", line)
        if match and match.group(2) == prefix.name:
            verdict = (match.group(1) == "PASS", match.group(3) or "")
    if verdict is None:
        return name, False, f"no verdict in {log_path} (exit {status})", elapsed
    if verdict[0] and status != 0:
        return name, False, f"simulation exit status {status}", elapsed
    if verdict[0] and args.port_log:
        problem = check_port_log(prefix, log_path, args)
        if problem:
            return name, False, problem, time.time() - started
    return name, verdict[0], verdict[1], elapsed


def log_segments(prefix):
    """The port log segments of a case in order, checked for their end lines."""
    segments = [prefix.with_name(prefix.name + ".ports")]
    while True:
        following = prefix.with_name(f"{prefix.name}.reset{len(segments)}.ports")
        if not following.exists():
            return segments
        segments.append(following)


def check_port_log(prefix, log_path, args):
    """Problem with the port log or its comparison with hvc_model cycle, or None."""
    segments = log_segments(prefix)
    for segment in segments:
        if not segment.exists():
            return f"no port log {segment}"
        with open(segment) as handle:
            last = ""
            for last in handle:
                pass
        if not last.startswith("end "):
            return f"port log {segment} has no end line"
    if args.cycle_compare:
        problem = compare_cycle(prefix, segments, args)
        if problem:
            return problem
    if trace_case(prefix):
        return compare_timestamps(prefix, segments, log_path)
    return None


def trace_case(prefix):
    """True when the case captures trace and reads its records back."""
    settings = prefix.with_name(prefix.name + ".case").read_text().splitlines()
    return any(line.split()[:1] == ["trace_capture"] for line in settings)


def compare_timestamps(prefix, segments, log_path):
    """Problem with the trace record timestamps, or None."""
    # A core reset restarts CYCLE and the sequence numbers, and the records
    # captured before it cannot be told from those after, so the case fails
    # rather than pass unchecked.
    if len(segments) > 1:
        return f"trace timestamps not checked: the case has {len(segments) - 1} core resets"
    records = prefix.with_name(prefix.name + ".records")
    if not records.exists():
        return f"no trace records {records.name} to check the timestamps"
    result = subprocess.run([sys.executable, str(HERE / "trace_timestamps.py"), str(segments[-1]),
                             str(records)], capture_output=True, text=True)
    with open(log_path, "a") as log:
        log.write(result.stdout + result.stderr)
    lines = result.stdout.strip().splitlines()
    if result.returncode != 0:
        return "trace timestamps: " + "; ".join(lines[:3] or [result.stderr.strip() or "no message"])
    return None


def compare_cycle(prefix, segments, args):
    """Problem with the comparison with hvc_model cycle, or None."""
    for segment in segments:
        output = segment.with_suffix(".cycle")
        result = subprocess.run([args.model, "cycle", str(segment), "-o", str(output)],
                                capture_output=True, text=True)
        if result.returncode != 0:
            message = (result.stdout + result.stderr).strip().splitlines()
            return f"hvc_model cycle rejects {segment.name}: {message[0] if message else 'no message'}"
    command = [sys.executable, str(HERE.parent / "coproc" / "compare_cycle.py"),
               str(segments[-1].with_suffix(".cycle")), str(segments[-1]),
               str(prefix.with_name(prefix.name + ".coproc"))]
    records = prefix.with_name(prefix.name + ".records")
    if records.exists():
        command += ["--records", str(records)]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        lines = result.stdout.strip().splitlines()
        return "timing differs from hvc_model cycle: " + "; ".join(lines[:3])
    return None


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("stims", nargs="+")
    parser.add_argument("--binary", required=True)
    parser.add_argument("--model", default="build/model/hvc_model")
    parser.add_argument("--firmware-dir", required=True)
    parser.add_argument("--work", default="build/tb")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--counters", default=None)
    parser.add_argument("--plusargs", default="")
    parser.add_argument("--coverage-dir", default=None)
    parser.add_argument("--port-log", action="store_true")
    parser.add_argument("--cycle-compare", action="store_true")
    args = parser.parse_args(argv)

    for folder in ("cases", "logs"):
        (Path(args.work) / folder).mkdir(parents=True, exist_ok=True)
    started = time.time()
    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_case, stim, args) for stim in args.stims]
        for future in concurrent.futures.as_completed(futures):
            name, passed, reason, elapsed = future.result()
            results.append((name, passed, reason, elapsed))
            word = "PASS" if passed else "FAIL"
            print(f"{word} {name} ({elapsed:.1f} s){': ' + reason if not passed else ''}", flush=True)

    passed = sum(1 for r in results if r[1])
    failed = len(results) - passed
    print(f"wall time {time.time() - started:.1f} s for {len(results)} cases")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))

#!/usr/bin/env python3
# ============================================================================
# compare_cycle.py
# Compare timing counters and release statistics with hvc_model cycle
# ============================================================================
"""Usage: compare_cycle.py CYCLE PORTS OBSERVED [--records FILE]

CYCLE is the output of `hvc_model cycle` on the port log PORTS (specification,
section 13.5). OBSERVED holds the `counter coproc.NAME VALUE` lines that the
testbench read at the end of the log. The counters requests, slots,
bank_conflicts, interlock_stalls and starved must equal the model's, and the
release lines of the log must equal the model's release lines of the same
engine and buffer in order.

RECORDS holds `record PORT THREAD SEQUENCE STALLS CONFLICTS INTERLOCKS
TIMESTAMP` for trace records read back (section 11.1). Frame k of a port goes
to thread k mod 8, so the record of sequence k is the release number k div 8
of that engine and thread in the model's grant order. Its timing fields must
equal the model's, saturated to their widths. The timestamp is compared by
tb/scripts/trace_timestamps.py. Exits with status 1 on any difference,
unparsed line or missing file.
"""

import argparse
import re
import sys

COUNTERS = ["coproc.requests", "coproc.slots", "coproc.bank_conflicts", "coproc.interlock_stalls",
            "coproc.starved"]
FIELDS = ["stall cycles", "bank conflicts", "interlock stalls"]
LIMITS = [0xFFFF, 0xFF, 0xFF]

MODEL_RELEASE = re.compile(r"^release ([0-3]) (\d+) (\d+) (\d+) (\d+)$")
LOG_RELEASE = re.compile(r"^\d+ release ([0-3]) (\d+) (\d+) (\d+) (\d+)$")
LOG_END = re.compile(r"^end (\d+)$")
COUNTER = re.compile(r"^counter (\S+) (\d+)$")
RECORD = re.compile(r"^record ([0-3]) ([0-7]) (\d+) (\d+) (\d+) (\d+) \d+$")


class CompareError(Exception):
    pass


def read_lines(path):
    try:
        with open(path) as handle:
            return [line.strip() for line in handle]
    except OSError as error:
        raise CompareError(f"cannot read {path}: {error.strerror}")


def model_output(path):
    releases, counters = {}, {}
    for number, line in enumerate(read_lines(path), 1):
        if not line or line.startswith("#"):
            continue
        match = MODEL_RELEASE.match(line)
        if match:
            engine, buffer, *fields = (int(group) for group in match.groups())
            releases.setdefault((engine, buffer), []).append(tuple(fields))
            continue
        match = COUNTER.match(line)
        if match:
            counters[match.group(1)] = int(match.group(2))
            continue
        raise CompareError(f"{path}:{number}: unparsed line '{line}'")
    return releases, counters


def logged_releases(path):
    releases, ended = {}, False
    for line in read_lines(path):
        match = LOG_RELEASE.match(line)
        if match:
            engine, buffer, *fields = (int(group) for group in match.groups())
            releases.setdefault((engine, buffer), []).append(tuple(fields))
        elif LOG_END.match(line):
            ended = True
    if not ended:
        raise CompareError(f"{path}: the port log has no end line")
    return releases


def observed_counters(path):
    counters = {}
    for line in read_lines(path):
        match = COUNTER.match(line)
        if match:
            counters[match.group(1)] = int(match.group(2))
    return counters


def records(path):
    result = []
    for number, line in enumerate(read_lines(path), 1):
        if not line or line.startswith("#"):
            continue
        match = RECORD.match(line)
        if not match:
            raise CompareError(f"{path}:{number}: unparsed line '{line}'")
        result.append(tuple(int(group) for group in match.groups()))
    return result


def compare(args):
    problems = []
    model_releases, model_counters = model_output(args.cycle)
    logged = logged_releases(args.ports)
    observed = observed_counters(args.observed)

    for name in COUNTERS:
        if name not in model_counters:
            problems.append(f"the model gives no counter {name}")
        elif name not in observed:
            problems.append(f"the testbench read no counter {name}")
        elif model_counters[name] != observed[name]:
            problems.append(f"counter {name}: read {observed[name]}, model {model_counters[name]}")

    for key in sorted(set(model_releases) | set(logged)):
        want, got = model_releases.get(key, []), logged.get(key, [])
        for index in range(max(len(want), len(got))):
            left = want[index] if index < len(want) else None
            right = got[index] if index < len(got) else None
            if left != right:
                problems.append(f"engine {key[0]} buffer {key[1]} release {index}: logged {right}, "
                                f"model {left} (stall cycles, bank conflicts, interlock stalls)")
                break

    compared = 0
    if args.records:
        # A thread uses its two buffers in strict alternation, so its j-th
        # release is release j div 2 of buffer j mod 2.
        for port, thread, sequence, *fields in records(args.records):
            if sequence % 8 != thread:
                problems.append(f"record of port {port} sequence {sequence} names thread {thread}")
                continue
            index = sequence // 8
            lines = model_releases.get((port, 2 * thread + index % 2), [])
            if index // 2 >= len(lines):
                problems.append(f"record of port {port} sequence {sequence}: the model has no release "
                                f"{index} of thread {thread}")
                continue
            want = [min(value, limit) for value, limit in zip(lines[index // 2], LIMITS)]
            compared += 1
            for name, left, right in zip(FIELDS, want, fields):
                if left != right:
                    problems.append(f"record of port {port} sequence {sequence}: {name} {right}, "
                                    f"model {left}")
                    break
    return problems, sum(len(lines) for lines in model_releases.values()), compared


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("cycle")
    parser.add_argument("ports")
    parser.add_argument("observed")
    parser.add_argument("--records", default=None)
    args = parser.parse_args(argv)
    try:
        problems, releases, compared = compare(args)
    except CompareError as error:
        problems, releases, compared = [str(error)], 0, 0
    for problem in problems[:20]:
        print(problem)
    if problems:
        return 1
    print(f"compare: {len(COUNTERS)} counters and {releases} releases match the model"
          + (f", {compared} trace records" if args.records else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))

#!/usr/bin/env python3
# ============================================================================
# trace_timestamps.py
# Trace record timestamps against the logged RELEASE grants
# ============================================================================
"""Usage: trace_timestamps.py PORTS RECORDS

PORTS is the coprocessor port log of a case (specification, section 13.5) and
RECORDS holds `record PORT THREAD SEQUENCE STALLS CONFLICTS INTERLOCKS
TIMESTAMP` for every trace record that the host read back. The timestamp of
each record must equal the CYCLE of the grant of its packet's RELEASE, modulo
2^32. CYCLE 0 is the first clk_core cycle after the core reset, which is the
cycle in which CYCLE_LOW reads 0. The testbench checks that basis on its own
CYCLE_LOW reads.

The grants are found without the coprocessor's release latency. A thread's
requests are granted in program order, one grant each, except that the
second slot of a two-slot edit is granted to the same thread in the next
cycle. No other request can be granted to a thread in the cycle after its
last grant, because the thread is busy from then on. Frame k of a port is
handled by thread k mod 8, so the record of sequence k belongs to RELEASE
number k div 8 of that thread.

Exits with status 1 on a mismatch, on a record without a RELEASE grant, on
an empty RECORDS file, on a log without grant lines or an end line, and on
any line that it cannot parse.
"""

import re
import sys
from collections import deque

EDIT_CODES = {2, 3}
RELEASE_CODE = 5
SEQUENCE_PERIOD = 1 << 16

LOG_LINES = {
    "request":  re.compile(r"^(\d+) request ([0-3]) ([0-7]) ([0-7]) \d+ \d+ [0-9a-fA-F]{8}$"),
    "response": re.compile(r"^(\d+) response [0-3]$"),
    "handover": re.compile(r"^(\d+) handover [0-3] \d+ \d+$"),
    "load":     re.compile(r"^(\d+) load [0-3] \d+ \d+ [01]$"),
    "read":     re.compile(r"^(\d+) read [0-3] \d+ \d+ [01]$"),
    "grant":    re.compile(r"^(\d+) grant (\d+)$"),
    "empty":    re.compile(r"^(\d+) empty$"),
    "release":  re.compile(r"^(\d+) release ([0-3]) (\d+) \d+ \d+ \d+$"),
    "end":      re.compile(r"^end (\d+)$"),
}
RECORD = re.compile(r"^record ([0-3]) ([0-7]) (\d+) \d+ \d+ \d+ (\d+)$")


class StampError(Exception):
    pass


def read_lines(path):
    try:
        with open(path) as handle:
            return [line.strip() for line in handle]
    except OSError as error:
        raise StampError(f"cannot read {path}: {error.strerror}")


# ----------------------------------------------------------------------------
# Port log
# ----------------------------------------------------------------------------

def parse_log(path):
    """Requests, grants and release strobes of the log by global thread."""
    requests = [deque() for _ in range(32)]
    grants = [[] for _ in range(32)]
    strobes = [[] for _ in range(32)]
    ended = False
    for number, line in enumerate(read_lines(path), 1):
        if not line:
            continue
        if ended:
            raise StampError(f"{path}:{number}: line after the end line")
        words = line.split()
        kind = words[0] if words[0] == "end" or len(words) < 2 else words[1]
        pattern = LOG_LINES.get(kind)
        match = pattern.match(line) if pattern else None
        if not match:
            raise StampError(f"{path}:{number}: unparsed line '{line}'")
        cycle = int(match.group(1))
        if kind == "request":
            engine, thread, code = (int(group) for group in match.groups()[1:])
            requests[8 * engine + thread].append((cycle, code))
        elif kind == "grant":
            thread = int(match.group(2))
            if thread > 31:
                raise StampError(f"{path}:{number}: grant of thread {thread}")
            grants[thread].append(cycle)
        elif kind == "release":
            engine, buffer = int(match.group(2)), int(match.group(3))
            if buffer > 15:
                raise StampError(f"{path}:{number}: release of buffer {buffer}")
            strobes[8 * engine + buffer // 2].append(cycle)
        elif kind == "end":
            ended = True
    if not ended:
        raise StampError(f"{path}: the port log has no end line")
    if not any(grants):
        raise StampError(f"{path}: the port log has no grant lines")
    return requests, grants, strobes


def release_grants(path, requests, grants):
    """Grant cycle of every RELEASE in program order, by global thread."""
    result = [[] for _ in range(32)]
    for thread in range(32):
        pending, cycles = requests[thread], grants[thread]
        index = 0
        while index < len(cycles):
            grant = cycles[index]
            if not pending:
                raise StampError(f"{path}: thread {thread} granted in cycle {grant} without a request")
            taken, code = pending.popleft()
            if grant < taken + 4:
                raise StampError(f"{path}: thread {thread} granted in cycle {grant} for a request "
                                 f"taken in cycle {taken}")
            index += 1
            if index < len(cycles) and cycles[index] == grant + 1:
                if code not in EDIT_CODES:
                    raise StampError(f"{path}: thread {thread} granted in cycles {grant} and {grant + 1} "
                                     f"for a request of code {code}")
                index += 1
            if code == RELEASE_CODE:
                result[thread].append(grant)
    return result


# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------

def parse_records(path):
    result = []
    for number, line in enumerate(read_lines(path), 1):
        if not line or line.startswith("#"):
            continue
        match = RECORD.match(line)
        if not match:
            raise StampError(f"{path}:{number}: unparsed line '{line}'")
        result.append(tuple(int(group) for group in match.groups()))
    if not result:
        raise StampError(f"{path}: no trace record to check")
    return result


def compare(ports, records_path):
    requests, grants, strobes = parse_log(ports)
    releases = release_grants(ports, requests, grants)
    records = parse_records(records_path)
    problems = []
    latencies = set()
    for port, thread, sequence, stamp in records:
        owner = 8 * port + thread
        if sequence % 8 != thread:
            problems.append(f"record of port {port} sequence {sequence} names thread {thread}")
            continue

        # Sequence numbers wrap at 65,536, so a longer log cannot name the packet.
        if len(releases[owner]) > SEQUENCE_PERIOD // 8:
            problems.append(f"thread {owner} has {len(releases[owner])} RELEASE grants, more than "
                            f"the 16-bit sequence number can tell apart")
            continue
        index = sequence // 8
        if index >= len(releases[owner]):
            problems.append(f"record of port {port} sequence {sequence}: thread {owner} has only "
                            f"{len(releases[owner])} RELEASE grants in the log")
            continue
        grant = releases[owner][index]
        strobe = strobes[owner][index] if index < len(strobes[owner]) else None
        if strobe is not None:
            latencies.add(strobe - grant)
        if stamp != grant % (1 << 32):
            problems.append(f"record of port {port} sequence {sequence}: timestamp {stamp}, RELEASE "
                            f"granted in cycle {grant}"
                            + (f", release_valid in cycle {strobe}" if strobe is not None else ""))
    return problems, len(records), sum(len(lines) for lines in releases), latencies


# ----------------------------------------------------------------------------
# Entry
# ----------------------------------------------------------------------------

def main(argv):
    if len(argv) != 2:
        print(__doc__.splitlines()[0])
        return 1
    try:
        problems, records, granted, latencies = compare(argv[0], argv[1])
    except StampError as error:
        print(error)
        return 1
    for problem in problems[:20]:
        print(problem)
    if problems:
        print(f"{len(problems)} trace records differ from their RELEASE grants")
        return 1
    shown = ", ".join(str(latency) for latency in sorted(latencies)) or "none"
    print(f"timestamps: {records} trace records match their RELEASE grants "
          f"({granted} RELEASE grants, release_valid after {shown} cycles)")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))

#!/usr/bin/env python3
# ============================================================================
# hold_report.py
# Hold slack of a routed design from nextpnr's SDF
# ============================================================================
"""Usage: hold_report.py SDF_FILE [--worst N]

Reads the SDF that nextpnr writes with --sdf after routing and finds, for
every timing check of a flip-flop, block RAM, LUT RAM or I/O register, the
earliest arrival of data launched by the same clock: the launching cell's
minimum clock-to-output delay plus the minimum delays of the interconnect and
logic on the way.  The slack is that arrival less the largest hold time of
the check.  Each clock is the driver of the interconnect into the clock pin.

Paths between different clocks are counted and left out, because every
crossing of the design is synchronized and checked by crossing_report.py.
Inputs from package pins are not launched by a clock here, so the receive
capture of the RGMII inputs is not covered.  nextpnr's SDF gives every
global clock net zero delay, so no clock skew enters the slack.

Fails on an unreadable line, a file without timing checks, a combinational
loop, or any negative slack.
"""

import collections
import re
import sys

NUMBER = r"(-?\d+(?:\.\d+)?)"
TRIPLE = rf"\({NUMBER}:{NUMBER}:{NUMBER}\)"

CELLTYPE = re.compile(r'^\(CELLTYPE "([^"]+)"\)$')
INSTANCE = re.compile(r"^\(INSTANCE ?(.*)\)$")
IOPATH = re.compile(rf"^\(IOPATH (\S+) (\S+) {TRIPLE} {TRIPLE}\)$")
INTERCONNECT = re.compile(rf"^\(INTERCONNECT (\S+) (\S+) {TRIPLE} {TRIPLE}\)$")
SETUPHOLD = re.compile(rf"^\(SETUPHOLD \((posedge|negedge) (\S+)\) \((posedge|negedge) (\S+)\) {TRIPLE} {TRIPLE}\)$")
TIMESCALE = re.compile(r"^\(TIMESCALE 1ps\)$")
HEADER = re.compile(r'^\((DELAYFILE|SDFVERSION "[^"]*"|DESIGN "[^"]*"|VENDOR "[^"]*"|PROGRAM "[^"]*"|DIVIDER /)\)?$')
OPENERS = {"(CELL", "(DELAY", "(ABSOLUTE", "(TIMINGCHECK"}

# Pins whose IOPATH is a clock-to-output delay
CLOCK_PINS = {"CLK", "CLKA", "CLKB", "WCK", "SCLK", "ECLK"}


def read_sdf(path):
    """Edges (source pin, sink pin, minimum delay), clock launches and hold checks."""
    edges = []
    launches = []
    checks = []
    instance = None
    timescale = False
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not line or line == ")":
                continue
            match = INTERCONNECT.match(line)
            if match:
                edges.append((match.group(1), match.group(2), min(float(match.group(3)), float(match.group(6)))))
                continue
            match = IOPATH.match(line)
            if match:
                source, sink = f"{instance}/{match.group(1)}", f"{instance}/{match.group(2)}"
                delay = min(float(match.group(3)), float(match.group(6)))
                if match.group(1) in CLOCK_PINS:
                    launches.append((source, sink, delay))
                else:
                    edges.append((source, sink, delay))
                continue
            match = SETUPHOLD.match(line)
            if match:
                hold = max(float(match.group(8)), float(match.group(9)), float(match.group(10)))
                checks.append((f"{instance}/{match.group(2)}", f"{instance}/{match.group(4)}", hold))
                continue
            if CELLTYPE.match(line):
                continue
            match = INSTANCE.match(line)
            if match:
                instance = match.group(1)
                continue
            if TIMESCALE.match(line):
                timescale = True
                continue
            if line in OPENERS or HEADER.match(line):
                continue
            raise ValueError(f"{path}:{number}: unreadable line: {line[:120]}")
    if not timescale:
        raise ValueError(f"{path}: no TIMESCALE 1ps line")
    return edges, launches, checks


def clock_of(pin, driver):
    """Driver of the interconnect into a clock pin, which names its clock."""
    return driver.get(pin, "unconnected")


def main(argv):
    if not argv:
        sys.exit(__doc__)
    worst_count = int(argv[argv.index("--worst") + 1]) if "--worst" in argv else 3
    try:
        edges, launches, checks = read_sdf(argv[0])
    except (OSError, ValueError) as error:
        print(f"hold: {error}")
        print("0 passed, 1 failed")
        return 1
    if not checks or not launches:
        print(f"hold: {argv[0]} has no timing checks or no clocked outputs")
        print("0 passed, 1 failed")
        return 1

    # Graph of minimum delays; the driver of each pin names clocks.
    fanout = collections.defaultdict(list)
    driver = {}
    for source, sink, delay in edges:
        fanout[source].append((sink, delay))
        if sink not in driver:
            driver[sink] = source

    # Earliest arrival per pin and clock, with the output that launched it,
    # in topological order of the combinational graph
    arrivals_at = collections.defaultdict(dict)
    for clock_pin, output, delay in launches:
        clock = clock_of(clock_pin, driver)
        if clock not in arrivals_at[output] or delay < arrivals_at[output][clock][0]:
            arrivals_at[output][clock] = (delay, output)

    indegree = collections.Counter()
    for source, sinks in fanout.items():
        for sink, _ in sinks:
            indegree[sink] += 1
    ready = [pin for pin in fanout if indegree[pin] == 0]
    while ready:
        pin = ready.pop()
        here = arrivals_at.get(pin, {})
        for sink, delay in fanout.get(pin, ()):
            target = arrivals_at[sink]
            for clock, (value, start) in here.items():
                if clock not in target or value + delay < target[clock][0]:
                    target[clock] = (value + delay, start)
            indegree[sink] -= 1
            if indegree[sink] == 0:
                ready.append(sink)
    if any(count > 0 for count in indegree.values()):
        looped = sum(1 for count in indegree.values() if count > 0)
        print(f"hold: combinational loop, {looped} pins not ordered")
        print("0 passed, 1 failed")
        return 1

    # Checks against the clock of the capturing cell, one per data pin with
    # the larger hold time of its two edges
    largest = {}
    for data_pin, clock_pin, hold in checks:
        key = (data_pin, clock_pin)
        largest[key] = max(hold, largest.get(key, hold))
    per_clock = collections.defaultdict(list)
    crossing = 0
    unclocked = 0
    for (data_pin, clock_pin), hold in largest.items():
        clock = clock_of(clock_pin, driver)
        reached = arrivals_at.get(data_pin, {})
        if not reached:
            unclocked += 1
            continue
        if clock not in reached:
            crossing += 1
            continue
        value, start = reached[clock]
        per_clock[clock].append((value - hold, data_pin, start))

    status = 0
    print(f"{'Clock':44s} {'checks':>7s} {'worst hold slack (ns)':>22s}")
    for clock, results in sorted(per_clock.items()):
        results.sort()
        worst = results[0][0]
        print(f"{clock:44s} {len(results):7d} {worst / 1000:22.3f}")
        status |= worst < 0
    print()
    for clock, results in sorted(per_clock.items()):
        for slack, data_pin, start in results[:worst_count]:
            print(f"  {slack / 1000:7.3f} ns  {start} -> {data_pin}  ({clock})")
    failed = sum(1 for results in per_clock.values() for slack, _, _ in results if slack < 0)
    print(f"hold: {sum(len(r) for r in per_clock.values())} checks on {len(per_clock)} clocks, "
          f"{failed} negative, {crossing} from another clock and {unclocked} from no clock not analysed")
    print(f"{0 if status else 1} passed, {1 if status else 0} failed")
    return 1 if status else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))

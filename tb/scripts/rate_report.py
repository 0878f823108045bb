#!/usr/bin/env python3
# ============================================================================
# rate_report.py
# Rates, counters and issue turns of a rate run
# ============================================================================
"""Usage: rate_report.py LOG STIM

Reads the log of a rate case and its stimulus file. Prints the egress packet
rate of each port against the line rate of the frames that it spans, the
counters that the case reports, and the issue turns per packet of each engine
against the turns available at the line rate of its port's frames.

The line rate is a target when every frame of the case is 128 bytes or longer
(specification, section 10.1); a case with shorter frames has its rate
measured only. Exit status 1 for a log without a verdict, a rate line per
port, its reported counters or a turns line per engine, for a failing verdict,
for a target port below RATE_MET of its line rate, and for an engine whose
packets took more instructions than the longest path of their program.
"""

import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))
from doc_rates import CORE_HZ, FCS, INSTRUCTIONS, LINE_BPS, WIRE_OVERHEAD  # noqa: E402

# A start-up step of up to 10 us over the 2 ms of traffic still passes; a
# lasting shortfall of more than 0.5 % does not.
RATE_MET      = 0.995
TARGET_FRAMES = 128
SHORTEST      = 60

RATE    = re.compile(r"^rate port (\d): (\d+) frames in ([\d.]+) us, (\d+) frames/s$")
INGRESS = re.compile(r"^ingress port (\d): (\d+) frames in ([\d.]+) us, (\d+) frames/s$")
GAP     = re.compile(r"^transmit gap port (\d): (\d+) to (\d+) bytes$")
REPORT  = re.compile(r"^report (\S+) (\d+)$")
RESULT  = re.compile(r"^(PASS|FAIL) (\S+)")
TURNS   = re.compile(r"^turns engine (\d) program (\S+): (\d+) packets, turns ([\d.]+) mean (\d+) max, "
                     r"instructions ([\d.]+) mean (\d+) max, blocked ([\d.]+) mean (\d+) max, "
                     r"queue full ([\d.]+) mean (\d+) max, other (\d+), waiting ([\d.]+) mean$")
NEEDED  = ("coproc.slots", "coproc.bank_conflicts", "coproc.interlock_stalls")


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def frame_sizes(stim):
    """Frame lengths on the wire with the FCS, per port."""
    sizes = {port: [] for port in range(4)}
    for line in stim.read_text().splitlines():
        words = line.split()
        if len(words) == 5 and words[0] == "frame":
            sizes[int(words[1])].append(max(SHORTEST, len(words[4]) // 2) + FCS)
    return sizes


def read_log(log):
    result = {"rates": {}, "ingress": {}, "gaps": {}, "reports": {}, "turns": {}, "verdict": None}
    for line in log.read_text(errors="replace").splitlines():
        match = RATE.match(line)
        if match:
            result["rates"][int(match.group(1))] = (int(match.group(2)), float(match.group(3)),
                                                    int(match.group(4)))
        match = INGRESS.match(line)
        if match:
            result["ingress"][int(match.group(1))] = int(match.group(4))
        match = GAP.match(line)
        if match:
            result["gaps"][int(match.group(1))] = (int(match.group(2)), int(match.group(3)))
        match = REPORT.match(line)
        if match:
            result["reports"][match.group(1)] = int(match.group(2))
        match = TURNS.match(line)
        if match:
            fields = match.groups()
            result["turns"][int(fields[0])] = {
                "program": fields[1], "packets": int(fields[2]),
                "turns": (float(fields[3]), int(fields[4])),
                "instructions": (float(fields[5]), int(fields[6])),
                "blocked": (float(fields[7]), int(fields[8])),
                "queue": (float(fields[9]), int(fields[10])),
                "other": int(fields[11]), "waiting": float(fields[12])}
        match = RESULT.match(line)
        if match:
            result["verdict"] = match.group(1)
    return result


def line_rate(sizes):
    """Frames per second of a byte mix at 1 Gb/s with the preamble and gap."""
    return LINE_BPS / (8 * (sum(sizes) / len(sizes) + WIRE_OVERHEAD))


def span_rate(sizes, frames):
    """Line rate over the egress times of frames 0 to FRAMES - 1.

    The testbench times each frame at its end, so the span from the first to
    the last holds frames 1 to FRAMES - 1. The egress frames are taken to be
    the ingress frames in order, which holds while the program keeps the
    frame lengths and drops nothing, as in every rate case.
    """
    spanned = sizes[1:frames]
    return line_rate(spanned) if spanned else 0.0


def mix_text(sizes):
    if min(sizes) == max(sizes):
        return f"{sizes[0]}-byte frames"
    return f"{min(sizes)}- to {max(sizes)}-byte frames, mean {sum(sizes) / len(sizes):.1f} bytes"


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def main(argv):
    if len(argv) != 2:
        sys.exit(__doc__)
    log, stim = Path(argv[0]), Path(argv[1])
    for path in (log, stim):
        if not path.exists():
            print(f"rate_report.py: no file {path}")
            return 1
    sizes = frame_sizes(stim)
    if not all(sizes.values()):
        print(f"rate_report.py: {stim} has no frames on some port")
        return 1
    run = read_log(log)
    everything = [size for port in range(4) for size in sizes[port]]
    target = min(everything) >= TARGET_FRAMES
    mix = {port: line_rate(sizes[port]) for port in range(4)}
    problems = []

    print(f"rate run {log.stem}: verdict {run['verdict'] or 'missing'}")
    print(f"{mix_text(everything)}: line rate {line_rate(everything):,.0f} frames/s per port, "
          f"{CORE_HZ / line_rate(everything):.1f} turns per packet available")

    # Egress rates
    print(f"{'port':<6}{'frames':>8}{'time (us)':>12}{'frames/s':>12}{'line rate':>12}{'of line rate':>14}"
          f"{'ingress/s':>12}{'tx gap':>10}")
    short = []
    for port in range(4):
        if port not in run["rates"]:
            print(f"{port:<6}{'-':>8}")
            continue
        frames, time_us, per_second = run["rates"][port]
        expected = span_rate(sizes[port], frames)
        share = per_second / expected if expected else 0.0
        if share < RATE_MET:
            short.append(port)
        gap = "{}-{}".format(*run["gaps"][port]) if port in run["gaps"] else "-"
        print(f"{port:<6}{frames:>8}{time_us:>12.1f}{per_second:>12}{expected:>12,.0f}{share:>13.1%}"
              f"{run['ingress'].get(port, '-'):>12}{gap:>10}")
    kind = "target" if target else f"measured only, frames below {TARGET_FRAMES} bytes"
    if short:
        print(f"line rate not met on port {', '.join(map(str, short))} ({kind})")
        if target:
            problems.append(f"below {RATE_MET:.1%} of line rate on port {', '.join(map(str, short))}")
    elif len(run["rates"]) == 4:
        print(f"line rate met on every port ({kind})")

    # Coprocessor counters
    for name, value in sorted(run["reports"].items()):
        print(f"{name:<28}{value:>12}")
    packets = sum(r[0] for r in run["rates"].values())
    if "coproc.slots" in run["reports"] and "coproc.requests" in run["reports"] and packets:
        print(f"{'slots per sent packet':<28}{run['reports']['coproc.slots'] / packets:>12.2f}")

    # Issue turns
    print(f"{'engine':<8}{'program':<13}{'packets':>8}{'turns':>8}{'max':>6}{'instr.':>8}{'max':>6}"
          f"{'blocked':>9}{'max':>6}{'queue':>7}{'max':>6}{'other':>7}{'waiting':>9}{'available':>11}{'used':>8}")
    for engine in range(4):
        if engine not in run["turns"]:
            print(f"{engine:<8}-")
            continue
        turns = run["turns"][engine]
        available = CORE_HZ / mix[engine]
        print(f"{engine:<8}{turns['program']:<13}{turns['packets']:>8}"
              f"{turns['turns'][0]:>8.2f}{turns['turns'][1]:>6}"
              f"{turns['instructions'][0]:>8.2f}{turns['instructions'][1]:>6}"
              f"{turns['blocked'][0]:>9.2f}{turns['blocked'][1]:>6}"
              f"{turns['queue'][0]:>7.2f}{turns['queue'][1]:>6}{turns['other']:>7}{turns['waiting']:>9.2f}"
              f"{available:>11.1f}{turns['turns'][0] / available:>8.1%}")
        longest = INSTRUCTIONS.get(turns["program"])
        if longest is not None and turns["instructions"][1] > longest:
            problems.append(f"engine {engine}: {turns['instructions'][1]} instructions in a packet, "
                            f"above the {longest} of the longest path of {turns['program']}")

    missing = [f"rate port {p}" for p in range(4) if p not in run["rates"]] + \
              [n for n in NEEDED if n not in run["reports"]] + \
              [f"turns engine {e}" for e in range(4) if e not in run["turns"]]
    if run["verdict"] is None:
        missing.append("the verdict")
    if missing:
        problems.append("incomplete log, missing " + ", ".join(missing))
    if run["verdict"] == "FAIL":
        problems.append("the case failed")
    for problem in problems:
        print(f"rate_report.py: {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))

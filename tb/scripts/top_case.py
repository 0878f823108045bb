#!/usr/bin/env python3
# ============================================================================
# top_case.py
# Stimulus and expected output into testbench port files
# ============================================================================
"""Usage: top_case.py STIM --out PREFIX [--model BIN] [--firmware-dir DIR]
                     [--counters REGEX] [--expect FILE]

Reads a top-level stimulus file, runs the reference model on it and writes the
files that tb_hvc_top reads:

  PREFIX.case       case settings and host tests
  PREFIX.rxN        ingress of port N in sending order, with the actions
                    taken at each frame start
  PREFIX.txN        expected egress of port N in order, and the drops
  PREFIX.counters   counters to read at the end, with the checks
  PREFIX.trace      expected trace records per port, for a case with capture

The cut-frame counters of every port and path are compared by the resets of
the case rather than by the model, because the frame that a reset cuts depends
on timing (specification, sections 3.2 and 3.6). PORT_TX_DROP_CUT must equal
the frames that the port's wire shows cut, or be 0 after a transmit reset,
which clears it. PATH_DROP_CUT must be 0, or at most 1 and at most the port's
unaccounted frames after a transmit reset. PORT_RX_DROP_NOT_READY keeps the
model's exact value, or, where the model has none after a core or receive
reset or a clock loss, must not exceed the port's frames that neither arrived
nor are dropped by the model outside the windows that the reset may lose.

The model's own output is kept as PREFIX.expect. The model runs twice more:
with every maybe flag removed, which gives the egress a maybe frame has when it
does arrive, and after a core or transmit reset on the frames from the reset
window on, which gives the counters that the reset clears.

Lines starting with `#@` are testbench directives, which the model reads as
comments:

  #@ write ADDRESS VALUE [PORT FRAME]   host write before traffic, or when the
                                        frame starts
  #@ check NAME OP VALUE                counter condition at the end (OP is
                                        ==, !=, >, >=, < or <=)
  #@ report NAME                        counter printed at the end
  #@ host crc | framing | pauses | commands | queue | sweep | levels
                                        host link test before traffic
  #@ usb_txe SEED BYTE FIRST CLOSE IDLE LENGTHS
                                        random TXE# pauses of the USB device,
                                        with chances in 1/1000 ahead of any
                                        byte, of the first byte after an idle
                                        link and of a closing flag, and on an
                                        idle edge. LENGTHS is a comma list of
                                        pause lengths in edges, 1 to 64 each.
  #@ usb_txe_sweep                      TXE# high for one edge after byte k of
                                        the k-th response, run by host sweep
  #@ usb_txe_levels SEED CHANCE         TXE# drawn high at every edge with a
                                        chance in 1/1000
  #@ usb_rxf SEED CHANCE LENGTHS        random RXF# pauses with a chance in
                                        1/1000 per edge while the device holds
                                        bytes
  #@ budget_us N, progress_us N         time-outs of the case
  #@ drift PPM PERIOD_US                triangle drift added to every RXC
  #@ mdio SIDE PHY REG read|write VALUE MDIO transaction through the left or
                                        right master after the settings; a
                                        read compares the data with VALUE
  #@ trace TRIGGER POST_COUNT           capture from index 0 with the trigger
                                        armed, TRACE_TRIGGER and
                                        TRACE_POST_COUNT as given; the ring is
                                        read back and compared at the end
  #@ readout WORDS                      WORDS of known trace memory read back
                                        in blocks of 510 words with the USB
                                        FIFO always ready; the blocks after the
                                        first must reach the readout target
  #@ trace_readout BLOCK_WORDS          with trace: the host reads trace memory
                                        in BLOCK_WORDS-word blocks from the
                                        start of the traffic until egress
                                        completes, with the USB FIFO always
                                        ready
  #@ read ADDRESS MASK VALUE PORT FRAME host read when the frame starts; the
                                        bits of MASK must read VALUE
  #@ poll FLAG PORT FRAME               POLL when the frame starts; the
                                        attention flag must read FLAG (0 or 1)
  #@ interrupt assert|release PORT FRAME
                                        the PHY of PORT drives its interrupt
                                        pin low, or releases it, when the
                                        frame starts

The writes, reads, polls and interrupts of one frame start run in file order.

Any line that cannot be parsed, an inconsistent model output or a failing
model run exits with status 1.
"""

import argparse
import re
import subprocess
import sys
import zlib
from pathlib import Path

# ----------------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------------

PORT_COUNTERS = {
    "rx_frames":          0x100, "rx_bytes":           0x104,
    "rx_drop_fcs":        0x108, "rx_drop_runt":       0x10C,
    "rx_drop_oversize":   0x110, "rx_drop_error":      0x114,
    "rx_drop_store_full": 0x118, "rx_drop_control":    0x11C,
    "rx_pause":           0x120, "clock_lost":         0x124,
    "rx_drop_clock_lost": 0x128, "rx_drop_not_ready":  0x12C,
    "tx_frames":          0x140, "tx_bytes":           0x144,
    "tx_pause":           0x148, "tx_paused_quanta":   0x14C,
    "tx_drop_link_down":  0x150, "tx_drop_cut":        0x154,
    "control":            0x000, "status":             0x004,
    "store_level":        0x008, "high_water":         0x00C,
    "low_water":          0x010,
}
ENGINE_COUNTERS = {
    "control":      0x000, "waiting":       0x004, "trapped":  0x008,
    "parity_errors": 0x00C, "instructions": 0x010, "gated_cycles": 0x014,
    **{f"pc{thread}": 0x020 + 4 * thread for thread in range(8)},
}
PATH_COUNTERS = {
    "loaded":     0x000, "sent":       0x004, "drop_program": 0x008,
    "drop_ecc":   0x00C, "drop_range": 0x010, "drop_length":  0x014,
    "wait_cycles": 0x018, "drop_cut":  0x01C,
}
COPROC_COUNTERS = {
    "header_depth": 0x000, "inject": 0x004,
    "requests":   0x010, "slots":             0x014, "bank_conflicts": 0x018,
    "interlock_stalls": 0x01C, "ecc_corrected": 0x020,
    "ecc_uncorrectable": 0x024, "range_errors": 0x028, "starved": 0x02C,
}
SYSTEM_REGISTERS = {
    "id": 0x000, "scratch": 0x004, "attention": 0x008, "attention_mask": 0x00C,
}

# Counters cleared by each domain reset (specification, section 3.2).
CORE_PORT_COUNTERS = [
    "rx_frames", "rx_bytes", "rx_drop_fcs", "rx_drop_runt", "rx_drop_oversize",
    "rx_drop_error", "rx_drop_store_full", "rx_drop_control", "rx_pause",
    "clock_lost", "rx_drop_clock_lost",
]
DOMAIN_BITS = {"core": 0, "tx": 1, "mem": 2, "rx0": 3, "rx1": 4, "rx2": 5, "rx3": 6}
RECEIVE_DROPS = {"fcs", "runt", "oversize", "error", "control", "pause", "clock_lost"}
OPERATORS = {"==", "!=", ">", ">=", "<", "<="}


def counter_address(name):
    match = re.fullmatch(r"(port|engine|path)([0-3])\.(\w+)", name)
    if match:
        unit, index, register = match.group(1), int(match.group(2)), match.group(3)
        table, base, step = {
            "port":   (PORT_COUNTERS,   0x0002_0000, 0x1000),
            "engine": (ENGINE_COUNTERS, 0x0003_0000, 0x1000),
            "path":   (PATH_COUNTERS,   0x0004_0000, 0x1000),
        }[unit]
        if register in table:
            return base + step * index + table[register]
    match = re.fullmatch(r"coproc\.(\w+)", name)
    if match and match.group(1) in COPROC_COUNTERS:
        return 0x0001_0000 + COPROC_COUNTERS[match.group(1)]
    match = re.fullmatch(r"system\.(\w+)", name)
    if match and match.group(1) in SYSTEM_REGISTERS:
        return SYSTEM_REGISTERS[match.group(1)]
    raise ValueError(f"no register for counter {name}")


def cleared_by(domain, name):
    """True when a reset of domain clears the counter."""
    unit, _, register = name.partition(".")
    if domain == "core":
        if unit.startswith("port"):
            return register in CORE_PORT_COUNTERS
        return unit.startswith(("path", "engine", "coproc"))
    if domain == "tx":
        return unit.startswith("port") and register.startswith("tx_")
    if domain.startswith("rx"):
        return name == f"port{domain[2]}.rx_drop_not_ready"
    return False


# ----------------------------------------------------------------------------
# Stimulus
# ----------------------------------------------------------------------------

class StimError(Exception):
    pass


class Frame:
    def __init__(self, port, index, gap, flags, data, line):
        self.port, self.index, self.gap, self.flags = port, index, gap, flags
        self.data, self.line = data, line
        self.maybe = "maybe" in flags
        self.inject = next((f for f in flags if f.startswith("inject=")), None)


class Stimulus:
    def __init__(self, path):
        self.path = Path(path)
        self.firmware = None
        self.header_depth = 128
        self.frames = [[] for _ in range(4)]
        self.pulls, self.resets, self.pauses = [], [], []
        self.ppm = [0.0] * 4
        self.directives = []
        self.lines = self.path.read_text().splitlines()
        for number, raw in enumerate(self.lines, 1):
            try:
                self.parse(raw, number)
            except (ValueError, IndexError, StimError) as error:
                raise StimError(f"{self.path}:{number}: {error}: {raw.strip()}") from None
        if self.firmware is None:
            raise StimError(f"{self.path}: no firmware line")

    def parse(self, raw, number):
        if raw.lstrip().startswith("#@"):
            self.directives.append((raw.strip()[2:].split(), number))
            return
        words = raw.split("#", 1)[0].split()
        if not words:
            return
        command, arguments = words[0], words[1:]
        if command == "firmware" and len(arguments) == 1:
            self.firmware = arguments[0]
        elif command == "set" and len(arguments) == 2 and arguments[0] == "header_depth":
            depth = int(arguments[1])
            if depth < 32 or depth > 192 or depth % 8:
                raise StimError("header depth must be 32 to 192 in steps of 8")
            self.header_depth = depth
        elif command == "frame" and len(arguments) == 4:
            port, gap = int(arguments[0]), int(arguments[1])
            if not 0 <= port <= 3 or gap < 12:
                raise StimError("bad port or gap")
            flags = [] if arguments[2] == "-" else arguments[2].split(",")
            for flag in flags:
                if flag not in ("badfcs", "rxer", "cut", "maybe") and \
                        not re.fullmatch(r"inject=(single:\d+:\d+|double:\d+:\d+:\d+)", flag):
                    raise StimError(f"unknown flag {flag}")
            data = bytes.fromhex(arguments[3])
            index = len(self.frames[port])
            self.frames[port].append(Frame(port, index, gap, flags, data, number))
        elif command == "pull" and len(arguments) == 4:
            self.pulls.append(tuple(int(a) for a in arguments[:3]) + (float(arguments[3]),))
        elif command == "reset" and len(arguments) == 3:
            if arguments[0] not in DOMAIN_BITS:
                raise StimError("unknown domain")
            self.resets.append((arguments[0], int(arguments[1]), int(arguments[2])))
        elif command == "ppm" and len(arguments) == 2:
            self.ppm[int(arguments[0])] = float(arguments[1])
        elif command == "pause" and len(arguments) == 3:
            quanta = int(arguments[2], 0)
            if not 0 <= quanta <= 0xFFFF:
                raise StimError("quanta out of range")
            self.pauses.append((int(arguments[0]), int(arguments[1]), quanta))
        else:
            raise StimError("unknown command")


# ----------------------------------------------------------------------------
# Model runs
# ----------------------------------------------------------------------------

def run_model(model, stim_path, out_path, firmware_dir):
    command = [model, "run", str(stim_path), "-o", str(out_path)]
    if firmware_dir:
        command += ["--firmware-dir", firmware_dir]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        raise StimError(f"model failed on {stim_path}: {result.stderr.strip()}")


def parse_expect(path):
    egress = [[] for _ in range(4)]
    drops = [dict() for _ in range(4)]
    maybes = [set() for _ in range(4)]
    counters = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        kind = words[0]
        if kind == "egress":
            egress[int(words[1])].append((int(words[3]), bytes.fromhex(words[4])))
        elif kind == "drop":
            drops[int(words[1])][int(words[2])] = words[3]
        elif kind == "maybe":
            maybes[int(words[1])].add(int(words[2]))
        elif kind == "counter":
            counters[words[1]] = (int(words[2]), len(words) > 3 and words[3] == "maybe")
        elif kind == "trace":
            pass
        else:
            raise StimError(f"{path}:{number}: unknown expected line")
    return egress, drops, maybes, counters


def parse_traces(path):
    """Trace lines of the model output as per-port lists of field tuples."""
    traces = [[] for _ in range(4)]
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0] != "trace":
            continue
        if len(words) != 10:
            raise StimError(f"{path}:{number}: trace line needs nine fields")
        fields = tuple(int(word) for word in words[1:])
        traces[fields[0]].append(fields)
    return traces


def stripped_stim(stim, keep=None):
    """Stimulus text with the maybe flags removed, or only the frames in keep."""
    out = []
    kept_index = [dict() for _ in range(4)]
    if keep:
        for port in range(4):
            for frame in stim.frames[port]:
                if frame.index in keep[port]:
                    kept_index[port][frame.index] = len(kept_index[port])
    frame_lines = {f.line: f for port in stim.frames for f in port}
    for number, raw in enumerate(stim.lines, 1):
        words = raw.split("#", 1)[0].split()
        if number in frame_lines:
            frame = frame_lines[number]
            if keep is not None and frame.index not in keep[frame.port]:
                continue
            flags = frame.flags if keep is not None else [f for f in frame.flags if f != "maybe"]
            out.append(f"frame {frame.port} {frame.gap} {','.join(flags) or '-'} {frame.data.hex()}")
        elif words and words[0] in ("pull", "pause"):
            port, index = int(words[1]), int(words[2])
            if keep is not None:
                if index not in kept_index[port]:
                    continue
                words[2] = str(kept_index[port][index])
            out.append(" ".join(words))
        elif words and words[0] == "reset":
            continue
        elif words:
            out.append(" ".join(words))
    return "\n".join(out) + "\n"


# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

def frame_starts(stim, port):
    """Nominal start of each frame of a port in byte times."""
    starts, time = [], 0
    pulls = {(p[0], p[1]): p for p in stim.pulls}
    pauses = {(p[0], p[1]) for p in stim.pauses}
    for frame in stim.frames[port]:
        if (port, frame.index) in pauses:
            time += 12 + 8 + 64
        time += frame.gap
        starts.append(time)
        pull = pulls.get((port, frame.index))
        if pull:
            time += 8 + pull[2] + pull[3] * 125 + 200 * 125
        else:
            time += 8 + len(frame.data) + 4
    return starts


# ----------------------------------------------------------------------------
# Output files
# ----------------------------------------------------------------------------

def fcs(data):
    return (zlib.crc32(data) & 0xFFFFFFFF).to_bytes(4, "little")


def pad60(data):
    return data + bytes(max(0, 60 - len(data)))


def inject_value(flag, port):
    parts = flag.split("=", 1)[1].split(":")
    double = parts[0] == "double"
    word, first = int(parts[1]), int(parts[2])
    second = int(parts[3]) if double else 0
    if word > 31 or first > 71 or second > 71:
        raise StimError(f"inject {flag} out of range")
    return 1 | (double << 1) | (port << 2) | (first << 8) | (second << 16) | (word << 24)


def write_case(stim, args):
    prefix = Path(args.out)
    prefix.parent.mkdir(parents=True, exist_ok=True)
    expect_path = Path(args.expect) if args.expect else prefix.with_name(prefix.name + ".expect")

    # expected output, as given and with every maybe frame processed normally
    run_model(args.model, stim.path, expect_path, args.firmware_dir)
    egress, drops, maybes, counters = parse_expect(expect_path)
    full_path = prefix.with_name(prefix.name + ".nomaybe.stim")
    full_path.write_text(stripped_stim(stim))
    run_model(args.model, full_path, prefix.with_name(prefix.name + ".nomaybe.expect"),
              args.firmware_dir)
    egress_full, drops_full, _, _ = parse_expect(prefix.with_name(prefix.name + ".nomaybe.expect"))

    # every ingress frame leaves, is dropped or may be lost, exactly once
    for port in range(4):
        seen = {}
        for index, _ in egress[port]:
            seen[index] = seen.get(index, 0) + 1
        for index in drops[port]:
            seen[index] = seen.get(index, 0) + 1
        for index in maybes[port]:
            seen[index] = seen.get(index, 0) + 1
        for frame in stim.frames[port]:
            if seen.get(frame.index, 0) != 1:
                raise StimError(f"model output accounts for port {port} frame {frame.index} "
                                f"{seen.get(frame.index, 0)} times")
            if frame.maybe != (frame.index in maybes[port]):
                raise StimError(f"maybe line of port {port} frame {frame.index} disagrees")
        sure = [(i, d) for i, d in egress_full[port] if i not in maybes[port]]
        if sure != egress[port]:
            raise StimError(f"port {port}: egress changes when maybe frames are kept")

    directives = parse_directives(stim)
    if len(stim.resets) > 1 and any(r[0] in ("core", "tx") for r in stim.resets):
        raise StimError("a core or transmit reset must be the only reset of a case")
    if stim.resets and stim.resets[0][0] == "core" and \
            (stim.header_depth != 128 or directives["init_writes"] or directives["writes"]):
        raise StimError("a core reset clears the settings that this case writes")

    # counters cleared by a core or transmit reset come from the frames after it
    after = {}
    for domain, port, index in stim.resets:
        if domain not in ("core", "tx"):
            continue
        keep = after_reset_frames(stim, port, index)
        after_stim = prefix.with_name(prefix.name + ".after.stim")
        after_stim.write_text(stripped_stim(stim, keep))
        run_model(args.model, after_stim, prefix.with_name(prefix.name + ".after.expect"),
                  args.firmware_dir)
        _, _, _, after_counters = parse_expect(prefix.with_name(prefix.name + ".after.expect"))
        for name, value in after_counters.items():
            if cleared_by(domain, name):
                after[name] = (value, domain)

    write_port_files(stim, prefix, egress_full, drops, drops_full, maybes, directives)
    write_counters(stim, prefix, counters, after, directives, args)
    write_settings(stim, prefix, directives, args)
    if directives["trace"]:
        if stim.resets or any(f.maybe for port in stim.frames for f in port):
            raise StimError("a trace case can have no reset and no maybe frame")
        write_trace(stim, prefix, parse_traces(expect_path), egress, drops, directives["trace"])


def after_reset_frames(stim, port, index):
    """Frames of each port that count after a reset at frame index of port."""
    reset_time = frame_starts(stim, port)[index]
    keep = []
    for other in range(4):
        frames = stim.frames[other]
        first = next((f.index for f in frames if f.maybe), None)
        if first is None:
            starts = frame_starts(stim, other)
            first = next((i for i, s in enumerate(starts) if s >= reset_time), len(frames))
        keep.append({f.index for f in frames if f.index >= first})
    return keep


def parse_directives(stim):
    result = {"writes": [], "actions": [], "init_writes": [], "checks": [], "reports": [],
              "host_tests": [], "budget_us": None, "drift": None, "progress_us": None,
              "counter_skips": set(), "mdio": [], "trace": None, "readout": None,
              "trace_readout": None, "usb": []}
    for words, number in stim.directives:
        where = f"{stim.path}:{number}"
        if not words:
            raise StimError(f"{where}: empty directive")
        kind, rest = words[0], words[1:]
        if kind == "write" and len(rest) in (2, 4):
            address, value = int(rest[0], 0), int(rest[1], 0)
            if len(rest) == 2:
                result["init_writes"].append((address, value))
            else:
                result["writes"].append((int(rest[2]), int(rest[3]), address, value))
                result["actions"].append((int(rest[2]), int(rest[3]),
                                          f"write 0x{address:08x} 0x{value:08x}"))
            # water marks moved by the testbench make PAUSE counts timing-only
            unit, offset = address & ~0xFFF, address & 0xFFF
            if 0x0002_0000 <= unit <= 0x0002_3000 and offset in (0x00C, 0x010):
                result["counter_skips"].add(f"port{(unit >> 12) & 3}.tx_pause")
        elif kind == "read" and len(rest) == 5:
            address, mask, value = (int(word, 0) for word in rest[:3])
            if value & ~mask:
                raise StimError(f"{where}: read value 0x{value:x} outside its mask")
            result["actions"].append((int(rest[3]), int(rest[4]),
                                      f"read 0x{address:08x} 0x{mask:08x} 0x{value:08x}"))
        elif kind == "poll" and len(rest) == 3 and rest[0] in ("0", "1"):
            result["actions"].append((int(rest[1]), int(rest[2]), f"poll {rest[0]}"))
        elif kind == "interrupt" and len(rest) == 3 and rest[0] in ("assert", "release"):
            result["actions"].append((int(rest[1]), int(rest[2]),
                                      f"interrupt {int(rest[0] == 'assert')}"))
        elif kind == "check" and len(rest) == 3 and rest[1] in OPERATORS:
            result["checks"].append((rest[0], rest[1], int(rest[2], 0)))
        elif kind == "report" and len(rest) == 1:
            result["reports"].append(rest[0])
        elif kind == "host" and len(rest) == 1 and rest[0] in ("crc", "framing", "pauses", "commands", "queue",
                                                               "sweep", "levels"):
            result["host_tests"].append(rest[0])
        elif kind == "usb_txe" and len(rest) == 6:
            seed, *chances = (int(word, 0) for word in rest[:5])
            lengths = [int(word) for word in rest[5].split(",")]
            if not 0 <= seed < 1 << 32 or any(not 0 <= c <= 1000 for c in chances):
                raise StimError(f"{where}: usb_txe seed or chance out of range")
            if any(not 1 <= length <= 64 for length in lengths):
                raise StimError(f"{where}: TXE# pauses must be 1 to 64 edges")
            result["usb"].append(f"usb_txe {seed} {' '.join(map(str, chances))} {' '.join(map(str, lengths))}")
        elif kind == "usb_txe_sweep" and not rest:
            result["usb"].append("usb_txe_sweep")
        elif kind == "usb_txe_levels" and len(rest) == 2:
            seed, chance = int(rest[0], 0), int(rest[1], 0)
            if not 0 <= seed < 1 << 32 or not 0 <= chance <= 1000:
                raise StimError(f"{where}: usb_txe_levels seed or chance out of range")
            result["usb"].append(f"usb_txe_levels {seed} {chance}")
        elif kind == "usb_rxf" and len(rest) == 3:
            seed, chance = int(rest[0], 0), int(rest[1], 0)
            lengths = [int(word) for word in rest[2].split(",")]
            if not 0 <= seed < 1 << 32 or not 0 <= chance <= 1000 or any(not 1 <= n <= 64 for n in lengths):
                raise StimError(f"{where}: usb_rxf field out of range")
            result["usb"].append(f"usb_rxf {seed} {chance} {' '.join(map(str, lengths))}")
        elif kind == "budget_us" and len(rest) == 1:
            result["budget_us"] = int(rest[0])
        elif kind == "progress_us" and len(rest) == 1:
            result["progress_us"] = int(rest[0])
        elif kind == "drift" and len(rest) == 2:
            result["drift"] = (float(rest[0]), float(rest[1]))
        elif kind == "mdio" and len(rest) == 5 and rest[0] in ("left", "right") and \
                rest[3] in ("read", "write"):
            phy, register, value = int(rest[1], 0), int(rest[2], 0), int(rest[4], 0)
            if not (0 <= phy <= 31 and 0 <= register <= 31 and 0 <= value <= 0xFFFF):
                raise StimError(f"{where}: mdio field out of range")
            result["mdio"].append(f"{rest[0]} {phy} {register} {rest[3]} 0x{value:04x}")
        elif kind == "trace" and len(rest) == 2:
            trigger, post = int(rest[0], 0), int(rest[1], 0)
            if trigger & ~0x7F_1F0F or not 0 <= post < 1 << 21:
                raise StimError(f"{where}: trace trigger or post count out of range")
            result["trace"] = (trigger, post)
        elif kind == "readout" and len(rest) == 1:
            words_read = int(rest[0], 0)
            if not 3 * 510 <= words_read <= 1 << 23:
                raise StimError(f"{where}: readout of {words_read} words")
            result["readout"] = words_read
        elif kind == "trace_readout" and len(rest) == 1:
            block = int(rest[0], 0)
            if not 0 < block <= 510:
                raise StimError(f"{where}: trace readout blocks of {block} words")
            result["trace_readout"] = block
        else:
            raise StimError(f"{where}: unknown directive {' '.join(words)}")
        for name, _, _ in result["checks"]:
            counter_address(name)
        for name in result["reports"]:
            counter_address(name)
    if result["trace_readout"] and not result["trace"]:
        raise StimError(f"{stim.path}: trace_readout without trace")
    return result


def write_port_files(stim, prefix, egress_full, drops, drops_full, maybes, directives):
    pulls = {(p[0], p[1]): p for p in stim.pulls}
    pauses = {}
    for port, index, quanta in stim.pauses:
        pauses.setdefault((port, index), []).append(quanta)
    resets = {}
    for domain, port, index in stim.resets:
        resets[(port, index)] = resets.get((port, index), 0) | (1 << DOMAIN_BITS[domain])
    actions = {}
    for port, index, line in directives["actions"]:
        actions.setdefault((port, index), []).append(line)
    for key in list(pulls) + list(pauses) + list(resets) + list(actions):
        if key[1] >= len(stim.frames[key[0]]):
            raise StimError(f"port {key[0]} has no frame {key[1]}")

    for port in range(4):
        lines = [f"# Generated by tb/scripts/top_case.py from {stim.path.name}"]
        accepted = 0
        idle_after_pull = None
        for frame in stim.frames[port]:
            key = (port, frame.index)
            for quanta in pauses.get(key, []):
                lines.append(f"pause {quanta}")
            if key in resets:
                lines.append(f"reset {resets[key]}")
            lines += actions.get(key, [])
            if frame.inject:
                lines.append(f"inject 0x{inject_value(frame.inject, port):08x} {accepted}")
            wire = frame.data + fcs(frame.data)
            if "badfcs" in frame.flags:
                wire = frame.data + bytes(b ^ 0xFF for b in fcs(frame.data))
            rxer_at = len(frame.data) // 2 if "rxer" in frame.flags else -1
            pull = pulls.get(key)
            if pull and "cut" not in frame.flags:
                raise StimError(f"port {port} frame {frame.index} is pulled but not marked cut")
            pull_at, pull_ns = (pull[2], int(pull[3] * 1000)) if pull else (-1, 0)
            gap_ns = idle_after_pull if idle_after_pull is not None else -1
            lines.append(f"frame {frame.index} {frame.gap} {gap_ns} {rxer_at} {pull_at} "
                         f"{pull_ns} {int(frame.maybe)} {wire.hex()}")
            idle_after_pull = 200_000 if pull else None
            if drops_full[port].get(frame.index) not in RECEIVE_DROPS:
                accepted += 1
        prefix.with_name(f"{prefix.name}.rx{port}").write_text("\n".join(lines) + "\n")

        lines = [f"# Generated by tb/scripts/top_case.py from {stim.path.name}"]
        for index, data in egress_full[port]:
            lines.append(f"egress {index} {int(index in maybes[port])} {data.hex()}")
        ingress = {f.index: f for f in stim.frames[port]}
        for index, reason in sorted(drops[port].items()):
            lines.append(f"drop {index} {reason} {pad60(ingress[index].data).hex()}")
        prefix.with_name(f"{prefix.name}.tx{port}").write_text("\n".join(lines) + "\n")


def cut_rules(stim, directives):
    """Modes of the cut-frame counters under the resets of a case (sections 3.2 and 3.6).

    cut_wire: equal to the frames that the port's wire shows cut. lost_bound:
    at most the port's frames that neither arrived nor are dropped by the
    model outside the windows that a reset may lose."""
    domains = {domain for domain, _, _ in stim.resets}
    for _, _, address, value in directives["writes"]:
        if address == 0xFFFF_0000:
            domains |= {name for name, bit in DOMAIN_BITS.items() if value >> bit & 1}
    rules, checks = {}, []
    for port in range(4):
        # A transmit reset clears PORT_TX_DROP_CUT, so the frame that it cuts
        # on the wire is not counted, and the rewriter counts at most the one
        # frame it was writing.
        if "tx" in domains:
            rules[f"port{port}.tx_drop_cut"] = "exact"
            rules[f"path{port}.drop_cut"] = "lost_bound"
            checks.append((f"path{port}.drop_cut", "<=", 1))
        else:
            rules[f"port{port}.tx_drop_cut"] = "cut_wire"
            rules[f"path{port}.drop_cut"] = "exact"
        # A frame that starts before the receive FIFO is ready again after a
        # receive reset or a clock loss may be counted as not ready.
        pulled = any(pull[0] == port for pull in stim.pulls)
        lost = "core" in domains or f"rx{port}" in domains or pulled
        rules[f"port{port}.rx_drop_not_ready"] = "lost_bound" if lost else "exact"
    return rules, checks


def write_counters(stim, prefix, counters, after, directives, args):
    pattern = re.compile(args.counters) if args.counters else None
    rules, cut_checks = cut_rules(stim, directives)
    lines = [f"# Generated by tb/scripts/top_case.py from {stim.path.name}"]
    for name, (value, maybe) in counters.items():
        if pattern and not pattern.fullmatch(name):
            continue
        mode = "maybe" if maybe else "exact"
        if name in after:
            value, maybe_after = after[name][0]
            mode = f"after_{after[name][1]}" + ("_maybe" if maybe_after else "")
        # A bound never replaces an exact value of the model.
        if name in rules and not (rules[name] == "lost_bound" and mode == "exact"):
            value, mode = 0, rules[name]
        if name in directives["counter_skips"]:
            mode = "timing"
        lines.append(f"counter {name} 0x{counter_address(name):08x} {value} {mode}")
    for name, mode in rules.items():
        if name not in counters and not (pattern and not pattern.fullmatch(name)):
            lines.append(f"counter {name} 0x{counter_address(name):08x} 0 {mode}")
    for name, operator, value in directives["checks"] + cut_checks:
        lines.append(f"check {name} 0x{counter_address(name):08x} {operator} {value}")
    for name in directives["reports"]:
        lines.append(f"report {name} 0x{counter_address(name):08x}")
    prefix.with_name(f"{prefix.name}.counters").write_text("\n".join(lines) + "\n")


def write_settings(stim, prefix, directives, args):
    # time budget from the longest port's traffic
    longest = 0
    for port in range(4):
        starts = frame_starts(stim, port)
        if starts:
            last = stim.frames[port][-1]
            longest = max(longest, starts[-1] + 8 + len(last.data) + 4)
    traffic_us = longest * 8 / 1000.0
    budget = directives["budget_us"] or int(3 * traffic_us + 1500)
    drift = directives["drift"] or (10.0, 150.0)
    lines = [
        f"# Generated by tb/scripts/top_case.py from {stim.path.name}",
        f"name {prefix.name}",
        f"firmware {stim.firmware}",
        f"header_depth {stim.header_depth}",
        "ppm " + " ".join(f"{p:.3f}" for p in stim.ppm),
        f"drift {drift[0]:.3f} {drift[1]:.3f}",
        f"budget_us {budget}",
        f"progress_us {directives['progress_us'] or 2000}",
        f"traffic_us {traffic_us:.1f}",
    ]
    for address, value in directives["init_writes"]:
        lines.append(f"init_write 0x{address:08x} 0x{value:08x}")
    for step in directives["mdio"]:
        lines.append(f"mdio {step}")
    lines += directives["usb"]
    for test in directives["host_tests"]:
        lines.append(f"host_test {test}")
    if directives["trace"]:
        lines.append("trace_capture 0x{:08x} {}".format(*directives["trace"]))
    if directives["readout"]:
        lines.append(f"readout {directives['readout']}")
    if directives["trace_readout"]:
        lines.append(f"trace_readout {directives['trace_readout']}")
    prefix.with_name(f"{prefix.name}.case").write_text("\n".join(lines) + "\n")


def trigger_met(record, trigger):
    """Deterministic trigger conditions met by a model record (section 11.2)."""
    port, thread, classes = record[0], record[1], record[7]
    if trigger & 0x1 and 8 * port + thread != (trigger >> 8) & 0x1F:
        return False
    if trigger & 0x2 and not classes & (trigger >> 16) & 0x7F:
        return False
    return True


def write_trace(stim, prefix, traces, egress, drops, setting):
    trigger = setting[0]

    # one record per released packet, numbered from 0 on each port
    for port in range(4):
        released = len(egress[port]) + sum(1 for reason in drops[port].values()
                                           if reason not in RECEIVE_DROPS)
        if len(traces[port]) != released:
            raise StimError(f"port {port}: {len(traces[port])} trace records for {released} released frames")
        for index, record in enumerate(traces[port]):
            if record[8] != index & 0xFFFF:
                raise StimError(f"port {port}: trace record {index} has sequence {record[8]}")

    lines = [f"# Generated by tb/scripts/top_case.py from {stim.path.name}",
             f"total {sum(len(t) for t in traces)}"]

    # With the thread condition on, only one port can fire, so the trigger
    # record is known even though the ports interleave freely.
    if trigger & 0x1 and not trigger & 0xC:
        port = ((trigger >> 8) & 0x1F) >> 3
        first = next((r for r in traces[port] if trigger_met(r, trigger)), None)
        if first is None:
            raise StimError("no record of the case meets the trace trigger")
        lines.append(f"trigger {port} {first[8]}")
    elif not trigger & 0xF:
        lines.append("trigger first")

    for port in range(4):
        for record in traces[port]:
            lines.append("record " + " ".join(str(field) for field in record))
    prefix.with_name(f"{prefix.name}.trace").write_text("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Entry
# ----------------------------------------------------------------------------

def main(argv):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("stim")
    parser.add_argument("--out", required=True, help="prefix of the output files")
    parser.add_argument("--model", default="build/model/hvc_model")
    parser.add_argument("--firmware-dir", default=None)
    parser.add_argument("--expect", default=None, help="where to keep the model output")
    parser.add_argument("--counters", default=None, help="compare only counters matching REGEX")
    args = parser.parse_args(argv)
    try:
        stim = Stimulus(args.stim)
        write_case(stim, args)
    except (StimError, ValueError, OSError) as error:
        print(f"top_case.py: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))

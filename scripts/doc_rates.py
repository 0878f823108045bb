#!/usr/bin/env python3
# ============================================================================
# doc_rates.py
# Derived rates and sizes of the specification
# ============================================================================
"""Usage: doc_rates.py

Prints the figures of the specification's section 10 (rates and sizes), worked
from the line rate, the window geometry and the reference programs. The
request lists below follow the longest packet path of each program in
firmware/*.S.
"""

import math
import sys

# ----------------------------------------------------------------------------
# Fixed figures
# ----------------------------------------------------------------------------

PORTS           = 4
THREADS         = 8
BANKS           = 8
CORE_HZ         = 50e6
LINE_BPS        = 1e9
WIRE_OVERHEAD   = 20            # preamble, SFD and inter-frame gap
FCS             = 4
WORD_BYTES      = 16            # window word, one bank row
CODEWORD_BYTES  = 8             # ECC codeword, one loader or rewriter access
SLOT_WORDS      = 8
WINDOW_BYTES    = 256
LOAD_START      = 32
HEADER_DEPTH    = 128

STORE_BYTES     = 32768
HIGH_WATER      = 24576
LOW_WATER       = 16384
STORE_PORT_BPS  = 4 * CORE_HZ   # 32-bit at 50 MHz

SDRAM_RAW_BPS   = 2 * 100e6     # 16-bit at 100 MHz
SDRAM_EFFICIENCY = 0.70
SDRAM_BYTES     = 4 * 8192 * 512 * 2
TRACE_RECORD    = 16
USB_BPS         = 60e6
HOST_FRAME      = 2048          # unescaped frame content
PROTOCOL_TURN   = 1             # OE# a cycle ahead of RD#
BRIDGE_TURN     = 2             # data pins idle on each change of direction

# ----------------------------------------------------------------------------
# Window spans (specification sections 4.2 and 4.3)
# ----------------------------------------------------------------------------


def span_words(first, size, unit=WORD_BYTES):
    return ((first % unit) + size + unit - 1) // unit


def edit_span(insert, start, length, p, n):
    """First window byte and size of the touched span, new start and length."""
    if insert:
        if p <= length - p:
            return start - n, p + n, start - n, length + n
        return start + p, length - p + n, start, length + n
    if p <= length - p - n:
        return start, p + n, start + n, length - n
    return start + p, length - p, start, length - n


def field_words(start, bit_offset, width):
    first = start + bit_offset // 8
    last = start + (bit_offset + width - 1) // 8
    return last // WORD_BYTES - first // WORD_BYTES + 1


def run_program(requests, header_length):
    """Slots, word reads and word writes of one packet's request list."""
    start, length = LOAD_START, header_length
    slots = reads = writes = 0
    for request in requests:
        kind = request[0]
        if kind in ("ext", "mod"):
            words = field_words(start, request[1], request[2])
            slots += 1
            reads += words
            writes += words if kind == "mod" else 0
        elif kind in ("ins", "del"):
            first, size, start, length = edit_span(kind == "ins", start, length,
                                                   request[1], request[2])
            words = span_words(first % WINDOW_BYTES, size)
            slots += (words + SLOT_WORDS - 1) // SLOT_WORDS
            reads += words
            writes += words
        else:
            slots += 1
    return slots, reads, writes, start, length


# Longest path of each program (firmware/NAME.S)
PROGRAMS = [
    ("vlan_push",   [("ins", 12, 4), ("rel",)]),
    ("vlan_pop",    [("ext", 96, 16), ("del", 12, 4), ("rel",)]),
    ("mpls_swap",   [("ext", 96, 16), ("ext", 112, 32), ("mod", 112, 32), ("rel",)]),
    ("ipv4_ttl",    [("ext", 96, 32), ("ext", 176, 32), ("mod", 176, 32), ("rel",)]),
    ("reference",   [("ext", 96, 32), ("ext", 176, 32), ("mod", 176, 32), ("rel",)]),
    ("ten_request", [("ext", 0, 32), ("ext", 32, 16), ("ext", 48, 32), ("ext", 80, 16),
                     ("mod", 0, 32), ("mod", 32, 16), ("mod", 48, 32), ("mod", 80, 16),
                     ("ext", 120, 6), ("mod", 120, 6), ("rel",)]),
    ("mid_edit",    [("ins", 64, 4)] * 5 + [("del", 84, 4)] * 5 + [("rel",)]),
]

# Instructions from PKT.WAIT to the jump back, longest path (firmware listings)
INSTRUCTIONS = {
    "vlan_push": 6, "vlan_pop": 6, "mpls_swap": 14, "ipv4_ttl": 14,
    "reference": 17, "ten_request": 14, "mid_edit": 15,
}


def least_two_slot_length(kinds=(True, False)):
    """Least header length before an edit at which some edit can need two slots."""
    for length in range(1, WINDOW_BYTES + 1):
        for insert in kinds:
            for n in range(1, 9):
                for p in range(0, length + 1):
                    if insert and length + n > WINDOW_BYTES:
                        continue
                    if not insert and p + n > length:
                        continue
                    # the start can take any alignment, so the worst is 15
                    _, size, _, _ = edit_span(insert, 0, length, p, n)
                    if span_words(WORD_BYTES - 1, size) > SLOT_WORDS:
                        return length
    return None


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------


def frames_per_second(frame_bytes):
    return LINE_BPS / ((frame_bytes + WIRE_OVERHEAD) * 8)


def main():
    print("Line rate")
    cases = {}
    for frame in (64, 128, 1518):
        rate = frames_per_second(frame)
        cases[frame] = rate
        print(f"  {frame:5d} B  {rate:12,.0f} frames/s per port  {PORTS * rate / 1e6:7.3f} M in all")

    rate128 = cases[128]
    total128 = PORTS * rate128

    print("\nCoprocessor slots at 128-byte line rate (header H' = 124)")
    for name, requests in PROGRAMS:
        slots, reads, writes, start, length = run_program(requests, 124)
        load = slots * total128
        print(f"  {name:12s} {len(requests):3d} requests {slots:3d} slots  "
              f"{load / 1e6:6.2f} M/s  {100 * load / CORE_HZ:5.1f} %  "
              f"words read {reads:3d} written {writes:3d}  end start {start} length {length}")

    print("\nSlots at 64-byte line rate (header H' = 60)")
    for name, requests in PROGRAMS:
        if name == "mid_edit":
            continue
        slots = run_program(requests, 60)[0]
        load = slots * PORTS * cases[64]
        print(f"  {name:12s} {slots:3d} slots  {load / 1e6:6.2f} M/s  {100 * load / CORE_HZ:5.1f} %")

    print(f"\nLeast header length at which an edit can take two slots: "
          f"INSERT {least_two_slot_length((True,))}, DELETE {least_two_slot_length((False,))}")
    largest = max(size for size in range(1, WINDOW_BYTES)
                  if span_words(WORD_BYTES - 1, size) <= SLOT_WORDS)
    print(f"Largest span of one slot at the worst alignment: {largest} bytes")

    print("\nEngine issue turns")
    for frame in (64, 128, 1518):
        cycles = CORE_HZ / cases[frame]
        turns = THREADS * cycles / THREADS
        print(f"  {frame:5d} B  {cycles:8.1f} cycles per packet per engine  "
              f"{turns:8.1f} turns per thread per packet")
    for name in INSTRUCTIONS:
        print(f"  {name:12s} {INSTRUCTIONS[name]:3d} instructions on its longest path")

    print("\nBank ports at 128-byte line rate (8 banks, one read and one write port each)")
    loader_words = math.ceil(124 / CODEWORD_BYTES)
    rewriter_words = span_words(28, 128, CODEWORD_BYTES)
    capacity = BANKS * CORE_HZ
    for label, words in (("loader writes", loader_words), ("rewriter reads", rewriter_words)):
        print(f"  {label:16s} {words:3d} codewords/packet  {words * total128 / 1e6:6.1f} M/s  "
              f"{100 * words * total128 / capacity:5.1f} % of {capacity / 1e6:.0f} M/s")
    for name, requests in PROGRAMS:
        _, reads, writes, _, _ = run_program(requests, 124)
        read_load = (reads + rewriter_words) * total128
        write_load = (writes + loader_words) * total128
        print(f"  {name:12s} all reads {100 * read_load / capacity:5.1f} %  "
              f"all writes {100 * write_load / capacity:5.1f} %")

    print("\nPacket store port (32-bit at 50 MHz, 200 MB/s per direction)")
    for frame in (64, 128, 1518):
        stored = frame - FCS
        words = math.ceil(stored / 4)
        load = words * 4 * cases[frame]
        print(f"  {frame:5d} B  {words:4d} words/frame  {load / 1e6:6.1f} MB/s  "
              f"{100 * load / STORE_PORT_BPS:5.1f} %")

    print("\nSDRAM and USB")
    capacity = SDRAM_RAW_BPS * SDRAM_EFFICIENCY
    for frame in (64, 128, 1518):
        trace = TRACE_RECORD * PORTS * cases[frame]
        readout = min(USB_BPS, capacity - trace)
        print(f"  {frame:5d} B  trace {trace / 1e6:6.1f} MB/s  with readout {(trace + USB_BPS) / 1e6:6.1f} "
              f"MB/s  {100 * (trace + USB_BPS) / capacity:5.1f} % of {capacity / 1e6:.0f}  "
              f"readout left {readout / 1e6:5.1f} MB/s  ring {SDRAM_BYTES / trace:6.2f} s")

    # Response: type, sequence, code, data, count done, status, CRC. Command:
    # type, sequence, code, address, count, CRC. Every frame has two flags, and
    # a random content byte is escaped in 2 of 256 cases.
    words = (HOST_FRAME - 1 - 1 - 1 - 2 - 1 - 2) // 4
    payload = 4 * words
    response = 1 + 1 + 1 + payload + 2 + 1 + 2
    command = 1 + 1 + 1 + 4 + 2 + 2
    response_wire = response + 2 + response * 2 / 256
    command_wire = command + 2
    bound = command_wire + response_wire + PROTOCOL_TURN
    target = bound + BRIDGE_TURN
    print(f"  READ_BLOCK: {words} words, {payload} data bytes, response {response} content and "
          f"{response_wire:.0f} wire bytes, command {command} content and {command_wire} wire bytes")
    print(f"  bound {bound:.0f} clk_usb cycles per block, {USB_BPS * payload / bound / 1e6:.2f} MB/s; "
          f"target {target:.0f} cycles, {USB_BPS * payload / target / 1e6:.2f} MB/s")

    print("\nPAUSE margin (byte times at 1 Gb/s, 8 ns each)")
    cable_ns = 100 * 5.7
    phy_pair_ns = 1000.0
    one_way = (cable_ns + phy_pair_ns) / 8
    steps = [
        ("store level to the transmit domain", 8),
        ("frame in progress on our transmitter", 1518 + FCS + 8 + 12),
        ("PAUSE frame with preamble", 64 + 8),
        ("our PHY, cable, partner PHY", one_way),
        ("partner reaction, 1024 bit times", 128),
        ("partner frame in progress", 1518 + FCS + 8),
        ("partner PHY, cable, our PHY", one_way),
    ]
    total = 0
    for label, value in steps:
        total += value
        print(f"  {label:40s} {value:7.0f}")
    free = STORE_BYTES - HIGH_WATER
    print(f"  {'total':40s} {total:7.0f}")
    print(f"  free at HIGH_WATER {free}, spare {free - total:.0f}, floor 4096 spare {4096 - total:.0f}")
    print(f"  hysteresis {HIGH_WATER - LOW_WATER} bytes, LOW_WATER drains in "
          f"{LOW_WATER * 8 / LINE_BPS * 1e6:.0f} us at line rate")
    print(f"  PAUSE repeat 16384 clk_tx cycles = {16384 * 8e-3:.0f} us, "
          f"quanta 0xFFFF = {0xFFFF * 512 / LINE_BPS * 1e3:.1f} ms")

    print("\nBlock RAM")
    units = [("coprocessor", 1, 32), ("engine", 4, 8), ("port", 4, 20), ("trace", 1, 8),
             ("host bridge", 1, 2)]
    total = sum(count * ebr for _, count, ebr in units)
    print(f"  {total} of 208 EBR ({100 * total / 208:.0f} %)")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ============================================================================
# gen_stress.py
# Random coprocessor transaction files for stress runs
# ============================================================================
"""Usage: gen_stress.py --seed N [--packets P] [--hammer PERCENT] [--inject PERCENT] -o FILE

Writes a transaction file in which all 32 threads run P packets each. A packet
is a load, up to 14 requests of every kind and a release. Offsets are mostly in
range, a few are refused, and edits grow and shrink the header up to the
256-byte ring. A quarter of the edits, and more of those on headers above 200
bytes, sit near the middle of the header, so that some take two slots. About
PERCENT of the packets hammer header bytes 0 to 7 (one codeword, one bank)
with extracts and modifies, as the ten-request program does with bytes 0 to
15. The next packet of a thread is sometimes loaded before the current
one is released, so threads hold both windows. Threads are interleaved at
random, with waits and error injections in between. The same seed gives the
same file.
"""

import argparse
import random


def header_length(rng):
    roll = rng.random()
    if roll < 0.70:
        return rng.randrange(32, 193, 8)
    if roll < 0.95:
        return rng.randint(1, 192)
    return rng.randint(193, 256)


def field_request(rng, length, code):
    total = 8 * length
    width = rng.choice([1, 3, 8, 13, 16, 24, 31, 32] + [rng.randint(1, 32)] * 4)
    if total == 0 or rng.random() < 0.04:
        offset = rng.randint(max(0, total - width + 1), min(2047, total + 64))
    else:
        width = min(width, total)
        offset = rng.randint(0, total - width)
    if code == "extract":
        return f"extract {{e}} {{t}} {offset} {width}"
    return f"modify {{e}} {{t}} {offset} {width} 0x{rng.getrandbits(32):08X}"


def edit_request(rng, length, code):
    """Return (line, new length)."""
    n = rng.randint(1, 8)
    refuse = rng.random() < 0.04
    middle = rng.random() < (0.6 if length > 200 else 0.25)
    if code == "insert":
        if refuse or length + n > 256:
            p = rng.randint(0, 255) if not refuse else length + rng.randint(1, 8)
            p = min(p, 255)
            ok = p <= length and length + n <= 256
        else:
            if middle:
                p = min(length, rng.randint(max(0, length // 2 - 6), length // 2 + 2))
            else:
                p = rng.randint(0, length)
            ok = True
        line = f"insert {{e}} {{t}} {p} {n} 0x{rng.getrandbits(32):08X}"
        return line, length + n if ok else length
    if refuse or n > length:
        p = min(255, max(0, length - n + rng.randint(1, 8)))
        ok = p + n <= length
    else:
        if middle:
            p = min(length - n, rng.randint(max(0, (length - n) // 2 - 4), (length - n) // 2 + 4))
        else:
            p = rng.randint(0, length - n)
        ok = True
    return f"delete {{e}} {{t}} {p} {n}", length - n if ok else length


def packet_requests(rng, length, hammer):
    lines = []
    if hammer:
        for _ in range(5):
            width = rng.randint(1, 32)
            offset = rng.randint(0, 64 - width)
            lines.append(f"extract {{e}} {{t}} {offset} {width}")
            lines.append(f"modify {{e}} {{t}} {offset} {width} 0x{rng.getrandbits(32):08X}")
        return lines
    for _ in range(rng.randint(0, 14)):
        code = rng.choices(["extract", "modify", "insert", "delete", "length"], [30, 25, 14, 14, 8])[0]
        if code in ("extract", "modify"):
            lines.append(field_request(rng, length, code))
        elif code in ("insert", "delete"):
            line, length = edit_request(rng, length, code)
            lines.append(line)
        else:
            lines.append("length {e} {t}")
    return lines


def thread_program(rng, engine, thread, packets, hammer_percent):
    """Per-thread lines in program order; loads are tuples so they can carry injections."""
    program = []
    pending_release = None
    for _ in range(packets):
        hammer = rng.random() * 100 < hammer_percent
        length = 64 if hammer else header_length(rng)
        header = bytes(rng.getrandbits(8) for _ in range(length))
        load = ("load", engine, thread, length, header.hex())
        # Sometimes the next packet is loaded before the current one is released.
        if pending_release is not None and rng.random() < 0.5:
            program.append(load)
            program.append(pending_release)
        else:
            if pending_release is not None:
                program.append(pending_release)
            program.append(load)
        pending_release = None
        for line in packet_requests(rng, length, hammer):
            program.append(line.format(e=engine, t=thread))
        action = rng.choices([0, 1, 2, 3], [70, 20, 5, 5])[0]
        pending_release = f"release {engine} {thread} {action}"
    if pending_release is not None:
        program.append(pending_release)
    return program


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--packets", type=int, default=6)
    parser.add_argument("--hammer", type=int, default=15)
    parser.add_argument("--inject", type=int, default=6)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    rng = random.Random(args.seed)

    programs = [thread_program(rng, g // 8, g % 8, args.packets, args.hammer) for g in range(32)]
    positions = [0] * 32
    lines = [f"# Generated by tb/coproc/gen_stress.py --seed {args.seed} --packets {args.packets} "
             f"--hammer {args.hammer} --inject {args.inject}, do not edit."]
    while True:
        live = [g for g in range(32) if positions[g] < len(programs[g])]
        if not live:
            break
        g = rng.choice(live)
        burst = rng.randint(1, 4)
        for _ in range(burst):
            if positions[g] >= len(programs[g]):
                break
            item = programs[g][positions[g]]
            positions[g] += 1
            if isinstance(item, tuple):
                _, engine, thread, length, text = item
                words = (length + 7) // 8
                if words and rng.random() * 100 < args.inject:
                    word = (4 + rng.randrange(words)) % 32
                    if rng.random() < 0.5:
                        lines.append(f"inject {engine} {word} single {rng.randint(0, 71)}")
                    else:
                        first, second = rng.sample(range(72), 2)
                        lines.append(f"inject {engine} {word} double {first} {second}")
                lines.append(f"load {engine} {thread} {length} {text}")
            else:
                lines.append(item)
        if rng.random() < 0.03:
            lines.append(f"wait {rng.randint(1, 40)}")

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ============================================================================
# ops_to_tb.py
# Transaction file to coprocessor testbench commands
# ============================================================================
"""Usage: ops_to_tb.py NAME.ops OUTPUT

Checks every line of a coprocessor transaction file and writes the numeric
command file that tb_hvc_coproc.sv reads:

    W CYCLES LINE
    I ENGINE WORD COUNT BIT0 BIT1 LINE
    L ENGINE THREAD LENGTH WORDS LINE, then WORDS lines of 16 hex digits
    R ENGINE THREAD CODE OFFSET SIZE VALUE SLOTS UP BOUNDARY LINE
    E

SIZE is the port encoding (width - 1 or n - 1). SLOTS is the slot count of the
request in the revised coprocessor (sections 4.2 and 4.3 of the
specification), or 0 when the thread has no load for the request's window.
For a two-slot edit, UP is 1 when its bytes move up and BOUNDARY is the bank of
the first slot's boundary word, otherwise both are 0 and -1. An inject command
is placed right before the load that uses it. Exits with status 1 and the file
and line on anything it cannot parse or drive onto the ports.
"""

import sys

CODES = {"extract": 0, "modify": 1, "insert": 2, "delete": 3, "length": 4, "release": 5}

WORD_BYTES   = 8
WINDOW_WORDS = 32
STORED_BITS  = 72
SLOT_WORDS   = 8
BANK_BYTES   = 16
BANKS        = 8


class OpsError(Exception):
    pass


def number(text, low, high, what):
    try:
        value = int(text, 16) if text.lower().startswith("0x") else int(text, 10)
    except ValueError:
        raise OpsError(f"{what} '{text}' is not a number")
    if value < low or value > high:
        raise OpsError(f"{what} {value} outside {low} to {high}")
    return value


def expect_size(words, *sizes):
    if len(words) not in sizes:
        raise OpsError(f"'{words[0]}' takes {' or '.join(str(s - 1) for s in sizes)} operands")


def convert_line(words):
    command = words[0]
    if command == "wait":
        expect_size(words, 2)
        return [f"W {number(words[1], 0, 10**7, 'cycles')}"]

    if command == "inject":
        expect_size(words, 5, 6)
        engine = number(words[1], 0, 3, "engine")
        word = number(words[2], 0, WINDOW_WORDS - 1, "word")
        first = number(words[4], 0, STORED_BITS - 1, "bit")
        if words[3] == "single":
            expect_size(words, 5)
            return [f"I {engine} {word} 1 {first} 0"]
        if words[3] == "double":
            expect_size(words, 6)
            second = number(words[5], 0, STORED_BITS - 1, "bit")
            return [f"I {engine} {word} 2 {first} {second}"]
        raise OpsError("inject kind must be single or double")

    if command == "load":
        expect_size(words, 4, 5)
        engine = number(words[1], 0, 3, "engine")
        thread = number(words[2], 0, 7, "thread")
        length = number(words[3], 0, 256, "length")
        text = words[4] if len(words) == 5 else ""
        if length == 0 and text == "-":
            text = ""
        if len(text) % 2:
            raise OpsError("header has an odd number of hex digits")
        try:
            header = bytes.fromhex(text)
        except ValueError:
            raise OpsError("header is not hex")
        if len(header) != length:
            raise OpsError(f"header has {len(header)} bytes, length says {length}")
        count = (length + WORD_BYTES - 1) // WORD_BYTES
        padded = header + bytes(WORD_BYTES * count - length)
        lines = [f"L {engine} {thread} {length} {count}"]
        lines += [padded[WORD_BYTES * i:WORD_BYTES * (i + 1)].hex() for i in range(count)]
        return lines

    if command not in CODES:
        raise OpsError(f"unknown command '{command}'")
    if len(words) < 3:
        raise OpsError(f"'{command}' needs an engine and a thread")
    engine = number(words[1], 0, 3, "engine")
    thread = number(words[2], 0, 7, "thread")
    code = CODES[command]
    offset = size = value = 0
    # The offset port is 11 bits wide, so larger offsets cannot be driven.
    if command in ("extract", "modify"):
        expect_size(words, 5 if command == "extract" else 6)
        offset = number(words[3], 0, 2047, "bit offset")
        size = number(words[4], 1, 32, "width") - 1
        if command == "modify":
            value = number(words[5], 0, 0xFFFFFFFF, "value")
    elif command in ("insert", "delete"):
        expect_size(words, 6 if command == "insert" else 5)
        offset = number(words[3], 0, 2047, "byte offset")
        size = number(words[4], 1, 8, "size") - 1
        if command == "insert":
            value = number(words[5], 0, 0xFFFFFFFF, "value")
    elif command == "length":
        expect_size(words, 3)
    else:
        expect_size(words, 4)
        value = number(words[3], 0, 0xFFFFFFFF, "action")
    return [f"R {engine} {thread} {code} {offset} {size} {value}"]


# ----------------------------------------------------------------------------
# Slot plan of the revised coprocessor
# ----------------------------------------------------------------------------

def edit_plan(code, p, n, start, length):
    """Slots, direction, boundary bank, start and length after an INSERT or DELETE."""
    insert = code == CODES["insert"]
    if (insert and (p > length or length + n > 256)) or (not insert and p + n > length):
        return 1, 0, -1, start, length
    front = p <= length - p if insert else p <= length - p - n
    if insert and front:
        first, span, moved = start - n, p + n, start - n
    elif insert:
        first, span, moved = start + p, length - p + n, start
    elif front:
        first, span, moved = start, p + n, start + n
    else:
        first, span, moved = start + p, length - p, start
    first %= 256
    count = (first % BANK_BYTES + span + BANK_BYTES - 1) // BANK_BYTES
    words = [(first // BANK_BYTES + i) % 16 for i in range(count)]
    new_length = length + n if insert else length - n
    if count <= SLOT_WORDS:
        return 1, 0, -1, moved % 256, new_length
    up = front != insert
    boundary = words[SLOT_WORDS - 1] if up else words[count - SLOT_WORDS]
    return 2, int(up), boundary % BANKS, moved % 256, new_length


class SlotPlanner:
    """Start and length of every thread's windows, followed in program order."""

    def __init__(self):
        self.loads = {}
        self.releases = {}
        self.state = {}

    def load(self, engine, thread, length):
        self.loads.setdefault((engine, thread), []).append(length)

    def request(self, engine, thread, code, offset, size):
        key = (engine, thread)
        window = self.releases.get(key, 0)
        if key not in self.state or self.state[key][0] != window:
            lengths = self.loads.get(key, [])
            if window >= len(lengths):
                return 0, 0, -1
            self.state[key] = (window, 32, lengths[window])
        _, start, length = self.state[key]
        if code == CODES["release"]:
            self.releases[key] = window + 1
            return 1, 0, -1
        if code not in (CODES["insert"], CODES["delete"]):
            return 1, 0, -1
        slots, up, boundary, start, length = edit_plan(code, offset, size + 1, start, length)
        self.state[key] = (window, start, length)
        return slots, up, boundary


def convert(path):
    output = []
    armed = None
    planner = SlotPlanner()
    with open(path) as handle:
        for number_in_file, raw in enumerate(handle, 1):
            text = raw.split("#", 1)[0].strip()
            if not text:
                continue
            try:
                lines = convert_line(text.split())
            except OpsError as error:
                raise OpsError(f"{path}:{number_in_file}: {error}")
            words = lines[0].split()
            if words[0] == "L":
                planner.load(int(words[1]), int(words[2]), int(words[3]))
            elif words[0] == "R":
                plan = planner.request(*(int(word) for word in words[1:6]))
                lines[0] += " {} {} {}".format(*plan)
            lines[0] += f" {number_in_file}"
            # One register holds the injection, so a later inject line replaces an
            # unused one, and the next load of its engine uses it. The arm is
            # written right before that load.
            if lines[0].startswith("I "):
                armed = lines
                continue
            if lines[0].startswith("L ") and armed and armed[0].split()[1] == lines[0].split()[1]:
                output += armed
                armed = None
            output += lines
    output.append("E")
    return output


def main(argv):
    if len(argv) != 3:
        sys.exit(__doc__)
    try:
        lines = convert(argv[1])
    except OpsError as error:
        print(f"ops_to_tb: {error}", file=sys.stderr)
        return 1
    with open(argv[2], "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))

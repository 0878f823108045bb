#!/usr/bin/env python3
# ============================================================================
# hvc_golden.py
# Independent expected results for the model tests
# ============================================================================

from pathlib import Path

# ----------------------------------------------------------------------------
# Sizes and limits
# ----------------------------------------------------------------------------

WINDOW_BYTES      = 256
LOAD_START        = 32
HEADER_DEPTH      = 128
MIN_FRAME_FCS     = 64
MAX_FRAME_FCS     = 1522
MAX_EGRESS        = 1518
MIN_EGRESS        = 60
PORTS             = 4

CLASS_EXTRACT       = 0x01
CLASS_MODIFY        = 0x02
CLASS_INSERT        = 0x04
CLASS_DELETE        = 0x08
CLASS_LENGTH        = 0x10
CLASS_UNCORRECTABLE = 0x40

ACTION_SENT    = 0
ACTION_PROGRAM = 1
ACTION_ECC     = 2
ACTION_RANGE   = 3

PAUSE_ADDRESS = bytes.fromhex("0180c2000001")


class CaseError(Exception):
    pass


# ----------------------------------------------------------------------------
# CRC-32 of IEEE 802.3
# ----------------------------------------------------------------------------

def crc32(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ (0xEDB88320 if crc & 1 else 0)
    return crc ^ 0xFFFFFFFF


def fcs_wire(frame):
    crc = crc32(frame)
    return bytes([(crc >> shift) & 0xFF for shift in (0, 8, 16, 24)]).hex()


# ----------------------------------------------------------------------------
# Window words, codewords and their SECDED code
# ----------------------------------------------------------------------------

WORD_BYTES       = 16
WINDOW_WORDS     = WINDOW_BYTES // WORD_BYTES
CODEWORD_BYTES   = 8
CODEWORD_BITS    = 8 * CODEWORD_BYTES
WINDOW_CODEWORDS = WINDOW_BYTES // CODEWORD_BYTES
HALVES           = WORD_BYTES // CODEWORD_BYTES
LOAD_CODEWORD    = LOAD_START // CODEWORD_BYTES
SLOT_WORDS       = 8
EDIT_WORDS       = 10

# Data bit k sits at the (k+1)-th position from 3 up that is not a power of two.
POSITIONS     = [position for position in range(3, 72) if position & (position - 1)]
SYNDROME_BITS = 7
STORED_BITS   = CODEWORD_BITS + SYNDROME_BITS + 1
assert len(POSITIONS) == CODEWORD_BITS and POSITIONS[-1] == 71 and STORED_BITS == 72

POISON = 0x03


def parity(value):
    return bin(value).count("1") & 1


def ecc_encode(data):
    check = 0
    for bit in range(CODEWORD_BITS):
        if (data >> bit) & 1:
            position = POSITIONS[bit]
            for c in range(SYNDROME_BITS):
                if (position >> c) & 1:
                    check ^= 1 << c
    overall = parity(data) ^ parity(check)
    return check | (overall << SYNDROME_BITS)


def ecc_decode(data, check):
    """Return (data, outcome) with outcome 'ok', 'corrected' or 'uncorrectable'."""
    syndrome = (ecc_encode(data) ^ check) & ((1 << SYNDROME_BITS) - 1)
    overall = parity(data) ^ parity(check)
    if syndrome == 0 and overall == 0:
        return data, "ok"
    if overall == 1:
        if syndrome == 0 or (syndrome & (syndrome - 1)) == 0:
            return data, "corrected"
        if syndrome <= POSITIONS[-1]:
            return data ^ (1 << POSITIONS.index(syndrome)), "corrected"
        return data, "uncorrectable"
    return data, "uncorrectable"


def flip_stored_bit(data, check, bit):
    if not 0 <= bit < STORED_BITS:
        raise CaseError(f"injected bit {bit} outside 0 to {STORED_BITS - 1}")
    if bit < CODEWORD_BITS:
        return data ^ (1 << bit), check
    return data, check ^ (1 << (bit - CODEWORD_BITS))


# ----------------------------------------------------------------------------
# RFC 1624 incremental checksum update
# ----------------------------------------------------------------------------

def ones_add(a, b):
    total = a + b
    return (total & 0xFFFF) + (total >> 16)


def rfc1624(checksum, old_word, new_word):
    # Eqn. 3: HC' = ~(~HC + ~m + m')
    total = ones_add(ones_add(~checksum & 0xFFFF, ~old_word & 0xFFFF), new_word)
    return ~total & 0xFFFF


def ipv4_checksum(header):
    total = 0
    for index in range(0, len(header), 2):
        if index == 10:
            continue
        total = ones_add(total, (header[index] << 8) | header[index + 1])
    return ~total & 0xFFFF


# ----------------------------------------------------------------------------
# Window model
# ----------------------------------------------------------------------------

class Window:
    def __init__(self, engine, thread, buffer, length):
        self.engine  = engine
        self.thread  = thread
        self.buffer  = buffer
        self.start   = LOAD_START
        self.length  = length
        self.double  = False
        self.single  = False
        self.range   = False
        self.requests = 0
        self.classes  = 0

    def header_positions(self):
        return {(self.start + i) % WINDOW_BYTES for i in range(self.length)}

    def status(self):
        return int(self.double) | (int(self.range) << 1) | (int(self.single) << 2)


class Coprocessor:
    """Transaction-level coprocessor written from the specification."""

    def __init__(self):
        self.memory   = {}
        self.next     = {}
        self.windows  = {}
        self.injects  = {}
        self.counters = {
            "coproc.requests":          0,
            "coproc.slots":             0,
            "coproc.ecc_corrected":     0,
            "coproc.ecc_uncorrectable": 0,
            "coproc.range_errors":      0,
        }

    # Storage
    def codewords(self, engine, thread, buffer):
        key = (engine, 2 * (8 * engine + thread) + buffer)
        if key not in self.memory:
            self.memory[key] = [[0, ecc_encode(0)] for _ in range(WINDOW_CODEWORDS)]
        return self.memory[key]

    def arm(self, engine, codeword, bits):
        if not 0 <= codeword < WINDOW_CODEWORDS:
            raise CaseError(f"injected codeword {codeword} outside 0 to {WINDOW_CODEWORDS - 1}")
        for bit in bits:
            flip_stored_bit(0, 0, bit)
        self.injects[engine] = (codeword, bits)

    def load(self, engine, thread, header):
        if not 1 <= len(header) <= 192:
            raise CaseError(f"header length {len(header)} outside 1 to 192")
        buffer = self.next.get((engine, thread), 0)
        self.next[(engine, thread)] = buffer ^ 1
        if (engine, thread) in self.windows:
            raise CaseError(f"thread {engine}.{thread} loaded before its release")
        codewords = self.codewords(engine, thread, buffer)
        inject = self.injects.pop(engine, None)
        size = CODEWORD_BYTES
        padded = header + bytes(-len(header) % size)
        for index in range(len(padded) // size):
            codeword = LOAD_CODEWORD + index
            data = int.from_bytes(padded[size * index:size * (index + 1)], "big")
            check = ecc_encode(data)
            if inject and inject[0] == codeword:
                for bit in inject[1]:
                    data, check = flip_stored_bit(data, check, bit)
            codewords[codeword] = [data, check]
        window = Window(engine, thread, buffer, len(header))
        self.windows[(engine, thread)] = window
        return window

    def window(self, engine, thread):
        if (engine, thread) not in self.windows:
            raise CaseError(f"request for thread {engine}.{thread} without a loaded window")
        return self.windows[(engine, thread)]

    # Codeword reads and writes
    def read(self, window, codeword_numbers):
        """Read codewords into a 256-byte scratch map. Returns (scratch, poisoned)."""
        codewords = self.codewords(window.engine, window.thread, window.buffer)
        held = window.header_positions()
        size = CODEWORD_BYTES
        scratch = {}
        poisoned = set()
        for codeword in codeword_numbers:
            data, check = codewords[codeword]
            span = range(size * codeword, size * (codeword + 1))
            if any(byte in held for byte in span):
                data, outcome = ecc_decode(data, check)
                if outcome == "corrected":
                    window.single = True
                    self.counters["coproc.ecc_corrected"] += 1
                elif outcome == "uncorrectable":
                    window.double = True
                    poisoned.add(codeword)
                    self.counters["coproc.ecc_uncorrectable"] += 1
            else:
                data = 0
            for index, byte in enumerate(span):
                scratch[byte] = (data >> (8 * (size - 1 - index))) & 0xFF
        return scratch, poisoned

    def write(self, window, codeword_numbers, scratch, poisoned):
        codewords = self.codewords(window.engine, window.thread, window.buffer)
        size = CODEWORD_BYTES
        for codeword in codeword_numbers:
            data = 0
            for index in range(size):
                data = (data << 8) | scratch[size * codeword + index]
            check = ecc_encode(data)
            if codeword in poisoned:
                check ^= POISON
            codewords[codeword] = [data, check]

    def span_codewords(self, first, size):
        """Both codewords of every word that holds a byte of the span."""
        words = sorted({((first + i) % WINDOW_BYTES) // WORD_BYTES for i in range(size)})
        return [HALVES * word + half for word in words for half in range(HALVES)]

    def grant(self, window, request_class, slots=1):
        self.counters["coproc.requests"] += 1
        self.counters["coproc.slots"] += slots
        window.requests += 1
        window.classes |= request_class

    def refuse(self, window):
        window.range = True
        self.counters["coproc.range_errors"] += 1

    # Requests
    def field_codewords(self, window, offset, width):
        first = offset // 8
        last = (offset + width - 1) // 8
        positions = [(window.start + i) % WINDOW_BYTES for i in range(first, last + 1)]
        return first, positions, self.span_codewords(positions[0], len(positions))

    def extract(self, engine, thread, offset, width):
        window = self.window(engine, thread)
        self.grant(window, CLASS_EXTRACT)
        if not 1 <= width <= 32:
            raise CaseError(f"extract width {width}")
        if offset + width > 8 * window.length:
            self.refuse(window)
            return 0
        first, positions, codeword_numbers = self.field_codewords(window, offset, width)
        scratch, poisoned = self.read(window, codeword_numbers)
        if poisoned:
            window.classes |= CLASS_UNCORRECTABLE
        value = int.from_bytes(bytes(scratch[p] for p in positions), "big")
        shift = 8 * len(positions) - (offset - 8 * first) - width
        return (value >> shift) & ((1 << width) - 1)

    def modify(self, engine, thread, offset, width, value):
        window = self.window(engine, thread)
        self.grant(window, CLASS_MODIFY)
        if not 1 <= width <= 32:
            raise CaseError(f"modify width {width}")
        if offset + width > 8 * window.length:
            self.refuse(window)
            return
        first, positions, codeword_numbers = self.field_codewords(window, offset, width)
        scratch, poisoned = self.read(window, codeword_numbers)
        if poisoned:
            window.classes |= CLASS_UNCORRECTABLE
        bits = 8 * len(positions)
        shift = bits - (offset - 8 * first) - width
        mask = ((1 << width) - 1) << shift
        old = int.from_bytes(bytes(scratch[p] for p in positions), "big")
        new = (old & ~mask) | (((value & ((1 << width) - 1)) << shift) & mask)
        for index, position in enumerate(positions):
            scratch[position] = (new >> (8 * (len(positions) - 1 - index))) & 0xFF
        self.write(window, codeword_numbers, scratch, poisoned)

    def slot_count(self, first, size):
        covered = ((first % WORD_BYTES) + size + WORD_BYTES - 1) // WORD_BYTES
        if covered > EDIT_WORDS:
            raise CaseError(f"edit span covers {covered} words")
        return 1 if covered <= SLOT_WORDS else 2

    def insert(self, engine, thread, offset, size, value):
        window = self.window(engine, thread)
        if not 1 <= size <= 8:
            raise CaseError(f"insert size {size}")
        length, start = window.length, window.start
        if offset > length or length + size > WINDOW_BYTES:
            self.grant(window, CLASS_INSERT)
            self.refuse(window)
            return
        inserted = (value & 0xFFFFFFFF).to_bytes(8, "big")[-size:]
        front = offset <= length - offset
        if front:
            first, span = start - size, size + offset
        else:
            first, span = start + offset, length + size - offset
        self.grant(window, CLASS_INSERT, self.slot_count(first % WINDOW_BYTES, span))
        codeword_numbers = self.span_codewords(first, span)
        scratch, poisoned = self.read(window, codeword_numbers)
        if poisoned:
            window.classes |= CLASS_UNCORRECTABLE
        if front:
            moved = [scratch[(start + i) % WINDOW_BYTES] for i in range(offset)]
            for i, byte in enumerate(moved):
                scratch[(start - size + i) % WINDOW_BYTES] = byte
            for j, byte in enumerate(inserted):
                scratch[(start - size + offset + j) % WINDOW_BYTES] = byte
            window.start = (start - size) % WINDOW_BYTES
        else:
            moved = [scratch[(start + i) % WINDOW_BYTES] for i in range(offset, length)]
            for i, byte in enumerate(moved):
                scratch[(start + offset + size + i) % WINDOW_BYTES] = byte
            for j, byte in enumerate(inserted):
                scratch[(start + offset + j) % WINDOW_BYTES] = byte
        window.length = length + size
        self.write(window, codeword_numbers, scratch, poisoned)

    def delete(self, engine, thread, offset, size):
        window = self.window(engine, thread)
        if not 1 <= size <= 8:
            raise CaseError(f"delete size {size}")
        length, start = window.length, window.start
        if offset + size > length:
            self.grant(window, CLASS_DELETE)
            self.refuse(window)
            return
        front = offset <= length - offset - size
        if front:
            first, span = start, offset + size
        else:
            first, span = start + offset, length - offset
        self.grant(window, CLASS_DELETE, self.slot_count(first % WINDOW_BYTES, span))
        codeword_numbers = self.span_codewords(first, span)
        scratch, poisoned = self.read(window, codeword_numbers)
        if poisoned:
            window.classes |= CLASS_UNCORRECTABLE
        if front:
            moved = [scratch[(start + i) % WINDOW_BYTES] for i in range(offset)]
            for i, byte in enumerate(moved):
                scratch[(start + size + i) % WINDOW_BYTES] = byte
            window.start = (start + size) % WINDOW_BYTES
        else:
            moved = [scratch[(start + i) % WINDOW_BYTES] for i in range(offset + size, length)]
            for i, byte in enumerate(moved):
                scratch[(start + offset + i) % WINDOW_BYTES] = byte
        window.length = length - size
        self.write(window, codeword_numbers, scratch, poisoned)

    def length(self, engine, thread):
        window = self.window(engine, thread)
        self.grant(window, CLASS_LENGTH)
        return (window.start << 16) | window.length

    def release(self, engine, thread):
        """Release the window. Returns (window, status)."""
        window = self.window(engine, thread)
        self.grant(window, 0)
        del self.windows[(engine, thread)]
        return window, window.status()

    def header(self, window):
        """Header bytes from start, read as the rewriter reads them."""
        positions = [(window.start + i) % WINDOW_BYTES for i in range(window.length)]
        codeword_numbers = sorted({p // CODEWORD_BYTES for p in positions})
        scratch, poisoned = self.read(window, codeword_numbers)
        return bytes(scratch[p] for p in positions), bool(poisoned)


# ----------------------------------------------------------------------------
# Transaction files
# ----------------------------------------------------------------------------

def number(text):
    return int(text, 0) if text.lower().startswith("0x") else int(text, 10)


def run_ops(path):
    """Expected lines of an .ops file (section 13.3 output format)."""
    coproc = Coprocessor()
    lines = []
    for line_number, raw in enumerate(Path(path).read_text().splitlines(), 1):
        fields = raw.split("#", 1)[0].split()
        if not fields:
            continue
        command, arguments = fields[0], fields[1:]
        try:
            if command == "load":
                engine, thread, length = map(number, arguments[:3])
                header = bytes.fromhex(arguments[3])
                if len(header) != length or len(arguments) != 4:
                    raise CaseError("load length does not match its bytes")
                coproc.load(engine, thread, header)
            elif command == "inject":
                engine, word = number(arguments[0]), number(arguments[1])
                bits = [number(a) for a in arguments[3:]]
                if arguments[2] not in ("single", "double") or \
                        len(bits) != (1 if arguments[2] == "single" else 2):
                    raise CaseError("bad inject line")
                coproc.arm(engine, word, bits)
            elif command == "extract":
                engine, thread, offset, width = map(number, arguments)
                data = coproc.extract(engine, thread, offset, width)
                lines.append(f"response {engine} {thread} 0x{data:08x}")
            elif command == "modify":
                engine, thread, offset, width, value = map(number, arguments)
                coproc.modify(engine, thread, offset, width, value)
            elif command == "insert":
                engine, thread, offset, size, value = map(number, arguments)
                coproc.insert(engine, thread, offset, size, value)
            elif command == "delete":
                engine, thread, offset, size = map(number, arguments)
                coproc.delete(engine, thread, offset, size)
            elif command == "length":
                engine, thread = map(number, arguments)
                data = coproc.length(engine, thread)
                lines.append(f"response {engine} {thread} 0x{data:08x}")
            elif command == "release":
                engine, thread, action = map(number, arguments)
                # The header is read through the rewriter port, so its words
                # are checked and counted like any other read.
                window, status = coproc.release(engine, thread)
                header, _ = coproc.header(window)
                lines.append(f"response {engine} {thread} 0x{status:08x}")
                lines.append(f"release {engine} {thread} {window.buffer} {window.start} "
                             f"{window.length} {status} {1 if action else 0} {header.hex()}")
            elif command == "wait":
                number(arguments[0])
            else:
                raise CaseError(f"unknown command {command}")
        except (CaseError, ValueError, IndexError) as error:
            raise CaseError(f"{path}:{line_number}: {error}") from None
    for name, value in coproc.counters.items():
        lines.append(f"counter {name} {value}")
    return lines


# ----------------------------------------------------------------------------
# Firmware behaviour at request level
# ----------------------------------------------------------------------------

VLAN_TCI   = 0x0064
MPLS_LABEL = 1000
MID_VALUES = [0x4D494430 + i for i in range(5)]


class Thread:
    def __init__(self, coproc, engine, thread):
        self.coproc = coproc
        self.engine = engine
        self.thread = thread

    def ext(self, offset, width):
        return self.coproc.extract(self.engine, self.thread, offset, width)

    def mod(self, offset, width, value):
        self.coproc.modify(self.engine, self.thread, offset, width, value)

    def ins(self, offset, size, value):
        self.coproc.insert(self.engine, self.thread, offset, size, value)

    def dele(self, offset, size):
        self.coproc.delete(self.engine, self.thread, offset, size)


# Each program returns its release action and the instructions it retires for
# the packet, counted on the listing from PKT.WAIT to the closing jump.

def program_vlan_push(hv, descriptor):
    hv.ins(12, 4, 0x81000000 | VLAN_TCI)
    return 0, 6


def program_vlan_pop(hv, descriptor):
    if hv.ext(96, 16) == 0x8100:
        hv.dele(12, 4)
        return 0, 6
    return 0, 5


def mpls_swap(hv):
    """Returns (action, instructions after the EtherType test)."""
    entry = hv.ext(112, 32)
    ttl = entry & 0xFF
    if ttl <= 1:
        return 1, 5
    traffic_class_and_bottom = (entry >> 8) & 0xF
    new = (MPLS_LABEL << 12) | (traffic_class_and_bottom << 8) | (ttl - 1)
    hv.mod(112, 32, new)
    return 0, 11


def ipv4_ttl(hv):
    """Returns (action, instructions after the EtherType test)."""
    word = hv.ext(176, 32)
    ttl, protocol, checksum = word >> 24, (word >> 16) & 0xFF, word & 0xFFFF
    if ttl <= 1:
        return 1, 5
    old = (ttl << 8) | protocol
    new = ((ttl - 1) << 8) | protocol
    hv.mod(176, 32, (new << 16) | rfc1624(checksum, old, new))
    return 0, 9 if checksum < 0xFEFF else 10


def program_mpls_swap(hv, descriptor):
    if hv.ext(96, 16) == 0x8847:
        action, instructions = mpls_swap(hv)
        return action, 3 + instructions
    return 0, 5


def program_ipv4_ttl(hv, descriptor):
    if hv.ext(96, 32) >> 8 == 0x080045:
        action, instructions = ipv4_ttl(hv)
        return action, 4 + instructions
    return 0, 6


def program_reference(hv, descriptor):
    word = hv.ext(96, 32)
    if word >> 16 == 0x8100:
        hv.dele(12, 4)
        return 0, 7
    if word >> 16 == 0x8847:
        action, instructions = mpls_swap(hv)
        return action, 5 + instructions
    if word >> 8 == 0x080045:
        action, instructions = ipv4_ttl(hv)
        return action, 7 + instructions
    return 0, 9


def program_ten_request(hv, descriptor):
    destination_high = hv.ext(0, 32)
    destination_low  = hv.ext(32, 16)
    source_high      = hv.ext(48, 32)
    source_low       = hv.ext(80, 16)
    hv.mod(0, 32, source_high)
    hv.mod(32, 16, source_low)
    hv.mod(48, 32, destination_high)
    hv.mod(80, 16, destination_low)
    dscp = hv.ext(120, 6)
    hv.mod(120, 6, (dscp + 1) & 0x3F)
    return 0, 14


def program_mid_edit(hv, descriptor):
    if (descriptor >> 16) & 0x1FF >= 84:
        for value in MID_VALUES:
            hv.ins(64, 4, value)
        for _ in range(5):
            hv.dele(84, 4)
        return 0, 15
    return 0, 5


PROGRAMS = {
    "vlan_push":   program_vlan_push,
    "vlan_pop":    program_vlan_pop,
    "mpls_swap":   program_mpls_swap,
    "ipv4_ttl":    program_ipv4_ttl,
    "reference":   program_reference,
    "ten_request": program_ten_request,
    "mid_edit":    program_mid_edit,
}

# Instructions before the packet loop, run once by each of the eight threads
STARTUP = {
    "vlan_push":   5,
    "vlan_pop":    5,
    "mpls_swap":   10,
    "ipv4_ttl":    12,
    "reference":   22,
    "ten_request": 5,
    "mid_edit":    13,
}


# ----------------------------------------------------------------------------
# Byte-level transformations used as a cross-check of the window path
# ----------------------------------------------------------------------------

def direct_mpls(frame):
    entry = int.from_bytes(frame[14:18], "big")
    if entry & 0xFF <= 1:
        return None
    entry = (MPLS_LABEL << 12) | (entry & 0xF00) | ((entry & 0xFF) - 1)
    return frame[:14] + entry.to_bytes(4, "big") + frame[18:]


def direct_ipv4(frame):
    ttl = frame[22]
    if ttl <= 1:
        return None
    checksum = int.from_bytes(frame[24:26], "big")
    old = (ttl << 8) | frame[23]
    new = old - 0x0100
    updated = rfc1624(checksum, old, new)
    return frame[:22] + bytes([ttl - 1]) + frame[23:24] + updated.to_bytes(2, "big") + frame[26:]


def direct(program, frame, header_length):
    ethertype = frame[12:14]
    if program == "vlan_push":
        return frame[:12] + bytes([0x81, 0x00, VLAN_TCI >> 8, VLAN_TCI & 0xFF]) + frame[12:]
    if program in ("vlan_pop", "reference") and ethertype == b"\x81\x00":
        return frame[:12] + frame[16:]
    if program in ("mpls_swap", "reference") and ethertype == b"\x88\x47":
        return direct_mpls(frame)
    if program in ("ipv4_ttl", "reference") and frame[12:15] == b"\x08\x00\x45":
        return direct_ipv4(frame)
    if program == "ten_request":
        out = bytearray(frame)
        out[0:6], out[6:12] = frame[6:12], frame[0:6]
        out[15] = ((((frame[15] >> 2) + 1) & 0x3F) << 2) | (frame[15] & 0x03)
        return bytes(out)
    if program == "mid_edit" and header_length >= 84:
        tags = b"".join(v.to_bytes(4, "big") for v in reversed(MID_VALUES))
        return frame[:64] + tags + frame[84:]
    return frame


# ----------------------------------------------------------------------------
# Stimulus files
# ----------------------------------------------------------------------------

def parse_flags(text):
    flags = {"badfcs": False, "rxer": False, "inject": None}
    if text == "-":
        return flags
    for flag in text.split(","):
        if flag in ("badfcs", "rxer"):
            flags[flag] = True
        elif flag.startswith("inject="):
            parts = flag[len("inject="):].split(":")
            if parts[0] == "single" and len(parts) == 3:
                flags["inject"] = (int(parts[1], 0), [int(parts[2], 0)])
            elif parts[0] == "double" and len(parts) == 4:
                flags["inject"] = (int(parts[1], 0), [int(parts[2], 0), int(parts[3], 0)])
            else:
                raise CaseError(f"bad inject flag {flag}")
        else:
            raise CaseError(f"flag {flag} not covered by the golden generator")
    return flags


def receive_reason(frame, flags):
    with_fcs = len(frame) + 4
    if flags["rxer"]:
        return "error"
    if with_fcs > MAX_FRAME_FCS:
        return "oversize"
    if with_fcs < MIN_FRAME_FCS:
        return "runt"
    if flags["badfcs"]:
        return "fcs"
    if frame[12:14] == b"\x88\x08":
        if frame[0:6] == PAUSE_ADDRESS and frame[14:16] == b"\x00\x01":
            return "pause"
        return "control"
    return None


RECEIVE_COUNTERS = {
    "error":    "rx_drop_error",
    "oversize": "rx_drop_oversize",
    "runt":     "rx_drop_runt",
    "fcs":      "rx_drop_fcs",
    "pause":    "rx_pause",
    "control":  "rx_drop_control",
}

PORT_COUNTERS = ["rx_frames", "rx_bytes", "rx_drop_fcs", "rx_drop_runt", "rx_drop_oversize",
                 "rx_drop_error", "rx_drop_control", "rx_pause", "tx_frames", "tx_bytes"]
PATH_COUNTERS = ["loaded", "sent", "drop_program", "drop_ecc", "drop_range", "drop_length"]


def run_stim(path):
    """Expected lines of a .stim file (section 13.2 output format)."""
    program_name = None
    depth = HEADER_DEPTH
    frames = {port: [] for port in range(PORTS)}
    for line_number, raw in enumerate(Path(path).read_text().splitlines(), 1):
        fields = raw.split("#", 1)[0].split()
        if not fields:
            continue
        try:
            if fields[0] == "firmware" and len(fields) == 2:
                program_name = fields[1]
                if program_name not in PROGRAMS:
                    raise CaseError(f"no request-level description of {program_name}")
            elif fields[:2] == ["set", "header_depth"] and len(fields) == 3:
                depth = int(fields[2], 0)
                if depth < 32 or depth > 192 or depth % 8:
                    raise CaseError(f"header depth {depth}")
            elif fields[0] == "frame" and len(fields) == 5:
                port, gap = int(fields[1]), int(fields[2])
                if gap < 12 or not 0 <= port < PORTS:
                    raise CaseError("bad port or gap")
                frames[port].append((bytes.fromhex(fields[4]), parse_flags(fields[3])))
            else:
                raise CaseError(f"line not covered by the golden generator: {raw.strip()}")
        except (CaseError, ValueError) as error:
            raise CaseError(f"{path}:{line_number}: {error}") from None
    if program_name is None:
        raise CaseError(f"{path}: no firmware line")

    coproc = Coprocessor()
    program = PROGRAMS[program_name]
    counters = {}
    egress, drops, traces = [], [], []
    for port in range(PORTS):
        port_count = {name: 0 for name in PORT_COUNTERS}
        path_count = {name: 0 for name in PATH_COUNTERS}
        accepted = 0
        sent = 0
        retired = 8 * STARTUP[program_name]
        for index, (frame, flags) in enumerate(frames[port]):
            reason = receive_reason(frame, flags)
            if reason:
                port_count[RECEIVE_COUNTERS[reason]] += 1
                drops.append(f"drop {port} {index} {reason}")
                continue
            port_count["rx_frames"] += 1
            port_count["rx_bytes"] += len(frame)

            # Loader and thread
            k = accepted
            accepted += 1
            thread = k % 8
            loaded = min(depth, len(frame))
            if flags["inject"]:
                coproc.arm(port, flags["inject"][0], flags["inject"][1])
            coproc.load(port, thread, frame[:loaded])
            path_count["loaded"] += 1
            descriptor = (loaded << 16) | len(frame)
            action, instructions = program(Thread(coproc, port, thread), descriptor)
            retired += instructions
            window, status = coproc.release(port, thread)

            # Rewriter
            outcome = None
            if action:
                outcome = "program"
            elif window.double:
                outcome = "ecc"
            elif window.range:
                outcome = "range"
            else:
                header, bad = coproc.header(window)
                output = header + frame[loaded:]
                if bad:
                    window.classes |= CLASS_UNCORRECTABLE
                    outcome = "ecc"
                elif len(output) > MAX_EGRESS:
                    outcome = "length"
            if outcome:
                path_count["drop_" + outcome] += 1
                drops.append(f"drop {port} {index} {outcome}")
                trace_action = {"program": ACTION_PROGRAM, "ecc": ACTION_ECC,
                                "range": ACTION_RANGE, "length": ACTION_RANGE}[outcome]
            else:
                if not flags["inject"]:
                    expected = direct(program_name, frame, loaded)
                    if expected != output:
                        raise CaseError(f"{path}: window path and byte-level "
                                        f"transformation differ on frame {port}.{index}")
                wire = output + bytes(max(0, MIN_EGRESS - len(output)))
                egress.append(f"egress {port} {sent} {index} {wire.hex()}")
                sent += 1
                path_count["sent"] += 1
                port_count["tx_frames"] += 1
                port_count["tx_bytes"] += len(wire)
                trace_action = ACTION_SENT
            if action and not flags["inject"] and direct(program_name, frame, loaded) is not None:
                raise CaseError(f"{path}: program drop of frame {port}.{index} not expected "
                                f"by the byte-level transformation")
            traces.append(f"trace {port} {thread} {trace_action} {loaded} {window.length} "
                          f"{len(frame)} {min(window.requests, 31)} {window.classes} "
                          f"{k % 65536}")
        for name in PORT_COUNTERS:
            counters[f"port{port}.{name}"] = port_count[name]
        for name in PATH_COUNTERS:
            counters[f"path{port}.{name}"] = path_count[name]
        counters[f"engine{port}.instructions"] = retired
        counters[f"engine{port}.parity_errors"] = 0
    counters.update(coproc.counters)

    drops.sort(key=lambda line: tuple(int(f) for f in line.split()[1:3]))
    return (egress + drops + traces +
            [f"counter {name} {value}" for name, value in counters.items()])


# ----------------------------------------------------------------------------
# Cycle-accurate issue replayed on a port log
# ----------------------------------------------------------------------------

EXTRACT, MODIFY, INSERT, DELETE, LENGTH, RELEASE = range(6)
RESPONDING    = (EXTRACT, LENGTH, RELEASE)
QUEUE_DEPTH   = 2
STARVE_CYCLES = 8
WRITE_LAG     = 6
FOREVER       = 1 << 60

# Reservation order of the bank ports
BANK_PORTS = [("load", engine) for engine in range(4)] + [("read", engine) for engine in range(4)]


class LogMismatch(Exception):
    pass


class QueuedRequest:
    def __init__(self, cycle, thread, code, offset, size, value):
        self.cycle      = cycle
        self.thread     = thread
        self.code       = code
        self.offset     = offset
        self.size       = size
        self.value      = value
        self.pickable   = cycle + 2
        self.described  = None
        self.interlocks = 0
        self.conflicts  = 0


def slot_words(request, start, length):
    """Words of each slot in slot order, whether they are written, and the new start and length."""
    code = request.code
    if code in (EXTRACT, MODIFY):
        width = request.size + 1
        if request.offset + width > 8 * length:
            return [[]], False, start, length
        first = request.offset // 8
        last = (request.offset + width - 1) // 8
        words = []
        for index in range(first, last + 1):
            word = (start + index) % WINDOW_BYTES // WORD_BYTES
            if word not in words:
                words.append(word)
        return [words], code == MODIFY, start, length
    if code in (INSERT, DELETE):
        p, n = request.offset & 0xFF, (request.size & 0x7) + 1
        if code == INSERT:
            if p > length or length + n > WINDOW_BYTES:
                return [[]], True, start, length
            front = p <= length - p
            first, span = (start - n, p + n) if front else (start + p, length - p + n)
            new_start, new_length, up = (start - n if front else start), length + n, not front
        else:
            if p + n > length:
                return [[]], True, start, length
            front = p <= length - p - n
            first, span = (start, p + n) if front else (start + p, length - p)
            new_start, new_length, up = (start + n if front else start), length - n, front
        first %= WINDOW_BYTES
        covered = ((first % WORD_BYTES) + span + WORD_BYTES - 1) // WORD_BYTES
        words = [(first // WORD_BYTES + index) % WINDOW_WORDS for index in range(covered)]
        if covered <= SLOT_WORDS:
            slots = [words]
        elif up:
            slots = [words[:SLOT_WORDS], words[SLOT_WORDS:]]
        else:
            slots = [words[covered - SLOT_WORDS:], words[:covered - SLOT_WORDS]]
        return slots, True, new_start % WINDOW_BYTES, new_length
    return [[]], False, start, length


class IssueModel:
    """Grant, bank port and statistics rules of the specification, section 4.4."""

    def __init__(self):
        self.queues     = {thread: [] for thread in range(32)}
        self.busy_until = {thread: -1 for thread in range(32)}
        self.buffer     = {thread: 0 for thread in range(32)}
        self.windows    = {}
        self.packet     = {thread: [0, 0, 0] for thread in range(32)}
        self.responses  = {engine: [] for engine in range(4)}
        self.described_last = {engine: 7 for engine in range(4)}
        self.granted_last   = 31
        self.second         = None
        self.slot_banks     = {}
        self.empty_cycles   = set()
        self.waits          = {port: 0 for port in BANK_PORTS}
        self.reserved       = {}
        self.reserved_last  = len(BANK_PORTS) - 1
        self.served_last    = {(kind, path): 2 * path + 1 for kind in ("load", "read")
                               for path in range(2)}
        self.tie_loser      = {"load": 0, "read": 0}
        self.releases = []
        self.counters = {
            "coproc.requests":         0,
            "coproc.slots":            0,
            "coproc.bank_conflicts":   0,
            "coproc.interlock_stalls": 0,
            "coproc.starved":          0,
        }

    # Threads
    def head(self, thread):
        queue = self.queues[thread]
        return queue[0] if queue else None

    def eligible(self, thread, cycle):
        head = self.head(thread)
        return (head is not None and head.described is not None and head.described <= cycle - 1
                and self.busy_until[thread] < cycle)

    def leave(self, thread, cycle):
        self.queues[thread].pop(0)
        if self.queues[thread]:
            following = self.queues[thread][0]
            following.pickable = max(following.pickable, cycle + 1)

    # Grant
    def grant(self, cycle):
        """Returns ('grant', thread), ('empty',) or None for the cycle."""
        # A thread granted in this cycle was eligible in it, so its own grant
        # cycle never counts as busy for the requests behind it.
        busy = {thread for thread in range(32) if self.busy_until[thread] >= cycle}
        if self.second and self.second[0] == cycle:
            _, thread, reads, writes = self.second
            self.second = None
            self.slot_banks[cycle] = (reads, writes)
            self.counters["coproc.slots"] += 1
            self.leave(thread, cycle)
            self.granted_last = thread
            self.account(cycle, busy, [], None)
            return ("grant", thread)

        eligible = [thread for thread in range(32) if self.eligible(thread, cycle)]
        starved = [index for index, port in enumerate(BANK_PORTS)
                   if self.waits[port] >= STARVE_CYCLES and port not in self.reserved]
        if starved:
            chosen = min(starved, key=lambda index: (index - self.reserved_last - 1) % len(BANK_PORTS))
            self.reserved_last = chosen
            kind = BANK_PORTS[chosen][0]
            self.reserved[BANK_PORTS[chosen]] = cycle + (1 if kind == "read" else WRITE_LAG - 2)
            self.empty_cycles.add(cycle)
            self.counters["coproc.starved"] += 1
            self.account(cycle, busy, eligible, None)
            return ("empty",)
        if not eligible:
            self.account(cycle, busy, eligible, None)
            return None

        thread = min(eligible, key=lambda t: (t - self.granted_last - 1) % 32)
        self.granted_last = thread
        request = self.head(thread)
        start, length = self.windows.get((thread, self.buffer[thread]), (LOAD_START, 0))
        slots, writes, new_start, new_length = slot_words(request, start, length)
        self.windows[(thread, self.buffer[thread])] = (new_start, new_length)

        reads = {word % SLOT_WORDS for word in slots[0]}
        self.slot_banks[cycle] = (reads, reads if writes else set())
        if len(slots) == 2:
            second = {word % SLOT_WORDS for word in slots[1]}
            self.second = (cycle + 1, thread, second, second)
        else:
            self.leave(thread, cycle)

        if request.code in RESPONDING:
            self.busy_until[thread] = FOREVER
            self.responses[thread // 8].append((cycle + 5, thread))
        else:
            self.busy_until[thread] = cycle + len(slots) - 1 + WRITE_LAG

        stalls = cycle - (request.cycle + 4)
        if stalls < 0:
            raise LogMismatch(f"cycle {cycle}: grant before c + 4")
        self.counters["coproc.requests"] += 1
        self.counters["coproc.slots"] += 1
        self.counters["coproc.interlock_stalls"] += request.interlocks
        packet = self.packet[thread]
        packet[0] += stalls
        packet[1] += request.conflicts
        packet[2] += request.interlocks
        self.account(cycle, busy, eligible, request)

        if request.code == RELEASE:
            window = 2 * (thread % 8) + self.buffer[thread]
            # release_valid in cycle g + 2 of the grant
            self.releases.append((cycle + 2, thread // 8, window, min(packet[0], 0xFFFF),
                                  min(packet[1], 0xFF), min(packet[2], 0xFF)))
            self.packet[thread] = [0, 0, 0]
            self.buffer[thread] ^= 1
        return ("grant", thread)

    def account(self, cycle, busy, eligible, granted):
        """Interlock and bank conflict cycles of every waiting request."""
        for thread, queue in self.queues.items():
            for position, request in enumerate(queue):
                if request is granted or cycle < request.cycle + 4:
                    continue
                if thread in busy:
                    request.interlocks += 1
                if position == 0 and cycle in self.empty_cycles and thread in eligible:
                    request.conflicts += 1

    # Loader and rewriter ports
    def arbitrate(self, cycle, offers):
        """Ports taken in the cycle, from the bank that each offering port asks for."""
        read_busy = self.slot_banks.get(cycle - 1, (set(), set()))[0]
        write_busy = self.slot_banks.get(cycle - (WRITE_LAG - 2), (set(), set()))[1]
        taken = set()
        for kind, busy in (("read", read_busy), ("load", write_busy)):
            choice = {}
            candidates = {}
            for path in range(2):
                ports = [(kind, 2 * path + i) for i in range(2)]
                able = [port for port in ports if port in offers and offers[port] not in busy]
                candidates[path] = able
                freed = [port for port in able if self.reserved.get(port) == cycle]
                waited = [port for port in able if self.waits[port] >= STARVE_CYCLES]
                pool = freed or waited or able
                if len(pool) == 2:
                    last = self.served_last[(kind, path)]
                    pool = [port for port in pool if port[1] != last]
                if pool:
                    choice[path] = pool[0]
            if len(choice) == 2 and offers[choice[0]] == offers[choice[1]]:
                freed = [path for path in range(2) if self.reserved.get(choice[path]) == cycle]
                winner = freed[0] if freed else self.tie_loser[kind]
                loser = 1 - winner
                self.tie_loser[kind] = loser
                taken.add(choice[winner])
                others = [port for port in candidates[loser]
                          if port != choice[loser] and offers[port] != offers[choice[winner]]]
                if others:
                    taken.add(others[0])
            else:
                taken.update(choice.values())
        for port in BANK_PORTS:
            if port in taken:
                self.waits[port] = 0
                self.reserved.pop(port, None)
                self.served_last[(port[0], port[1] // 2)] = port[1]
            elif port in offers:
                self.waits[port] += 1
                busy = read_busy if port[0] == "read" else write_busy
                if offers[port] in busy:
                    self.counters["coproc.bank_conflicts"] += 1
            else:
                self.waits[port] = 0
        return taken

    # Other inputs
    def describe(self, cycle):
        for engine in range(4):
            waiting = [thread for thread in range(8 * engine, 8 * engine + 8)
                       if self.head(thread) and self.head(thread).described is None
                       and self.head(thread).pickable <= cycle]
            if waiting:
                last = self.described_last[engine]
                thread = min(waiting, key=lambda t: (t % 8 - last - 1) % 8)
                self.described_last[engine] = thread % 8
                self.head(thread).described = cycle + 1

    def respond(self, cycle, engine):
        if not self.responses[engine] or self.responses[engine][0][0] > cycle:
            raise LogMismatch(f"cycle {cycle}: engine {engine} takes a response that is not offered")
        _, thread = self.responses[engine].pop(0)
        self.busy_until[thread] = cycle

    def take(self, cycle, engine, thread, code, offset, size, value):
        thread = 8 * engine + thread
        if len(self.queues[thread]) >= QUEUE_DEPTH:
            raise LogMismatch(f"cycle {cycle}: request for a full queue of thread {thread}")
        self.queues[thread].append(QueuedRequest(cycle, thread, code, offset, size, value))

    def handover(self, cycle, engine, window, length):
        thread = 8 * engine + window // 2
        self.windows[(thread, window % 2)] = (LOAD_START, length)
        head = self.head(thread)
        if window % 2 == self.buffer[thread] and head is not None:
            head.described = None
            head.pickable = max(head.pickable, cycle + 1)


def parse_ports(path):
    """Events of a port log by cycle, and its end cycle."""
    order = ["request", "response", "handover", "load", "read", "grant", "empty", "release"]
    counts = {"request": 6, "response": 1, "handover": 3, "load": 4, "read": 4,
              "grant": 1, "empty": 0, "release": 5}
    events = {}
    end = None
    previous = (-1, 0)
    seen = set()
    for line_number, raw in enumerate(Path(path).read_text().splitlines(), 1):
        fields = raw.split()
        if not fields:
            continue
        try:
            if fields[0] == "end" and len(fields) == 2:
                end = int(fields[1])
                continue
            cycle, kind, arguments = int(fields[0]), fields[1], fields[2:]
            if kind not in counts or len(arguments) != counts[kind]:
                raise CaseError(f"unknown line {raw.strip()}")
            position = (cycle, order.index(kind))
            if end is not None or position < previous:
                raise CaseError("line out of the order of cycles and kinds")
            previous = position
            unit = (cycle, kind, arguments[0] if kind in order[:5] + ["release"] else None)
            if unit in seen:
                raise CaseError(f"second {kind} line of one unit in cycle {cycle}")
            seen.add(unit)
            if kind == "request":
                values = [int(a) for a in arguments[:5]] + [int(arguments[5], 16)]
            else:
                values = [int(a) for a in arguments]
            events.setdefault(cycle, []).append((kind, values))
        except (CaseError, ValueError) as error:
            raise CaseError(f"{path}:{line_number}: {error}") from None
    if end is None:
        raise CaseError(f"{path}: no end line")
    return events, end


def run_ports(path):
    """Replay a port log. Returns (output lines, first difference or None)."""
    events, end = parse_ports(path)
    model = IssueModel()
    difference = None
    for cycle in range(end + 1):
        lines = events.get(cycle, [])
        logged = {kind: [values for k, values in lines if k == kind]
                  for kind in ("grant", "empty", "release")}
        try:
            for kind, values in lines:
                if kind == "request":
                    model.take(cycle, *values)
            offers, logged_taken = {}, {}
            for kind, values in lines:
                if kind in ("load", "read"):
                    engine, window, codeword, taken = values
                    port = (kind, engine)
                    if port in offers:
                        raise LogMismatch(f"cycle {cycle}: two {kind} lines of engine {engine}")
                    offers[port] = codeword // HALVES % SLOT_WORDS
                    logged_taken[port] = taken
            outcome = model.grant(cycle)
            taken = model.arbitrate(cycle, offers)
            for kind, values in lines:
                if kind == "response":
                    model.respond(cycle, values[0])
                elif kind == "handover":
                    model.handover(cycle, *values)
            model.describe(cycle)

            own_grant = [[outcome[1]]] if outcome and outcome[0] == "grant" else []
            own_empty = [[]] if outcome == ("empty",) else []
            own_release = [list(r[1:]) for r in model.releases if r[0] == cycle]
            if difference is None:
                if logged["grant"] != own_grant:
                    difference = (cycle, f"grant {logged['grant']} logged, {own_grant} formed")
                elif logged["empty"] != own_empty:
                    difference = (cycle, f"empty {logged['empty']} logged, {own_empty} formed")
                elif logged["release"] != own_release:
                    difference = (cycle, f"release {logged['release']} logged, "
                                         f"{own_release} formed")
                else:
                    for port, value in sorted(logged_taken.items()):
                        if value != int(port in taken):
                            difference = (cycle, f"{port[0]} {port[1]} TAKEN {value} logged, "
                                                 f"{int(port in taken)} formed")
                            break
        except LogMismatch as error:
            raise CaseError(f"{path}: {error}") from None
    output = [f"release {engine} {window} {stalls} {conflicts} {interlocks}"
              for released, engine, window, stalls, conflicts, interlocks in model.releases
              if released <= end]
    output += [f"counter {name} {value}" for name, value in model.counters.items()]
    return output, difference

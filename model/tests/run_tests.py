#!/usr/bin/env python3
# ============================================================================
# run_tests.py
# Known-answer tests of the reference model
# ============================================================================

import argparse
import fnmatch
import re
import subprocess
import sys
from pathlib import Path

ROOT     = Path(__file__).resolve().parents[2]
BINARY   = ROOT / "build" / "model" / "hvc_model"
FIRMWARE = ROOT / "build" / "firmware"
WORK     = ROOT / "build" / "modeltests"
MODEL    = ROOT / "tests" / "cases" / "model"
COPROC   = ROOT / "tests" / "cases" / "coproc"
CYCLE    = ROOT / "tests" / "cases" / "cycle"
TIMEOUT  = 300


class Failure(Exception):
    pass


# ----------------------------------------------------------------------------
# Model invocation
# ----------------------------------------------------------------------------

def model(arguments):
    if not BINARY.is_file():
        raise Failure(f"{BINARY} missing (build it with make -C model)")
    try:
        return subprocess.run([str(BINARY)] + arguments, cwd=ROOT, capture_output=True,
                              text=True, timeout=TIMEOUT)
    except subprocess.TimeoutExpired:
        raise Failure(f"hvc_model timed out after {TIMEOUT} s") from None
    except OSError as error:
        raise Failure(f"hvc_model did not start: {error}") from None


def model_file(arguments, output):
    if output.exists():
        output.unlink()
    result = model(arguments + ["-o", str(output)])
    if result.returncode != 0:
        message = (result.stderr or result.stdout).strip().splitlines()
        raise Failure(f"hvc_model exited with {result.returncode}: "
                      f"{message[0] if message else 'no message'}")
    if not output.is_file():
        raise Failure(f"hvc_model wrote no {output.name}")
    return output.read_text()


# ----------------------------------------------------------------------------
# Expected-output parsing
# ----------------------------------------------------------------------------

HEX = re.compile(r"^[0-9a-fA-F]*$")


def decimal(text):
    if text.lower().startswith("0x"):
        return int(text, 16)
    return int(text, 10)


def hexadecimal(text):
    return int(text[2:] if text.lower().startswith("0x") else text, 16)


def frame_hex(text):
    if not HEX.match(text) or len(text) % 2:
        raise ValueError(text)
    return text.lower()


def lines_of(text):
    for number, raw in enumerate(text.splitlines(), 1):
        fields = raw.split("#", 1)[0].split()
        if fields:
            yield number, fields, raw


def parse_expect(text, what):
    parsed = {"egress": {}, "drop": set(), "maybe": set(), "trace": {}, "counter": {}}
    for number, fields, raw in lines_of(text):
        try:
            kind = fields[0]
            if kind == "egress" and len(fields) == 5:
                port = decimal(fields[1])
                parsed["egress"].setdefault(port, []).append(
                    (decimal(fields[2]), decimal(fields[3]), frame_hex(fields[4])))
            elif kind == "drop" and len(fields) == 4:
                parsed["drop"].add((decimal(fields[1]), decimal(fields[2]), fields[3]))
            elif kind == "maybe" and len(fields) == 3:
                parsed["maybe"].add((decimal(fields[1]), decimal(fields[2])))
            elif kind == "trace" and len(fields) == 10:
                port = decimal(fields[1])
                parsed["trace"].setdefault(port, []).append(
                    tuple(decimal(field) for field in fields[2:]))
            elif kind == "counter" and len(fields) == 3:
                if fields[1] in parsed["counter"]:
                    raise ValueError("counter listed twice")
                parsed["counter"][fields[1]] = decimal(fields[2])
            else:
                raise ValueError("unknown line")
        except (ValueError, IndexError) as error:
            raise Failure(f"{what} line {number} not parsed ({error}): {raw.strip()[:80]}") \
                from None
    return parsed


def parse_ops_expect(text, what):
    parsed = {"response": {}, "release": {}, "counter": {}}
    for number, fields, raw in lines_of(text):
        try:
            kind = fields[0]
            if kind == "response" and len(fields) == 4:
                key = (decimal(fields[1]), decimal(fields[2]))
                parsed["response"].setdefault(key, []).append(hexadecimal(fields[3]))
            elif kind == "release" and len(fields) == 9:
                key = (decimal(fields[1]), decimal(fields[2]))
                parsed["release"].setdefault(key, []).append(
                    tuple(decimal(field) for field in fields[3:8]) + (frame_hex(fields[8]),))
            elif kind == "counter" and len(fields) == 3:
                if fields[1] in parsed["counter"]:
                    raise ValueError("counter listed twice")
                parsed["counter"][fields[1]] = decimal(fields[2])
            else:
                raise ValueError("unknown line")
        except (ValueError, IndexError) as error:
            raise Failure(f"{what} line {number} not parsed ({error}): {raw.strip()[:80]}") \
                from None
    return parsed


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def first_difference(expected, got):
    for index, (a, b) in enumerate(zip(expected, got)):
        if a != b:
            return index
    return min(len(expected), len(got))


def describe_hex(expected, got):
    byte = first_difference(expected, got) // 2
    return (f"{len(expected) // 2} bytes expected, {len(got) // 2} got, first difference at "
            f"byte {byte} (expected {expected[2 * byte:2 * byte + 8] or '-'}, "
            f"got {got[2 * byte:2 * byte + 8] or '-'})")


def compare_counters(expected, got):
    for name, value in expected.items():
        if name not in got:
            raise Failure(f"counter {name} missing from the model output")
        if got[name] != value:
            raise Failure(f"counter {name} is {got[name]}, expected {value}")


def compare_egress(expected, got):
    for port in sorted(set(expected) | set(got)):
        want, have = expected.get(port, []), got.get(port, [])
        for position, (a, b) in enumerate(zip(want, have)):
            if a[:2] != b[:2]:
                raise Failure(f"port {port} egress {position}: expected seq {a[0]} index {a[1]}, "
                              f"got seq {b[0]} index {b[1]}")
            if a[2] != b[2]:
                raise Failure(f"port {port} egress seq {a[0]} (ingress {a[1]}): "
                              f"{describe_hex(a[2], b[2])}")
        if len(want) != len(have):
            raise Failure(f"port {port}: {len(want)} egress frames expected, {len(have)} got")


def compare_set(kind, expected, got):
    missing, extra = sorted(expected - got), sorted(got - expected)
    if missing or extra:
        raise Failure(f"{kind} lines differ: missing {missing[:4]}, unexpected {extra[:4]}")


def compare_traces(expected, got):
    # Release order across threads depends on program timing, so records are
    # matched by their packet sequence number.
    for port in sorted(set(expected) | set(got)):
        want = sorted(expected.get(port, []), key=lambda record: record[-1])
        have = sorted(got.get(port, []), key=lambda record: record[-1])
        for a, b in zip(want, have):
            if a != b:
                fields = "THREAD ACTION HLOAD HREL FLEN REQUESTS CLASSES SEQ".split()
                wrong = [f"{name} {y} (expected {x})"
                         for name, x, y in zip(fields, a, b) if x != y]
                raise Failure(f"port {port} trace seq {a[-1]}: " + ", ".join(wrong))
        if len(want) != len(have):
            raise Failure(f"port {port}: {len(want)} trace records expected, {len(have)} got")


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def known_answers(path):
    if not path.is_file():
        raise Failure(f"{path.relative_to(ROOT)} missing")
    for number, fields, raw in lines_of(path.read_text()):
        if len(fields) != 3:
            raise Failure(f"{path.name} line {number} not parsed")
        yield fields


def case_fcs(data, expected):
    result = model(["fcs", data])
    got = result.stdout.strip().lower()
    if result.returncode != 0:
        raise Failure(f"hvc_model fcs exited with {result.returncode}")
    if not re.fullmatch(r"[0-9a-f]{8}", got):
        raise Failure(f"output {got[:40]!r} is not eight hex digits")
    if got != expected.lower():
        raise Failure(f"FCS {got}, expected {expected.lower()}")


def case_ecc(data, expected):
    result = model(["ecc", data])
    got = result.stdout.strip().lower()
    digits = len(expected)
    if result.returncode != 0:
        message = (result.stderr or result.stdout).strip().splitlines()
        raise Failure(f"hvc_model ecc exited with {result.returncode}: "
                      f"{message[0] if message else 'no message'}")
    if not re.fullmatch(rf"[0-9a-f]{{{digits}}}", got):
        raise Failure(f"output {got[:40]!r} is not {digits} hex digits")
    if got != expected.lower():
        raise Failure(f"check bits {got}, expected {expected.lower()}")


def case_ops(source, golden):
    if not golden.is_file():
        raise Failure(f"golden {golden.name} missing")
    expected = parse_ops_expect(golden.read_text(), golden.name)
    output = WORK / "coproc" / f"{source.stem}.ops.expect"
    got = parse_ops_expect(model_file(["ops", str(source.relative_to(ROOT))], output),
                           output.name)
    for kind in ("response", "release"):
        for key in sorted(set(expected[kind]) | set(got[kind])):
            want, have = expected[kind].get(key, []), got[kind].get(key, [])
            for position, (a, b) in enumerate(zip(want, have)):
                if a != b:
                    if kind == "response":
                        raise Failure(f"thread {key[0]}.{key[1]} response {position}: "
                                      f"0x{b:08x}, expected 0x{a:08x}")
                    names = "BUFFER START LENGTH STATUS ACTION".split()
                    wrong = [f"{n} {y} (expected {x})" for n, x, y in zip(names, a, b) if x != y]
                    if a[5] != b[5]:
                        wrong.append("header " + describe_hex(a[5], b[5]))
                    raise Failure(f"thread {key[0]}.{key[1]} release {position}: "
                                  + ", ".join(wrong))
            if len(want) != len(have):
                raise Failure(f"thread {key[0]}.{key[1]}: {len(want)} {kind} lines expected, "
                              f"{len(have)} got")
    compare_counters(expected["counter"], got["counter"])


def output_lines(text):
    return [line.rstrip() for line in text.splitlines() if line.strip()]


def case_cycle(source, golden):
    if not golden.is_file():
        raise Failure(f"golden {golden.name} missing")
    expected = [line for line in output_lines(golden.read_text()) if not line.startswith("#")]
    output = WORK / "cycle" / f"{source.stem}.cycle"
    got = output_lines(model_file(["cycle", str(source.relative_to(ROOT))], output))
    for number, (want, have) in enumerate(zip(expected, got), 1):
        if want != have:
            raise Failure(f"line {number} is {have!r}, expected {want!r}")
    if len(expected) != len(got):
        raise Failure(f"{len(expected)} lines expected, {len(got)} got")


def case_cycle_mismatch(source, golden):
    lines = [fields for _, fields, _ in lines_of(golden.read_text())]
    if len(lines) != 1 or lines[0][0] != "mismatch" or len(lines[0]) != 2:
        raise Failure(f"{golden.name} is not a single 'mismatch CYCLE' line")
    cycle = lines[0][1]
    output = WORK / "cycle" / f"{source.stem}.cycle"
    if output.exists():
        output.unlink()
    result = model(["cycle", str(source.relative_to(ROOT)), "-o", str(output)])
    message = result.stdout + result.stderr
    if result.returncode != 1:
        raise Failure(f"exit status {result.returncode}, expected 1")
    if not re.search(rf"(?<![0-9]){cycle}(?![0-9])", message):
        raise Failure(f"message does not name cycle {cycle}: {message.strip()[:80]!r}")


def stim_firmware(source):
    for number, fields, raw in lines_of(source.read_text()):
        if fields[0] == "firmware" and len(fields) == 2:
            return fields[1]
    raise Failure(f"{source.name} names no firmware")


def case_stim(source, golden, parsed):
    if not golden.is_file():
        raise Failure(f"golden {golden.name} missing")
    firmware = stim_firmware(source)
    for memory in ("imem", "dmem"):
        image = FIRMWARE / f"{firmware}.{memory}.hex"
        if not image.is_file():
            raise Failure(f"firmware image {image} missing (build it with make -C firmware)")
    expected = parse_expect(golden.read_text(), golden.name)
    output = WORK / "model" / f"{source.stem}.expect"
    got = parse_expect(model_file(["run", str(source.relative_to(ROOT))], output), output.name)
    parsed.update(expected=expected, got=got)
    compare_egress(expected["egress"], got["egress"])
    compare_set("drop", expected["drop"], got["drop"])
    compare_set("maybe", expected["maybe"], got["maybe"])
    compare_counters(expected["counter"], got["counter"])


def case_error(source, golden):
    lines = [fields for _, fields, _ in lines_of(golden.read_text())]
    if len(lines) != 1 or lines[0][0] != "error" or len(lines[0]) != 2:
        raise Failure(f"{golden.name} is not a single 'error LINE' line")
    line = lines[0][1]
    command = "ops" if source.suffix == ".ops" else "run"
    output = WORK / "errors" / f"{source.name}.expect"
    if output.exists():
        output.unlink()
    result = model([command, str(source.relative_to(ROOT)), "-o", str(output)])
    message = result.stdout + result.stderr
    if result.returncode != 1:
        raise Failure(f"exit status {result.returncode}, expected 1")
    if source.name not in message:
        raise Failure(f"message does not name {source.name}: {message.strip()[:80]!r}")
    if not re.search(rf"(?<![0-9]){line}(?![0-9])", message):
        raise Failure(f"message does not name line {line}: {message.strip()[:80]!r}")


# ----------------------------------------------------------------------------
# Runner
# ----------------------------------------------------------------------------

def case_goldens():
    script = Path(__file__).resolve().parent / "make_golden.py"
    try:
        result = subprocess.run([sys.executable, str(script), "--check"], cwd=ROOT,
                                capture_output=True, text=True, timeout=TIMEOUT)
    except subprocess.TimeoutExpired:
        raise Failure("make_golden.py --check timed out") from None
    if result.returncode != 0:
        lines = (result.stdout + result.stderr).strip().splitlines()
        raise Failure(f"make_golden.py --check: {lines[0] if lines else 'failed'}"
                      + (f" (and {len(lines) - 1} more)" if len(lines) > 1 else ""))


def collect():
    cases = [("goldens", case_goldens, ())]
    for data in known_answers(MODEL / "fcs.cases"):
        cases.append((f"fcs.{data[0]}", case_fcs, data[1:]))
    for data in known_answers(MODEL / "ecc.cases"):
        cases.append((f"ecc.{data[0]}", case_ecc, data[1:]))
    for source in sorted(COPROC.glob("*.ops")):
        error = source.with_name(f"{source.stem}.error.golden")
        if error.exists():
            cases.append((f"coproc.{source.stem}", case_error, (source, error)))
        else:
            golden = source.with_name(source.name + ".golden")
            cases.append((f"coproc.{source.stem}", case_ops, (source, golden)))
    for source in sorted(MODEL.glob("*.stim")):
        error = source.with_name(f"{source.stem}.error.golden")
        if error.exists():
            cases.append((f"model.{source.stem}", case_error, (source, error)))
        else:
            golden = source.with_name(source.stem + ".expect.golden")
            cases.append((f"model.{source.stem}", case_stim, (source, golden, {})))
    for source in sorted(CYCLE.glob("*.ports")):
        mismatch = source.with_name(f"{source.stem}.mismatch.golden")
        if mismatch.exists():
            cases.append((f"cycle.{source.stem}", case_cycle_mismatch, (source, mismatch)))
        else:
            golden = source.with_name(source.stem + ".cycle.golden")
            cases.append((f"cycle.{source.stem}", case_cycle, (source, golden)))
    return cases


def main():
    global BINARY, FIRMWARE
    parser = argparse.ArgumentParser()
    parser.add_argument("patterns", nargs="*", help="case names to run (shell patterns)")
    parser.add_argument("--model", type=Path, default=BINARY, help="hvc_model binary")
    parser.add_argument("--firmware", type=Path, default=FIRMWARE, help="firmware image folder")
    arguments = parser.parse_args()

    BINARY, FIRMWARE = arguments.model.resolve(), arguments.firmware.resolve()

    for folder in ("coproc", "model", "errors", "cycle"):
        (WORK / folder).mkdir(parents=True, exist_ok=True)

    passed = failed = 0

    def result(name, problem):
        nonlocal passed, failed
        if problem is None:
            passed += 1
            print(f"PASS {name}")
        else:
            failed += 1
            print(f"FAIL {name}: {problem}")

    try:
        cases = collect()
    except Failure as error:
        result("cases", str(error))
        cases = []
    if not cases:
        result("cases", "no cases found")

    for name, function, data in cases:
        if arguments.patterns and not any(fnmatch.fnmatch(name, p) for p in arguments.patterns):
            continue
        try:
            function(*data)
            result(name, None)
        except Failure as error:
            result(name, str(error))

        # Trace records are reported apart, so a trace difference does not
        # hide the egress, drop and counter comparison of the same run.
        if function is case_stim:
            parsed = data[2]
            try:
                if "got" not in parsed:
                    raise Failure("no model output to compare")
                if not parsed["expected"]["trace"]:
                    raise Failure("golden holds no trace lines")
                compare_traces(parsed["expected"]["trace"], parsed["got"]["trace"])
                result(f"{name}.trace", None)
            except Failure as error:
                result(f"{name}.trace", str(error))

    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()

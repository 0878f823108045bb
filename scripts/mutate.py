#!/usr/bin/env python3
# ============================================================================
# mutate.py
# Planted faults: draw them into a table, then prove the checks catch each
# ============================================================================
"""Usage:
  mutate.py draw TABLE --seed N --count N --check CMD FILE...   add rows to TABLE
  mutate.py run TABLE [--jobs N]                                apply each row and run its check

A row is: id, file, operator, anchor (the exact stripped source line), check.
`run` copies the committed tree into build/mutants/ID, finds the anchor in the
file, applies the operator and runs the check there. The row passes only when
the check fails on the copy. A missing anchor, an operator that no longer
applies or a check that passes on the fault is a failure of the row.
"""

import concurrent.futures
import csv
import os
import random
import re
import shutil
import subprocess
import sys

# ----------------------------------------------------------------------------
# Operators
# ----------------------------------------------------------------------------


def _swap(pattern, replacement):
    def apply(line):
        new, count = re.subn(pattern, replacement, line, count=1)
        return new if count else None
    return apply


def _off_by_one(line):
    # Bit selects are left alone: a widened select is usually equivalent.
    brackets = [match.span() for match in re.finditer(r"\[[^\]]*\]", line)]
    inside = lambda position: any(start <= position < end for start, end in brackets)
    for match in re.finditer(r"(\d+)'([dh])([0-9a-fA-F_]+)|(?<![\w'.])(\d+)(?![\w'.])", line):
        if inside(match.start()):
            continue
        if match.group(2):
            base = 10 if match.group(2) == "d" else 16
            value = int(match.group(3).replace("_", ""), base) + 1
            digits = str(value) if base == 10 else format(value, "x")
            replacement = f"{match.group(1)}'{match.group(2)}{digits}"
        else:
            replacement = str(int(match.group(4)) + 1)
        return line[:match.start()] + replacement + line[match.end():]
    return None


def _invert_if(line):
    match = re.search(r"\bif\s*\((.*)\)", line)
    if not match:
        return None
    return line[:match.start()] + f"if (!({match.group(1)}))" + line[match.end():]


def _halve_frequency(line):
    match = re.search(r"(FREQUENCY\s+PORT\s+\"[^\"]+\"\s+)([\d.]+)", line)
    if not match:
        return None
    return line[:match.start(2)] + f"{float(match.group(2)) / 2:g}" + line[match.end(2):]


OPERATORS = {
    "equality-flip":   _swap(r"==", "!="),
    "inequality-flip": _swap(r"!=", "=="),
    "and-to-or":       _swap(r"&&", "||"),
    "or-to-and":       _swap(r"\|\|", "&&"),
    "less-to-lesseq":  _swap(r"(?<![<=])<(?![<=])", "<="),
    "plus-to-minus":   _swap(r"(?<=\w) \+ (?=\w)", " - "),
    "constant-plus-1": _off_by_one,
    "invert-if":       _invert_if,
    "lvcmos-swap":     _swap(r"LVCMOS25", "LVCMOS33"),
    "frequency-half":  _halve_frequency,
    "speed-grade":     _swap(r"--speed 7\b", "--speed 8"),
}

FIELDS = ["id", "file", "operator", "anchor", "check"]

# Operators that apply to each kind of file.
KINDS = {
    ".sv":      ["equality-flip", "inequality-flip", "and-to-or", "or-to-and", "less-to-lesseq",
                 "plus-to-minus", "constant-plus-1", "invert-if"],
    ".lpf":     ["lvcmos-swap", "frequency-half"],
    "Makefile": ["speed-grade"],
}
DECLARATION = re.compile(r"^\s*(logic|wire|reg|input|output|inout|parameter|localparam|typedef|module|import)\b")

# ----------------------------------------------------------------------------
# Draw
# ----------------------------------------------------------------------------


def kind_of(path):
    name = os.path.basename(path)
    return KINDS.get(name) or KINDS.get(os.path.splitext(name)[1], [])


def eligible(path, line):
    stripped = line.strip()
    if not stripped or stripped.startswith(("//", "#", "*", "/*")) or DECLARATION.match(line):
        return []
    return [name for name in kind_of(path) if OPERATORS[name](line) is not None]


def draw(table, seed, count, check, files):
    rows = read_table(table) if os.path.exists(table) else []
    generator = random.Random(seed)
    by_operator = {}
    for path in files:
        with open(path) as handle:
            for line in handle:
                for name in eligible(path, line):
                    by_operator.setdefault(name, []).append((path, line.strip()))
    taken = {(row["file"], row["anchor"]) for row in rows}
    next_id = 1 + max([int(row["id"][1:]) for row in rows] or [0])
    drawn = 0
    # The operator is drawn first, then a line it applies to, so operators
    # that match many lines do not crowd out the others.
    while drawn < count and by_operator:
        name = generator.choice(sorted(by_operator))
        candidates = by_operator[name]
        path, anchor = candidates.pop(generator.randrange(len(candidates)))
        if not candidates:
            del by_operator[name]
        if (path, anchor) in taken:
            continue
        rows.append({"id": f"M{next_id:02d}", "file": path, "operator": name,
                     "anchor": anchor, "check": check})
        taken.add((path, anchor))
        next_id += 1
        drawn += 1
    write_table(table, rows)
    return 0


def read_table(table):
    with open(table, newline="") as handle:
        lines = [line for line in handle if not line.startswith("#")]
    return list(csv.DictReader(lines, delimiter="\t", quoting=csv.QUOTE_NONE))


def write_table(table, rows):
    with open(table, "w", newline="") as handle:
        handle.write("# Planted faults, drawn by scripts/mutate.py draw; rows are only added, and a row leaves only when its logic is deleted.\n")
        writer = csv.DictWriter(handle, FIELDS, delimiter="\t", lineterminator="\n",
                                quoting=csv.QUOTE_NONE, quotechar=None, escapechar="\\")
        writer.writeheader()
        writer.writerows(rows)

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------


def make_copy(copy):
    # The copy is the committed tree, so edits in progress never leak in.
    if os.path.exists(copy):
        shutil.rmtree(copy)
    os.makedirs(copy)
    archive = subprocess.run(["git", "archive", "HEAD"], capture_output=True, check=True).stdout
    subprocess.run(["tar", "-x", "-C", copy], input=archive, check=True)
    os.makedirs(os.path.join(copy, "build"), exist_ok=True)
    if os.path.isdir(os.path.join("build", "firmware")):
        shutil.copytree(os.path.join("build", "firmware"), os.path.join(copy, "build", "firmware"))
    if os.path.isdir(os.path.join("build", "model")):
        shutil.copytree(os.path.join("build", "model"), os.path.join(copy, "build", "model"))


def run_check(copy, check):
    log_path = os.path.join(copy, "check.log")
    with open(log_path, "w") as log:
        status = subprocess.call(check, shell=True, cwd=copy, stdout=log, stderr=subprocess.STDOUT)
    return status, log_path


def run_baseline(index, check):
    copy = os.path.join("build", "mutants", f"baseline{index}")
    make_copy(copy)
    status, log_path = run_check(copy, check)
    return check, status, log_path


def run_row(row):
    copy = os.path.join("build", "mutants", row["id"])
    make_copy(copy)
    source = os.path.join(copy, row["file"])
    if not os.path.isfile(source):
        return row, False, "file missing"
    with open(source) as handle:
        lines = handle.readlines()
    matches = [index for index, line in enumerate(lines) if line.strip() == row["anchor"]]
    if not matches:
        return row, False, "anchor not found"
    mutated = OPERATORS[row["operator"]](lines[matches[0]])
    if mutated is None:
        return row, False, "operator does not apply"
    lines[matches[0]] = mutated
    with open(source, "w") as handle:
        handle.writelines(lines)

    status, log_path = run_check(copy, row["check"])
    if status == 0:
        return row, False, f"survived (check passed, {log_path})"
    return row, True, f"caught (check exit {status})"


def run(table, jobs):
    rows = read_table(table)
    if not rows:
        print("no planted faults in the table")
        print("0 passed, 1 failed")
        return 1
    passed = failed = 0
    # Each check must pass on the unchanged tree, or a fault it "catches"
    # proves nothing.
    checks = sorted({row["check"] for row in rows})
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        baselines = list(pool.map(run_baseline, range(len(checks)), checks))
        broken = {check: log_path for check, status, log_path in baselines if status != 0}
        for check, log_path in broken.items():
            print(f"FAIL baseline: `{check}` fails on the unchanged tree ({log_path})", flush=True)
            failed += 1
        if broken:
            print(f"{passed} passed, {failed} failed")
            return 1
        for row, caught, note in pool.map(run_row, rows):
            status = "PASS" if caught else "FAIL"
            print(f"{status} {row['id']} {row['file']} {row['operator']}: {note}", flush=True)
            passed += caught
            failed += not caught
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


def main(argv):
    if len(argv) < 2:
        sys.exit(__doc__)
    command, table, rest = argv[0], argv[1], argv[2:]
    if command == "run":
        jobs = int(rest[rest.index("--jobs") + 1]) if "--jobs" in rest else 3
        return run(table, jobs)
    if command == "draw":
        seed = int(rest[rest.index("--seed") + 1])
        count = int(rest[rest.index("--count") + 1])
        check = rest[rest.index("--check") + 1]
        files = [word for index, word in enumerate(rest)
                 if not word.startswith("--") and rest[index - 1] not in ("--seed", "--count", "--check")]
        return draw(table, seed, count, check, files)
    sys.exit(__doc__)


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))

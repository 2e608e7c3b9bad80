#!/usr/bin/env python3
import argparse
import concurrent.futures
import csv
import os
import random
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TABLE = os.path.join(ROOT, "flow", "mutation_table.tsv")
# checks that need a build first, so that a build failure is not taken for a catch
BUILD_STEPS = {"mutant-sim": "mutant-build"}
# a case list run catches a mutant only through a case that ran and failed or
# timed out, never through a case that could not run or was stopped
CASE_RESULT = re.compile(r"^FAIL (\S+) .*?(\d+ errors$|expected exactly .*|timed out after \d+ s$|"
                         r"no summary, exit status (\d+)$)")
COLUMNS = ["id", "file", "occurrence", "operator", "before", "after", "check", "note", "line"]

# fixed operator list: name, pattern, replacement, kinds of file it applies to
OPERATORS = [
    ("add_to_sub", r"(?<=[\w\)\]] )\+(?= [\w\(])", "-", "rtl"),
    ("sub_to_add", r"(?<=[\w\)\]] )-(?= [\w\(])", "+", "rtl"),
    ("lt_to_le", r"(?<=[\w\)\]] )<(?= [\w\(])", "<=", "rtl"),
    ("le_to_lt", r"(?<=[\w\)\]] )<=(?= [\w\(])", "<", "rtl"),
    ("gt_to_ge", r"(?<=[\w\)\]] )>(?= [\w\(])", ">=", "rtl"),
    ("ge_to_gt", r"(?<=[\w\)\]] )>=(?= [\w\(])", ">", "rtl"),
    ("eq_to_ne", r"==", "!=", "rtl"),
    ("ne_to_eq", r"!=", "==", "rtl"),
    ("and_to_or", r"&&", "||", "rtl"),
    ("or_to_and", r"\|\|", "&&", "rtl"),
    ("ashr_to_lshr", r">>>", ">>", "rtl"),
    ("constant_plus_one", r"(?<![\w'.])([1-9][0-9]*)(?![\w'.])", None, "rtl"),
    ("negate_condition", r"\bif \((.*)\)", None, "rtl"),
    ("frequency_halved", r"FREQUENCY (PORT|NET) \"([^\"]+)\" ([0-9.]+) MHZ", None, "lpf"),
    ("io_type_single_ended", r"IO_TYPE=LVDS25", "IO_TYPE=LVCMOS25", "lpf"),
    ("speed_grade_changed", r"--speed 8", "--speed 6", "flow"),
    ("package_changed", r"--package CABGA756", "--package CABGA381", "flow"),
]


def kind_of(path):
    if path.endswith(".sv"):
        return "rtl"
    if path.endswith(".lpf"):
        return "lpf"
    return "flow"


def read_table():
    if not os.path.exists(TABLE):
        return []
    with open(TABLE, newline="") as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def write_table(rows):
    with open(TABLE, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=COLUMNS, delimiter="\t", lineterminator="\n")
        writer.writeheader()
        for row in rows:
            writer.writerow(row)


def code_part(line):
    return line.split("//", 1)[0] if "//" in line else line.split("#", 1)[0] if line.lstrip().startswith("#") else line


# declarations, port lists and elaboration loops are left alone: a fault
# there mostly changes a width or fails to build
DECLARATION = re.compile(r"^\s*(input|output|inout|logic|wire|reg|bit|int|integer|parameter|localparam|"
                         r"typedef|module|import|genvar|for \(genvar|\.|\)|assign \w+ = \d+'[bdh]0;)")


def candidates(path):
    kind = kind_of(path)
    with open(os.path.join(ROOT, path)) as handle:
        lines = handle.read().split("\n")
    seen = {}
    found = []
    for text in lines:
        stripped = text.strip()
        occurrence = seen.get(stripped, 0)
        seen[stripped] = occurrence + 1
        code = code_part(text)
        if not code.strip() or code.strip().startswith("//"):
            continue
        if kind == "rtl" and DECLARATION.match(code):
            continue
        for name, pattern, _, operator_kind in OPERATORS:
            if operator_kind == kind and first_match(name, pattern, code):
                found.append((stripped, occurrence, name))
    return found


# the condition of the first if on a line, parentheses balanced, so that a
# statement after it on the same line stays outside the negation
def condition_span(code):
    match = re.search(r"\bif \(", code)
    if not match:
        return None
    depth = 0
    for index in range(match.end() - 1, len(code)):
        if code[index] == "(":
            depth += 1
        elif code[index] == ")":
            depth -= 1
            if depth == 0:
                return match.start(), index + 1, code[match.end():index]
    return None


# a non-blocking assignment's <= is not a comparison, and turning it into one
# does not build
ASSIGNMENT_TARGET = re.compile(r"^\s*(end\s+)?(else\s+)?(begin\s+)?([\w']+(\s*,\s*[\w']+)*\s*:\s*)?"
                               r"[\w.\[\]:']+\s*$")


def is_assignment(code, start):
    prefix = code[:start]
    span = condition_span(prefix)
    if span:
        prefix = prefix[span[1]:]
    return bool(ASSIGNMENT_TARGET.match(prefix))


class Span:
    def __init__(self, start, end, whole, inner):
        self._start, self._end, self._whole, self._inner = start, end, whole, inner

    def start(self):
        return self._start

    def end(self):
        return self._end

    def group(self, index):
        return self._whole if index == 0 else self._inner


def first_match(operator, pattern, code):
    if operator == "negate_condition":
        span = condition_span(code)
        return Span(span[0], span[1], code[span[0]:span[1]], span[2]) if span else None
    for match in re.finditer(pattern, code):
        if operator == "le_to_lt" and is_assignment(code, match.start()):
            continue
        return match
    return None


def mutate_text(text, operator):
    _, pattern, replacement, _ = next(entry for entry in OPERATORS if entry[0] == operator)
    code = code_part(text)
    rest = text[len(code):]
    match = first_match(operator, pattern, code)
    if not match:
        return None
    if operator == "constant_plus_one":
        new = str(int(match.group(1)) + 1)
    elif operator == "negate_condition":
        new = "if (!(" + match.group(1) + "))"
    elif operator == "frequency_halved":
        new = 'FREQUENCY %s "%s" %g MHZ' % (match.group(1), match.group(2), float(match.group(3)) / 2)
    else:
        new = replacement
    return code[:match.start()] + new + code[match.end():] + rest, match.group(0), new


def draw(args):
    rows = read_table()
    rng = random.Random(args.seed)
    next_id = 1 + max([int(row["id"]) for row in rows] or [0])
    files = sorted(args.files)
    pool = []
    for path in files:
        pool.extend((path, *entry) for entry in candidates(path))
    taken = {(row["file"], row["line"], row["occurrence"]) for row in rows}
    pool = [entry for entry in pool if (entry[0], entry[1], str(entry[2])) not in taken]
    if len(pool) < args.count:
        sys.exit("not enough candidate lines")
    for path, text, occurrence, operator in rng.sample(pool, args.count):
        options = [name for (p, t, o, name) in pool if p == path and t == text and o == occurrence]
        operator = rng.choice(sorted(set(options)))
        _, before, after = mutate_text(text, operator)
        rows.append({
            "id": str(next_id), "file": path, "occurrence": str(occurrence), "operator": operator,
            "before": before, "after": after, "check": args.check, "note": "", "line": text,
        })
        next_id += 1
    write_table(rows)
    print("table has %d rows" % len(rows))


def apply(row, tree):
    path = os.path.join(tree, row["file"])
    with open(path) as handle:
        lines = handle.read().split("\n")
    count = -1
    for index, text in enumerate(lines):
        if text.strip() == row["line"]:
            count += 1
            if count == int(row["occurrence"]):
                result = mutate_text(text, row["operator"])
                if result is None:
                    return "operator does not apply to the line"
                lines[index] = result[0]
                with open(path, "w") as handle:
                    handle.write("\n".join(lines))
                return None
    return "line not found in %s" % row["file"]


def copy_tree(tree):
    if os.path.exists(tree):
        shutil.rmtree(tree)
    listed = subprocess.run(["git", "ls-files", "-co", "--exclude-standard"], cwd=ROOT,
                            capture_output=True, text=True, check=True).stdout.split("\n")
    for name in listed:
        if not name or not os.path.isfile(os.path.join(ROOT, name)):
            continue
        target = os.path.join(tree, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copy2(os.path.join(ROOT, name), target)
    os.symlink(os.path.join(tree, "..", "build"), os.path.join(tree, "build"))


def run_one(row, base, timeout):
    tree = os.path.join(base, "mutant_%s" % row["id"], "tree")
    os.makedirs(os.path.join(base, "mutant_%s" % row["id"], "build"), exist_ok=True)
    copy_tree(tree)
    problem = apply(row, tree)
    if problem:
        return False, "mutant %s: could not be planted: %s" % (row["id"], problem)
    log = os.path.join(base, "mutant_%s" % row["id"], "check.log")
    start = time.time()
    where = "mutant %s (%s, %s)" % (row["id"], row["operator"], row["file"])
    if row["check"] in BUILD_STEPS:
        with open(log + ".build", "w") as handle:
            try:
                built = subprocess.run(["make", "-C", tree, BUILD_STEPS[row["check"]]], stdout=handle,
                                       stderr=subprocess.STDOUT, timeout=timeout).returncode
            except subprocess.TimeoutExpired:
                built = None
        if built != 0:
            return False, "%s: does not build, see %s.build" % (where, log)
    with open(log, "w") as handle:
        try:
            result = subprocess.run(["make", "-C", tree, row["check"]], stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=timeout)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = None
    seconds = time.time() - start
    if code is None:
        return False, "%s: check timed out after %.0f s" % (where, seconds)
    if code != 0 and row["check"] in BUILD_STEPS:
        failing = failing_cases(log)
        if not failing:
            return False, "%s: %s failed without a failing case, see %s" % (where, row["check"], log)
        return True, "%s: caught by %s (%s) in %.0f s" % (where, row["check"], ", ".join(failing), seconds)
    if code != 0:
        return True, "%s: caught by %s in %.0f s" % (where, row["check"], seconds)
    return False, "%s: survived %s" % (where, row["check"])


def failing_cases(log):
    found = []
    with open(log) as handle:
        for line in handle:
            match = CASE_RESULT.match(line.rstrip("\n"))
            if not match:
                continue
            status = match.group(3)
            if status is None or int(status) not in (124, 125, 126, 127):
                found.append(match.group(1))
    return found


def run(args):
    rows = read_table()
    if not rows:
        sys.exit("mutation table is empty")
    selected = [row for row in rows if not args.ids or row["id"] in args.ids]
    base = os.path.join(ROOT, "build", "mutation")
    runnable = []
    for row in selected:
        if row["note"].startswith("equivalent"):
            print("mutant %s: listed as equivalent, not run" % row["id"])
        else:
            runnable.append(row)
    # planted RTL faults take longest, so they start first
    runnable.sort(key=lambda row: row["check"] not in BUILD_STEPS)
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.parallel) as pool:
        results = list(pool.map(lambda row: run_one(row, base, args.timeout), runnable))
    for _, line in results:
        print(line)
    caught = sum(1 for ok, _ in results if ok)
    failed = len(results) - caught
    print("%d passed, %d failed" % (caught, failed))
    return 0 if failed == 0 and caught >= 3 else 1


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    draw_parser = sub.add_parser("draw")
    draw_parser.add_argument("--count", type=int, required=True)
    draw_parser.add_argument("--seed", type=int, required=True)
    draw_parser.add_argument("--check", required=True)
    draw_parser.add_argument("files", nargs="+")
    run_parser = sub.add_parser("run")
    run_parser.add_argument("--timeout", type=int, default=3600)
    run_parser.add_argument("--parallel", type=int, default=3)
    run_parser.add_argument("ids", nargs="*")
    args = parser.parse_args()
    if args.command == "draw":
        draw(args)
        return 0
    return run(args)


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ===========================================================================
# mutants.py  Planted-fault table: draw rows and run them
# ===========================================================================
import argparse
import concurrent.futures
import os
import random
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TABLE = os.path.join(ROOT, "tests", "mutants.tsv")
COLUMNS = ["id", "file", "occurrence", "operator", "check", "status", "line"]

# ---------------------------------------------------------------------------
# Fault operators
# ---------------------------------------------------------------------------
# Each operator changes the first match in the line. The list is fixed, so a
# row names its operator and the same fault follows the line wherever it goes.
RTL_OPERATORS = {
    "eq_to_ne":      (r"==", "!="),
    "ne_to_eq":      (r"!=", "=="),
    "and_to_or":     (r"&&", "||"),
    "or_to_and":     (r"\|\|", "&&"),
    "plus_to_minus": (r"(?<=[\w\)\]]) \+ (?=[\w\(\{])", " - "),
    "minus_to_plus": (r"(?<=[\w\)\]]) - (?=[\w\(\{])", " + "),
    "one_to_zero":   (r"1'b1", "1'b0"),
    "zero_to_one":   (r"1'b0", "1'b1"),
    "const_inc":     (r"(\d+)'d(\d+)", None),
    "not_drop":      (r"(?<![!=<>])!(?!=)", ""),
}
LPF_OPERATORS = {
    "iotype_change": (r"IO_TYPE=LVDS\b", "IO_TYPE=LVCMOS25"),
    "site_shift":    (r'SITE "([A-Z]+)(\d+)"', None),
}
SKIP_LINE = re.compile(r"^\s*(//|/\*|\*|`|#|$)|\bmodule\b|\bparameter\b|\blocalparam\b|\binput\b|\boutput\b")


def apply_operator(operator, line):
    table = dict(RTL_OPERATORS, **LPF_OPERATORS)
    pattern, replacement = table[operator]
    match = re.search(pattern, line)
    if not match:
        return None
    if operator == "const_inc":
        width, value = match.group(1), int(match.group(2))
        new = "%s'd%d" % (width, value + 1 if value + 1 < (1 << int(width)) else value - 1)
    elif operator == "site_shift":
        row, column = match.group(1), int(match.group(2))
        new = 'SITE "%s%d"' % (row, column + 1 if column < 20 else column - 1)
    else:
        new = replacement
    return line[:match.start()] + new + line[match.end():]


# ---------------------------------------------------------------------------
# Table
# ---------------------------------------------------------------------------
def read_table():
    rows = []
    if not os.path.exists(TABLE):
        return rows
    with open(TABLE) as handle:
        for number, text in enumerate(handle, 1):
            if text.startswith("#") or not text.strip():
                continue
            fields = text.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                sys.exit("mutants: %s line %d has %d fields, expected %d" % (TABLE, number, len(fields), len(COLUMNS)))
            rows.append(dict(zip(COLUMNS, fields)))
    return rows


def locate(row):
    path = os.path.join(ROOT, row["file"])
    if not os.path.exists(path):
        return None, "file %s is gone" % row["file"]
    lines = open(path).read().split("\n")
    hits = [n for n, text in enumerate(lines) if text.strip() == row["line"]]
    occurrence = int(row["occurrence"])
    if occurrence >= len(hits):
        return None, "line not found in %s: %s" % (row["file"], row["line"])
    return hits[occurrence], None


def draw(args):
    rows = read_table()
    rng = random.Random(args.seed)
    files = []
    for pattern in args.files:
        full = os.path.join(ROOT, pattern)
        if os.path.isdir(full):
            for dirpath, _, names in sorted(os.walk(full)):
                files += [os.path.relpath(os.path.join(dirpath, name), ROOT) for name in sorted(names)
                          if name.endswith((".v", ".lpf"))]
        elif os.path.isfile(full):
            files.append(pattern)
        else:
            sys.exit("mutants: no such file or folder %s" % pattern)
    operators = LPF_OPERATORS if args.kind == "lpf" else RTL_OPERATORS

    candidates = []
    for path in files:
        lines = open(os.path.join(ROOT, path)).read().split("\n")
        seen = {}
        for text in lines:
            stripped = text.strip()
            count = seen.get(stripped, 0)
            seen[stripped] = count + 1
            if args.kind == "rtl" and SKIP_LINE.search(text):
                continue
            for operator in operators:
                if apply_operator(operator, text) is not None:
                    candidates.append((path, count, operator, stripped))
    if not candidates:
        sys.exit("mutants: nothing to draw from %s" % ", ".join(args.files))

    next_id = 1 + max([int(r["id"][1:]) for r in rows] or [0])
    fresh = not os.path.exists(TABLE) or os.path.getsize(TABLE) == 0
    with open(TABLE, "a") as handle:
        if fresh:
            handle.write("# " + "\t".join(COLUMNS) + "\n")
        for _ in range(args.count):
            path, occurrence, operator, stripped = candidates.pop(rng.randrange(len(candidates)))
            row = ["m%02d" % next_id, path, str(occurrence), operator, args.check, "active", stripped]
            handle.write("\t".join(row) + "\n")
            print("drawn: " + " | ".join(row))
            next_id += 1


# ---------------------------------------------------------------------------
# Run
# ---------------------------------------------------------------------------
COPY_IGNORE = shutil.ignore_patterns("build", ".git", "__pycache__", ".pytest_cache")


def run_check(tree, check, log, timeout):
    started = time.time()
    try:
        with open(log, "w") as out:
            status = subprocess.run(check, shell=True, cwd=tree, stdout=out, stderr=subprocess.STDOUT,
                                    timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        status = None
    return status, time.time() - started


def run(args):
    rows = read_table()
    if not rows:
        sys.exit("mutants: table %s is empty" % TABLE)
    work = os.path.join(ROOT, "build", "mutants")
    os.makedirs(work, exist_ok=True)
    failures = 0

    # every check must pass on an unchanged copy first
    checks = sorted({row["check"] for row in rows if row["status"] == "active" and (not args.only or row["id"] in args.only)})
    baseline = os.path.join(work, "baseline")
    shutil.rmtree(baseline, ignore_errors=True)
    shutil.copytree(ROOT, baseline, ignore=COPY_IGNORE, symlinks=False)
    os.makedirs(os.path.join(baseline, "build"), exist_ok=True)
    for check in checks:
        log = os.path.join(work, "baseline-%d.log" % checks.index(check))
        status, seconds = run_check(baseline, check, log, args.timeout)
        if status != 0:
            print("FAIL  baseline of '%s' does not pass (status %s, see %s)" % (check, status, log))
            failures += 1
        else:
            print("pass  baseline of '%s' (%.0f s)" % (check, seconds))
    if failures:
        print("mutants: %d baseline failures, no fault can be judged" % failures)
        return 1

    # rows run side by side, each in its own copy of the tree
    def run_row(row):
        index, problem = locate(row)
        if problem:
            return "FAIL  %s cannot be applied: %s" % (row["id"], problem), 1
        tree = os.path.join(work, row["id"])
        shutil.rmtree(tree, ignore_errors=True)
        shutil.copytree(ROOT, tree, ignore=COPY_IGNORE, symlinks=False)
        os.makedirs(os.path.join(tree, "build"), exist_ok=True)
        path = os.path.join(tree, row["file"])
        lines = open(path).read().split("\n")
        changed = apply_operator(row["operator"], lines[index])
        if changed is None or changed == lines[index]:
            return "FAIL  %s: operator %s does not apply to its line" % (row["id"], row["operator"]), 1
        lines[index] = changed
        open(path, "w").write("\n".join(lines))

        status, seconds = run_check(tree, row["check"], os.path.join(work, row["id"] + ".log"), args.timeout)
        where = "%s:%d %s" % (row["file"], index + 1, row["operator"])
        if status is None:
            return "FAIL  %s %s: check timed out" % (row["id"], where), 1
        if status == 0:
            return "FAIL  %s %s: not caught by '%s'" % (row["id"], where, row["check"]), 1
        return "pass  %s %s: caught (%.0f s)" % (row["id"], where, seconds), 0

    # a row shown to be equivalent stays listed but has nothing to catch
    for row in rows:
        if row["status"] != "active":
            print("note  %s %s: listed as %s, not run" % (row["id"], row["file"], row["status"]))
    selected = [row for row in rows if row["status"] == "active" and (not args.only or row["id"] in args.only)]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for line, failure in pool.map(run_row, selected):
            print(line)
            failures += failure
    print("mutants: %d not caught or not run" % failures)
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    drawing = commands.add_parser("draw")
    drawing.add_argument("--seed", type=int, required=True)
    drawing.add_argument("--count", type=int, default=1)
    drawing.add_argument("--kind", choices=["rtl", "lpf"], required=True)
    drawing.add_argument("--check", required=True)
    drawing.add_argument("files", nargs="+")
    running = commands.add_parser("run")
    running.add_argument("--timeout", type=int, default=1500)
    running.add_argument("--only", nargs="*")
    running.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()
    if args.command == "draw":
        draw(args)
        return 0
    return run(args)


if __name__ == "__main__":
    sys.exit(main())

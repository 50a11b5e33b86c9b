#!/usr/bin/env python3
# ===========================================================================
# check_release.py  Release verdict over the seeds of make full
# ===========================================================================
import argparse
import json
import os
import re
import shlex
import subprocess
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_crossings import CheckError, find_table, section_lines  # noqa: E402

CLOCKS_DOC = os.path.join(ROOT, "doc", "clocks.rst")
CLOCK_SECTION = "Crossing Check"
ASYNC = "<async>"
CASES = os.path.join(ROOT, "tests", "cases", "release")
RELEASE_SEEDS = 4

HOLD_ROW = re.compile(r"^(\S.*?)\s+(\S+)\s+(\d+)\s+(\d+)\s+(-?\d+\.\d+) ns\s+(PASS|FAIL)\s+(-?\d+\.\d+) ns\s*$")
HOLD_IDLE = re.compile(r"^(\S.*?)\s+(\S+)\s+(\d+)\s+(\d+)\s+-\s+NONE\s+-\s*$")
HOLD_END = re.compile(r"^(.*): (hold met on all (\d+) clocks|(\d+) clocks with negative hold slack)$")


# ---------------------------------------------------------------------------
# Inputs of one seed
# ---------------------------------------------------------------------------
def plan_clocks(path):
    """nextpnr clock names of the clock and reset plan."""
    if not os.path.isfile(path):
        raise CheckError("%s: no such file" % path)
    rows = find_table(section_lines(open(path).read(), CLOCK_SECTION, path), "nextpnr clock", CLOCK_SECTION)
    clocks = [row[0].strip("`") for row in rows[1:] if row[0].strip("`") != ASYNC]
    if not clocks:
        raise CheckError("%s: no clock in the table of section '%s'" % (path, CLOCK_SECTION))
    return clocks


def read_status(directory):
    path = os.path.join(directory, "status.txt")
    if not os.path.isfile(path):
        raise CheckError("no status.txt, the run did not start or did not get past its inputs")
    status = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "finished" and len(fields) == 1:
            status["finished"] = True
        elif fields[0] == "routed" and len(fields) == 2 and fields[1] in ("yes", "no"):
            status["routed"] = fields[1] == "yes"
        elif fields[0] in ("seed", "limit", "nextpnr", "seconds", "ecppack", "bitstream", "hold") \
                and len(fields) == 2 and fields[1].isdigit():
            status[fields[0]] = int(fields[1])
        else:
            raise CheckError("%s:%d: unparsed line: %s" % (path, number, line.strip()))
    for key in ("seed", "limit"):
        if key not in status:
            raise CheckError("%s: no '%s' line" % (path, key))
    if "nextpnr" not in status:
        raise CheckError("no nextpnr result in status.txt, the run was stopped or is still running")
    return status


def run_state(status):
    """Failure of the place-and-route run, or None when it routed."""
    code = status["nextpnr"]
    seconds = status.get("seconds")
    if code == 124 or (code > 128 and seconds is not None and seconds >= status["limit"]):
        return "stopped at the time limit of %d s" % status["limit"]
    if code > 128:
        return "nextpnr killed by signal %d after %s s" % (code - 128, seconds)
    if "routed" not in status:
        return "nextpnr exit %d and no routed line, the run did not finish" % code
    if not status["routed"]:
        return "nextpnr exit %d with errors other than timing, not routed" % code
    return None


def read_report(directory):
    path = os.path.join(directory, "report.json")
    if not os.path.isfile(path):
        raise CheckError("no report.json")
    try:
        report = json.load(open(path))
    except ValueError as error:
        raise CheckError("%s: not JSON (%s)" % (path, error))
    if not isinstance(report, dict):
        raise CheckError("%s: not a nextpnr report" % path)
    for section in ("fmax", "critical_paths"):
        if section not in report:
            raise CheckError("%s: no %s section" % (path, section))
    fmax = {}
    try:
        for clock, figures in report["fmax"].items():
            fmax[clock] = (float(figures["achieved"]), float(figures["constraint"]))
        named = {re.sub(r"^(posedge|negedge) ", "", entry[end])
                 for entry in report["critical_paths"] for end in ("from", "to")}
    except (AttributeError, KeyError, TypeError, ValueError) as error:
        raise CheckError("%s: unreadable fmax or critical_paths entry (%s)" % (path, error))
    if not fmax:
        raise CheckError("%s: the fmax section is empty" % path)
    unreported = sorted(named - set(fmax) - {ASYNC})
    if unreported:
        raise CheckError("%s: clock %s has critical paths and no Fmax" % (path, ", ".join(unreported)))
    return fmax


def read_hold(directory):
    """Worst slack in ns and clock count of the hold check, with its failing clocks."""
    path = os.path.join(directory, "hold.txt")
    if not os.path.isfile(path):
        raise CheckError("no hold.txt, the hold check did not run")
    rows = {}
    ends = []
    tally = None
    for line in open(path, errors="replace"):
        line = line.rstrip("\n")
        match = HOLD_ROW.match(line)
        if match:
            rows[match.group(1)] = (float(match.group(5)), match.group(6))
            continue
        match = HOLD_IDLE.match(line)
        if match:
            rows[match.group(1)] = (None, "NONE")
            continue
        match = HOLD_END.match(line)
        if match:
            ends.append(match)
            continue
        match = re.match(r"^(\d+) passed, (\d+) failed$", line)
        if match:
            tally = (int(match.group(1)), int(match.group(2)))
    if tally is None or len(ends) != 1 or not rows:
        raise CheckError("%s: no hold result, the check did not finish or was not checked" % path)
    end = ends[0]
    counted = int(end.group(3)) if end.group(3) else None
    failing = sorted(name for name, (slack, verdict) in rows.items() if verdict == "FAIL")
    if counted is not None and (counted != len(rows) or failing or tally != (1, 0)):
        raise CheckError("%s: the result line disagrees with the clock table" % path)
    if counted is None and (int(end.group(4)) != len(failing) or tally != (0, 1)):
        raise CheckError("%s: the result line disagrees with the clock table" % path)
    slacks = [slack for slack, verdict in rows.values() if slack is not None]
    return (min(slacks) if slacks else None), len(rows), failing


# ---------------------------------------------------------------------------
# Verdict of one seed
# ---------------------------------------------------------------------------
def judge_seed(seed, directory, clocks):
    """Summary lines and the failures of one seed."""
    lines = []
    failures = []

    def line(item, target, result, verdict):
        lines.append("%-4s  %-34s  %12s  %12s  %s" % (seed, item, target, result, verdict))

    try:
        status = read_status(directory)
        if status["seed"] != seed:
            raise CheckError("status.txt is of seed %d" % status["seed"])
    except CheckError as error:
        line("run", "", "", "FAIL")
        return lines, ["run: %s" % error]

    state = run_state(status)
    if state:
        line("run", "", "", "FAIL")
        return lines, ["run: %s" % state]
    line("run", "", "%d s" % status["seconds"] if "seconds" in status else "", "PASS")

    # clocks
    try:
        fmax = read_report(directory)
        for clock in clocks:
            if clock not in fmax:
                line(clock, "", "missing", "FAIL")
                failures.append("%s: not in the report" % clock)
                continue
            achieved, target = fmax[clock]
            verdict = "PASS" if achieved >= target else "FAIL"
            line(clock, "%.2f MHz" % target, "%.2f MHz" % achieved, verdict)
            if verdict == "FAIL":
                failures.append("%s: %.2f MHz against %.2f MHz" % (clock, achieved, target))
        for clock in sorted(set(fmax) - set(clocks)):
            line(clock, "%.2f MHz" % fmax[clock][1], "%.2f MHz" % fmax[clock][0], "FAIL")
            failures.append("%s: not a clock of the plan" % clock)
    except CheckError as error:
        line("clocks", "", "", "FAIL")
        failures.append("report: %s" % error)

    # hold
    try:
        if "hold" not in status:
            raise CheckError("no hold line in status.txt, the hold check did not run")
        worst, count, failing = read_hold(directory)
        if (status["hold"] == 0) != (not failing):
            raise CheckError("hold exit %d disagrees with hold.txt" % status["hold"])
        result = "%.3f ns" % worst if worst is not None else "-"
        line("hold, %d clocks" % count, "0.000 ns", result, "FAIL" if failing else "PASS")
        if failing:
            failures.append("hold: negative slack on %s" % ", ".join(failing))
    except CheckError as error:
        line("hold", "", "", "FAIL")
        failures.append("hold: %s" % error)

    # bitstream
    if status.get("ecppack") == 0 and status.get("bitstream", 0) > 0:
        line("bitstream", "", "%d B" % status["bitstream"], "PASS")
    else:
        line("bitstream", "", "", "FAIL")
        if "ecppack" not in status:
            failures.append("bitstream: ecppack did not run")
        elif status["ecppack"] != 0:
            failures.append("bitstream: ecppack exit %d" % status["ecppack"])
        else:
            failures.append("bitstream: no bitstream size")

    if not status.get("finished"):
        failures.append("run: flow/pnr.sh did not finish")
    return lines, failures


def judge(directories, committed, plan):
    output = []
    seeds = {}
    for directory in directories:
        match = re.search(r"(\d+)$", os.path.basename(os.path.normpath(directory)))
        if not match:
            output.append("FAIL  %s: the directory name does not end in its seed" % directory)
            return output, False
        seed = int(match.group(1))
        if seed in seeds:
            output.append("FAIL  seed %d given twice" % seed)
            return output, False
        seeds[seed] = directory

    try:
        clocks = plan_clocks(plan)
    except CheckError as error:
        output.append("FAIL  %s" % error)
        return output, False

    output.append("Release check of seeds %s, committed seed %d" % (" ".join(map(str, seeds)), committed))
    output.append("")
    output.append("%-4s  %-34s  %12s  %12s  %s" % ("Seed", "Item", "Target", "Result", "Verdict"))
    passing = []
    notes = []
    for seed, directory in seeds.items():
        lines, failures = judge_seed(seed, directory, clocks)
        output.extend(lines)
        if failures:
            notes.extend("seed %d: FAIL  %s" % (seed, failure) for failure in failures)
        else:
            notes.append("seed %d: PASS" % seed)
            passing.append(seed)
    output.append("")
    output.extend(notes)

    # release rule
    problems = []
    if len(seeds) < RELEASE_SEEDS:
        problems.append("%d seeds given, a release needs the committed seed and %d others"
                        % (len(seeds), RELEASE_SEEDS - 1))
    if committed not in seeds:
        problems.append("the committed seed %d was not run" % committed)
    elif committed not in passing:
        problems.append("the committed seed %d fails" % committed)
    others = [seed for seed in passing if seed != committed]
    if not others:
        problems.append("no other seed passes")
    output.append("")
    if problems:
        output.append("release: FAIL, %s" % "; ".join(problems))
    else:
        output.append("release: PASS, committed seed %d and seed %s meet every clock and hold and pack"
                      % (committed, ", ".join(map(str, others))))
    return output, not problems


# ---------------------------------------------------------------------------
# Self-test
# ---------------------------------------------------------------------------
def self_test():
    """Run every case of tests/cases/release and compare the outcome."""
    listing = os.path.join(CASES, "cases.txt")
    if not os.path.isfile(listing):
        print("FAIL  no case list at %s" % listing)
        return 1
    failed = 0
    total = 0
    for line in open(listing):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("|")
        if len(fields) != 3:
            print("FAIL  cannot read the case line: %s" % line.strip())
            failed += 1
            continue
        arguments, status, expected = [field.strip() for field in fields]
        total += 1
        command = [sys.executable, os.path.abspath(__file__)]
        for argument in shlex.split(arguments):
            keep = argument.startswith("-") or argument.isdigit()
            command.append(argument if keep else os.path.join(CASES, argument))
        try:
            run = subprocess.run(command, capture_output=True, text=True, timeout=60)
        except subprocess.TimeoutExpired:
            print("FAIL  %s: timed out" % arguments)
            failed += 1
            continue
        output = run.stdout + run.stderr
        if "Traceback" in output:
            print("FAIL  %s: crashed\n%s" % (arguments, output))
            failed += 1
        elif run.returncode != int(status) or expected not in output:
            print("FAIL  %s: status %d, expected %s and '%s'\n%s"
                  % (arguments, run.returncode, status, expected, output))
            failed += 1
        else:
            print("PASS  %s: status %d, '%s'" % (arguments, run.returncode, expected))

    # the project plan must give the clocks
    try:
        print("PASS  project plan: %d clocks" % len(plan_clocks(CLOCKS_DOC)))
    except CheckError as error:
        print("FAIL  project plan: %s" % error)
        failed += 1
    total += 1
    print("%d passed, %d failed" % (total - failed, failed))
    return 1 if failed or total < 2 else 0


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(
        description="Judge the place-and-route runs of make full against the release rule.")
    parser.add_argument("directories", nargs="*", metavar="SEED_DIR",
                        help="output directory of flow/pnr.sh, named after its seed (build/pnr/seed1)")
    parser.add_argument("--committed", type=int, help="committed seed")
    parser.add_argument("--plan", default=CLOCKS_DOC, help="clock and reset plan (default %(default)s)")
    parser.add_argument("--summary", help="also write the summary to this file")
    parser.add_argument("--self-test", action="store_true", help="run the cases of tests/cases/release")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    if not args.directories:
        parser.error("no seed directory given")
    if args.committed is None:
        parser.error("no committed seed given")

    output, passed = judge(args.directories, args.committed, args.plan)
    text = "\n".join(output) + "\n"
    print(text, end="")
    if args.summary:
        with open(args.summary, "w") as handle:
            handle.write(text)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())

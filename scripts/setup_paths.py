#!/usr/bin/env python3
# ===========================================================================
# setup_paths.py  Worst setup endpoints of one clock from a routed SDF
# ===========================================================================
import argparse
import json
import os
import re
import sys
from collections import Counter

from check_hold import CLOCK_PINS, CheckError, Clocks, read_sdf, self_test

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
CASES = os.path.join(ROOT, "tests", "cases", "setup_paths")
DEFAULT_CLOCK = "$glbnet$core_clk"
DEFAULT_PERIOD = 1000.0 / 120.0
SLACK_BINS = [-2000, -1000, -500, 0, 500, 1000, 2000]


# ---------------------------------------------------------------------------
# Clock selection
# ---------------------------------------------------------------------------
def buffer_names(name):
    """Buffer instances that may stand for a clock name given as a net."""
    names = {name}
    if name.startswith("$glbnet$"):
        names.add("$gbuf$" + name[len("$glbnet$"):])
    else:
        names.add("$gbuf$" + name)
    return names


def clock_members(design, clocks, name):
    """Clock pins reached by the named root pin, clock buffer or global net."""
    wanted = buffer_names(name)
    members = set()
    roots = set()
    buffers = set()
    for index, (instance, pin_name) in enumerate(design.pins):
        if pin_name not in CLOCK_PINS.get(design.cell_type.get(instance), ()):
            continue
        arrival = clocks.arrival(index)
        if arrival is None:
            continue
        root = design.label(arrival[0])
        passed = {segment[0] for segment in arrival[3] if isinstance(segment[0], str)}
        roots.add(root)
        buffers.update(passed)
        if root == name or passed & wanted:
            members.add(index)
    if not members:
        known = sorted(roots) + sorted("$glbnet$" + item[len("$gbuf$"):] for item in buffers
                                       if item.startswith("$gbuf$"))
        raise CheckError("clock %s not found; the SDF has %s" % (name, ", ".join(known) or "no clock"))
    return members


# ---------------------------------------------------------------------------
# Latest arrival
# ---------------------------------------------------------------------------
def timing_graph(design):
    """Data arcs at their largest delay, as successor lists by pin."""
    launches = []
    logic = []
    for instance, arcs in design.arcs.items():
        clock_pins = CLOCK_PINS[design.cell_type[instance]]
        for source, target, low, high in arcs:
            source_pin = design.pin(instance, source)
            target_pin = design.pin(instance, target)
            if source in clock_pins:
                launches.append((source_pin, target_pin, high))
            else:
                logic.append((source_pin, target_pin, high))

    successors = [[] for _ in design.pins]
    for sink, (source, low, high) in design.driver.items():
        successors[source].append((sink, high, "route"))
    for source, target, high in logic:
        successors[source].append((target, high, "logic"))
    return successors, launches


def latest_arrival(design, successors, seeds):
    """Longest path from the seeds in topological order, with the step that set each pin."""
    arrival = {}
    previous = {}

    # pins reached, and how many reached arcs enter each
    entering = Counter()
    stack = []
    for pin, value, launch, delay in seeds:
        if pin not in arrival or value > arrival[pin]:
            arrival[pin] = value
            previous[pin] = (launch, delay, "clk-to-q")
        stack.append(pin)
    seen = set(stack)
    while stack:
        pin = stack.pop()
        for target, delay, kind in successors[pin]:
            entering[target] += 1
            if target not in seen:
                seen.add(target)
                stack.append(target)

    # Kahn order over the reached pins
    ready = [pin for pin in seen if entering[pin] == 0]
    done = 0
    while ready:
        pin = ready.pop()
        done += 1
        base = arrival[pin]
        for target, delay, kind in successors[pin]:
            value = base + delay
            if target not in arrival or value > arrival[target]:
                arrival[target] = value
                previous[target] = (pin, delay, kind)
            entering[target] -= 1
            if entering[target] == 0:
                ready.append(target)
    if done < len(seen):
        looped = sorted(design.label(pin) for pin in seen if entering[pin] > 0)
        raise CheckError("combinational loop, %d pins in it or after it, for example %s"
                         % (len(looped), ", ".join(looped[:3])))
    return arrival, previous


def trace(design, previous, launch_clock, pin):
    """Steps of the latest path into a pin: (kind, delay, pin label)."""
    steps = []
    while True:
        source, delay, kind = previous[pin]
        steps.append((kind, delay, design.label(pin)))
        if kind == "clk-to-q":
            steps.append(("clock", launch_clock[source], design.label(source)))
            return list(reversed(steps)), source
        pin = source


# ---------------------------------------------------------------------------
# Setup analysis
# ---------------------------------------------------------------------------
def analyse(design, clock_name, period):
    for instance, cell_type in design.cell_type.items():
        if cell_type not in CLOCK_PINS:
            raise CheckError("no rule for cell type %s (instance %s)" % (cell_type, instance))
    for instance, name in design.pins:
        if instance not in design.cell_type:
            raise CheckError("pin %s/%s belongs to no cell of the SDF" % (instance, name))
    clocks = Clocks(design)
    members = clock_members(design, clocks, clock_name)

    # clock edge of each clock pin, from its own checks
    edges = {}
    for data, clock, edge, setup in design.setups:
        edges.setdefault(clock, set()).add(edge)
    mixed = [design.label(pin) for pin, found in edges.items() if pin in members and len(found) > 1]
    if mixed:
        raise CheckError("clock pin %s is checked on both edges" % mixed[0])

    # launches of the clock, one search per clock branch and edge
    successors, launches = timing_graph(design)
    groups = {}
    launch_clock = {}
    unknown_edge = set()
    for clock_pin, output, delay in launches:
        if clock_pin not in members:
            continue
        if clock_pin not in edges:
            unknown_edge.add(clock_pin)
        edge = next(iter(edges.get(clock_pin, {"posedge"})))
        late = clocks.arrival(clock_pin)[2]
        launch_clock[clock_pin] = late
        key = (clocks.branch(clock_pin), edge)
        groups.setdefault(key, []).append((output, late + delay, clock_pin, delay))
    searches = {key: latest_arrival(design, successors, seeds) for key, seeds in groups.items()}

    # setup limit of each data and clock pin, the largest of its lines
    limits = {}
    for data, clock, edge, setup in design.setups:
        if clock in members and ((data, clock) not in limits or setup > limits[(data, clock)][1]):
            limits[(data, clock)] = (edge, setup)

    endpoints = []
    for (data, clock), (edge, setup) in limits.items():
        early = clocks.arrival(clock)[1]
        worst = None
        for (branch, launch_edge), (arrival, previous) in searches.items():
            if data not in arrival:
                continue
            opening = period if launch_edge == edge else period / 2.0
            credit = clocks.common_credit(branch, clock)
            slack = early + opening - setup - arrival[data] + credit
            if worst is None or slack < worst[0]:
                worst = (slack, branch, launch_edge, credit)
        if worst is None:
            continue
        slack, branch, launch_edge, credit = worst
        previous = searches[(branch, launch_edge)][1]
        steps, launch = trace(design, previous, launch_clock, data)
        route = sum(step[1] for step in steps if step[0] == "route")
        logic = sum(step[1] for step in steps if step[0] in ("clk-to-q", "logic")) + setup
        endpoints.append({
            "slack": slack, "data": data, "clock": clock, "launch": launch, "steps": steps,
            "setup": setup, "route": route, "logic": logic, "total": route + logic,
            "skew": launch_clock[launch] - early - credit, "launch_clock": launch_clock[launch],
            "capture_clock": early, "credit": credit,
            "levels": sum(1 for step in steps if step[0] == "logic" and step[1] > 0),
        })
    if not endpoints:
        raise CheckError("clock %s has no same-clock path into a checked input" % clock_name)
    endpoints.sort(key=lambda item: (item["slack"], design.label(item["data"])))
    return {"endpoints": endpoints, "members": members, "groups": groups, "unknown_edge": unknown_edge}


# ---------------------------------------------------------------------------
# Name stems
# ---------------------------------------------------------------------------
# Cell name suffixes that synthesis and packing append to the register or
# net name they start from
CELL_SUFFIX = re.compile(r"(_(TRELLIS_FF|TRELLIS_COMB|TRELLIS_RAMW|LUT4|L6MUX21|PFUMX|CCU2C|DP16KD|MULT18X18D"
                         r"|ALU54B|DPR16X4C|TRELLIS_DPR16X4)(_|$)|\$).*$")


def stem(instance):
    name = re.sub(r"(\.\d+)+$", "", CELL_SUFFIX.sub("", instance))
    head, dot, tail = name.rpartition(".")
    tail = re.sub(r"(\[\d+\])+$", "", tail)
    return head + dot + tail or instance


def instance_of(label):
    return label.rpartition("/")[0]


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
def ns(value):
    return value / 1000.0


def report(path, clock_name, period, count, group_count, nextpnr_report):
    design = read_sdf(path)
    outcome = analyse(design, clock_name, period)
    endpoints = outcome["endpoints"]
    label = design.label

    print("%s: %d cells, %d pins, TIMESCALE %s" % (path, len(design.cell_type), len(design.pins), design.timescale))
    print("Clock %s: %d clock pins, %d launch groups (branch and edge), period %.3f ns, %d checked endpoints"
          " with a same-clock path"
          % (clock_name, len(outcome["members"]), len(outcome["groups"]), ns(period), len(endpoints)))
    print("Slack = capture clock (min) + period - setup (max) - launch clock (max) - clock-to-out (max)")
    print("        - data path (max) + common credit. A path between opposite edges gets half the period.")
    print("Data is clock-to-out, route, logic and setup, the delay that nextpnr reports. Skew is launch clock")
    print("(max) less capture clock (min) less common credit, so slack = period - data - skew. Levels counts")
    print("the cell arcs with a delay, so a carry chain counts once per slice.")
    skews = [item["skew"] for item in endpoints]
    print("Clock skew over all endpoints: %.3f to %.3f ns" % (ns(min(skews)), ns(max(skews))))
    if outcome["unknown_edge"]:
        print("%d launch clock pins have no check of their own and are taken as rising edge"
              % len(outcome["unknown_edge"]))
    print()

    # worst endpoints
    shown = endpoints[:count]
    print("Worst %d endpoints" % len(shown))
    print("%4s %8s %7s %7s %7s %5s %6s %7s  %s" % ("Rank", "Slack", "Data", "Route", "Logic", "Route", "Levels",
                                                 "Skew", "Launch -> endpoint"))
    for rank, item in enumerate(shown, 1):
        print("%4d %8.3f %7.3f %7.3f %7.3f %4.0f%% %6d %7.3f  %s -> %s"
              % (rank, ns(item["slack"]), ns(item["total"]), ns(item["route"]), ns(item["logic"]),
                 100.0 * item["route"] / item["total"] if item["total"] else 0.0, item["levels"], ns(item["skew"]),
                 instance_of(label(item["launch"])), label(item["data"])))
    print()

    # groups by stem
    worst = endpoints[:group_count]
    groups = {}
    for item in worst:
        groups.setdefault(stem(instance_of(label(item["data"]))), []).append(item)
    print("Worst %d endpoints by name stem" % len(worst))
    print("%8s %5s %-12s %6s %7s  %-60s %s" % ("Slack", "Count", "Pins", "Levels", "Data", "Endpoint stem",
                                               "Launch stems"))
    for name, items in sorted(groups.items(), key=lambda entry: entry[1][0]["slack"]):
        pins = sorted({label(item["data"]).rpartition("/")[2].rstrip("0123456789") for item in items})
        levels = sorted(item["levels"] for item in items)
        launches = Counter(stem(instance_of(label(item["launch"]))) for item in items)
        print("%8.3f %5d %-12s %6s %7.3f  %-60s %s"
              % (ns(items[0]["slack"]), len(items), ",".join(pins),
                 "%d-%d" % (levels[0], levels[-1]) if levels[0] != levels[-1] else str(levels[0]),
                 ns(items[0]["total"]), name,
                 ", ".join("%s (%d)" % entry for entry in launches.most_common(3))))
    print()

    # slack bins
    labels = ["below %g ns" % ns(SLACK_BINS[0])]
    labels += ["%g to %g ns" % (ns(low), ns(high)) for low, high in zip(SLACK_BINS, SLACK_BINS[1:])]
    labels += ["%g ns and above" % ns(SLACK_BINS[-1])]
    counts = [0] * (len(SLACK_BINS) + 1)
    for item in endpoints:
        counts[sum(item["slack"] >= edge for edge in SLACK_BINS)] += 1
    print("Endpoints by setup slack")
    for name, number in zip(labels, counts):
        print("  %-18s %7d" % (name, number))
    print()

    # paths
    print("Worst paths")
    for rank, item in enumerate(shown, 1):
        print("%4d  slack %.3f ns  data %.3f ns  launch clock %.3f  capture clock %.3f  common credit %.3f"
              "  setup %.3f" % (rank, ns(item["slack"]), ns(item["total"]), ns(item["launch_clock"]),
                                ns(item["capture_clock"]), ns(item["credit"]), ns(item["setup"])))
        total = 0.0
        for kind, delay, pin in item["steps"]:
            if kind == "clock":
                print("        %-8s %7.3f %7s  %s" % (kind, ns(delay), "", pin))
                continue
            total += delay
            print("        %-8s %7.3f %7.3f  %s" % (kind, ns(delay), ns(total), pin))
        print("        %-8s %7.3f %7.3f  %s" % ("setup", ns(item["setup"]), ns(total + item["setup"]),
                                               label(item["data"])))
    print()

    if nextpnr_report:
        cross_check(nextpnr_report, clock_name, design, outcome)

    failing = sum(1 for item in endpoints if item["slack"] < 0)
    print("%s: clock %s worst setup slack %.3f ns (%.2f MHz), %d of %d endpoints below 0"
          % (path, clock_name, ns(endpoints[0]["slack"]), 1e6 / (period - endpoints[0]["slack"]), failing,
             len(endpoints)))


def cross_check(path, clock_name, design, outcome):
    """Compare the worst path with the critical path in a nextpnr report."""
    if not os.path.isfile(path):
        raise CheckError("%s: no such file" % path)
    nets = buffer_names(clock_name)
    nets |= {"$glbnet$" + item[len("$gbuf$"):] for item in nets if item.startswith("$gbuf$")}
    found = None
    for item in json.load(open(path)).get("critical_paths", []):
        if item["from"] == item["to"] and item["from"].split(" ", 1)[-1] in nets:
            found = item
    if found is None:
        raise CheckError("%s: no same-clock critical path for %s" % (path, clock_name))
    steps = found["path"]
    theirs = sum(step["delay"] for step in steps) * 1000.0
    start = "%s/%s" % (steps[0]["from"]["cell"], steps[0]["from"]["port"])
    end_pin = "%s/%s" % (steps[-1]["to"]["cell"], steps[-1]["to"]["port"])
    ours = outcome["endpoints"][0]
    same = [item for item in outcome["endpoints"] if design.label(item["data"]) == end_pin]

    print("Against the nextpnr report %s" % path)
    print("  nextpnr   %.3f ns  %s -> %s" % (ns(theirs), start.rpartition("/")[0], end_pin))
    print("  worst     %.3f ns  %s -> %s  slack %.3f ns"
          % (ns(ours["total"]), design.label(ours["launch"]).rpartition("/")[0], design.label(ours["data"]),
             ns(ours["slack"])))
    if same:
        item = same[0]
        difference = round(100.0 * (item["total"] - theirs) / theirs, 1) + 0.0
        print("  same pin  %.3f ns  %s -> %s  data differs by %+.1f %%, rank %d"
              % (ns(item["total"]), design.label(item["launch"]).rpartition("/")[0], end_pin,
                 difference, outcome["endpoints"].index(item) + 1))
    else:
        print("  same pin  not among the endpoints of %s" % clock_name)
    print()


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Worst setup endpoints of one clock from a routed SDF.")
    parser.add_argument("sdf", nargs="?", metavar="SDF", help="SDF written by nextpnr-ecp5 --sdf")
    parser.add_argument("--clock", default=DEFAULT_CLOCK,
                        help="root pin, clock buffer or global net of the clock (default %(default)s)")
    parser.add_argument("--period", type=float, default=DEFAULT_PERIOD,
                        help="clock period in ns (default %(default).3f)")
    parser.add_argument("--paths", type=int, default=60, help="worst endpoints to print (default %(default)s)")
    parser.add_argument("--group", type=int, default=100,
                        help="worst endpoints grouped by name stem (default %(default)s)")
    parser.add_argument("--report", metavar="JSON", help="nextpnr report to compare the worst path with")
    parser.add_argument("--self-test", action="store_true", help="run the cases of tests/cases/setup_paths")
    args = parser.parse_args()
    if args.self_test:
        return self_test(CASES, __file__)
    if not args.sdf:
        parser.error("no SDF given")
    if args.period <= 0:
        parser.error("the period must be positive")

    try:
        report(args.sdf, args.clock, args.period * 1000.0, args.paths, args.group, args.report)
    except CheckError as error:
        print("FAIL  %s" % error)
        print("%s: not analysed" % args.sdf)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

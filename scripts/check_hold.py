#!/usr/bin/env python3
# ===========================================================================
# check_hold.py  Hold check of a routed design from its SDF
# ===========================================================================
import argparse
import heapq
import os
import re
import shlex
import subprocess
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
CASES = os.path.join(ROOT, "tests", "cases", "hold")
WORST_PATHS = 10

# ---------------------------------------------------------------------------
# Cell rules
# ---------------------------------------------------------------------------
# Clock pins of each cell type. An IOPATH from a clock pin is a clock-to-out
# arc, and a SETUPHOLD must name one of them as its reference.
CLOCK_PINS = {
    "TRELLIS_FF":   {"CLK"},
    "TRELLIS_COMB": {"WCK"},
    "TRELLIS_RAMW": set(),
    "DP16KD":       {"CLKA", "CLKB"},
    "MULT18X18D":   {"CLK0", "CLK1", "CLK2", "CLK3"},
    "IOLOGIC":      {"CLK", "ECLK"},
    "SIOLOGIC":     {"CLK"},
    "TRELLIS_IO":   set(),
    "DCCA":         set(),
    "DCSC":         set(),
    "ECLKSYNCB":    set(),
    "ECLKBRIDGECS": set(),
    "TRELLIS_ECLKBUF": set(),
    "CLKDIVF":      set(),
    "EHXPLLL":      set(),
    "OSCG":         set(),
    "JTAGG":        set(),
    "USRMCLK":      set(),
    "GSR":          set(),
    "SGSR":         set(),
}

# Clock buffers, output pin to input pin. The clock net seen through one of
# these is the net on its input, so a divider (CLKDIVF) is not listed here.
CLOCK_BUFFERS = {
    "DCCA":            {"CLKO": ("CLKI",)},
    "DCSC":            {"DCSOUT": ("CLK0", "CLK1")},
    "ECLKSYNCB":       {"ECLKO": ("ECLKI",)},
    "TRELLIS_ECLKBUF": {"ECLKO": ("ECLKI",)},
    "ECLKBRIDGECS":    {"ECSOUT": ("CLK0", "CLK1")},
}

# Clock inputs of cells that register nothing
CLOCK_SINKS = {
    "EHXPLLL": {"CLKI", "CLKFB"},
    "CLKDIVF": {"CLKI"},
}

TIMESCALES = {"1ps": 1.0, "10ps": 10.0, "100ps": 100.0, "1ns": 1000.0}


class CheckError(Exception):
    pass


# ---------------------------------------------------------------------------
# SDF reader
# ---------------------------------------------------------------------------
NAME = r"(?:\\.|[^\s()\\])+"
TRIPLE = r"\(\s*(-?[\d.eE+-]+):(-?[\d.eE+-]+):(-?[\d.eE+-]+)\s*\)"
LINE_PATTERNS = [
    ("open_file",   re.compile(r"^\(DELAYFILE$")),
    ("header",      re.compile(r'^\((SDFVERSION|DESIGN|VENDOR|PROGRAM|VERSION|DATE|PROCESS|VOLTAGE|TEMPERATURE)\s+"([^"]*)"\)$')),
    ("divider",     re.compile(r"^\(DIVIDER\s+(\S)\)$")),
    ("timescale",   re.compile(r"^\(TIMESCALE\s+(\S+)\)$")),
    ("cell",        re.compile(r"^\(CELL$")),
    ("celltype",    re.compile(r'^\(CELLTYPE\s+"([^"]*)"\)$')),
    ("instance",    re.compile(r"^\(INSTANCE(?:\s+(%s))?\s*\)$" % NAME)),
    ("delay",       re.compile(r"^\(DELAY$")),
    ("absolute",    re.compile(r"^\(ABSOLUTE$")),
    ("timingcheck", re.compile(r"^\(TIMINGCHECK$")),
    ("interconnect", re.compile(r"^\(INTERCONNECT\s+(%s)\s+(%s)\s+%s\s+%s\)$" % (NAME, NAME, TRIPLE, TRIPLE))),
    ("iopath",      re.compile(r"^\(IOPATH\s+(%s)\s+(%s)\s+%s\s+%s\)$" % (NAME, NAME, TRIPLE, TRIPLE))),
    ("setuphold",   re.compile(r"^\(SETUPHOLD\s+\((posedge|negedge)\s+(%s)\)\s+\((posedge|negedge)\s+(%s)\)\s+%s\s+%s\)$"
                               % (NAME, NAME, TRIPLE, TRIPLE))),
    ("width",       re.compile(r"^\((?:WIDTH|PERIOD)\s+\((?:posedge|negedge)\s+%s\)\s+%s\)$" % (NAME, TRIPLE))),
    ("close",       re.compile(r"^\)$")),
]

# Where each kind of line may stand, as the innermost open block
ALLOWED = {
    "open_file": {None}, "header": {"DELAYFILE"}, "divider": {"DELAYFILE"}, "timescale": {"DELAYFILE"},
    "cell": {"DELAYFILE"}, "celltype": {"CELL"}, "instance": {"CELL"}, "delay": {"CELL"},
    "absolute": {"DELAY"}, "timingcheck": {"CELL"}, "interconnect": {"ABSOLUTE"}, "iopath": {"ABSOLUTE"},
    "setuphold": {"TIMINGCHECK"}, "width": {"TIMINGCHECK"},
}
OPENS = {"open_file": "DELAYFILE", "cell": "CELL", "delay": "DELAY", "absolute": "ABSOLUTE",
         "timingcheck": "TIMINGCHECK"}


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def split_pin(name, divider):
    """Instance and pin of an escaped SDF path, split at the last divider."""
    escaped = False
    last = -1
    for index, char in enumerate(name):
        if escaped:
            escaped = False
        elif char == "\\":
            escaped = True
        elif char == divider:
            last = index
    if last < 0:
        raise CheckError("pin name without a divider: %s" % name)
    return unescape(name[:last]), unescape(name[last + 1:])


class Design:
    def __init__(self):
        self.pin_ids = {}
        self.pins = []              # (instance, pin)
        self.cell_type = {}         # instance -> type
        self.driver = {}            # sink pin -> (driver pin, min, max)
        self.fanout = {}            # pin -> [(pin, min)]
        self.arcs = {}              # instance -> [(from, to, min, max)]
        self.checks = []            # (data pin, clock pin, edge, hold)
        self.setups = []            # (data pin, clock pin, edge, setup)
        self.split = set()          # sink pins and (instance, from, to) arcs whose rise and fall differ
        self.timescale = None
        self.inverted = 0

    def pin(self, instance, name):
        key = (instance, name)
        index = self.pin_ids.get(key)
        if index is None:
            index = len(self.pins)
            self.pin_ids[key] = index
            self.pins.append(key)
        return index

    def label(self, index):
        instance, name = self.pins[index]
        return "%s/%s" % (instance, name)


def triple(values, scale, where, design):
    try:
        numbers = [float(value) * scale for value in values]
    except ValueError:
        raise CheckError("%s: bad delay triple %s" % (where, ":".join(values)))
    # nextpnr writes a few routed delays with min above max, so both ends are
    # taken from the whole triple and the case is counted.
    if numbers[0] > numbers[2]:
        design.inverted += 1
    return min(numbers), max(numbers)


def read_sdf(path):
    if not os.path.isfile(path):
        raise CheckError("%s: no such file" % path)
    design = Design()
    stack = []
    cell_type = None
    instance = None
    top_cells = 0
    divider = "/"
    scale = None

    for number, raw in enumerate(open(path, errors="replace"), 1):
        line = raw.strip()
        if not line:
            continue
        where = "%s:%d" % (path, number)
        for kind, pattern in LINE_PATTERNS:
            match = pattern.match(line)
            if match:
                break
        else:
            raise CheckError("%s: unparsed line: %s" % (where, line[:120]))

        if kind == "close":
            if not stack:
                raise CheckError("%s: unbalanced ')'" % where)
            if stack.pop() == "CELL":
                if cell_type is None or instance is None:
                    raise CheckError("%s: cell without CELLTYPE or INSTANCE" % where)
                cell_type = instance = None
            continue
        context = stack[-1] if stack else None
        if context not in ALLOWED[kind]:
            raise CheckError("%s: %s line outside its block: %s" % (where, kind, line[:120]))
        if kind in OPENS:
            stack.append(OPENS[kind])
            continue
        if kind in ("header", "width"):
            continue

        if kind == "divider":
            divider = match.group(1)
        elif kind == "timescale":
            if match.group(1) not in TIMESCALES:
                raise CheckError("%s: unsupported TIMESCALE %s" % (where, match.group(1)))
            scale = TIMESCALES[match.group(1)]
            design.timescale = match.group(1)
        elif kind == "celltype":
            cell_type = match.group(1)
        elif kind == "instance":
            if cell_type is None:
                raise CheckError("%s: INSTANCE before CELLTYPE" % where)
            instance = unescape(match.group(1) or "")
            if not instance:
                top_cells += 1
            elif instance in design.cell_type:
                raise CheckError("%s: instance %s given twice" % (where, instance))
            else:
                design.cell_type[instance] = cell_type
        elif scale is None:
            raise CheckError("%s: delays before the TIMESCALE" % where)
        elif kind == "interconnect":
            if instance:
                raise CheckError("%s: INTERCONNECT inside cell %s, only the top cell is read" % (where, instance))
            source = design.pin(*split_pin(match.group(1), divider))
            sink = design.pin(*split_pin(match.group(2), divider))
            rise = triple(match.group(3, 4, 5), scale, where, design)
            fall = triple(match.group(6, 7, 8), scale, where, design)
            low, high = min(rise[0], fall[0]), max(rise[1], fall[1])
            if low < 0:
                raise CheckError("%s: negative interconnect delay" % where)
            if sink in design.driver:
                raise CheckError("%s: pin %s has two drivers" % (where, design.label(sink)))
            if rise != fall:
                design.split.add(sink)
            design.driver[sink] = (source, low, high)
            design.fanout.setdefault(source, []).append((sink, low))
        elif kind == "iopath":
            if not instance:
                raise CheckError("%s: IOPATH outside a cell instance" % where)
            rise = triple(match.group(3, 4, 5), scale, where, design)
            fall = triple(match.group(6, 7, 8), scale, where, design)
            low, high = min(rise[0], fall[0]), max(rise[1], fall[1])
            if low < 0:
                raise CheckError("%s: negative cell delay" % where)
            if rise != fall:
                design.split.add((instance, unescape(match.group(1)), unescape(match.group(2))))
            design.arcs.setdefault(instance, []).append(
                (unescape(match.group(1)), unescape(match.group(2)), low, high))
        elif kind == "setuphold":
            if not instance:
                raise CheckError("%s: SETUPHOLD outside a cell instance" % where)
            # the first triple is the setup limit and the second the hold limit,
            # each taken at its largest
            setup = triple(match.group(5, 6, 7), scale, where, design)[1]
            hold = triple(match.group(8, 9, 10), scale, where, design)[1]
            data = design.pin(instance, unescape(match.group(2)))
            clock = design.pin(instance, unescape(match.group(4)))
            design.checks.append((data, clock, match.group(3), hold))
            design.setups.append((data, clock, match.group(3), setup))

    if stack:
        raise CheckError("%s: file ends inside %s" % (path, stack[-1]))

    # sections the check needs
    missing = []
    if design.timescale is None:
        missing.append("TIMESCALE")
    if top_cells != 1:
        missing.append("one top cell with the interconnect")
    if not design.driver:
        missing.append("INTERCONNECT delays")
    if not design.arcs:
        missing.append("IOPATH delays")
    if not design.checks:
        missing.append("SETUPHOLD checks")
    if missing:
        raise CheckError("%s: no %s" % (path, ", ".join(missing)))
    return design


# ---------------------------------------------------------------------------
# Clock network
# ---------------------------------------------------------------------------
class Clocks:
    """Clock arrival at every clock pin, earliest and latest."""

    def __init__(self, design):
        self.design = design
        self.memo = {}
        self.no_buffer_arc = set()
        self.split_segments = set()
        self.branch_ids = {}
        self.branches = []

    def segment(self, key, low, high, split):
        """One piece of a clock path, with the spread that a shared use of it may credit."""
        if split:
            self.split_segments.add(key)
        return (key, low, high, 0.0 if split else high - low)

    def arrival(self, pin):
        """(root pin, min, max, segments) of the clock at a pin, or None if undriven."""
        if pin in self.memo:
            return self.memo[pin]
        design = self.design
        self.memo[pin] = None
        entry = design.driver.get(pin)
        result = None
        if entry is not None:
            source, low, high = entry
            instance, name = design.pins[source]
            buffer = CLOCK_BUFFERS.get(design.cell_type.get(instance), {}).get(name)
            last = self.segment(pin, low, high, pin in design.split)
            result = (source, low, high, (last,))
            if buffer:
                upstream = []
                for input_name in buffer:
                    key = (instance, input_name)
                    if key not in design.pin_ids or design.pin_ids[key] not in design.driver:
                        continue
                    arc = [a for a in design.arcs.get(instance, []) if a[0] == input_name and a[1] == name]
                    if not arc:
                        self.no_buffer_arc.add(design.cell_type[instance])
                    inner = self.arrival(design.pin_ids[key])
                    if inner is not None:
                        arc_low = arc[0][2] if arc else 0.0
                        arc_high = arc[0][3] if arc else 0.0
                        split = (instance, input_name, name) in design.split
                        through = self.segment(instance, arc_low, arc_high, split)
                        segments = inner[3] + (through, last)
                        upstream.append((inner[0], inner[1] + arc_low + low, inner[2] + arc_high + high, segments))
                roots = {item[0] for item in upstream}
                if len(roots) > 1:
                    raise CheckError("clock buffer %s selects between %d clocks"
                                     % (instance, len(roots)))
                if len(upstream) == 1:
                    result = upstream[0]
                elif upstream:
                    result = (upstream[0][0], min(u[1] for u in upstream), max(u[2] for u in upstream), ())
        self.memo[pin] = result
        return result

    def branch(self, pin):
        """Number of the clock net that drives a clock pin, named by its root and path."""
        clock = self.arrival(pin)
        key = (clock[0], clock[3][:-1])
        if key not in self.branch_ids:
            self.branch_ids[key] = len(self.branches)
            self.branches.append(key)
        return self.branch_ids[key]

    def common_credit(self, branch, capture):
        """Spread of the clock path from the root to the last pin shared by a branch and a clock pin."""
        credit = 0.0
        for first, second in zip(self.branches[branch][1], self.arrival(capture)[3]):
            if first[0] != second[0]:
                break
            credit += first[3]
        return credit


# ---------------------------------------------------------------------------
# Hold analysis
# ---------------------------------------------------------------------------
EDGE_NAMES = {"posedge": "pos", "negedge": "neg", "?": "?"}


def pin_group(name):
    return re.sub(r"\d+$", "#", name)


def analyse(design):
    clocks = Clocks(design)
    pin_ids = design.pin_ids

    # cell rules
    for instance, cell_type in design.cell_type.items():
        if cell_type not in CLOCK_PINS:
            raise CheckError("no rule for cell type %s (instance %s)" % (cell_type, instance))
    for instance, name in design.pins:
        if instance not in design.cell_type:
            raise CheckError("pin %s/%s belongs to no cell of the SDF" % (instance, name))
    for data, clock, edge, hold in design.checks:
        instance, name = design.pins[clock]
        if name not in CLOCK_PINS[design.cell_type[instance]]:
            raise CheckError("SETUPHOLD of %s names %s, which is not a clock pin of %s"
                             % (instance, name, design.cell_type[instance]))

    # clock edge of each clock pin, from its own checks
    edges = {}
    for data, clock, edge, hold in design.checks:
        edges.setdefault(clock, set()).add(edge)

    # launch points and combinational arcs
    seeds = []
    comb = {}
    arc_inputs = set()
    for instance, arcs in design.arcs.items():
        clock_pins = CLOCK_PINS[design.cell_type[instance]]
        for source, target, low, high in arcs:
            source_pin = design.pin(instance, source)
            target_pin = design.pin(instance, target)
            if source in clock_pins:
                clock = clocks.arrival(source_pin)
                if clock is None:
                    continue
                edge = "/".join(sorted(EDGE_NAMES[item] for item in edges.get(source_pin, {"?"})))
                seeds.append((clock[1] + low, target_pin, clocks.branch(source_pin), source_pin, edge))
            else:
                comb.setdefault(source_pin, []).append((target_pin, low))
                arc_inputs.add(source_pin)

    # earliest data arrival from each clock net
    # The search keeps one arrival per clock net rather than per clock, because
    # an earlier launch with more shared clock path can hide a later one with less.
    best = {}
    heap = []
    for arrival, pin, branch, launch, edge in seeds:
        key = (pin, branch)
        if key not in best or arrival < best[key][0]:
            best[key] = (arrival, None, launch, edge)
            heapq.heappush(heap, (arrival, pin, branch))
    while heap:
        arrival, pin, branch = heapq.heappop(heap)
        if best[(pin, branch)][0] < arrival:
            continue
        for target, delay in design.fanout.get(pin, []) + comb.get(pin, []):
            key = (target, branch)
            value = arrival + delay
            if key not in best or value < best[key][0]:
                best[key] = (value, pin, best[(pin, branch)][2], best[(pin, branch)][3])
                heapq.heappush(heap, (value, target, branch))
    by_pin = {}
    for (pin, branch), entry in best.items():
        by_pin.setdefault(pin, []).append((branch, entry))

    # sources with no clock-to-out arc (pads, TAP, PLL status)
    driven_by_arc = {(instance, arc[1]) for instance, arcs in design.arcs.items() for arc in arcs}
    untimed_sources = {}
    for source, sinks in design.fanout.items():
        instance, name = design.pins[source]
        cell_type = design.cell_type.get(instance)
        if (instance, name) in driven_by_arc or name in CLOCK_BUFFERS.get(cell_type, {}):
            continue
        if all(is_clock_sink(design, sink) for sink, _ in sinks):
            continue
        untimed_sources.setdefault((cell_type, pin_group(name)), set()).add(instance)

    # hold checks, one per data and clock pin with the largest limit
    limits = {}
    for data, clock, edge, hold in design.checks:
        if (data, clock) not in limits or hold > limits[(data, clock)][1]:
            limits[(data, clock)] = (edge, hold)
    results = {}
    paths = []
    cross = {}
    unclocked_checks = 0
    for (data, clock), (edge, hold) in limits.items():
        capture = clocks.arrival(clock)
        if capture is None:
            unclocked_checks += 1
            continue
        root = capture[0]
        entry = results.setdefault(root, {"endpoints": 0, "worst": None, "plain": None, "edges": set()})
        required = capture[2] + hold
        other_roots = set()
        worst = None
        plain = None
        for branch, (arrival, previous, launch, launch_edge) in by_pin.get(data, []):
            launch_root = clocks.branches[branch][0]
            if launch_root != root:
                other_roots.add(launch_root)
                continue
            entry["edges"].add("%s>%s" % (launch_edge, EDGE_NAMES[edge]))
            credit = clocks.common_credit(branch, clock)
            slack = arrival - required + credit
            if plain is None or arrival - required < plain:
                plain = arrival - required
            if worst is None or slack < worst[0]:
                worst = (slack, branch, launch, arrival, credit)
        if other_roots:
            cross[root] = cross.get(root, 0) + len(other_roots)
        if worst is None:
            continue
        slack, branch, launch, arrival, credit = worst
        entry["endpoints"] += 1
        if entry["worst"] is None or slack < entry["worst"]:
            entry["worst"] = slack
        if entry["plain"] is None or plain < entry["plain"]:
            entry["plain"] = plain
        paths.append((slack, plain, root, branch, launch, data, clock, arrival, capture[2], hold,
                      clocks.arrival(launch)[1], credit))

    # clocked cells with inputs that have no check
    unchecked_pins = {}
    checked = {data for data, clock, edge, hold in design.checks}
    for sink in design.driver:
        instance, name = design.pins[sink]
        cell_type = design.cell_type.get(instance)
        if cell_type is None or not CLOCK_PINS.get(cell_type):
            continue
        if name in CLOCK_PINS[cell_type] or sink in checked or sink in arc_inputs:
            continue
        if not any((instance, clock_name) in pin_ids and pin_ids[(instance, clock_name)] in design.driver
                   for clock_name in CLOCK_PINS[cell_type]):
            continue
        unchecked_pins.setdefault((cell_type, pin_group(name)), set()).add(instance)

    # clock pins that neither launch nor capture
    launching = {seed[3] for seed in seeds}
    capturing = {clock for data, clock, edge, hold in design.checks}
    idle_clocks = {}
    for sink in design.driver:
        instance, name = design.pins[sink]
        cell_type = design.cell_type.get(instance)
        if name in CLOCK_PINS.get(cell_type, ()) and sink not in launching and sink not in capturing:
            idle_clocks.setdefault((cell_type, name), set()).add(instance)

    return {
        "results": results, "paths": paths, "cross": cross, "best": best,
        "unclocked_checks": unclocked_checks, "unchecked_pins": unchecked_pins,
        "untimed_sources": untimed_sources, "idle_clocks": idle_clocks, "no_buffer_arc": clocks.no_buffer_arc,
        "split_segments": clocks.split_segments,
    }


def is_clock_sink(design, pin):
    instance, name = design.pins[pin]
    cell_type = design.cell_type.get(instance)
    if name in CLOCK_PINS.get(cell_type, ()) or name in CLOCK_SINKS.get(cell_type, ()):
        return True
    return any(name in inputs for inputs in CLOCK_BUFFERS.get(cell_type, {}).values())


def trace(design, best, pin, branch):
    """Pins of the earliest path from its launch to this pin."""
    chain = []
    while pin is not None:
        chain.append(pin)
        pin = best[(pin, branch)][1]
    return [design.label(index) for index in reversed(chain)]


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
def check(path, worst_paths):
    design = read_sdf(path)
    outcome = analyse(design)
    results = outcome["results"]
    print("%s: %d cells, %d pins, %d hold checks, TIMESCALE %s"
          % (path, len(design.cell_type), len(design.pins), len(design.checks), design.timescale))
    print("Hold slack = launch clock (min) + clock-to-out (min) + data path (min) - capture clock (max)"
          " - hold limit (max) + common credit.")
    print("Common credit (CPPR) gives back the min-to-max spread of the clock path from the root to the last")
    print("clock pin shared by launch and capture, because that route has one delay for both registers.")
    print("The result uses the credited slack. Without credit is the same slack with no credit, for information.")
    print("Not seen: the SDF gives every DCCA output connection 0 ps, so skew across a primary clock network")
    print("is not in either figure. Opposite edges get no half-period credit.")
    print()
    width = max([len(design.label(root)) for root in results] + [16])
    print("%-*s  %-16s %10s %13s %12s  %-6s %14s"
          % (width, "Clock (root pin)", "Edges", "Endpoints", "Other clocks", "Worst slack", "Result",
             "Without credit"))
    failures = 0
    for root in sorted(results, key=lambda item: design.label(item)):
        entry = results[root]
        if entry["worst"] is None:
            worst, verdict, plain = "-", "NONE", "-"
        else:
            worst = "%.3f ns" % (entry["worst"] / 1000.0)
            verdict = "PASS" if entry["worst"] >= 0 else "FAIL"
            plain = "%.3f ns" % (entry["plain"] / 1000.0)
            failures += entry["worst"] < 0
        print("%-*s  %-16s %10d %13d %12s  %-6s %14s"
              % (width, design.label(root), ",".join(sorted(entry["edges"])) or "-", entry["endpoints"],
                 outcome["cross"].get(root, 0), worst, verdict, plain))

    # slack distribution
    bins = [0, 100, 200, 300, 500]
    labels = ["below 0"] + ["%g to %g ns" % (low / 1000.0, high / 1000.0) for low, high in zip(bins, bins[1:])] \
        + ["%g ns and above" % (bins[-1] / 1000.0)]
    print()
    for title, column in (("hold slack", 0), ("slack without credit", 1)):
        counts = [0] * (len(bins) + 1)
        for item in outcome["paths"]:
            counts[sum(item[column] >= edge for edge in bins)] += 1
        print("Same-clock endpoints by %s: %s"
              % (title, ", ".join("%s %d" % (label, count) for label, count in zip(labels, counts))))

    paths = sorted(outcome["paths"], key=lambda item: item[0])[:worst_paths]
    if paths:
        print()
        print("Worst same-clock paths")
        for slack, plain, root, branch, launch, data, clock, arrival, capture, hold, launch_clock, credit in paths:
            print("  slack %8.3f ns  without credit %8.3f ns  arrival %.3f  capture clock %.3f  hold %.3f"
                  "  launch clock %.3f  common credit %.3f  clock %s"
                  % (slack / 1000.0, (slack - credit) / 1000.0, arrival / 1000.0, capture / 1000.0, hold / 1000.0,
                     launch_clock / 1000.0, credit / 1000.0, design.label(root)))
            print("    from %s" % design.label(launch))
            for step in trace(design, outcome["best"], data, branch):
                print("      %s" % step)

    print()
    print("Not checked here")
    total_cross = sum(outcome["cross"].values())
    print("  %d endpoint paths between clocks, left to the crossing check (check_crossings.py)" % total_cross)
    if outcome["unclocked_checks"]:
        print("  %d register inputs whose clock pin has no driver" % outcome["unclocked_checks"])
    for (cell_type, name), instances in sorted(outcome["unchecked_pins"].items()):
        print("  unchecked %-14s input %-10s on %5d cells, the SDF gives no hold check"
              % (cell_type, name, len(instances)))
    for (cell_type, name), instances in sorted(outcome["idle_clocks"].items()):
        print("  unchecked %-14s clock %-10s on %5d cells, the SDF gives it no arc and no check"
              % (cell_type, name, len(instances)))
    for (cell_type, name), instances in sorted(outcome["untimed_sources"].items(), key=lambda x: (str(x[0][0]), x[0][1])):
        print("  untimed   %-14s output %-9s on %5d cells, no clock-to-out arc, so no path starts there"
              % (cell_type, name, len(instances)))
    if design.inverted:
        print("  %d delay triples have min above max, and the smaller value was taken as min" % design.inverted)
    if outcome["split_segments"]:
        print("  %d clock path segments have different rise and fall delays and get no common credit"
              % len(outcome["split_segments"]))
    for cell_type in sorted(outcome["no_buffer_arc"]):
        print("  clock buffer %s has no delay arc in the SDF, taken as zero" % cell_type)
    ram_cells = {instance for (instance, name), index in design.pin_ids.items()
                 if name == "WCK" and index in design.driver}
    if any(not any(arc[0] == "WCK" for arc in design.arcs.get(instance, [])) for instance in ram_cells):
        print("  distributed RAM: no WCK to F arc in the SDF, so paths through the stored data are not checked")

    print()
    if failures:
        print("%s: %d clocks with negative hold slack" % (path, failures))
    else:
        print("%s: hold met on all %d clocks" % (path, len(results)))
    return failures


# ---------------------------------------------------------------------------
# Self-test
# ---------------------------------------------------------------------------
def self_test(cases=CASES, script=__file__):
    """Run every case of a case folder through a script and compare the outcome."""
    listing = os.path.join(cases, "cases.txt")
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
        command = [sys.executable, os.path.abspath(script)]
        for argument in shlex.split(arguments):
            candidate = os.path.join(cases, argument)
            command.append(candidate if os.path.exists(candidate) else argument)
        try:
            run = subprocess.run(command, capture_output=True, text=True, timeout=120)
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
    print("%d passed, %d failed" % (total - failed, failed))
    return 1 if failed or total < 2 else 0


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Check hold on every same-clock path of a routed SDF.")
    parser.add_argument("sdf", nargs="*", metavar="SDF", help="SDF written by nextpnr-ecp5 --sdf")
    parser.add_argument("--paths", type=int, default=WORST_PATHS, help="worst paths to print (default %(default)s)")
    parser.add_argument("--self-test", action="store_true", help="run the cases of tests/cases/hold")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    if not args.sdf:
        parser.error("no SDF given")

    failed = 0
    for path in args.sdf:
        try:
            if check(path, args.paths):
                failed += 1
        except CheckError as error:
            print("FAIL  %s" % error)
            print("%s: not checked" % path)
            failed += 1
        print()
    print("%d passed, %d failed" % (len(args.sdf) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

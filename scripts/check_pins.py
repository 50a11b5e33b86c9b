#!/usr/bin/env python3
# ===========================================================================
# check_pins.py  Pin plan check against the device database
# ===========================================================================
import argparse
import json
import os
import re
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA381"

# VCCIO each I/O standard needs
IO_VOLTAGE = {
    "LVDS":     "2.5",
    "LVCMOS25": "2.5",
    "LVCMOS33": "3.3",
    "LVCMOS18": "1.8",
    "LVCMOS15": "1.5",
    "LVCMOS12": "1.2",
}
DIFFERENTIAL = {"LVDS"}
SIDE_BANKS = {2, 3, 6, 7}

# Dedicated pin functions of the clock inputs
CLOCK_PINS = {
    "tc_clk":    ("ULC_GPLL0T_IN", "A4"),
    "linka_clk": ("PCLKT6", None),
    "linkb_clk": ("PCLKT3", None),
    "eth_rxc":   ("PCLKT", None),
}


class PlanError(Exception):
    pass


# ---------------------------------------------------------------------------
# Readers
# ---------------------------------------------------------------------------
def read_ports(path):
    """Port bits of the first module in a Verilog file, with their direction."""
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    header = re.search(r"\bmodule\s+\w+\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;", text, re.S)
    if not header:
        raise PlanError("%s: no module header" % path)
    ports = {}
    direction = width = None
    for item in header.group(1).split(","):
        item = item.strip()
        if not item:
            continue
        match = re.match(r"^(?:(input|output|inout)\s+)?(?:(?:wire|reg)\s+)?(?:\[(\d+)\s*:\s*(\d+)\]\s*)?(\w+)$", item)
        if not match:
            raise PlanError("%s: cannot parse port '%s'" % (path, item))
        if match.group(1):
            direction = match.group(1)
            width = (int(match.group(2)), int(match.group(3))) if match.group(2) else None
        elif direction is None:
            raise PlanError("%s: non-ANSI port '%s'" % (path, item))
        name = match.group(4)
        if width:
            low, high = min(width), max(width)
            for index in range(low, high + 1):
                ports["%s[%d]" % (name, index)] = direction
        else:
            ports[name] = direction
    if not ports:
        raise PlanError("%s: no ports" % path)
    return ports


def read_lpf(path):
    """LOCATE sites and IOBUF attributes, keyed by port bit."""
    locates, attributes = {}, {}
    statements = re.sub(r"#[^\n]*|//[^\n]*", "", open(path).read()).split(";")
    for statement in statements:
        words = statement.split()
        if not words:
            continue
        line = " ".join(words)
        match = re.match(r'^LOCATE COMP "([^"]+)" SITE "([^"]+)"$', line)
        if match:
            locates.setdefault(match.group(1), []).append(match.group(2))
            continue
        match = re.match(r'^IOBUF PORT "([^"]+)"((?: \w+=\w+)+)$', line)
        if match:
            settings = attributes.setdefault(match.group(1), {})
            for pair in match.group(2).split():
                key, value = pair.split("=")
                if key in settings:
                    raise PlanError("%s: %s set twice on %s" % (path, key, match.group(1)))
                settings[key] = value
            continue
        if re.match(r'^FREQUENCY PORT "[^"]+" [\d.]+ MHZ$', line):
            continue
        if line in ("BLOCK RESETPATHS", "BLOCK ASYNCPATHS"):
            continue
        raise PlanError("%s: unparsed statement '%s'" % (path, line))
    return locates, attributes


def read_balls(path):
    """Ball name to (bank, side, PIO letter, function) for the package."""
    database = json.load(open(path))
    if PACKAGE not in database.get("packages", {}):
        raise PlanError("%s: no package %s" % (path, PACKAGE))
    metadata = {(pio["row"], pio["col"], pio["pio"]): pio for pio in database["pio_metadata"]}
    balls = database["packages"][PACKAGE]
    right = max(location["col"] for location in balls.values())
    bottom = max(location["row"] for location in balls.values())
    table = {}
    for ball, location in balls.items():
        key = (location["row"], location["col"], location["pio"])
        if key not in metadata:
            raise PlanError("%s: ball %s has no PIO metadata" % (path, ball))
        if location["col"] == 0:
            side = "left"
        elif location["col"] == right:
            side = "right"
        elif location["row"] == 0:
            side = "top"
        elif location["row"] == bottom:
            side = "bottom"
        else:
            raise PlanError("%s: ball %s is on no edge" % (path, ball))
        table[ball] = {
            "bank": metadata[key]["bank"],
            "side": side,
            "pio": location["pio"],
            "row": location["row"],
            "col": location["col"],
            "function": metadata[key].get("function", ""),
        }
    return table


def rst_tables(path):
    """Simple reStructuredText tables as lists of rows, header row first."""
    lines = open(path).read().splitlines()
    tables, index = [], 0
    while index < len(lines):
        if re.match(r"^=+(\s+=+)+\s*$", lines[index]):
            border = lines[index]
            starts = [match.start() for match in re.finditer(r"=+", border)]
            rows, index = [], index + 1
            borders = 1
            while index < len(lines) and borders < 3:
                line = lines[index]
                if line.strip() == border.strip():
                    borders += 1
                elif line.strip():
                    cells = []
                    for number, start in enumerate(starts):
                        end = starts[number + 1] if number + 1 < len(starts) else None
                        cells.append(line[start:end].strip())
                    rows.append(cells)
                index += 1
            tables.append(rows)
        else:
            index += 1
    return tables


def read_document(path):
    """Bank VCCIO and the port rows of the pin plan document."""
    vccio, ports = {}, {}
    for rows in rst_tables(path):
        if not rows:
            continue
        header = [cell.lower() for cell in rows[0]]
        if header[:1] == ["bank"] and "vccio" in header:
            column = header.index("vccio")
            for row in rows[1:]:
                match = re.match(r"^([\d.]+)\s*V", row[column])
                if not row[0].isdigit() or not match:
                    raise PlanError("%s: bad bank row %s" % (path, row))
                vccio[int(row[0])] = match.group(1)
        elif header[:2] == ["port", "ball"]:
            for row in rows[1:]:
                ports[row[0]] = dict(zip(header, row))
    if not vccio:
        raise PlanError("%s: no bank table with a VCCIO column" % path)
    if not ports:
        raise PlanError("%s: no port table" % path)
    return vccio, ports


# ---------------------------------------------------------------------------
# Rules
# ---------------------------------------------------------------------------
def check_plan(ports, locates, attributes, balls, vccio, documented):
    problems = []

    for name in sorted(set(locates) - set(ports)):
        problems.append("LOCATE for %s, which is not a top-level port" % name)
    for name in sorted(set(attributes) - set(ports)):
        problems.append("IOBUF for %s, which is not a top-level port" % name)

    used = {}
    for name, direction in sorted(ports.items()):
        sites = locates.get(name, [])
        if len(sites) != 1:
            problems.append("%s has %d LOCATE statements" % (name, len(sites)))
            continue
        ball = sites[0]
        settings = attributes.get(name, {})
        io_type = settings.get("IO_TYPE")
        if io_type is None:
            problems.append("%s has no IO_TYPE" % name)
            continue
        if io_type not in IO_VOLTAGE:
            problems.append("%s has unknown IO_TYPE %s" % (name, io_type))
            continue
        if ball not in balls:
            problems.append("%s on %s, which is not a %s ball" % (name, ball, PACKAGE))
            continue
        pad = balls[ball]

        if ball in used:
            problems.append("%s and %s share ball %s" % (used[ball], name, ball))
        used[ball] = name

        bank = pad["bank"]
        if bank not in vccio:
            problems.append("%s is in bank %d, which the pin plan document gives no VCCIO" % (name, bank))
        elif vccio[bank] != IO_VOLTAGE[io_type]:
            problems.append("%s is %s but bank %d has VCCIO %s V" % (name, io_type, bank, vccio[bank]))

        if io_type in DIFFERENTIAL:
            if bank not in SIDE_BANKS or pad["pio"] != "A":
                problems.append("%s is %s on %s, which is not the A pad of a left or right bank" % (name, io_type, ball))
            else:
                partner = [other for other, entry in balls.items()
                           if entry["row"] == pad["row"] and entry["col"] == pad["col"] and entry["pio"] == "B"]
                if not partner:
                    problems.append("%s on %s has no B pad in the package" % (name, ball))
                else:
                    if partner[0] in used:
                        problems.append("%s and %s share ball %s" % (used[partner[0]], name, partner[0]))
                    used[partner[0]] = name
            termination = settings.get("DIFFRESISTOR")
            if direction == "input" and termination != "100":
                problems.append("%s is an LVDS input without DIFFRESISTOR=100" % name)
            if direction != "input" and termination is not None:
                problems.append("%s is an LVDS output with DIFFRESISTOR" % name)
        elif "DIFFRESISTOR" in settings:
            problems.append("%s is single-ended with DIFFRESISTOR" % name)

        if name in CLOCK_PINS:
            function, fixed_ball = CLOCK_PINS[name]
            if fixed_ball and ball != fixed_ball:
                problems.append("%s must be on %s, not %s" % (name, fixed_ball, ball))
            if not pad["function"].startswith(function):
                problems.append("%s on %s (%s) is not a %s pin" % (name, ball, pad["function"] or "no function", function))

        row = documented.get(name)
        if row is None:
            problems.append("%s is missing from the pin plan document" % name)
        else:
            expected = {"ball": ball, "io_type": io_type, "bank": str(bank)}
            for key, value in expected.items():
                if row.get(key) != value:
                    problems.append("%s: document gives %s %s, constraints give %s" % (name, key, row.get(key), value))

    for name in sorted(set(documented) - set(ports)):
        problems.append("pin plan document lists %s, which is not a top-level port" % name)
    return problems


def run(top, lpf, document, iodb):
    ports = read_ports(top)
    locates, attributes = read_lpf(lpf)
    balls = read_balls(iodb)
    vccio, documented = read_document(document)
    return ports, check_plan(ports, locates, attributes, balls, vccio, documented)


# ---------------------------------------------------------------------------
# Self-test on damaged copies of the constraints
# ---------------------------------------------------------------------------
def self_test(top, lpf, document, iodb):
    text = open(lpf).read()
    damages = [
        ("ball used twice", "share ball",
         lambda t: t.replace('SITE "K2"', 'SITE "J4"', 1)),
        ("LVDS on a B pad", "not the A pad",
         lambda t: t.replace('SITE "M4"', 'SITE "N5"', 1)),
        ("reference clock moved", "tc_clk must be on A4",
         lambda t: t.replace('"tc_clk"        SITE "A4"', '"tc_clk"        SITE "C4"', 1)
                    .replace('"tc_accept"     SITE "C4"', '"tc_accept"     SITE "A4"', 1)),
        ("missing LOCATE", "0 LOCATE",
         lambda t: re.sub(r'LOCATE COMP "eth_txd\[2\]"[^;]*;', "", t)),
        ("missing IO_TYPE", "no IO_TYPE",
         lambda t: re.sub(r'IOBUF  PORT "eth_mdc"[^;]*;', "", t)),
        ("ball not in the package", "not a CABGA381 ball",
         lambda t: t.replace('SITE "E13"', 'SITE "E21"', 1)),
        ("3.3 V standard in a 2.5 V bank", "has VCCIO 2.5",
         lambda t: t.replace('"eth_rst_n"     IO_TYPE=LVCMOS25', '"eth_rst_n"     IO_TYPE=LVCMOS33', 1)),
        ("LVDS in a top bank", "not the A pad",
         lambda t: t.replace('"eth_rst_n"     IO_TYPE=LVCMOS25', '"eth_rst_n"     IO_TYPE=LVDS', 1)),
        ("termination missing", "without DIFFRESISTOR",
         lambda t: t.replace('"linkb_data[2]" IO_TYPE=LVDS DIFFRESISTOR=100', '"linkb_data[2]" IO_TYPE=LVDS', 1)),
        ("pin moved against the document", "document gives ball",
         lambda t: t.replace('SITE "M4"', 'SITE "N3"', 1)),
        ("unparsed statement", "unparsed statement",
         lambda t: t + "\nLOCATE COMP eth_mdc SITE A14;\n"),
    ]
    scratch = os.path.join(ROOT, "build", "pins", "check_pins")
    os.makedirs(scratch, exist_ok=True)
    ports, problems = run(top, lpf, document, iodb)
    if problems:
        print("self-test: the committed plan itself fails")
        for problem in problems:
            print("  " + problem)
        return 1
    missed = 0
    for label, expected, damage in damages:
        damaged = damage(text)
        if damaged == text:
            print("self-test: damage '%s' changed nothing" % label)
            missed += 1
            continue
        path = os.path.join(scratch, "damaged.lpf")
        with open(path, "w") as handle:
            handle.write(damaged)
        try:
            _, problems = run(top, path, document, iodb)
        except PlanError as error:
            problems = [str(error)]
        hits = [problem for problem in problems if expected in problem]
        if hits:
            print("caught  %-32s %s" % (label, hits[0]))
        else:
            print("MISSED  %-32s %s" % (label, "; ".join(problems) or "no problem reported"))
            missed += 1
    return 1 if missed else 0


def main():
    parser = argparse.ArgumentParser(description="Check the pin plan against the device database")
    parser.add_argument("--top", help="Verilog file with the top-level port list")
    parser.add_argument("--lpf", default=os.path.join(ROOT, "constraints", "ltf.lpf"))
    parser.add_argument("--doc", default=os.path.join(ROOT, "doc", "pins.rst"))
    parser.add_argument("--iodb", default=IODB)
    parser.add_argument("--self-test", action="store_true", help="check that damaged constraints are caught")
    arguments = parser.parse_args()

    top = arguments.top
    if top is None:
        top = os.path.join(ROOT, "rtl", "ltf_top.v")
        if not os.path.exists(top):
            top = os.path.join(ROOT, "rtl", "io", "io_trial_top.v")

    try:
        if arguments.self_test:
            return self_test(top, arguments.lpf, arguments.doc, arguments.iodb)
        ports, problems = run(top, arguments.lpf, arguments.doc, arguments.iodb)
    except (OSError, ValueError, KeyError, PlanError) as error:
        print("check_pins: cannot run: %s" % error)
        return 1

    for problem in problems:
        print("check_pins: %s" % problem)
    if problems:
        print("check_pins: %d problems in %s" % (len(problems), os.path.relpath(arguments.lpf, ROOT)))
        return 1
    print("check_pins: %d port bits of %s placed and consistent" % (len(ports), os.path.relpath(top, ROOT)))
    return 0


if __name__ == "__main__":
    sys.exit(main())

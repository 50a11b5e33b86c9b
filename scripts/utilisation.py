#!/usr/bin/env python3
# ===========================================================================
# utilisation.py  Cell counts from a Yosys stat report
# ===========================================================================
import re
import sys

DEVICE = {"LUT4": 83640, "TRELLIS_FF": 83640, "DP16KD": 208, "MULT18X18D": 156}


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: utilisation.py STAT_FILE")
    text = open(sys.argv[1]).read()

    # last design summary wins: Yosys prints the top with its submodules folded in
    counts = {}
    for name in list(DEVICE) + ["CCU2C", "EHXPLLL", "IDDRX2F", "ODDRX2F", "DELAYG"]:
        values = [int(v) for v in re.findall(r"^\s+(\d+)\s+\$?%s\s*$" % name, text, re.M)]
        if values:
            counts[name] = values[-1]
    if "LUT4" not in counts:
        sys.exit("utilisation.py: no LUT4 count in %s" % sys.argv[1])

    for name, value in counts.items():
        total = DEVICE.get(name)
        share = " (%4.1f %%)" % (100.0 * value / total) if total else ""
        print("%-12s %7d%s" % (name, value, share))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ===========================================================================
# critical_paths.py  Critical paths of a nextpnr report, one line a cell
# ===========================================================================
import json
import sys


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: critical_paths.py REPORT_JSON [CLOCK]")
    report = json.load(open(sys.argv[1]))
    paths = report.get("critical_paths")
    if not paths:
        sys.exit("critical_paths.py: no critical path in %s" % sys.argv[1])
    for path in paths:
        if len(sys.argv) > 2 and sys.argv[2] not in path["from"] + path["to"]:
            continue
        total = sum(step["delay"] for step in path["path"])
        print("%s -> %s: %.2f ns" % (path["from"], path["to"], total))
        for step in path["path"]:
            if step["type"] == "routing":
                print("    route  %5.2f  %s" % (step["delay"], step.get("net", "")[:100]))
            else:
                print("    %-6s %5.2f  %s" % (step["type"][:6], step["delay"], step["from"]["cell"][:100]))


if __name__ == "__main__":
    main()

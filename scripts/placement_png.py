#!/usr/bin/env python3
# ===========================================================================
# placement_png.py  Small placement picture from a routed netlist
# ===========================================================================
import argparse
import json
import re
import struct
import sys
import zlib

BEL_RE = re.compile(r"X(\d+)/Y(\d+)/(\w+)")

# colours by cell type
COLOURS = {
    "TRELLIS_SLICE": (70, 110, 200),
    "TRELLIS_COMB":  (70, 110, 200),
    "TRELLIS_FF":    (90, 170, 90),
    "DP16KD":        (220, 160, 40),
    "MULT18X18D":    (210, 50, 50),
    "ALU54B":        (210, 50, 50),
    "TRELLIS_IO":    (40, 40, 40),
}
OTHER = (150, 60, 170)


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(tag, data):
        body = tag + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="nextpnr --write JSON")
    parser.add_argument("png")
    parser.add_argument("--scale", type=int, default=4)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        design = json.load(handle)
    modules = design.get("modules", {})
    if not modules:
        sys.exit("placement_png: no modules in netlist")
    top = next(iter(modules.values()))

    cells = []
    for cell in top.get("cells", {}).values():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            continue
        match = BEL_RE.match(bel)
        if not match:
            continue
        cells.append((int(match.group(1)), int(match.group(2)), cell.get("type", "")))
    if not cells:
        sys.exit("placement_png: no placed cells (was the netlist routed?)")

    # 85k die grid
    columns, rows = 126, 95
    scale = args.scale
    width, height = (columns + 1) * scale, (rows + 1) * scale
    pixels = [[255] * (3 * width) for _ in range(height)]

    # draw larger blocks last so they stay visible
    order = {"TRELLIS_COMB": 0, "TRELLIS_SLICE": 0, "TRELLIS_FF": 1}
    for x, y, kind in sorted(cells, key=lambda c: order.get(c[2], 2)):
        colour = COLOURS.get(kind, OTHER)
        for dy in range(scale - 1):
            row = pixels[y * scale + dy]
            for dx in range(scale - 1):
                base = 3 * (x * scale + dx)
                row[base:base + 3] = colour

    write_png(args.png, width, height, pixels)
    counts = {}
    for _, _, kind in cells:
        counts[kind] = counts.get(kind, 0) + 1
    print("placement_png: %d placed cells: %s" % (len(cells), ", ".join("%s %d" % kv for kv in sorted(counts.items()))))


if __name__ == "__main__":
    main()

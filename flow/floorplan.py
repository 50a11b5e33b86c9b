# ===========================================================================
# floorplan.py  Engine placement regions for nextpnr-ecp5 (--pre-place)
# ===========================================================================
# Each chain stays in the half of the die beside its own link, so engine A's
# multipliers and RAMs use the left DSP and EBR columns and engine B's the
# right ones. With FLOORPLAN=2 each engine is also split between the upper
# and the lower DSP row (row units 0 to 3 above row 47, 4 to 7 below),
# because every pin is in the upper half and the placer otherwise packs the
# whole design there. Columns run 0 to 125 and rows 0 to 94 on the 85k die.
import os
import re

MODE = os.environ.get("FLOORPLAN", "1")

REGIONS = {
    "left":        (1, 1, 62, 94),
    "right":       (63, 1, 124, 94),
    "upper_left":  (1, 1, 62, 47),
    "lower_left":  (1, 48, 62, 94),
    "upper_right": (63, 1, 124, 47),
    "lower_right": (63, 48, 124, 94),
}

# Only the multipliers and coefficient RAMs are pinned: the placer pulls
# the logic around them after. Pinning every cell broke the legaliser on
# carry chains that the packer had renamed out of their hierarchy.
PINNED_TYPES = ("MULT18X18D", "DP16KD")
UNIT = re.compile(r"^chain_([ab])\.engine\.row\[(\d)\]\.")


def region_of(name):
    match = UNIT.match(name)
    if not match:
        return None
    side = "left" if match.group(1) == "a" else "right"
    if MODE != "2":
        return side
    return ("upper_" if int(match.group(2)) < 4 else "lower_") + side


for region, (x0, y0, x1, y1) in REGIONS.items():
    ctx.createRectangularRegion(region, x0, y0, x1, y1)

counts = {}
for name, cell in ctx.cells:
    if cell.type not in PINNED_TYPES:
        continue
    region = region_of(name)
    if region:
        ctx.constrainCellToRegion(name, region)
        counts[region] = counts.get(region, 0) + 1

for region, count in sorted(counts.items()):
    print("floorplan: %d multipliers and RAMs in %s" % (count, region))

# ===========================================================================
# floorplan.py  Chain halves for nextpnr-ecp5 (--pre-place)
# ===========================================================================
# Each chain stays in the half of the die beside its own link, so engine A's
# 40 multipliers and RAMs use the left DSP and EBR columns and engine B's the
# right ones. Columns run 0 to 125 on the 85k die.
REGIONS = {
    "left":  (1, 1, 62, 94),
    "right": (63, 1, 124, 94),
}

PREFIXES = {
    "chain_a.":  "left",
    "linka_rx.": "left",
    "chain_b.":  "right",
    "linkb_rx.": "right",
}

for region, (x0, y0, x1, y1) in REGIONS.items():
    ctx.createRectangularRegion(region, x0, y0, x1, y1)

# Only the multipliers and coefficient RAMs are pinned: the placer pulls
# the logic around them after. Pinning every cell broke the legaliser on
# carry chains that the packer had renamed out of their hierarchy.
PINNED_TYPES = ("MULT18X18D", "DP16KD")

counts = {region: 0 for region in REGIONS}
for name, cell in ctx.cells:
    if cell.type not in PINNED_TYPES:
        continue
    for prefix, region in PREFIXES.items():
        if name.startswith(prefix):
            ctx.constrainCellToRegion(name, region)
            counts[region] += 1
            break

for region, count in counts.items():
    print("floorplan: %d cells in the %s half" % (count, region))

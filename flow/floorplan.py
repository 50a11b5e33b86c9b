# ===========================================================================
# floorplan.py  Placement regions for nextpnr-ecp5 (--pre-place)
# ===========================================================================
# Chain A keeps to the left half of the die and chain B to the right half,
# beside their links. Each engine is spread over the three DSP rows (Y 10,
# 34 and 58): row units 0 to 2, 3 to 5 and 6 to 7 take one band each, and
# the band also holds the EBR row below its DSP row (Y 22, 46 and 70), so
# every coefficient RAM sits next to its multiplier. Within a band each row
# unit gets a third of the half's width. The rest of each chain (residual
# unit, engine control, selector and duplicate filter) takes the middle
# third of the lowest band and the rows below it. The links and the
# register bus are left free. Columns run 0 to 125 and rows 0 to 94 on the
# 85k die.
#
# The heap legaliser searches for a cell's place in a window around its
# solved location that is at most half its region wide, so a logic cell
# solved outside its region is never placed. With FLOORPLAN=1 only the
# multipliers and block RAMs are held in regions, and the logic follows
# them. FLOORPLAN=2 holds every cell that is not in a carry chain as well.
# FLOORPLAN=3, the default, puts the multipliers and block RAMs on the
# sites of flow/hard_sites.txt, taken from a FLOORPLAN=1 run by
# scripts/hard_sites.py, and holds only the cells missing from it.
import os
import re

# ---------------------------------------------------------------------------
# Regions
# ---------------------------------------------------------------------------
THIRDS = {"a": ((1, 20), (21, 41), (42, 62)), "b": ((64, 84), (85, 104), (105, 124))}
BANDS = ((2, 26), (27, 50), (51, 74))
UNIT_BAND = (0, 0, 0, 1, 1, 1, 2, 2)
UNIT_THIRD = (0, 1, 2, 0, 1, 2, 0, 2)

regions = {}


def region(name, x0, y0, x1, y1):
    if name not in regions:
        ctx.createRectangularRegion(name, x0, y0, x1, y1)
        regions[name] = (x0, y0, x1, y1)
    return name


def row_unit_region(side, unit):
    x0, x1 = THIRDS[side][UNIT_THIRD[unit]]
    y0, y1 = BANDS[UNIT_BAND[unit]]
    return region("chain_%s_row%d" % (side, unit), x0, y0, x1, y1)


def unit_region(name):
    x0, y0, x1, y1 = UNIT_AREAS[name]
    return region(name, x0, y0, x1, y1)


def chain_region(side):
    x0, x1 = THIRDS[side][1]
    return region("chain_%s" % side, x0, BANDS[2][0], x1, 92)


# The DAQ builder and the spy memories take the otherwise empty EBR row at
# Y 82 below the engines, the Ethernet port the middle of the top band
# beside its pins, and the decision unit and output transmitter the EBR
# row at Y 46 on the right, just below the output pins. The DAQ FIFO keeps
# to the columns of the Ethernet port within the lower row (EBR groups at
# X 49, 58, 69 and 78, 16 places for its 8 memories), so its read side
# is straight below the port that it feeds. The EBR row at Y 22 beside the
# port is nearly full of coefficient RAMs.
UNIT_AREAS = {
    "lower":    (1, 76, 124, 94),
    "top":      (44, 2, 82, 30),
    "output":   (90, 28, 124, 50),
    "daq_fifo": (44, 76, 82, 94),
}
UNIT = re.compile(r"^(daq\.fifo|daq|spy|ethernet|decision|transmitter)\.")
UNIT_AREA = {"daq.fifo": "daq_fifo", "daq": "lower", "spy": "lower", "ethernet": "top",
             "decision": "output", "transmitter": "output"}

ROW_UNIT = re.compile(r"^chain_([ab])\.engine\.row\[(\d)\]\.")
CHAIN = re.compile(r"^chain_([ab])\.")


def region_of(name):
    match = ROW_UNIT.match(name)
    if match:
        return row_unit_region(match.group(1), int(match.group(2)))
    match = CHAIN.match(name)
    if match:
        return chain_region(match.group(1))
    match = UNIT.match(name)
    if match:
        return unit_region(UNIT_AREA[match.group(1)])
    return None


# ---------------------------------------------------------------------------
# Groups that must share a region
# ---------------------------------------------------------------------------
# The packer renames parts of carry chains ($nextpnr_CCU2C_...), and a LUT
# is packed beside the flip-flop it feeds. Cells joined by a carry net, a
# LUT output with a single flip-flop load or a LUT RAM write net are put in
# one group, and the group takes the region that most of its named members
# have. A cluster split over two regions has no legal place, and the heap
# legaliser found no place for carry chains held in a region at all, so
# groups with a carry chain are left free and follow their neighbours.
parent = {}


def find(key):
    while parent.setdefault(key, key) != key:
        parent[key] = parent[parent[key]]
        key = parent[key]
    return key


def union(first, second):
    parent[find(first)] = find(second)


CARRY_PORTS = ("FCI", "FCO")
RAM_PORTS = ("WDO0", "WDO1", "WDO2", "WDO3", "WADO0", "WADO1", "WADO2", "WADO3", "WCKO", "WREO")

for name, cell in ctx.cells:
    for port_name, port in cell.ports:
        net = port.net
        if net is None:
            continue
        if port_name in CARRY_PORTS or port_name in RAM_PORTS:
            union(name, "net:" + net.name)
        elif cell.type == "TRELLIS_COMB" and port_name == "F" and len(net.users) == 1:
            user = net.users[0]
            if user.cell is not None and user.cell.type == "TRELLIS_FF" and user.port == "DI":
                union(name, user.cell.name)

members = {}
carry_groups = set()
for name, cell in ctx.cells:
    members.setdefault(find(name), []).append(name)
    if cell.type == "TRELLIS_COMB" and "MODE" in cell.params and str(cell.params["MODE"]) == "CCU2":
        carry_groups.add(find(name))

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
counts = {}
moved = 0
free = 0
HARD_TYPES = ("MULT18X18D", "DP16KD")
mode = os.environ.get("FLOORPLAN", "3")
logic_too = mode == "2"

# With FLOORPLAN=3 the multipliers and block RAMs found in flow/hard_sites.txt
# are put on their listed sites, and only the others are held in regions. The
# annealing pass after the static placer can search forever for a site of a
# cell held in a region, and it never moves a cell on a fixed site.
fixed = {}
if mode == "3":
    table = os.path.join(os.path.dirname(os.path.abspath(__file__)), "hard_sites.txt")
    for line in open(table):
        if line.strip() and not line.startswith("#"):
            name, site = line.split()
            fixed[name] = site

placed = 0
for root, group in members.items():
    if not logic_too:
        group = [name for name in group if ctx.cells[name].type in HARD_TYPES]
    if root in carry_groups and logic_too:
        free += len(group)
        continue
    votes = {}
    for name in group:
        chosen = region_of(name)
        if chosen:
            votes[chosen] = votes.get(chosen, 0) + 1
    if not votes:
        continue
    chosen = max(sorted(votes), key=lambda key: votes[key])
    for name in group:
        if region_of(name) not in (None, chosen):
            moved += 1
        if name in fixed:
            ctx.cells[name].setAttr("BEL", fixed[name])
            placed += 1
            continue
        ctx.constrainCellToRegion(name, chosen)
        counts[chosen] = counts.get(chosen, 0) + 1

if mode == "3":
    print("floorplan: %d cells on the sites of flow/hard_sites.txt, %d held in regions"
          % (placed, sum(counts.values())))
for name in sorted(counts):
    print("floorplan: %6d cells in %s %s" % (counts[name], name, regions[name]))
print("floorplan: %d cells follow their group into another region" % moved)
print("floorplan: %d cells of carry-chain groups left free" % free)

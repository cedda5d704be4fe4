# Run by nextpnr before placement: a region for every unit, and fixed sites for its block RAMs.
import os
import re

import nextpnrpy_ecp5 as nextpnr

# REGIONS
# Tile coordinates, inclusive, x from the left edge and y down from the top edge. The block RAM
# rows are y = 22, 46, 70 and 82, with 52 sites each at x = 4 to 120.
#
# The static placer's global solve does not see regions, so every unit must already be where
# the solve puts it, or the legalizer spends its time moving cells across the die. The block
# RAMs are therefore fixed first (RAM_WINDOW below), the solve grows every unit around its
# memories, and the regions are the fences around where the units then grow. They overlap
# where two units share a band.
REGIONS = {
    "retry":          (2, 2, 74, 28),
    "engine_left":    (2, 2, 16, 32),
    "engines_right":  (102, 2, 124, 93),
    "transmit":       (2, 18, 30, 62),
    "merge":          (74, 34, 118, 66),
    "host":           (72, 4, 124, 78),
    "sched0":         (2, 14, 68, 93),
    "sched1":         (12, 24, 82, 74),
    "sched2":         (32, 2, 114, 54),
    "slice0":         (6, 32, 82, 93),
    "slice1":         (66, 24, 124, 93),
}

# Block RAM sites: each unit's RAMs go on the free sites of its window nearest its anchor point.
# The windows follow the pins and the RAM rows: receivers beside banks 2, 3 and 7, the host near
# the QSPI pins, the retry store under the SRAM pins, the schedulers in rows 22 and 46, and the
# slices in rows 70 and 82, which hold 104 of the 134 RAMs they need. The slices place last and
# may take any free site of the die, so the other units keep theirs.
RAM_WINDOW = {
    "engines_right":  ((104, 18, 124, 75), (120, 46)),
    "engine_left":    ((2, 12, 15, 45), (4, 30)),
    "host":           ((90, 2, 124, 22), (118, 22)),
    "retry":          ((14, 2, 97, 22), (56, 22)),
    "sched0":         ((14, 10, 48, 70), (30, 34)),
    "sched1":         ((44, 10, 80, 70), (61, 34)),
    "sched2":         ((76, 10, 110, 70), (92, 34)),
    "slice0":         ((2, 2, 124, 93), (33, 76)),
    "slice1":         ((2, 2, 124, 93), (92, 76)),
}
# With the training logic in the receivers the strict legaliser of the release run of 8d31693
# did not end, so no logic cell is fenced. Block RAMs keep their fixed sites.
FENCED = set()

RAM_ORDER = ["engines_right", "engine_left", "host", "retry", "sched0", "sched1", "sched2", "slice0", "slice1"]

# CELLS
# First match by hierarchical name. The generate blocks of the top level carry the unit's name,
# so the registers at each end of a crossing go with their unit.
NAME_RULES = [
    (r"g_rx\[[0-3]\]\.", "engines_right"),
    (r"g_rx\[4\]\.", "engine_left"),
    (r"(merge_end|merger)\.", "merge"),
    (r"g_slice\[0\]\.", "slice0"),
    (r"g_slice\[1\]\.", "slice1"),
    (r"g_group\[\d\]\.credit_in\.", None),
    (r"g_group\[0\]\.", "sched0"),
    (r"g_group\[1\]\.", "sched1"),
    (r"g_group\[2\]\.", "sched2"),
    (r"(retry_end|retry)\.", "retry"),
    (r"(slots_end|slots|transmit)\.", "transmit"),
    (r"(host_end|host)\.", "host"),
]

# Synthesis names a cell after one of the nets it drives, which can be the port of the unit at
# the far end. Where a cell's source line names another unit, the source line wins: a unit
# with one instance takes the cell, and for a unit with several the cell is left free.
SOURCE_UNITS = [
    (r"rtl/retry/", "retry"),
    (r"rtl/host/", "host"),
    (r"rtl/link/merge\.sv", "merge"),
    (r"rtl/link/(slot_fifo|event_tx)\.sv", "transmit"),
    (r"rtl/top/clock_reset\.sv", None),
    (r"rtl/link/credit_rx\.sv", None),
    (r"rtl/slice/", "slice"),
    (r"rtl/sched/", "sched"),
    (r"rtl/link/engine_rx\.sv", "engine"),
]


def attribute(cell, key):
    for name, value in cell.attrs:
        if name == key:
            return str(value)
    return ""


def region_of(name, cell):
    by_name = None
    for pattern, region in NAME_RULES:
        if re.match(pattern, name):
            by_name = region
            break
    source = attribute(cell, "src")
    for pattern, unit in SOURCE_UNITS:
        if re.search(pattern, source):
            if unit is None or unit in REGIONS:
                return unit
            return by_name if by_name and by_name.startswith(unit) else None
    return by_name


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


# CLUSTERS
# Cells that the packer ties together (carry chains, wide multiplexers, LUT RAM) must share a
# region, or legalization cannot place them.
TIED_PORTS = {"FCI": "FCO", "FXA": "OFX", "FXB": "OFX"}
parent = {}


def root(name):
    while parent.get(name, name) != name:
        name = parent[name]
    return name


for name, cell in ctx.cells:
    for port_name, port in cell.ports:
        net = port.net
        if net is None or net.driver.cell is None:
            continue
        driver = net.driver
        expected = TIED_PORTS.get(str(port_name))
        tied = expected is not None and str(driver.port).startswith(expected)
        tied = tied or (driver.cell.type == "TRELLIS_RAMW" and str(port_name).startswith(("WD", "WAD")))
        if tied:
            parent[root(str(name))] = root(str(driver.cell.name))

# CONSTRAIN
for region, (x0, y0, x1, y1) in REGIONS.items():
    ctx.createRectangularRegion(region, x0, y0, x1, y1)

wanted = {}
groups = {}
# Only fabric cells take a region. An I/O cell's logic (IOLOGIC with its DELAYF, say) has
# legal sites only at its pad, outside every region, and the strict legaliser then never ends.
REGION_TYPES = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD"}
for name, cell in ctx.cells:
    name = str(name)
    if cell.bel is not None or cell.type not in REGION_TYPES:
        continue
    wanted[name] = region_of(name, cell)
    groups.setdefault(root(name), set()).add(wanted[name])

# A logic cell takes its name from a net it reads, which can be the flop of the far end of a
# crossing (a relay's open flop, say), so a cell whose loads all sit in one other region is
# moved there. Tied cells keep their cluster's region.
cluster_size = {}
for name in wanted:
    cluster_size[root(name)] = cluster_size.get(root(name), 0) + 1
moved = 0
for name, cell in ctx.cells:
    name = str(name)
    if name not in wanted or cell.type != "TRELLIS_COMB" or cluster_size[root(name)] != 1:
        continue
    loads = set()
    for port_name, port in cell.ports:
        net = port.net
        if net is None or net.driver.cell is None or str(net.driver.cell.name) != name:
            continue
        for user in net.users:
            loads.add(wanted.get(str(user.cell.name)) if user.cell is not None else None)
    if len(loads) == 1 and None not in loads and loads != {wanted[name]}:
        wanted[name] = loads.pop()
        groups[root(name)] = {wanted[name]}
        moved += 1

members = {region: [] for region in REGIONS}
free = 0
for name, cell in ctx.cells:
    name = str(name)
    if name not in wanted:
        continue
    # cells that the packer adds to a chain have no unit of their own and follow the chain
    choice = groups[root(name)] - {None}
    region = next(iter(choice)) if len(choice) == 1 else None
    if region is None:
        free += 1
        continue
    # block RAMs get fixed sites below instead
    if cell.type != "DP16KD" and region in FENCED:
        ctx.constrainCellToRegion(name, region)
    members[region].append(cell)

# BLOCK RAMS
sites = []
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "DP16KD" and ctx.checkBelAvail(bel):
        location = ctx.getBelLocation(bel)
        sites.append((location.x, location.y, str(bel), bel))

# Each memory takes the free sites nearest the anchor, the smallest memories first. The small
# ones (free lists, index sets, FIFOs) serve a unit's control logic, which then sits at the
# centre, and the wide tables take the sites around it.
by_site = {site: bel for _, _, site, bel in sites}
taken = set()
for region in RAM_ORDER:
    memories = {}
    for cell in members[region]:
        if cell.type == "DP16KD":
            memories.setdefault(re.sub(r"\.\d+\.\d+$", "", cell.name), []).append(cell)
    (x0, y0, x1, y1), (ax, ay) = RAM_WINDOW[region]
    for memory in sorted(memories, key=lambda name: (len(memories[name]), natural(name))):
        rams = sorted(memories[memory], key=lambda cell: natural(cell.name))
        choices = sorted((abs(x - ax) + 2 * abs(y - ay), y, x, site) for x, y, site, _ in sites
                         if x0 <= x <= x1 and y0 <= y <= y1 and site not in taken)
        if len(choices) < len(rams):
            raise RuntimeError(f"region {region}: no room for the {len(rams)} block RAMs of {memory}")
        picked = sorted(choices[:len(rams)], key=lambda choice: (choice[1], choice[2]))
        for cell, (_, _, _, site) in zip(rams, picked):
            ctx.bindBel(by_site[site], cell, nextpnr.STRENGTH_USER)
            taken.add(site)

# REPORT
capacity = {region: 0 for region in REGIONS}
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "TRELLIS_COMB":
        location = ctx.getBelLocation(bel)
        for region, (x0, y0, x1, y1) in REGIONS.items():
            if x0 <= location.x <= x1 and y0 <= location.y <= y1:
                capacity[region] += 1
for region, cells in members.items():
    logic = sum(1 for cell in cells if cell.type == "TRELLIS_COMB")
    rams = sum(1 for cell in cells if cell.type == "DP16KD")
    print(f"floorplan: {region:14s} {len(cells):6d} cells, {logic:6d} of {capacity[region]:6d} logic sites "
          f"({100.0 * logic / capacity[region]:.0f}%), {rams} block RAMs")
print(f"floorplan: {free} cells left to the placer, {moved} logic cells moved to the region of their loads")

# The placement picture draws these regions and checks every constrained cell against them.
if os.environ.get("FLOORPLAN_CSV"):
    with open(os.environ["FLOORPLAN_CSV"], "w") as out:
        for region, bounds in REGIONS.items():
            out.write(f"# region {region} {' '.join(str(value) for value in bounds)}\n")
        out.write("cell,region\n")
        for region, cells in members.items():
            for cell in cells:
                if cell.type != "DP16KD":
                    out.write(f"{cell.name},{region}\n")

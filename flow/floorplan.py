# ============================================================================
# floorplan.py   Lane, front-end and memory regions with hard-block sites
# ============================================================================
# Run by nextpnr-ecp5 --pre-place.

import math

# ============================================================================
# Regions
# ============================================================================

# Tile rectangles, inclusive. In table order, a region's multipliers take
# the free sites of its DSP row and its block RAMs those of its EBR row that
# lie nearest its centre.
REGIONS = {
    # name       x0   y0   x1   y1   DSP  EBR
    "fe0":     (  2,   2,  33,  24,  10,  22),
    "fe1":     (  2,  25,  33,  47,  34,  46),
    "fe2":     (  2,  48,  33,  70,  58,  70),
    "fe3":     (  2,  71,  30,  93,  58,  82),
    "front":   (  2,   2,  33,  93,  34,  46),
    "lane0":   ( 34,   2,  51,  24,  10,  22),
    "lane1":   ( 52,   2,  69,  24,  10,  22),
    "lane2":   ( 70,   2,  87,  24,  10,  22),
    "lane3":   ( 88,   2, 106,  24,  10,  22),
    "lane4":   ( 34,  25,  51,  47,  34,  46),
    "lane5":   ( 52,  25,  69,  47,  34,  46),
    "lane6":   ( 70,  25,  87,  47,  34,  46),
    "lane7":   ( 88,  25, 106,  47,  34,  46),
    "lane8":   ( 34,  48,  51,  70,  58,  70),
    "lane9":   ( 52,  48,  69,  70,  58,  70),
    "lane10":  ( 70,  48,  87,  70,  58,  70),
    "lane11":  ( 88,  48, 106,  70,  58,  70),
    "store":   ( 31,  71, 124,  93,  58,  82),
    "health":  ( 31,  71,  80,  93,  58,  82),
    "memory":  (107,   2, 124,  70,  34,  46),
    # The register file is held where release 2.1 placed it, between the
    # lower lanes and the store. Placed freely in release 2.2, its read and
    # write logic drifted into the corner of lane 11 and the memory region,
    # and pass 1 routing diverged on every seed (runs/release-2.2).
    "registers": (60,  56, 104,  82,  58,  82),
    # The map FIFO is written from the store and read by the memory
    # controller, so it is held in the corner where the two regions meet.
    # Placed freely, its write side went to the middle of the lanes, 33 rows
    # from the store, and missed clk_bf (runs/pnr-units-whole).
    "mapfifo": (100,  60, 124,  82,  58,  70),
}

# ============================================================================
# Cells by hierarchical name
# ============================================================================

# Every prefix is the instance path of a unit that synthesis keeps whole
# (flow/synth.tcl), so a cell carries the prefix exactly when it belongs to
# the unit. First match wins. Cells that match nothing are placed freely,
# among them the beamformer control and adder tree, the per-lane broadcast
# copies, the scheduler and the clock-crossing cells.
# The write side of the capture FIFO runs on clk_fe and is fed by the
# capture source, which is placed freely, so it stays free instead of
# going to the memory region across the die.
PLACEMENT = [
    # name prefix                    region
    ("front.units[0].fe.",           "fe0"),
    ("front.units[0].unit_timing.",  "fe0"),
    ("front.units[1].fe.",           "fe1"),
    ("front.units[1].unit_timing.",  "fe1"),
    ("front.units[2].fe.",           "fe2"),
    ("front.units[2].unit_timing.",  "fe2"),
    ("front.units[3].fe.",           "fe3"),
    ("front.units[3].unit_timing.",  "fe3"),
    ("front.",                       "front"),
    ("beam.g_lane[0].lane_unit.",    "lane0"),
    ("beam.g_lane[1].lane_unit.",    "lane1"),
    ("beam.g_lane[2].lane_unit.",    "lane2"),
    ("beam.g_lane[3].lane_unit.",    "lane3"),
    ("beam.g_lane[4].lane_unit.",    "lane4"),
    ("beam.g_lane[5].lane_unit.",    "lane5"),
    ("beam.g_lane[6].lane_unit.",    "lane6"),
    ("beam.g_lane[7].lane_unit.",    "lane7"),
    ("beam.g_lane[8].lane_unit.",    "lane8"),
    ("beam.g_lane[9].lane_unit.",    "lane9"),
    ("beam.g_lane[10].lane_unit.",   "lane10"),
    ("beam.g_lane[11].lane_unit.",   "lane11"),
    ("beam.store.",                  "store"),
    ("health.",                      "health"),
    ("registers.",                   "registers"),
    ("memory.",                      "memory"),
    ("capture_fifo.wr_",             None),
    ("capture_fifo.",                "memory"),
    ("host_fifo.",                   "memory"),
    ("map_fifo.",                    "mapfifo"),
    ("video.",                       "memory"),
]

HARD_BLOCKS = ("MULT18X18D", "DP16KD")


def region_of(name):
    for prefix, region in PLACEMENT:
        if name.startswith(prefix):
            return region
    return None


def inside(region, x, y):
    x0, y0, x1, y1 = REGIONS[region][:4]
    return x0 <= x <= x1 and y0 <= y <= y1


# ============================================================================
# Site map
# ============================================================================

sites = {cell_type: {} for cell_type in HARD_BLOCKS}
capacity = {region: {"TRELLIS_COMB": 0, "TRELLIS_FF": 0} for region in REGIONS}

for bel in ctx.getBels():
    bel_type = ctx.getBelType(bel)
    location = ctx.getBelLocation(bel)
    if bel_type in sites:
        sites[bel_type].setdefault(location.y, []).append((location.x, bel))
    elif bel_type in ("TRELLIS_COMB", "TRELLIS_FF"):
        for region in REGIONS:
            if inside(region, location.x, location.y):
                capacity[region][bel_type] += 1

# ============================================================================
# Carry chains
# ============================================================================

# The packer names the feed-in cells of a chain $nextpnr_CCU2C_*, and Yosys
# names a carry cell after whichever net it met first, so every chain takes
# the region that most of its cells ask for.
parent = {}


def root(name):
    while parent.get(name, name) != name:
        name = parent[name]
    return name


for name, cell in ctx.cells:
    if cell.type != "TRELLIS_COMB":
        continue
    for port in cell.ports:
        net = port.second.net
        if port.first != "FCO" or net is None:
            continue
        for user in net.users:
            if user.port == "FCI":
                parent.setdefault(name, name)
                parent.setdefault(user.cell.name, user.cell.name)
                parent[root(user.cell.name)] = root(name)

votes = {}
for name in parent:
    region = region_of(name)
    if region is not None:
        chain_votes = votes.setdefault(root(name), {})
        chain_votes[region] = chain_votes.get(region, 0) + 1

chain_region = {chain: max(count, key=count.get) for chain, count in votes.items()}


def requested_region(name):
    if name in parent:
        return chain_region.get(root(name))
    return region_of(name)


def disjoint(first, second):
    ax0, ay0, ax1, ay1 = REGIONS[first][:4]
    bx0, by0, bx1, by1 = REGIONS[second][:4]
    return ax1 < bx0 or bx1 < ax0 or ay1 < by0 or by1 < ay0


# ============================================================================
# LUT and flip-flop pairs
# ============================================================================

# The packer joins a LUT and the flip-flop on its F output into one logic
# cell, and a LUT of one unit may drive a flip-flop of another directly.
# Where the two ask for regions that do not overlap, the pair has no
# legal site and the static legaliser never returns, so the LUT is left free
# (the flip-flop if the LUT is part of a carry chain).
pairs = []
for name, cell in ctx.cells:
    if cell.type != "TRELLIS_FF":
        continue
    for port in cell.ports:
        net = port.second.net
        if port.first != "DI" or net is None or net.driver.cell is None:
            continue
        if net.driver.cell.type == "TRELLIS_COMB" and net.driver.port == "F":
            pairs.append((net.driver.cell.name, name))

split_pairs = []
for lut, flop in pairs:
    lut_region, flop_region = requested_region(lut), requested_region(flop)
    if lut_region and flop_region and disjoint(lut_region, flop_region):
        split_pairs.append((lut, flop))

released = {flop if lut in parent else lut for lut, flop in split_pairs}


# ============================================================================
# Flip-flops alone in their control set
# ============================================================================

# A flip-flop whose clock and LSR no other flip-flop of its region shares
# needs a logic tile to itself, and the static legaliser churns on such
# cells once the region's tiles near them hold other sets (a pass of
# commit 0164a44 never left legalisation for five ring read enables of
# lane 10), so they are left free.
def tile_key_of(cell):
    net_names = {}
    for port in cell.ports:
        net = port.second.net
        net_names[port.first] = net.name if net is not None else ""
    params = {key: (cell.params[key] if key in cell.params else "") for key in
              ("CLKMUX", "LSRMUX", "SRMODE", "CEMUX", "GSR")}
    tile_key = (net_names.get("CLK", ""), net_names.get("LSR", ""), params["CLKMUX"], params["LSRMUX"],
                params["SRMODE"])
    slice_key = (net_names.get("CE", ""), params["CEMUX"], params["GSR"])
    return tile_key, slice_key


members = {}
for name, cell in ctx.cells:
    if cell.type != "TRELLIS_FF" or cell.bel is not None or name in released:
        continue
    region = requested_region(name)
    if region is not None:
        members.setdefault((region, tile_key_of(cell)[0]), []).append(name)

lonely = {names[0] for names in members.values() if len(names) == 1}
released |= lonely

# ============================================================================
# Regions and constraints
# ============================================================================

for region, (x0, y0, x1, y1, _, _) in REGIONS.items():
    ctx.createRectangularRegion(region, x0, y0, x1, y1)

demand = {region: {} for region in REGIONS}
hard_cells = {}

constrained = {}

for name, cell in ctx.cells:
    if cell.bel is not None:
        continue
    region = requested_region(name)
    if region is None or name in released:
        continue
    if cell.type in HARD_BLOCKS:
        hard_cells.setdefault((region, cell.type), []).append(name)
        continue
    ctx.constrainCellToRegion(name, region)
    constrained[name] = region
    demand[region][cell.type] = demand[region].get(cell.type, 0) + 1

# ============================================================================
# Hard-block sites
# ============================================================================

# The blocks are bound before the analytic placer runs, which treats them as
# fixed and draws each region's logic towards them. The annealing refinement
# may still swap them within the region, because the binding is weak.
taken = set()
for region, (x0, y0, x1, y1, dsp_row, ebr_row) in REGIONS.items():
    for cell_type, row in (("MULT18X18D", dsp_row), ("DP16KD", ebr_row)):
        names = sorted(hard_cells.get((region, cell_type), []))
        centre = (x0 + x1) / 2
        free = sorted((abs(x - centre), x, bel) for x, bel in sites[cell_type].get(row, []) if bel not in taken)
        if len(free) < len(names):
            raise RuntimeError(f"{region}: {len(names)} {cell_type} cells, {len(free)} free sites in row {row}")
        chosen = sorted(free[:len(names)], key=lambda site: site[1])
        for name, (_, x, bel) in zip(names, chosen):
            ctx.bindBel(bel, ctx.cells[name], STRENGTH_WEAK)
            taken.add(bel)
            if inside(region, x, row):
                ctx.constrainCellToRegion(name, region)
            demand[region][cell_type] = demand[region].get(cell_type, 0) + 1

# ============================================================================
# Control sets
# ============================================================================

# The flip-flops of a logic tile share one clock and one LSR net, and the two
# of a slice share one CE, so every control set of a region takes slices and
# tiles of its own.
control_sets = {region: {} for region in REGIONS}

for name, cell in ctx.cells:
    region = constrained.get(name)
    if region is None or cell.type != "TRELLIS_FF":
        continue
    tile_key, slice_key = tile_key_of(cell)
    slices = control_sets[region].setdefault(tile_key, {})
    slices[slice_key] = slices.get(slice_key, 0) + 1


def control_set_tiles(region):
    return sum(math.ceil(sum(math.ceil(count / 2) for count in slices.values()) / 4)
               for slices in control_sets[region].values())


# ============================================================================
# Report
# ============================================================================

print(f"{'region':8s} {'LUT':>6s} {'FF':>6s} {'RAMW':>5s} {'EBR':>4s} {'MULT':>5s} {'use':>5s} "
      f"{'sets':>4s} {'tiles':>9s} {'fill':>5s}")
for region in REGIONS:
    count = demand[region]
    luts = count.get("TRELLIS_COMB", 0) + 2 * count.get("TRELLIS_RAMW", 0)
    flops = count.get("TRELLIS_FF", 0)
    use = max(luts / capacity[region]["TRELLIS_COMB"], flops / capacity[region]["TRELLIS_FF"])
    tiles = capacity[region]["TRELLIS_FF"] // 8
    needed = control_set_tiles(region)
    print(f"{region:8s} {luts:6d} {flops:6d} {count.get('TRELLIS_RAMW', 0):5d} "
          f"{count.get('DP16KD', 0):4d} {count.get('MULT18X18D', 0):5d} {use:5.0%} "
          f"{len(control_sets[region]):4d} {needed:4d}/{tiles:<4d} {needed / tiles:5.0%}")
print(f"LUT and flip-flop pairs in regions apart: {len(split_pairs)}, flip-flops alone in their control set: "
      f"{len(lonely)}, cells left free: {len(released)}")

# ============================================================================
# Checks
# ============================================================================

# A region whose flip-flops need more than CONTROL_SET_LIMIT of its logic
# tiles by control set fails before placement. The upgrade lanes need 64%,
# and a narrowed lane legalised at 77% but not at 82%.
CONTROL_SET_LIMIT = 0.75

problems = []
still_split = [(lut, flop) for lut, flop in split_pairs if lut in constrained and flop in constrained]
for lut, flop in still_split[:3]:
    problems.append(f"LUT {lut} ({constrained[lut]}) drives flip-flop {flop} ({constrained[flop]}), "
                    f"one logic cell in two regions apart")
if len(still_split) > 3:
    problems.append(f"{len(still_split) - 3} more such pairs")
for region in REGIONS:
    count = demand[region]
    luts = count.get("TRELLIS_COMB", 0) + 2 * count.get("TRELLIS_RAMW", 0)
    flops = count.get("TRELLIS_FF", 0)
    tiles = capacity[region]["TRELLIS_FF"] // 8
    needed = control_set_tiles(region)
    if luts > capacity[region]["TRELLIS_COMB"]:
        problems.append(f"{region} LUT {luts} > {capacity[region]['TRELLIS_COMB']} sites")
    if flops > capacity[region]["TRELLIS_FF"]:
        problems.append(f"{region} FF {flops} > {capacity[region]['TRELLIS_FF']} sites")
    if count.get("TRELLIS_RAMW", 0) > tiles:
        problems.append(f"{region} RAMW {count['TRELLIS_RAMW']} > {tiles} tiles")
    if needed > CONTROL_SET_LIMIT * tiles:
        problems.append(f"{region} flip-flop control sets need {needed} of {tiles} tiles "
                        f"({needed / tiles:.0%}), more than {CONTROL_SET_LIMIT:.0%}")
if problems:
    raise RuntimeError("floorplan.py: " + "; ".join(problems))

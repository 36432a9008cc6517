# ============================================================================
# floorplan_bf.py   Beamformer regions for its out-of-context run
# ============================================================================
# Run by nextpnr-ecp5 --pre-place on the beamformer alone.
#
# The lanes take three tiers of four, one tier per MULT18X18D row, with the
# EBR row below it, and lane k sits in tier k / 4 and column k mod 4, so
# that each tier is one group of the adder tree's second level. The map
# store is held below the lowest tier, and the EBRs of each map bank, with
# the registers that drive them, beside EBR sites of the bottom EBR row. The
# broadcast copy for lane k is held in a box halfway between the middle of
# the die and the lane's region, so that neither of its two register hops
# spans the whole distance. The schedule, the broadcast registers of each
# tier, the adder tree, the beam limit and the square multipliers stay
# free. The limit logic carries the names
# of the map store's square multipliers, which sit in a DSP row 16 rows
# above the store, so the store's name pattern leaves it out.
#
# A lane holds nine MULT18X18D, and two DSP rows have 104 sites for the 108
# of twelve lanes, so every lane region must reach into a DSP row of its own
# tier. The static placer's legaliser reports a cell whose region has no
# free site of its type only when its own iteration limit runs out, after
# about half an hour here, so every region is checked against its cells
# below before placement starts.
#
# Yosys names some shared cells after one of their users, so a bank region
# takes only the EBRs and the registers that drive them, and carry chains
# outside the lanes stay free.

import re

# ============================================================================
# Die rows and regions
# ============================================================================

# LFE5U-85F rows: MULT18X18D at y = 10, 34, 58 and DP16KD at y = 22, 46, 70,
# 82, each row 52 sites wide. The columns give each lane 12 to 14 MULT18X18D
# and 12 to 14 DP16KD sites for its 9 and its 6 or 7.
TIER_ROWS    = [(2, 24), (25, 47), (48, 70)]
STRIPS       = [(2, 32), (33, 63), (64, 94), (95, 124)]

# Map store below the lowest tier. Each bank has 12 to 14 EBR sites for its
# ten EBRs, and both bands of a buffer share a read address, so they are
# neighbours.
STORE_REGION = (2, 74, 124, 93)
BANK_ROWS    = (78, 86)
BANK_COLUMNS = {(1, 0): (3, 34), (1, 1): (35, 62), (0, 0): (64, 93), (0, 1): (94, 122)}

# Broadcast copy boxes, 11 x 5 tiles around the midpoint
CENTRE       = (63, 48)
COPY_WIDTH   = 5
COPY_HEIGHT  = 2

CHECKED    = ("MULT18X18D", "DP16KD", "TRELLIS_COMB", "TRELLIS_FF")

LANE_CELL  = re.compile(r"^(?:.*\.)?g_lane\[(\d+)\]\.lane_unit\.")
COPY_CELL  = re.compile(r"^(?:.*\.)?g_lane\[(\d+)\]\.(?!lane_unit\.)")
BANK_CELL  = re.compile(r"^(?:.*\.)?g_buffer\[(\d)\]\.g_band\[(\d)\]\.bank\.")
STORE_CELL = re.compile(r"^(?:.*\.)?store\.(?!square_of_)")


def lane_region(lane):
    x0, x1 = STRIPS[lane % 4]
    y0, y1 = TIER_ROWS[lane // 4]
    return x0, y0, x1, y1


def copy_region(lane):
    x0, y0, x1, y1 = lane_region(lane)
    x = ((x0 + x1) // 2 + CENTRE[0]) // 2
    y = ((y0 + y1) // 2 + CENTRE[1]) // 2
    return x - COPY_WIDTH, y - COPY_HEIGHT, x + COPY_WIDTH, y + COPY_HEIGHT


def bank_of(name):
    match = BANK_CELL.match(name)
    return match.groups() if match else None


def drives_bank_ebr(cell, bank):
    if cell.type != "TRELLIS_FF":
        return False
    for port, info in cell.ports:
        if port != "Q" or info.net is None:
            continue
        for user in info.net.users:
            if user.cell is not None and user.cell.type == "DP16KD" and bank_of(user.cell.name) == bank:
                return True
    return False


# ============================================================================
# Constraints
# ============================================================================

regions = {}
for lane in range(12):
    regions[f"lane{lane}"] = lane_region(lane)
    regions[f"copy{lane}"] = copy_region(lane)
regions["store"] = STORE_REGION
for (buffer, band), (x0, x1) in BANK_COLUMNS.items():
    regions[f"bank{buffer}{band}"] = (x0, BANK_ROWS[0], x1, BANK_ROWS[1])
for region, rectangle in regions.items():
    ctx.createRectangularRegion(region, *rectangle)

region_of = {}
for name, cell in ctx.cells:
    lane_match = LANE_CELL.match(name)
    copy_match = COPY_CELL.match(name)
    bank = bank_of(name)
    if lane_match:
        region_of[name] = f"lane{lane_match.group(1)}"
    elif copy_match:
        region_of[name] = f"copy{copy_match.group(1)}"
    elif bank is not None and (cell.type == "DP16KD" or drives_bank_ebr(cell, bank)):
        region_of[name] = f"bank{bank[0]}{bank[1]}"
    elif "$CCU2_COMB" in name or cell.type == "MULT18X18D":
        continue
    elif STORE_CELL.match(name):
        region_of[name] = "store"

# ============================================================================
# Map store registers under other names
# ============================================================================

# Yosys names some map store registers after a beamformer net that they
# feed (a buffer state bit after free_pick), so the names leave them free,
# and one was placed 17 columns from the bank request that it drives. A
# free LUT or flip-flop whose constrained neighbours all lie in the map
# store joins the store. Only nets of at most 16 users count, and clock and
# reset pins do not.
STORE_REGIONS = {"store"} | {f"bank{buffer}{band}" for buffer, band in BANK_COLUMNS}
CONTROL_PINS  = {"CLK", "LSR", "WCK", "WRE"}


def neighbours(cell):
    for port, info in cell.ports:
        net = info.net
        if port in CONTROL_PINS or net is None:
            continue
        users = [net.driver.cell]
        for user in net.users:
            users.append(user.cell)
        if len(users) > 17:
            continue
        for other in users:
            if other is not None and other.name != cell.name:
                yield other.name


joined = 0
for sweep in range(2):
    known = dict(region_of)
    for name, cell in ctx.cells:
        if name in known or cell.type not in ("TRELLIS_COMB", "TRELLIS_FF") or "CCU2" in name:
            continue
        votes = {known[other] for other in neighbours(cell) if other in known}
        if votes and votes <= STORE_REGIONS:
            region_of[name] = "store"
            joined += 1
print(f"floorplan_bf.py: {joined} free cells joined the map store")

demand = {region: dict.fromkeys(CHECKED, 0) for region in regions}
for name, region in region_of.items():
    cell = ctx.cells[name]
    ctx.constrainCellToRegion(name, region)
    if cell.type in CHECKED:
        demand[region][cell.type] += 1

# ============================================================================
# Sites against demand
# ============================================================================

sites = {region: dict.fromkeys(CHECKED, 0) for region in regions}
for bel in ctx.getBels():
    bel_type = ctx.getBelType(bel)
    if bel_type not in CHECKED:
        continue
    location = ctx.getBelLocation(bel)
    for region, (x0, y0, x1, y1) in regions.items():
        if x0 <= location.x <= x1 and y0 <= location.y <= y1:
            sites[region][bel_type] += 1

print(f"{'region':8s}" + "".join(f" {cell_type:>14s}" for cell_type in CHECKED))
short = []
for region in regions:
    print(f"{region:8s}" + "".join(f" {demand[region][t]:6d} / {sites[region][t]:5d}" for t in CHECKED))
    short += [f"{region} {t} {demand[region][t]} > {sites[region][t]}"
              for t in CHECKED if demand[region][t] > sites[region][t]]
    if sum(demand[region].values()) == 0:
        short.append(f"{region} empty")
if short:
    raise RuntimeError("floorplan_bf.py: " + ", ".join(short))

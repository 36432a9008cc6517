# ============================================================================
# floorplan_bf.py   Beamformer regions for its out-of-context run
# ============================================================================
# Run by nextpnr-ecp5 --pre-place on the beamformer alone.
#
# Each lane (rings, generator and multipliers) is held in a strip of its own
# that spans one MULT18X18D row and one EBR row. The map store is held below
# the lanes, and the EBRs of each map bank, with the registers that drive
# them, beside EBR sites of the bottom EBR row. The broadcast copy for lane
# k is held in a box halfway between the middle of the die and the lane's
# strip, so that neither of its two register hops spans the whole distance.
# The schedule, the adder tree and the square multipliers stay free.
#
# Yosys names some shared cells after one of their users, so a bank region
# takes only the EBRs and the registers that drive them, and carry chains
# outside the lanes stay free.

import re

# ============================================================================
# Die rows and regions
# ============================================================================

# LFE5U-85F rows: MULT18X18D at y = 10, 34, 58 and DP16KD at y = 22, 46, 70,
# 82, each row 52 sites wide. Lanes 0 to 5 take the upper band left to
# right and lanes 6 to 11 the lower band right to left, so that the
# adder-tree pairs and the group of lanes 4 to 7 are neighbours.
UPPER_ROWS   = (21, 38)
LOWER_ROWS   = (54, 71)
STRIPS       = [(2, 21), (22, 42), (43, 63), (64, 84), (85, 104), (105, 124)]

# Map store below the lower band. Each bank has 12 to 14 EBR sites for its
# ten EBRs, and both bands of a buffer share a read address, so they are
# neighbours.
STORE_REGION = (2, 74, 124, 93)
BANK_ROWS    = (78, 86)
BANK_COLUMNS = {(1, 0): (3, 34), (1, 1): (35, 62), (0, 0): (64, 93), (0, 1): (94, 122)}

# Broadcast copy boxes, 11 x 5 tiles around the midpoint
CENTRE       = (63, 48)
COPY_WIDTH   = 5
COPY_HEIGHT  = 2

LANE_CELL  = re.compile(r"^(?:.*\.)?g_lane\[(\d+)\]\.lane_unit\.")
COPY_CELL  = re.compile(r"^(?:.*\.)?g_lane\[(\d+)\]\.(?!lane_unit\.)")
BANK_CELL  = re.compile(r"^(?:.*\.)?g_buffer\[(\d)\]\.g_band\[(\d)\]\.bank\.")
STORE_CELL = re.compile(r"^(?:.*\.)?store\.")


def lane_region(lane):
    if lane < 6:
        x0, x1 = STRIPS[lane]
        y0, y1 = UPPER_ROWS
    else:
        x0, x1 = STRIPS[11 - lane]
        y0, y1 = LOWER_ROWS
    return x0, y0, x1, y1


def copy_region(lane):
    x0, y0, x1, y1 = lane_region(lane)
    near_row = y1 if lane < 6 else y0
    x = ((x0 + x1) // 2 + CENTRE[0]) // 2
    y = (near_row + CENTRE[1]) // 2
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

for lane in range(12):
    ctx.createRectangularRegion(f"lane{lane}", *lane_region(lane))
    ctx.createRectangularRegion(f"copy{lane}", *copy_region(lane))
ctx.createRectangularRegion("store", *STORE_REGION)
for (buffer, band), (x0, x1) in BANK_COLUMNS.items():
    ctx.createRectangularRegion(f"bank{buffer}{band}", x0, BANK_ROWS[0], x1, BANK_ROWS[1])

lane_cells = [0] * 12
copy_cells = [0] * 12
bank_cells = 0
store_cells = 0
for name, cell in ctx.cells:
    lane_match = LANE_CELL.match(name)
    copy_match = COPY_CELL.match(name)
    bank = bank_of(name)
    if lane_match:
        lane = int(lane_match.group(1))
        ctx.constrainCellToRegion(name, f"lane{lane}")
        lane_cells[lane] += 1
    elif copy_match:
        lane = int(copy_match.group(1))
        ctx.constrainCellToRegion(name, f"copy{lane}")
        copy_cells[lane] += 1
    elif bank is not None and (cell.type == "DP16KD" or drives_bank_ebr(cell, bank)):
        ctx.constrainCellToRegion(name, f"bank{bank[0]}{bank[1]}")
        bank_cells += 1
    elif "$CCU2_COMB" in name or cell.type == "MULT18X18D":
        continue
    elif STORE_CELL.match(name):
        ctx.constrainCellToRegion(name, "store")
        store_cells += 1

if min(lane_cells) == 0 or min(copy_cells) == 0 or bank_cells == 0 or store_cells == 0:
    raise RuntimeError(f"floorplan_bf.py: regions left empty, lanes {lane_cells}, copies {copy_cells}, "
                       f"banks {bank_cells}, store {store_cells}")
print(f"floorplan_bf.py: lane cells {lane_cells}, copy cells {copy_cells}, "
      f"map bank cells {bank_cells}, store cells {store_cells}")

# ============================================================================
# hold_eco.py   Hold buffers made from spare LUTs, earlier placement kept
# ============================================================================
# Run by nextpnr-ecp5 --pre-place in an engineering change pass of
# flow/pnr.sh (Design Specification, Section 15.5). Every pass packs the same
# netlist with its spare LUTs (flow/spares.py), so every packed cell has the
# name and the make-up it had in the previous pass. This script
#
#   1. binds every cell to its bel of the previous pass, read from
#      ACAM_ECO_BELS (the bels.csv that flow/post_route.py writes);
#   2. turns one spare into a buffer for each link in ACAM_ECO_LINKS, the
#      first links of the paths that missed hold in the earlier passes
#      (scripts/check_hold.py --eco), in the order listed: the spare's
#      input A takes the driver's net and its output takes every input of
#      the listed cell on that net;
#   3. moves each spare in use to the free LUT site nearest the cell it
#      feeds.
#
# Nothing is left to the placer. An input that a slice shares between its
# registers or its RAM (CE, LSR, CLK, WRE, WCK) takes one buffer for every
# such input on the net, so cells that shared a control net still share one.

import csv
import os

SHARED_PORTS = {"CE", "LSR", "CLK", "WRE", "WCK"}
SLICES = "ABCD"
REACH = 6    # tiles searched around a sink for a free LUT site


def loads_of(net):
    """Loads of a net; the store that holds them keeps empty slots of removed loads."""
    users = net.users
    loads = []
    for index in range(len(users)):
        try:
            loads.append(users[index])
        except RuntimeError:
            continue
    return loads


def port_net(cell, port_name):
    for port, info in cell.ports:
        if port == port_name:
            return info.net
    raise RuntimeError(f"hold_eco: {cell.name} has no port {port_name}")


def tile_of(bel):
    x, y = bel.split("/")[:2]
    return int(x[1:]), int(y[1:])


# ============================================================================
# Inputs
# ============================================================================

with open(os.environ["ACAM_ECO_BELS"], newline="") as handle:
    reader = csv.reader(handle)
    if next(reader, None) != ["cell", "type", "bel"]:
        raise RuntimeError("hold_eco: unexpected bels.csv header")
    placed = {name: (cell_type, bel) for name, cell_type, bel in reader}

links = []
with open(os.environ["ACAM_ECO_LINKS"]) as handle:
    for number, line in enumerate(handle, 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 4:
            raise RuntimeError(f"hold_eco: links line {number}: expected four tab-separated fields")
        links.append(fields)
if not links:
    raise RuntimeError("hold_eco: no link listed")

# ============================================================================
# Earlier placement
# ============================================================================

# Registers go last, after the LUTs whose outputs they take through the
# slice's own data input.
spares = []
kept = 0
for registers in (False, True):
    for name, cell in ctx.cells:
        if (cell.type == "TRELLIS_FF") != registers or cell.bel is not None:
            continue
        if name not in placed:
            raise RuntimeError(f"hold_eco: {name} ({cell.type}) was not placed in the previous pass")
        cell_type, bel = placed[name]
        if cell_type != cell.type or not ctx.checkBelAvail(bel):
            raise RuntimeError(f"hold_eco: {name} cannot go back to {bel}")
        ctx.bindBel(bel, cell, STRENGTH_USER)
        kept += 1
        if name.startswith("hold_spare$"):
            spares.append(name)
spares.sort(key=lambda name: int(name.split("$")[1]))

# ============================================================================
# Buffers
# ============================================================================

done = set()
moved = set()
used = []
short = 0
for driver, driver_port, sink, sink_port in links:
    net = port_net(ctx.cells[driver], driver_port)
    if net is None:
        raise RuntimeError(f"hold_eco: {driver}.{driver_port} drives no net")
    if sink not in placed:
        raise RuntimeError(f"hold_eco: listed cell {sink} is not in the design")
    loads = [(load.cell.name, load.cell.type, load.port) for load in loads_of(net)]
    direct = [(cell, kind, port) for cell, kind, port in loads if cell == sink]
    if not direct:
        if (net.name, sink) in moved:
            continue
        raise RuntimeError(f"hold_eco: {sink} is not on the net of {driver}.{driver_port}")

    # The placer may have swapped a LUT's inputs after the previous pass
    # named them, so every input of the cell on the net is taken
    groups = []
    data = []
    for cell, kind, port in direct:
        if port in SHARED_PORTS:
            groups.append(((net.name, kind, port), [(c, p) for c, k, p in loads if k == kind and p == port]))
        else:
            data.append((cell, port))
    if data:
        groups.append(((net.name, sink), data))

    for key, inputs in groups:
        if key in done:
            continue
        done.add(key)
        if len(used) == len(spares):
            short += 1
            continue
        spare = spares[len(used)]
        output = port_net(ctx.cells[spare], "F")
        if output is None or port_net(ctx.cells[spare], "A") is not None:
            raise RuntimeError(f"hold_eco: spare {spare} is not open")
        ctx.connectPort(net.name, spare, "A")
        for cell_name, port in inputs:
            ctx.disconnectPort(cell_name, port)
            ctx.connectPort(output.name, cell_name, port)
            moved.add((net.name, cell_name))
        used.append((spare, inputs[0][0]))

# ============================================================================
# Spares beside their loads
# ============================================================================

def free_site_near(x0, y0):
    for reach in range(REACH + 1):
        for x in range(x0 - reach, x0 + reach + 1):
            for y in range(y0 - reach, y0 + reach + 1):
                if max(abs(x - x0), abs(y - y0)) != reach:
                    continue
                for slice_letter in SLICES:
                    for lut in "01":
                        bel = f"X{x}/Y{y}/SLICE{slice_letter}.K{lut}"
                        try:
                            if ctx.checkBelAvail(bel):
                                yield bel
                        except Exception:
                            continue


near = 0
for spare, load in used:
    cell = ctx.cells[spare]
    ctx.unbindBel(cell.bel)
    x0, y0 = tile_of(placed[load][1])
    for bel in free_site_near(x0, y0):
        ctx.bindBel(bel, cell, STRENGTH_USER)
        if ctx.isBelLocationValid(bel, False):
            near += 1
            break
        ctx.unbindBel(bel)
    else:
        raise RuntimeError(f"hold_eco: no free LUT site within {REACH} tiles of {load} for {spare}")

print(f"hold_eco: {kept} cells kept at their earlier bels; {len(used)} of {len(spares)} spare LUTs "
      f"made hold buffers on {len(links)} listed links and moved beside their loads")
if short:
    print(f"hold_eco: WARNING: {short} buffers listed beyond the last spare were not made")

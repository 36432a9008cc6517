# ============================================================================
# post_route.py   Placement, crossing and hold data from the routed design
# ============================================================================
# Run by nextpnr-ecp5 --post-route; ACAM_REPORT_DIR names the output folder.

import csv
import json
import os
import re
import time

report_dir = os.environ["ACAM_REPORT_DIR"]
SYNC_NAME = re.compile(r"(gray_sync|sync_reg|cdc_data)")
DATA_PORTS = ("DI", "M", "D")

# ============================================================================
# Placement
# ============================================================================

with open(os.path.join(report_dir, "placement.csv"), "w") as handle:
    handle.write("cell,type,x,y\n")
    for name, cell in ctx.cells:
        if cell.bel is None:
            continue
        location = ctx.getBelLocation(cell.bel)
        handle.write(f"{name},{cell.type},{location.x},{location.y}\n")

# ============================================================================
# Bels
# ============================================================================

# Every placed cell and its bel, from which a later pass keeps this
# placement (flow/hold_eco.py)
with open(os.path.join(report_dir, "bels.csv.part"), "w", newline="") as handle:
    writer = csv.writer(handle)
    writer.writerow(["cell", "type", "bel"])
    for name, cell in ctx.cells:
        if cell.bel is not None:
            writer.writerow([name, cell.type, cell.bel])
os.replace(os.path.join(report_dir, "bels.csv.part"), os.path.join(report_dir, "bels.csv"))

# ============================================================================
# I/O and PLL sites
# ============================================================================

# Bel names, so scripts/check_io.py can match each I/O cell to the letter
# of its pad's ball and not only to the tile. A fault here is written to
# io_sites_error.txt, which the check reports, and the later dumps still run.
SITE_TYPES = ("TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "EHXPLLL", "DCCA")
sites_path = os.path.join(report_dir, "io_sites.csv")
sites_error = os.path.join(report_dir, "io_sites_error.txt")
try:
    for stale in (sites_path, sites_path + ".part", sites_error):
        if os.path.exists(stale):
            os.remove(stale)
    with open(sites_path + ".part", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["cell", "type", "bel"])
        for name, cell in ctx.cells:
            if cell.type in SITE_TYPES and cell.bel is not None:
                writer.writerow([name, cell.type, cell.bel])
    os.replace(sites_path + ".part", sites_path)
except Exception as error:
    with open(sites_error, "w") as handle:
        handle.write(f"{type(error).__name__}: {error}\n")
    print(f"post_route: I/O sites not written: {error}")

# ============================================================================
# Synchroniser inputs
# ============================================================================

def clock_of(cell):
    for port in ("CLK", "CLKW", "CLKR"):
        if port in cell.ports and cell.ports[port].net is not None:
            return cell.ports[port].net.name
    return ""

with open(os.path.join(report_dir, "crossings.csv"), "w") as handle:
    handle.write("sink,sink_clock,driver,driver_type,driver_clock,route_ns\n")
    for name, net in ctx.nets:
        driver = net.driver.cell
        if driver is None:
            continue
        for user in net.users:
            sink = user.cell
            if sink is None or sink.type != "TRELLIS_FF" or user.port not in DATA_PORTS:
                continue
            if not SYNC_NAME.search(sink.name):
                continue
            delay = ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))
            handle.write(f"{sink.name},{clock_of(sink)},{driver.name},{driver.type},"
                         f"{clock_of(driver)},{delay:.3f}\n")

# ============================================================================
# Hold data
# ============================================================================

# Every routed arc is written with nextpnr's own delay (the slow pip figures,
# and zero on a promoted global net) and with the sum of the fast pip figures
# along the routed tree, which scripts/check_hold.py uses for minimum delay.
# The files are written under a temporary name and renamed at the end, so a
# failure here leaves no hold file behind and the check fails on it.

HOLD_PARAMS = ("MODE", "CLKMUX", "WCKMUX", "CLKAMUX", "CLKBMUX", "REGMODE_A", "REGMODE_B",
               "DATA_WIDTH_A", "DATA_WIDTH_B", "REG_INPUTA_CLK", "REG_INPUTB_CLK",
               "REG_PIPELINE_CLK", "REG_OUTPUT_CLK")
PIP_NAME = re.compile(r"^X(\d+)/Y(\d+)/(-?\d+)_(-?\d+)_(.+)->")


def param_text(cell):
    return " ".join(f"{key}={cell.params[key]}" for key in HOLD_PARAMS if key in cell.params)


def pin_wire(cell, port):
    try:
        return ctx.getBelPinWire(cell.bel, port)
    except (KeyError, IndexError, RuntimeError):
        return None


def source_wire(pip):
    # Parsed from the pip name, because getPipSrcWire costs 0.1 ms a call
    match = PIP_NAME.match(pip)
    if match is None:
        return ctx.getPipSrcWire(pip)
    x = int(match.group(1)) + int(match.group(3))
    y = int(match.group(2)) + int(match.group(4))
    return f"X{x}/Y{y}/{match.group(5)}"


def tree_delays(net, source):
    # Fast and slow pip figures summed from the source wire along the tree
    uphill = {}
    for wire, entry in net.wires:
        uphill[wire] = entry.pip
    reached = {source: (0, 0)}

    def walk(wire):
        chain = []
        while wire not in reached:
            pip = uphill.get(wire)
            if pip is None:
                return None
            chain.append((wire, pip))
            wire = source_wire(pip)
        fast, slow = reached[wire]
        for wire, pip in reversed(chain):
            delay = ctx.getPipDelay(pip)
            fast += min(delay.minDelay(), delay.maxDelay())
            slow += delay.maxDelay()
            reached[wire] = (fast, slow)
        return fast, slow

    return walk


def dump_hold(cells_path, arcs_path):
    hold_start = time.time()
    with open(cells_path + ".part", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["cell", "type", "x", "y", "params"])
        for name, cell in ctx.cells:
            if cell.bel is None:
                writer.writerow([name, cell.type, "", "", param_text(cell)])
                continue
            location = ctx.getBelLocation(cell.bel)
            writer.writerow([name, cell.type, location.x, location.y, param_text(cell)])

    arc_count = 0
    walk_misses = 0
    with open(arcs_path + ".part", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["net", "driver", "driver_port", "sink", "sink_port", "route_ns", "fast_ns"])
        for name, net in ctx.nets:
            driver = net.driver.cell
            if driver is None:
                # Top-level port of an out-of-context run, no routing
                for user in net.users:
                    if user.cell is not None:
                        writer.writerow([name, "", "", user.cell.name, user.port, "0.0000", "0.0000"])
                        arc_count += 1
                continue
            if driver.bel is None:
                continue
            walk = None
            source = pin_wire(driver, net.driver.port)
            if source is not None and not name.startswith("$glbnet$"):
                walk = tree_delays(net, source)
            for user in net.users:
                sink = user.cell
                if sink is None or sink.bel is None:
                    continue
                route = ctx.getNetinfoRouteDelay(net, user)
                sums = None
                if walk is not None:
                    sink_wire = pin_wire(sink, user.port)
                    if sink_wire is not None:
                        sums = walk(sink_wire)

                # The slow sum must equal nextpnr's own figure, or the walk
                # took a wrong turn and its fast figure is not written
                fast_text = ""
                if sums is not None and sums[1] == route:
                    fast_text = f"{ctx.getDelayNS(sums[0]):.4f}"
                elif not name.startswith("$glbnet$"):
                    walk_misses += 1
                writer.writerow([name, driver.name, net.driver.port, sink.name, user.port,
                                 f"{ctx.getDelayNS(route):.4f}", fast_text])
                arc_count += 1
        writer.writerow(["#end", arc_count, walk_misses, f"{time.time() - hold_start:.1f}", "", "", ""])

    os.replace(cells_path + ".part", cells_path)
    os.replace(arcs_path + ".part", arcs_path)
    print(f"post_route: {arc_count} arcs for the hold check, {walk_misses} without a pip walk, "
          f"{time.time() - hold_start:.1f} s")


# ============================================================================
# Clock paths
# ============================================================================

# Every clock pin on a promoted global net is written with its path from the
# DCC, one pip per level (Design Specification, Section 15.2). The pips into
# a tile are walked up the routed net. Three joins of the tree have no pip
# in the chip database (tile branch to row tap, tap to spine, spine to
# quadrant wire), so each is taken from the Trellis global table, from which
# the chip database is built, and the pip found there must be routed on the
# same net. A pin whose path cannot be read is written with the reason and
# an empty path.

GLOBALS = os.environ.get("ACAM_TRELLIS_GLOBALS",
                         "/usr/local/share/trellis/database/ECP5/LFE5U-85F/globals.json")
TILE_BRANCH = re.compile(r"^X(\d+)/Y(\d+)/G_HPBX(\d\d)00$")


def read_globals():
    with open(GLOBALS) as handle:
        table = json.load(handle)
    taps = []
    for name, tap in table["taps"].items():
        column = int(name[1:])
        taps.append((tap["lx0"], tap["lx1"], column, "L"))
        taps.append((tap["rx0"], tap["rx1"], column, "R"))
    return table["quadrants"], taps, table["spines"]


def tree_upper(net_wires, branch, tables):
    """DCC, quadrant, spine and tap pips above a tile's branch wire."""
    quadrants, taps, spines = tables
    match = TILE_BRANCH.match(branch)
    if match is None:
        raise LookupError(f"path ends at {branch}, not at a tile branch")
    x, y, index = int(match.group(1)), int(match.group(2)), match.group(3)
    sides = [(column, side) for low, high, column, side in taps if low <= x <= high]
    if len(sides) != 1:
        raise LookupError(f"{len(sides)} row taps serve column {x}")
    column, side = sides[0]
    quadrant = [name for name, area in quadrants.items()
                if area["x0"] <= column <= area["x1"] and area["y0"] <= y <= area["y1"]]
    if len(quadrant) != 1 or quadrant[0] + str(column) not in spines:
        raise LookupError(f"no spine for the tap at ({column},{y})")
    spine = spines[quadrant[0] + str(column)]

    def routed(wire):
        pip = net_wires.get(wire)
        if pip is None:
            raise LookupError(f"{wire} is not routed on the net")
        return pip

    tap_pip = routed(f"X{column}/Y{y}/{side}_HPBX{index}00")
    spine_pip = routed(f"X{spine['x']}/Y{spine['y']}/G_VPTX{index}00")
    quadrant_pip = routed(f"X0/Y0/G_{quadrant[0]}PCLK{int(index)}")
    dcc_pip = routed(source_wire(quadrant_pip))
    if net_wires.get(source_wire(dcc_pip), "") is not None:
        raise LookupError(f"{source_wire(dcc_pip)} is not the source of the net")
    return [dcc_pip, quadrant_pip, spine_pip, tap_pip]


def dump_clocks(clocks_path):
    tables = read_globals()
    pins = 0
    faults = 0
    with open(clocks_path + ".part", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["cell", "port", "net", "path", "fault"])
        for name, net in ctx.nets:
            if not name.startswith("$glbnet$"):
                continue
            net_wires = {}
            for wire, entry in net.wires:
                net_wires[wire] = entry.pip
            upper = {}
            for user in net.users:
                sink = user.cell
                if sink is None or sink.bel is None:
                    continue
                path = []
                fault = ""
                try:
                    wire = pin_wire(sink, user.port)
                    if wire not in net_wires:
                        raise LookupError(f"pin wire {wire} is not routed on the net")
                    while net_wires[wire] is not None:
                        path.append(net_wires[wire])
                        wire = source_wire(path[-1])
                        if wire not in net_wires:
                            raise LookupError(f"{wire} is not routed on the net")
                    if wire not in upper:
                        upper[wire] = tree_upper(net_wires, wire, tables)
                    path = upper[wire] + path[::-1]
                except LookupError as error:
                    path = []
                    fault = str(error)
                    faults += 1
                writer.writerow([sink.name, user.port, name, " ".join(path), fault])
                pins += 1
        writer.writerow(["#end", pins, faults, "", ""])
    os.replace(clocks_path + ".part", clocks_path)
    print(f"post_route: {pins} clock pins on global nets, {faults} without a readable path")


# A fault in the hold dump must not cost the routed result, so it is written
# to hold_error.txt, where scripts/check_hold.py reports it and fails.
hold_files = [os.path.join(report_dir, name)
              for name in ("hold_cells.csv", "hold_arcs.csv", "hold_error.txt", "hold_clocks.csv")]
try:
    for path in hold_files:
        for stale in (path, path + ".part"):
            if os.path.exists(stale):
                os.remove(stale)
    dump_hold(hold_files[0], hold_files[1])
    dump_clocks(hold_files[3])
except Exception as error:
    with open(hold_files[2], "w") as handle:
        handle.write(f"{type(error).__name__}: {error}\n")
    print(f"post_route: hold data not written: {error}")

# ============================================================================
# post_route.py   Placement, crossing and hold data from the routed design
# ============================================================================
# Run by nextpnr-ecp5 --post-route; ACAM_REPORT_DIR names the output folder.

import csv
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


# A fault in the hold dump must not cost the routed result, so it is written
# to hold_error.txt, where scripts/check_hold.py reports it and fails.
hold_files = [os.path.join(report_dir, name) for name in ("hold_cells.csv", "hold_arcs.csv", "hold_error.txt")]
try:
    for path in hold_files:
        for stale in (path, path + ".part"):
            if os.path.exists(stale):
                os.remove(stale)
    dump_hold(hold_files[0], hold_files[1])
except Exception as error:
    with open(hold_files[2], "w") as handle:
        handle.write(f"{type(error).__name__}: {error}\n")
    print(f"post_route: hold data not written: {error}")

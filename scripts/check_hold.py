#!/usr/bin/env python3
# ============================================================================
# check_hold.py   Minimum-delay check of every clock domain
# ============================================================================

import argparse
import collections
import csv
import heapq
import json
import math
import pathlib
import re
import sys

DEFAULT_TIMING_DB = "/usr/local/share/trellis/database/ECP5/timing/speed_8/cells.json"

# Primary clock skew across the device, assumed from the speed grade 8 class
# of the ECP5 family data sheet. A register pair takes the share of it that
# belongs to the levels of the clock tree below the point where their two
# clock paths part (Design Specification, Section 15.1).
ASSUMED_SKEW_NS = 0.42
TREE_LEVELS = ("slice clock select", "tile", "row branch", "row tap", "spine", "quadrant wire", "centre")
WHOLE = "whole figure"

CONSTANT_NETS = re.compile(r"^\$PACKER_(GND|VCC)")
IO_REGISTERS = ("IOLOGIC", "SIOLOGIC")
CLOCK_BUFFERS = {
    "DCCA":            (("CLKI",), "CLKO"),
    "DCSC":            (("CLK0", "CLK1"), "DCSOUT"),
    "TRELLIS_ECLKBUF": (("A",), "Z"),
    "ECLKSYNCB":       (("ECLKI",), "ECLKO"),
}
PASSIVE_TYPES = {"TRELLIS_IO", "EHXPLLL", "ALU54B", "GSR", "DTR", "USRMCLK", "SEDGA", "JTAGG",
                 "OSCG", "CLKDIVF", "DQSBUFM", "DDRDLL", "ECLKBRIDGECS", "EXTREFB", "DCUA",
                 "PCSCLKDIV"}


class CheckError(Exception):
    pass


# ============================================================================
# Cell timing from the Trellis database
# ============================================================================

# Delays are taken at the fast corner and holds at the slow corner, from the
# same database and with the same pin mapping that nextpnr-ecp5 builds its
# chip database from.

class CellTiming:
    def __init__(self, path):
        try:
            data = json.loads(pathlib.Path(path).read_text())
        except (OSError, ValueError) as error:
            raise CheckError(f"timing database {path}: {error}")
        self.paths = {}
        self.holds = {}
        for variant, entries in data.items():
            for entry in entries:
                # Rise and fall are merged by the smaller, as nextpnr-ecp5 does at both corners
                if entry["type"] == "IOPath":
                    source = entry["from_pin"][1] if isinstance(entry["from_pin"], list) else entry["from_pin"]
                    fastest = min(entry["rising"][0], entry["falling"][0])
                    slowest = min(entry["rising"][2], entry["falling"][2])
                    self.paths[(variant, source, entry["to_pin"])] = (fastest / 1000, slowest / 1000)
                elif entry["type"] == "SetupHold" and not isinstance(entry["pin"], list):
                    key = (variant, entry["clock"][1], entry["pin"])
                    self.holds[key] = max(self.holds.get(key, -math.inf), entry["hold"][2] / 1000)

    def path(self, variant, source, target, corner=0):
        key = (variant, source, target)
        if key not in self.paths:
            raise CheckError(f"timing database has no {source} -> {target} arc for {variant}")
        return self.paths[key][corner]

    def hold(self, variant, clock, pin):
        key = (variant, clock, pin)
        if key not in self.holds:
            raise CheckError(f"timing database has no {pin} hold against {clock} for {variant}")
        return self.holds[key]

    def build_tables(self):
        slice_logic, carry = "SLOGICB", "SCCU2C"

        # Flip-flop
        self.ff_clock_to_q = min(self.path(slice_logic, "CLK", "Q0"), self.path(slice_logic, "CLK", "Q1"))
        self.ff_hold = {
            "DI":  max(self.hold(slice_logic, "CLK", "DI0"), self.hold(slice_logic, "CLK", "DI1")),
            "M":   max(self.hold(slice_logic, "CLK", "M0"), self.hold(slice_logic, "CLK", "M1")),
            "CE":  self.hold(slice_logic, "CLK", "CE"),
            "LSR": self.hold(slice_logic, "CLK", "LSR"),
        }

        # LUT and mux, split the way nextpnr-ecp5 splits the slice
        logic = {}
        for pin in "ABCD":
            logic[(pin, "F")] = self.path(slice_logic, pin + "0", "F0")
            logic[(pin, "OFX")] = self.path(slice_logic, pin + "0", "OFX0")
        logic[("M", "OFX")] = self.path(slice_logic, "M0", "OFX0")
        logic[("F1", "OFX")] = max(0.0, self.path(slice_logic, "A1", "OFX0") - self.path(slice_logic, "A1", "F1"))
        logic[("FXA", "OFX")] = self.path(slice_logic, "FXA", "OFX1")
        logic[("FXB", "OFX")] = self.path(slice_logic, "FXB", "OFX1")
        self.logic = logic

        # Carry, the smaller of the even and odd half of a slice
        arcs = {}
        for pin in "ABCD":
            arcs[(pin, "F")] = min(self.path(carry, pin + "0", "F0"), self.path(carry, pin + "1", "F1"))
            arcs[(pin, "FCO")] = min(self.path(carry, pin + "0", "FCO"), self.path(carry, pin + "1", "FCO"))
        odd_sum = self.path(carry, "FCI", "F1") - self.path(carry, "FCI", "FCO")
        arcs[("FCI", "F")] = max(0.0, min(self.path(carry, "FCI", "F0"), odd_sum))
        arcs[("FCI", "FCO")] = 0.0
        self.carry = arcs

        # Distributed RAM write port and read out
        ram = "SDPRAME"
        self.ram_hold = {
            "WD":   max(self.hold(ram, "WCK", "WD0"), self.hold(ram, "WCK", "WD1")),
            "WRE":  self.hold(ram, "WCK", "WRE"),
        }
        for index in range(4):
            self.ram_hold[f"WAD{index}"] = self.hold(ram, "WCK", f"WAD{index}")
        self.ram_clock_to_out = min(self.path(ram, "WCK", "F0"), self.path(ram, "WCK", "F1"))
        self.ram_write_wiring = {(source, target): delay[0] for (variant, source, target), delay in self.paths.items()
                                 if variant == "SRAMWB"}
        if len(self.ram_write_wiring) != 8:
            raise CheckError("timing database lacks the SRAMWB write wiring")

        # Multiplier, unregistered and registered
        unregistered = "MULT18X18D:REGS=NONE"
        self.multiply = {group: self.path(unregistered, group, "P") for group in ("A", "B", "SIGNEDA", "SIGNEDB")}
        registered = ("MULT18X18D:REGS=ALL", "MULT18X18D:REGS=INPUT", "MULT18X18D:REGS=OUTPUT",
                      "MULT18X18D:REGS=PIPELINE")
        self.multiply_clock_to_out = min(self.path(variant, "CLK0", "P") for variant in registered)
        self.multiply_hold = {}
        for group in ("A", "B", "SIGNEDA", "SIGNEDB", "CE0", "RST0"):
            self.multiply_hold[group] = max(self.hold(variant, "CLK0", group) for variant in registered)

    def ram_block_variant(self, params):
        variant = (f"DP16KD:REGMODE_A={params.get('REGMODE_A', 'NOREG')},"
                   f"REGMODE_B={params.get('REGMODE_B', 'NOREG')}")
        if not any(key[0] == variant for key in self.holds):
            raise CheckError(f"timing database has no {variant}")
        return variant


# ============================================================================
# Routed design
# ============================================================================

def number(text):
    text = text.strip().strip('"')
    if text and set(text) <= {"0", "1"} and len(text) >= 8:
        return int(text, 2)
    return int(text)


def read_cells(path):
    cells = {}
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        if next(reader, None) != ["cell", "type", "x", "y", "params"]:
            raise CheckError(f"{path}: unexpected header")
        for row in reader:
            if len(row) != 5:
                raise CheckError(f"{path}: unparsed row {row}")
            name, cell_type, x, y, text = row
            params = {}
            for item in text.split():
                key, _, value = item.partition("=")
                params[key] = value
            location = (int(x), int(y)) if x and y else None
            cells[name] = (cell_type, params, location)
    if not cells:
        raise CheckError(f"{path}: no cells")
    return cells


def read_sites(path):
    """Site of each cell within its tile, the bel name without the tile."""
    sites = {}
    try:
        with open(path, newline="") as handle:
            reader = csv.reader(handle)
            if next(reader, None) != ["cell", "type", "bel"]:
                raise CheckError(f"{path}: unexpected header")
            for row in reader:
                if len(row) != 3 or row[2].count("/") != 2:
                    raise CheckError(f"{path}: unparsed row {row}")
                sites[row[0]] = row[2].split("/")[2]
    except OSError as error:
        raise CheckError(f"{path}: {error}")
    if not sites:
        raise CheckError(f"{path}: no cells")
    return sites


def read_arcs(path):
    arcs = []
    trailer = None
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        if next(reader, None) != ["net", "driver", "driver_port", "sink", "sink_port", "route_ns", "fast_ns"]:
            raise CheckError(f"{path}: unexpected header")
        for row in reader:
            if len(row) != 7 or trailer is not None:
                raise CheckError(f"{path}: unparsed row {row}")
            if row[0] == "#end":
                trailer = row
                continue
            try:
                route = float(row[5])
                fast = float(row[6]) if row[6] else None
            except ValueError:
                raise CheckError(f"{path}: unparsed row {row}")
            arcs.append((row[0], row[1], row[2], row[3], row[4], route, fast))
    if trailer is None:
        raise CheckError(f"{path}: no end line, the dump was cut short")
    if int(trailer[1]) != len(arcs):
        raise CheckError(f"{path}: {len(arcs)} arcs read, {trailer[1]} written")
    return arcs, float(trailer[3])


def read_clock_paths(path):
    """Routed clock path of every clock pin on a global net, by (cell, port)."""
    paths = {}
    trailer = None
    try:
        with open(path, newline="") as handle:
            reader = csv.reader(handle)
            if next(reader, None) != ["cell", "port", "net", "path", "fault"]:
                raise CheckError(f"{path}: unexpected header")
            for row in reader:
                if len(row) != 5 or trailer is not None:
                    raise CheckError(f"{path}: unparsed row {row}")
                if row[0] == "#end":
                    trailer = row
                    continue
                cell, port, net, pips, fault = row
                paths[(cell, port)] = (net, pips.split(), fault)
    except OSError as error:
        raise CheckError(f"{path}: {error}; was nextpnr run with flow/post_route.py?")
    if trailer is None:
        raise CheckError(f"{path}: no end line, the dump was cut short")
    if int(trailer[1]) != len(paths):
        raise CheckError(f"{path}: {len(paths)} clock pins read, {trailer[1]} written")
    return paths


# ============================================================================
# Timing graph
# ============================================================================

class Design:
    def __init__(self, cells, arcs, timing):
        self.cells = cells
        self.timing = timing
        self.fanout = collections.defaultdict(list)
        self.driver_of = {}
        self.route = {}
        self.connected = collections.defaultdict(set)
        self.fast_missing = 0
        for net, driver, driver_port, sink, sink_port, route, fast in arcs:
            for name in (driver, sink):
                if name and name not in cells:
                    raise CheckError(f"arc of net {net} names unknown cell {name}")
            if fast is None:
                fast = route
                self.fast_missing += not net.startswith("$glbnet$")
            self.driver_of[(sink, sink_port)] = (net, driver, driver_port)
            self.route[(sink, sink_port)] = route
            self.connected[sink].add(sink_port)
            if driver:
                self.fanout[(driver, driver_port)].append((sink, sink_port, fast, route))
                self.connected[driver].add(driver_port)
        self.sites = {}
        self.launches = []
        self.captures = []
        self.combinational = collections.defaultdict(list)
        self.io_registers = 0
        self.unmodelled = collections.Counter()
        self.clock_paths = {}
        self.fanin_table = None
        for name, (cell_type, params, _) in cells.items():
            self.model_cell(name, cell_type, params)

    def net_of(self, cell, port):
        entry = self.driver_of.get((cell, port))
        return entry[0] if entry else None

    def clocked(self, cell, port):
        return port in self.connected[cell] and self.net_of(cell, port) is not None

    def model_cell(self, name, cell_type, params):
        timing = self.timing
        ports = self.connected[name]
        inverted = lambda key: params.get(key, "CLK") == "INV"

        if cell_type == "TRELLIS_FF":
            if not self.clocked(name, "CLK"):
                return
            edge = "neg" if inverted("CLKMUX") else "pos"
            if "Q" in ports:
                self.launches.append((name, "Q", "CLK", edge, timing.ff_clock_to_q))
            for port, hold in timing.ff_hold.items():
                if port in ports:
                    self.captures.append((name, port, "CLK", edge, hold))

        elif cell_type == "TRELLIS_COMB":
            mode = params.get("MODE", "LOGIC")
            table = timing.carry if mode == "CCU2" else timing.logic
            for (source, target), delay in table.items():
                if source in ports and target in ports:
                    self.combinational[(name, source)].append((target, delay))
            if mode == "DPRAM" and self.clocked(name, "WCK"):
                edge = "neg" if inverted("WCKMUX") else "pos"
                for port, hold in timing.ram_hold.items():
                    if port in ports:
                        self.captures.append((name, port, "WCK", edge, hold))
                if "F" in ports:
                    self.launches.append((name, "F", "WCK", edge, timing.ram_clock_to_out))

        elif cell_type == "TRELLIS_RAMW":
            for (source, target), delay in timing.ram_write_wiring.items():
                if source in ports and target in ports:
                    self.combinational[(name, source)].append((target, delay))

        elif cell_type == "DP16KD":
            self.model_ram_block(name, params, ports)

        elif cell_type == "MULT18X18D":
            self.model_multiplier(name, params, ports)

        elif cell_type in CLOCK_BUFFERS:
            sources, target = CLOCK_BUFFERS[cell_type]
            for source in sources:
                if source in ports and target in ports:
                    self.combinational[(name, source)].append((target, 0.0))

        elif cell_type in IO_REGISTERS:
            self.io_registers += 1

        elif cell_type not in PASSIVE_TYPES:
            self.unmodelled[cell_type] += 1

    def model_ram_block(self, name, params, ports):
        # Port to clock assignment follows nextpnr-ecp5, including its
        # pseudo dual-port rule for a 36-bit write width
        variant = self.timing.ram_block_variant(params)
        pseudo_dual = number(params.get("DATA_WIDTH_A", "0") or "0") == 36
        read_side = {"OCEB", "CEB"} | {f"ADB{index}" for index in range(5, 14)}
        for port in ports:
            match = re.fullmatch(r"([A-Z]+?)([AB])(\d*)", port)
            if port in ("CLKA", "CLKB") or not match:
                continue
            half = "CLK" + match.group(2)
            output = match.group(1) == "DO"
            clock = half
            if pseudo_dual:
                clock = "CLKB" if output or port in read_side else "CLKA"
            if not self.clocked(name, clock):
                continue
            edge = "neg" if params.get(clock + "MUX", "CLK") == "INV" else "pos"
            if output:
                self.launches.append((name, port, clock, edge, self.timing.path(variant, half, port)))
            else:
                self.captures.append((name, port, clock, edge, self.timing.hold(variant, half, port)))

    def model_multiplier(self, name, params, ports):
        registered = any(params.get(key, "NONE") not in ("NONE", "") for key in
                         ("REG_INPUTA_CLK", "REG_INPUTB_CLK", "REG_PIPELINE_CLK", "REG_OUTPUT_CLK"))
        outputs = [port for port in ports if re.fullmatch(r"P\d+", port)]
        if not registered:
            for port in ports:
                group = re.match(r"(SIGNEDA|SIGNEDB|A|B)\d*$", port)
                if group:
                    delay = self.timing.multiply[group.group(1)]
                    self.combinational[(name, port)].extend((target, delay) for target in outputs)
            return
        clocks = {params.get(key, "NONE") for key in ("REG_INPUTA_CLK", "REG_INPUTB_CLK", "REG_PIPELINE_CLK",
                                                       "REG_OUTPUT_CLK")} - {"NONE", ""}
        if len(clocks) != 1:
            raise CheckError(f"{name}: multiplier registers on {sorted(clocks)}")
        clock = clocks.pop()
        if not self.clocked(name, clock):
            return
        for port in outputs:
            self.launches.append((name, port, clock, "pos", self.timing.multiply_clock_to_out))
        for port in ports:
            group = re.match(r"(SIGNEDA|SIGNEDB|A|B|CE|RST)\d*$", port)
            if group:
                key = {"CE": "CE0", "RST": "RST0"}.get(group.group(1), group.group(1))
                self.captures.append((name, port, clock, "pos", self.timing.multiply_hold[key]))

    # ------------------------------------------------------------------------
    # Clock tree
    # ------------------------------------------------------------------------

    def tree_path(self, cell, port):
        """Tree, DCC, quadrant, spine, tap and tile of a clock pin; None off the tree."""
        net = self.net_of(cell, port)
        if net is None or not net.startswith("$glbnet$"):
            return None
        entry = self.clock_paths.get((cell, port))
        if entry is None:
            raise CheckError(f"clock pin {cell}.{port} on {net} has no routed clock path in the dump")
        tree, pips, fault = entry
        if fault or tree != net or len(pips) < 5:
            raise CheckError(f"clock path of {cell}.{port} cannot be read: {fault or ' '.join(pips) or 'empty'}")
        dcc, quadrant, spine, tap, tile = pips[:5]
        return (net, dcc, quadrant, spine, tile_of(tap), tap, tile_of(tile), tile)

    def fanin(self):
        if self.fanin_table is None:
            table = collections.defaultdict(list)
            for driver, loads in self.fanout.items():
                for sink, sink_port, fast, _ in loads:
                    table[(sink, sink_port)].append((driver, fast))
            for (cell, source), targets in self.combinational.items():
                for target, delay in targets:
                    table[(cell, target)].append(((cell, source), delay))
            self.fanin_table = table
        return self.fanin_table

    # ------------------------------------------------------------------------
    # Clock arrival
    # ------------------------------------------------------------------------

    # Root clock net and insertion delay at a clock pin, with nextpnr's
    # figures; a LUT or clock buffer with one live input is followed upstream
    def clock_source(self, cell, port, depth=0):
        entry = self.driver_of.get((cell, port))
        if entry is None:
            raise CheckError(f"clock pin {cell}.{port} has no routed driver")
        net, driver, driver_port = entry
        delay = self.route[(cell, port)]
        if not driver or depth > 16:
            return net, delay
        driver_type = self.cells[driver][0]
        if driver_type in CLOCK_BUFFERS:
            inputs = [source for source in CLOCK_BUFFERS[driver_type][0] if self.net_of(driver, source)]
            if len(inputs) == 1:
                root, upstream = self.clock_source(driver, inputs[0], depth + 1)
                return root, upstream + delay
        if driver_type == "TRELLIS_COMB" and driver_port == "F":
            inputs = [source for source in "ABCD" if self.net_of(driver, source)
                      and not CONSTANT_NETS.match(self.net_of(driver, source))]
            if len(inputs) == 1:
                root, upstream = self.clock_source(driver, inputs[0], depth + 1)
                return root, upstream + self.timing.path("SLOGICB", inputs[0] + "0", "F0", 1) + delay
        return net, delay


# ============================================================================
# Minimum arrival per domain
# ============================================================================

def minimum_arrival(design, sources):
    arrival = {}
    previous = {}
    queue = []
    for node, time, origin in sources:
        if time < arrival.get(node, math.inf):
            arrival[node] = time
            previous[node] = origin
            heapq.heappush(queue, (time, node))
    while queue:
        time, node = heapq.heappop(queue)
        if time > arrival[node]:
            continue
        cell, port = node
        steps = [((sink, sink_port), fast) for sink, sink_port, fast, _ in design.fanout.get(node, ())]
        steps += [((cell, target), delay) for target, delay in design.combinational.get(node, ())]
        for successor, delay in steps:
            candidate = time + delay
            if candidate < arrival.get(successor, math.inf):
                arrival[successor] = candidate
                previous[successor] = node
                heapq.heappush(queue, (candidate, successor))
    return arrival, previous


def path_delay(design, path, start):
    fast = slow = start
    for (cell, port), (next_cell, next_port) in zip(path, path[1:]):
        if cell == next_cell:
            delay = min(delay for target, delay in design.combinational[(cell, port)] if target == next_port)
            fast += delay
            slow += delay
        else:
            fast += min(arc[2] for arc in design.fanout[(cell, port)] if arc[:2] == (next_cell, next_port))
            slow += design.route[(next_cell, next_port)]
    return fast, slow


def route_bounds(design):
    """Shortest fast route delay in the design for each kind of link.

    A link's kind is the site of its driver within its tile (the slice and
    register or LUT, from bels.csv) and its output, the same for its load,
    and the columns and rows from the driver's tile to the load's. A change pass routes the
    whole design again, and a link may then take a route as short as the
    shortest one of its kind anywhere in this run."""
    bounds = {}
    for (driver, driver_port), loads in design.fanout.items():
        for sink, sink_port, fast, _ in loads:
            kind = link_kind(design, driver, driver_port, sink, sink_port)
            if kind is not None:
                bounds[kind] = min(fast, bounds.get(kind, math.inf))
    return bounds


def link_kind(design, driver, driver_port, sink, sink_port):
    here, there = design.cells[driver][2], design.cells[sink][2]
    if here is None or there is None:
        return None
    sites = design.sites
    return (sites.get(driver), driver_port, sites.get(sink), sink_port,
            there[0] - here[0], there[1] - here[1])


def bounded(design, bounds):
    """The design with every route at the shortest of its kind."""
    fanout = collections.defaultdict(list)
    for (driver, driver_port), loads in design.fanout.items():
        for sink, sink_port, fast, route in loads:
            kind = link_kind(design, driver, driver_port, sink, sink_port)
            fanout[(driver, driver_port)].append((sink, sink_port, bounds.get(kind, fast), route))
    copy = object.__new__(Design)
    copy.__dict__.update(design.__dict__)
    copy.fanout = fanout
    copy.fanin_table = None
    return copy


def tiles_apart(design, first, last):
    here, there = design.cells[first][2], design.cells[last][2]
    if here is None or there is None:
        return None
    return max(abs(here[0] - there[0]), abs(here[1] - there[1]))


# ============================================================================
# Skew per register pair
# ============================================================================

# Clock paths are compared from the DCC down. The level named is the one at
# which the two paths take different pips; two registers of one slice share
# the whole path and take the lowest figure.
PARTING = (WHOLE, WHOLE, "centre", "quadrant wire", "spine", "row tap", "row branch", "tile")


def tile_of(pip):
    return "/".join(pip.split("/")[:2])


def parting_level(first, second):
    if first is None or second is None:
        return WHOLE
    for index, level in enumerate(PARTING):
        if first[index] != second[index]:
            return level
    return TREE_LEVELS[0]


def skew_figures(device_skew):
    """Each level's share of the device figure, rounded up to 10 ps."""
    figures = {WHOLE: device_skew}
    for number, level in enumerate(TREE_LEVELS, 1):
        picoseconds = round(device_skew * 1000 * number / len(TREE_LEVELS), 6)
        figures[level] = math.ceil(picoseconds / 10) * 10 / 1000
    return figures


def pair_minimum(design, capture, base, capture_key, launch_of, earliest, full, bound, pair_skew):
    """Smallest slack at one capture over every launch of its domain, each
    pair with its own skew, and the path that gives it.

    The search runs backwards from the capture and stops once no launch
    could give less than the best found; bound is a slack that the search
    is known to reach (the earliest launch at its lowest figure)."""
    fanin = design.fanin()
    best = (bound, None, None, None)
    distance = {capture: 0.0}
    following = {}
    queue = [(0.0, capture)]
    while queue:
        delay, node = heapq.heappop(queue)
        if delay > distance[node]:
            continue
        if earliest + delay - full - base >= best[0]:
            break
        launch = launch_of.get(node)
        if launch is not None:
            figure, level = pair_skew(launch[1], capture_key)
            slack = launch[0] + delay - base - figure
            if slack < best[0]:
                best = (slack, node, figure, level)
        for source, step in fanin.get(node, ()):
            candidate = delay + step
            if candidate < distance.get(source, math.inf):
                distance[source] = candidate
                following[source] = node
                heapq.heappush(queue, (candidate, source))
    if best[1] is None:
        raise CheckError(f"no launch found for {capture[0]}.{capture[1]} within its forward arrival")
    path = [best[1]]
    while path[-1] != capture:
        path.append(following[path[-1]])
    return best[0], path, best[2], best[3]


# ============================================================================
# Check
# ============================================================================

def check(design, args):
    figures = skew_figures(args.skew)
    lowest = args.skew if args.whole_skew else min(figures.values())
    keys = []
    key_ids = {}
    key_cache = {}
    level_cache = {}

    def key_of(cell, port):
        if (cell, port) not in key_cache:
            path = design.tree_path(cell, port)
            if path is not None and path not in key_ids:
                key_ids[path] = len(keys)
                keys.append(path)
            key_cache[(cell, port)] = None if path is None else key_ids[path]
        return key_cache[(cell, port)]

    def pair_skew(launch_key, capture_key):
        if args.whole_skew:
            return args.skew, WHOLE
        pair = (launch_key, capture_key)
        if pair not in level_cache:
            level = parting_level(None if launch_key is None else keys[launch_key],
                                  None if capture_key is None else keys[capture_key])
            level_cache[pair] = (figures[level], level)
        return level_cache[pair]

    # Registers by domain
    domains = collections.defaultdict(lambda: {"launches": [], "captures": []})
    clock_cache = {}

    def domain_of(cell, clock_port, edge):
        key = (cell, clock_port)
        if key not in clock_cache:
            clock_cache[key] = design.clock_source(cell, clock_port)
        root, insertion = clock_cache[key]
        return (root, edge), insertion

    for cell, port, clock_port, edge, clock_to_out in design.launches:
        domain, insertion = domain_of(cell, clock_port, edge)
        domains[domain]["launches"].append(((cell, port), insertion + clock_to_out, key_of(cell, clock_port)))
    for cell, port, clock_port, edge, hold in design.captures:
        domain, insertion = domain_of(cell, clock_port, edge)
        domains[domain]["captures"].append(((cell, port), insertion + hold, key_of(cell, clock_port)))
    if not domains:
        print("no clocked registers found in the routed design")
        return 1

    if args.whole_skew:
        print(f"Hold check, device clock skew {args.skew:.3f} ns (assumed) on every register pair")
    else:
        print(f"Hold check, device clock skew {args.skew:.3f} ns (assumed) shared by the level at which the "
              f"clock paths part")
        print("skew by level: " + ", ".join(f"{level} {figures[level]:.2f}" for level in TREE_LEVELS) +
              f", off the tree {figures[WHOLE]:.2f} ns")
    print(f"{'domain':36s} {'launch':>7s} {'capture':>7s} {'arrival':>8s} {'required':>8s} {'skew':>5s} "
          f"{'slack':>7s} {'nextpnr':>7s} {'covers':>7s}  verdict   level               worst endpoint")

    # Worst minimum path of every domain. A pair's skew is never above the
    # device figure, so only inputs that miss with the device figure on every
    # pair, or that lie within the margin or below the worst slack found so
    # far, are searched pair by pair.
    failures = []
    eco_launches = set()
    eco_bound_launches = {}
    unreached = 0
    whole_misses = 0
    failing_domains = 0
    threshold = max(0.0, args.eco_margin) if args.eco else 0.0
    shortest = bounded(design, route_bounds(design)) if args.eco and args.eco_bound else None
    for (root, edge), members in sorted(domains.items()):
        label = f"{edge}edge {root}"
        sources = [(node, time, "launch") for node, time, _ in members["launches"]]
        launch_of = {node: (time, key) for node, time, key in members["launches"]}
        earliest = min((time for _, time, _ in members["launches"]), default=0.0)
        arrival, _ = minimum_arrival(design, sources)

        candidates = []
        for node, base, key in members["captures"]:
            if node not in arrival:
                unreached += 1
                continue
            whole_slack = arrival[node] - base - args.skew
            whole_misses += whole_slack < 0
            candidates.append((whole_slack, node, base, key))
        candidates.sort()
        worst = None
        for whole_slack, node, base, key in candidates:
            if worst is not None and whole_slack >= max(threshold, worst[0]):
                break
            bound = arrival[node] - base - lowest + 1e-6
            slack, path, figure, level = pair_minimum(design, node, base, key, launch_of, earliest, args.skew,
                                                      bound, pair_skew)
            if worst is None or slack < worst[0]:
                worst = (slack, path, figure, level, base)
            if slack < 0:
                failures.append((slack, label, path, base + figure, level, launch_of[path[0]][0]))
            if args.eco and slack < args.eco_margin:
                eco_launches.add((path[0][0], path[0][1], path[1][0], path[1][1]))

        # Links that miss once every route is as short as the shortest of its kind
        if shortest is not None:
            short_arrival, _ = minimum_arrival(shortest, sources)
            for node, base, key in members["captures"]:
                if node not in short_arrival or short_arrival[node] - base - args.skew >= 0:
                    continue
                bound = short_arrival[node] - base - lowest + 1e-6
                slack, path, _, _ = pair_minimum(shortest, node, base, key, launch_of, earliest, args.skew,
                                                 bound, pair_skew)
                if slack < 0:
                    link = (path[0][0], path[0][1], path[1][0], path[1][1])
                    eco_bound_launches[link] = min(slack, eco_bound_launches.get(link, math.inf))

        if worst is None:
            print(f"{label:36s} {len(members['launches']):7d} {len(members['captures']):7d}  "
                  f"no register-to-register path")
            continue
        slack, path, figure, level, base = worst
        fast, slow = path_delay(design, path, launch_of[path[0]][0])
        required = base + figure
        verdict = "met" if slack >= 0 else "VIOLATED"
        failing_domains += slack < 0
        print(f"{label:36s} {len(members['launches']):7d} {len(members['captures']):7d} {fast:8.3f} "
              f"{required:8.3f} {figure:5.2f} {slack:7.3f} {slow - required:7.3f} {slack + figure:7.3f}  "
              f"{verdict:8s}  {level:18s}  {path[-1][0]}.{path[-1][1]}")

    # Failing paths
    failures.sort(key=lambda item: item[0])
    if failures:
        spread = collections.Counter()
        levels = collections.Counter()
        for slack, label, path, required, level, start in failures:
            apart = tiles_apart(design, path[0][0], path[-1][0])
            spread["same tile" if apart == 0 else "one tile apart" if apart == 1 else "further apart"] += 1
            levels[level] += 1
        listed = ", ".join(f"{count} {name}" for name, count in sorted(spread.items()))
        print(f"\n{len(failures)} register inputs miss hold plus skew ({listed})")
        print("by the level at which the clock paths part: " +
              ", ".join(f"{count} {name}" for name, count in sorted(levels.items())))
        if args.paths > 0:
            print(f"the {min(args.paths, len(failures))} worst:")
    for slack, label, path, required, level, start in failures[:args.paths]:
        fast, slow = path_delay(design, path, start)
        print(f"  slack {slack:6.3f} ns  arrival {fast:6.3f} ({slow:6.3f} at nextpnr figures)  "
              f"required {required:6.3f}  {label}  parts at {level}, "
              f"{tiles_apart(design, path[0][0], path[-1][0])} tiles apart")
        for cell, port in path:
            print(f"      {cell}.{port}  ({design.cells[cell][0]})")

    # First link of every minimum path below the margin (launching register
    # and output, the cell and input that it reaches), for flow/hold_eco.py.
    # Links below the margin come first and then the others by their slack
    # at the shortest routes, so a change pass that runs out of spares has
    # buffered those that matter most
    if args.eco:
        extra = sorted((link for link in eco_bound_launches if link not in eco_launches),
                       key=lambda link: (eco_bound_launches[link], link))
        pathlib.Path(args.eco).write_text("".join("\t".join(link) + "\n" for link in sorted(eco_launches) + extra))
        print(f"\n{len(eco_launches)} first links of paths within {args.eco_margin:.3f} ns written to {args.eco}")
        if args.eco_bound:
            print(f"{len(extra)} more first links of paths that miss with every route at the shortest of "
                  f"its kind ({len(eco_bound_launches)} such paths' links in all)")

    # Notes
    print(f"\nregister inputs that miss with the device figure on every pair: {whole_misses}")
    print(f"register inputs with no launch in their own domain: {unreached}")
    print(f"I/O registers not checked here (interface budgets): {design.io_registers}")
    print(f"arcs without fast pip figures, nextpnr figure used: {design.fast_missing}")
    return 1 if failing_domains else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="routed run folder with hold_cells.csv and hold_arcs.csv")
    parser.add_argument("--skew", type=float, default=ASSUMED_SKEW_NS, help="assumed device clock skew, ns")
    parser.add_argument("--whole-skew", action="store_true",
                        help="apply the device skew to every register pair, whatever their clock paths share")
    parser.add_argument("--timing-db", default=DEFAULT_TIMING_DB)
    parser.add_argument("--paths", type=int, default=10, help="failing paths to list")
    parser.add_argument("--eco", help="file for the first links of minimum paths below the margin")
    parser.add_argument("--eco-margin", type=float, default=0.1, help="slack margin for --eco, ns")
    parser.add_argument("--eco-bound", action="store_true",
                        help="with --eco, also list the links of paths that miss with every route as short "
                             "as the shortest route of its kind in the design")
    args = parser.parse_args()
    folder = pathlib.Path(args.folder)

    # A dump that is missing, cut short or unparsed fails the check
    try:
        error_file = folder / "hold_error.txt"
        if error_file.exists():
            raise CheckError(f"post-route hold dump failed: {error_file.read_text().strip()}")
        for name in ("hold_cells.csv", "hold_arcs.csv", "hold_clocks.csv"):
            if not (folder / name).exists():
                raise CheckError(f"{folder / name} missing; was nextpnr run with flow/post_route.py?")
        timing = CellTiming(args.timing_db)
        timing.build_tables()
        cells = read_cells(folder / "hold_cells.csv")
        arcs, dump_seconds = read_arcs(folder / "hold_arcs.csv")
        design = Design(cells, arcs, timing)
        design.clock_paths = read_clock_paths(folder / "hold_clocks.csv")
        if args.eco_bound:
            design.sites = read_sites(folder / "bels.csv")
        if design.unmodelled:
            listed = ", ".join(f"{name} ({count})" for name, count in sorted(design.unmodelled.items()))
            raise CheckError(f"no hold model for cell types {listed}")
        print(f"post-route dump: {len(arcs)} arcs written in {dump_seconds:.1f} s")
        result = check(design, args)
    except (CheckError, KeyError, ValueError) as error:
        print(f"hold check cannot run: {error}")
        sys.exit(2)
    sys.exit(result)


if __name__ == "__main__":
    main()

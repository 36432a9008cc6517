#!/usr/bin/env python3
# ============================================================================
# check_io.py   Port registers, I/O cell placement and pad delays
# ============================================================================

import argparse
import collections
import csv
import json
import pathlib
import re
import sys

from check_hold import DEFAULT_TIMING_DB, CheckError, read_arcs, read_cells

DEFAULT_IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
DEFAULT_LPF = "constraints/acam.lpf"
RUN_FILES = ("placement.csv", "hold_cells.csv", "hold_arcs.csv", "acam_top.config")
PORT_COUNT = 98

IO_CELLS = ("IOLOGIC", "SIOLOGIC")
IO_MODES = {"reg": "IREG_OREG", "ddr": "IDDRX1_ODDRX1"}
CONSTANT_NETS = re.compile(r"^\$PACKER_(GND|VCC)")

# ============================================================================
# Expected register of every port
# ============================================================================

# Kinds: ddr_out (ODDRX1F in the pad's I/O cell), reg_out, reg_in and
# reg_bidir (output, output-enable and input registers in the pad's I/O
# cell), fabric_in and fabric_out (first or last register in the fabric),
# fabric_tristate (data and enable registers in the fabric), async_in (no
# register) and pll_ref (PLL reference input).

EXPECTED = (
    # port                                 kind               clock       group
    (r"SDRAM_CLK",                         "ddr_out",         "clk_sdram", "SDRAM clock out"),
    (r"SDRAM_(CKE|CS_N|RAS_N|CAS_N|WE_N)", "reg_out",         "clk_mem",   "SDRAM command out"),
    (r"SDRAM_(A|BA|DQM)\[\d+\]",           "reg_out",         "clk_mem",   "SDRAM command out"),
    (r"SDRAM_DQ\[\d+\]",                   "reg_bidir",       "clk_mem",   "SDRAM DQ"),
    (r"VID_PCLK",                          "ddr_out",         "clk_host",  "video clock out"),
    (r"VID_(D\[\d+\]|FV|LV)",              "reg_out",         "clk_host",  "video data out"),
    (r"PDM_CLK\[\d+\]",                    "reg_out",         "clk_fe",    "PDM clock out"),
    (r"PDM_DATA\[\d+\]",                   "reg_in",          "clk_fe",    "PDM data in"),
    (r"SPI_(SCLK|CS_N|MOSI)",              "fabric_in",       "clk_fe",    "SPI in"),
    (r"SPI_MISO",                          "fabric_tristate", "clk_fe",    "SPI MISO"),
    (r"TRIGGER",                           "fabric_in",       "clk_fe",    "TRIGGER in"),
    (r"IRQ",                               "fabric_out",      "clk_fe",    "IRQ out"),
    (r"RESET_N",                           "async_in",        None,        "RESET_N in"),
    (r"CLK25",                             "pll_ref",         None,        "CLK25 in"),
)

# The SDRAM budget rests on clk_sdram from the PLL with the dedicated
# reference input, lagging clk_mem by this many eighths of a VCO period.
SYSTEM_PLL_SITE = "EHXPLL_UL"
SDRAM_CLOCK_STEPS = 25


def expectation(port):
    for pattern, kind, clock, group in EXPECTED:
        if re.fullmatch(pattern, port):
            return kind, clock, group
    return None


# ============================================================================
# Inputs
# ============================================================================

def read_lpf(path):
    balls, standards = {}, {}
    try:
        text = pathlib.Path(path).read_text()
    except OSError as error:
        raise CheckError(f"constraints {path}: {error}")
    for line in text.splitlines():
        locate = re.match(r'\s*LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"', line)
        if locate:
            balls[locate.group(1)] = locate.group(2)
        iobuf = re.match(r'\s*IOBUF\s+PORT\s+"([^"]+)".*IO_TYPE=(\w+)', line)
        if iobuf:
            standards[iobuf.group(1)] = iobuf.group(2)
    if len(balls) != PORT_COUNT:
        raise CheckError(f"{path}: {len(balls)} located ports, {PORT_COUNT} expected")
    missing = sorted(set(balls) - set(standards))
    if missing:
        raise CheckError(f"{path}: no IO_TYPE for {', '.join(missing)}")
    return balls, standards


def read_iodb(path, package="CABGA381"):
    try:
        pins = json.loads(pathlib.Path(path).read_text())["packages"][package]
    except (OSError, ValueError, KeyError) as error:
        raise CheckError(f"I/O database {path}: {error}")
    return {ball: (entry["col"], entry["row"], entry["pio"]) for ball, entry in pins.items()}


class CellFigures:
    # Slowest-corner delays and checks of the timing database, in ns
    def __init__(self, path):
        try:
            data = json.loads(pathlib.Path(path).read_text())
        except (OSError, ValueError) as error:
            raise CheckError(f"timing database {path}: {error}")
        self.paths = {}
        self.checks = {}
        for variant, entries in data.items():
            for entry in entries:
                if entry["type"] == "IOPath" and not isinstance(entry["from_pin"], list):
                    slowest = max(entry["rising"][2], entry["falling"][2]) / 1000
                    self.paths[(variant, entry["from_pin"], entry["to_pin"])] = slowest
                elif entry["type"] == "SetupHold" and not isinstance(entry["pin"], list):
                    key = (variant, entry["clock"][1], entry["pin"])
                    self.checks[key] = (entry["setup"][2] / 1000, entry["hold"][2] / 1000)

    def path(self, variant, source, target):
        if (variant, source, target) not in self.paths:
            raise CheckError(f"timing database has no {source} -> {target} arc for {variant}")
        return self.paths[(variant, source, target)]

    def check(self, variant, clock, pin):
        if (variant, clock, pin) not in self.checks:
            raise CheckError(f"timing database has no {pin} setup against {clock} for {variant}")
        return self.checks[(variant, clock, pin)]


def read_placement(path):
    placed = {}
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        if next(reader, None) != ["cell", "type", "x", "y"]:
            raise CheckError(f"{path}: unexpected header")
        for row in reader:
            if len(row) != 4:
                raise CheckError(f"{path}: unparsed row {row}")
            try:
                placed[row[0]] = (row[1], int(row[2]), int(row[3]))
            except ValueError:
                raise CheckError(f"{path}: unparsed row {row}")
    return placed


def read_sites(path):
    # Bel names of the I/O and PLL cells, written by post_route.py since
    # it gained io_sites.csv; older run folders lack the file
    sites = {}
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        if next(reader, None) != ["cell", "type", "bel"]:
            raise CheckError(f"{path}: unexpected header")
        for row in reader:
            if len(row) != 3 or not row[2]:
                raise CheckError(f"{path}: unparsed row {row}")
            sites[row[0]] = row[2]
    return sites


def read_pll_config(path):
    # PLL settings from the packed design, by the PLL tile of each group
    plls = {}
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("."):
                section = None
                match = re.search(r"MIB_R(\d+)C(\d+):PLL0_(\w+)", line)
                if match:
                    section = {"row": int(match.group(1)), "col": int(match.group(2)),
                               "corner": match.group(3), "words": {}, "enums": {}}
                    plls[match.group(3)] = section
                continue
            if section is None:
                continue
            fields = line.split()
            if len(fields) == 3 and fields[0] == "word:":
                section["words"][fields[1]] = int(fields[2], 2)
            elif len(fields) == 3 and fields[0] == "enum:":
                section["enums"][fields[1]] = fields[2]
    return {corner: entry for corner, entry in plls.items() if entry["enums"].get("MODE") == "EHXPLLL"}


# ============================================================================
# Routed design
# ============================================================================

class Routed:
    def __init__(self, cells, arcs):
        self.cells = cells
        self.driver_of = {}
        self.sinks_of = collections.defaultdict(list)
        self.port_nets = {}
        self.net_of_pin = {}
        for net, driver, driver_port, sink, sink_port, route, _ in arcs:
            for name in (driver, sink):
                if name and name not in cells:
                    raise CheckError(f"arc of net {net} names unknown cell {name}")
            if not driver:
                self.port_nets[net] = (sink, sink_port)
                continue
            self.driver_of[(sink, sink_port)] = (net, driver, driver_port, route)
            self.net_of_pin[(driver, driver_port)] = net
            self.sinks_of[(driver, driver_port)].append((sink, sink_port, route))

    def kind(self, cell):
        return self.cells[cell][0]

    def at(self, cell):
        return self.cells[cell][2]

    def live_inputs(self, cell, ports):
        return [port for port in ports if (cell, port) in self.driver_of
                and not CONSTANT_NETS.match(self.driver_of[(cell, port)][0])]

    def clock(self, cell, port="CLK"):
        # Root clock net, through a global buffer to the PLL output
        entry = self.driver_of.get((cell, port))
        if entry is None:
            return None, None
        net, driver, driver_port, _ = entry
        if self.kind(driver) == "DCCA" and (driver, "CLKI") in self.driver_of:
            root, source, source_port, _ = self.driver_of[(driver, "CLKI")]
            return root, f"{source}.{source_port} via {driver}"
        return net, f"{driver}.{driver_port}"

    def register_behind(self, cell, port, limit=4):
        # Follow a pin back through single-input LUTs to its register
        hops = []
        while len(hops) <= limit:
            entry = self.driver_of.get((cell, port))
            if entry is None:
                return None, hops
            net, driver, driver_port, route = entry
            hops.append((net, driver, route))
            kind = self.kind(driver)
            if kind == "TRELLIS_FF" or kind in IO_CELLS:
                return driver, hops
            if kind != "TRELLIS_COMB":
                return None, hops
            inputs = self.live_inputs(driver, "ABCD")
            if len(inputs) != 1:
                return None, hops
            cell, port = driver, inputs[0]
        return None, hops


# ============================================================================
# Port checks
# ============================================================================

Row = collections.namedtuple("Row", "port path cell cell_type at own clock pad_ns fabric_ns fabric_cell group")


class PortCheck:
    def __init__(self, routed, balls, iodb, sites):
        self.routed = routed
        self.balls = balls
        self.iodb = iodb
        self.sites = sites
        self.rows = []
        self.failures = []
        self.clock_users = collections.defaultdict(set)

    def fail(self, port, text):
        self.failures.append(f"{port}: {text}")

    def where(self, cell):
        x, y = self.routed.at(cell)
        return self.sites.get(cell, f"X{x}/Y{y}")

    def pad_of(self, port):
        entry = self.routed.port_nets.get(port)
        if entry is None or entry[1] != "B" or self.routed.kind(entry[0]) != "TRELLIS_IO":
            raise CheckError(f"port {port} has no pad buffer in the routed design")
        return entry[0]

    def site_ok(self, port, pad, cell):
        # The I/O cell must share the pad's tile, the pad must sit at its
        # ball, and with bel names both must carry the ball's letter
        column, row, letter = self.iodb[self.balls[port]]
        own = self.routed.at(pad) == (column, row) and self.routed.at(cell) == (column, row)
        if self.sites:
            pad_bel, cell_bel = self.sites.get(pad, ""), self.sites.get(cell, "")
            own = own and pad_bel.endswith("PIO" + letter) and cell_bel.endswith("IOLOGIC" + letter)
        return own

    def clock_of(self, port, cell, clock):
        root, source = self.routed.clock(cell)
        if root is None:
            self.fail(port, f"{cell} has no routed clock")
            return "none"
        self.clock_users[(root, source)].add(cell)
        if clock is not None and root != clock:
            self.fail(port, f"{cell} is clocked by {root}, {clock} expected")
        return root

    def fabric_driver(self, cell, port):
        entry = self.routed.driver_of.get((cell, port))
        if entry is None or CONSTANT_NETS.match(entry[0]):
            return None, None
        return entry[3], entry[1]

    def io_output(self, port, pad, pad_pin, data_pins, path, clock, group, mode):
        # The pad's IOLDO or IOLTO pin is reached only from the I/O cell of
        # the same site, so a driver there is the pad's own I/O cell
        entry = self.routed.driver_of.get((pad, pad_pin))
        if entry is None or self.routed.kind(entry[1]) not in IO_CELLS or entry[2] != pad_pin:
            register, hops = self.routed.register_behind(pad, "I" if pad_pin == "IOLDO" else "T")
            if register is None:
                self.fail(port, f"{path} has no register in its I/O cell or in the fabric")
            else:
                route = sum(hop[2] for hop in hops)
                self.fail(port, f"{path} register {register} ({self.routed.kind(register)}) is in the fabric, "
                                f"{route:.3f} ns from the pad, an I/O cell register is expected")
                self.rows.append(Row(port, path, register, self.routed.kind(register), self.routed.at(register),
                                     False, self.clock_of(port, register, clock), None, route, register, group))
            return
        _, cell, _, route = entry
        if self.routed.cells[cell][1].get("MODE") != mode:
            self.fail(port, f"{cell} in mode {self.routed.cells[cell][1].get('MODE')}, {mode} expected")
        own = self.site_ok(port, pad, cell)
        if not own:
            self.fail(port, f"{cell} at {self.where(cell)} is not at the site of ball {self.balls[port]}")
        fabric = [self.fabric_driver(cell, pin) for pin in data_pins]
        fabric = [item for item in fabric if item[0] is not None]
        fabric_ns = max((item[0] for item in fabric), default=None)
        fabric_cell = max(fabric, key=lambda item: item[0])[1] if fabric else "constant"
        self.rows.append(Row(port, path, cell, self.routed.kind(cell), self.routed.at(cell), own,
                             self.clock_of(port, cell, clock), route, fabric_ns, fabric_cell, group))

    def io_input(self, port, pad, path, clock, group):
        users = self.routed.sinks_of.get((pad, "O"), [])
        cells = [(sink, sink_port, route) for sink, sink_port, route in users
                 if self.routed.kind(sink) in IO_CELLS and sink_port == "PADDI"]
        if not cells:
            kinds = ", ".join(sorted({f"{sink} ({self.routed.kind(sink)})" for sink, _, _ in users})) or "nothing"
            self.fail(port, f"{path} is captured in the fabric by {kinds}, an I/O cell register is expected")
            for sink, _, route in users:
                self.rows.append(Row(port, path, sink, self.routed.kind(sink), self.routed.at(sink), False,
                                     self.clock_of(port, sink, clock), None, route, sink, group))
            return
        cell, _, route = cells[0]
        registered = self.routed.sinks_of.get((cell, "INFF"), [])
        bypass = [item for pin in ("DI", "INDD") for item in self.routed.sinks_of.get((cell, pin), [])]
        if not registered or bypass:
            self.fail(port, f"{cell} passes the pad to the fabric without its input register")
            return
        if self.routed.cells[cell][1].get("MODE") != IO_MODES["reg"]:
            self.fail(port, f"{cell} in mode {self.routed.cells[cell][1].get('MODE')}, {IO_MODES['reg']} expected")
        own = self.site_ok(port, pad, cell)
        if not own:
            self.fail(port, f"{cell} at {self.where(cell)} is not at the site of ball {self.balls[port]}")
        fabric_ns = max(item[2] for item in registered)
        fabric_cell = max(registered, key=lambda item: item[2])[0]
        self.rows.append(Row(port, path, cell, self.routed.kind(cell), self.routed.at(cell), own,
                             self.clock_of(port, cell, clock), route, fabric_ns, fabric_cell, group))

    def fabric_input(self, port, pad, clock, group, registered=True):
        users = self.routed.sinks_of.get((pad, "O"), [])
        if not users:
            self.fail(port, "pad input drives nothing")
            return
        for sink, sink_port, route in users:
            kind = self.routed.kind(sink)
            if registered and kind != "TRELLIS_FF" and kind not in IO_CELLS:
                self.fail(port, f"pad reaches {sink} ({kind}) before any register")
                continue
            if registered and kind == "TRELLIS_FF" and sink_port not in ("M", "DI"):
                self.fail(port, f"pad reaches {sink}.{sink_port}, not a data input")
                continue
            root = self.clock_of(port, sink, clock) if registered else "none"
            self.rows.append(Row(port, "in", sink, kind, self.routed.at(sink), None, root,
                                 None, route, sink, group))

    def fabric_output(self, port, pad, pad_pin, path, clock, group):
        register, hops = self.routed.register_behind(pad, pad_pin)
        if register is None:
            self.fail(port, f"{path} does not come from a register")
            return
        luts = len(hops) - 1
        route = sum(hop[2] for hop in hops)
        self.rows.append(Row(port, path if not luts else f"{path}, {luts} LUT", register,
                             self.routed.kind(register), self.routed.at(register), None,
                             self.clock_of(port, register, clock), None, route, register, group))

    def pll_input(self, port, pad, group):
        users = self.routed.sinks_of.get((pad, "O"), [])
        for sink, sink_port, route in users:
            if self.routed.kind(sink) != "EHXPLLL" or sink_port != "CLKI":
                self.fail(port, f"reaches {sink}.{sink_port}, only PLL references are expected")
                continue
            self.rows.append(Row(port, "reference", sink, "EHXPLLL", self.routed.at(sink), None, "none",
                                 None, route, sink, group))
        if not users:
            self.fail(port, "reaches no PLL")

    def run(self, port):
        found = expectation(port)
        if found is None:
            self.fail(port, "no expectation for this port")
            return
        kind, clock, group = found
        if self.balls[port] not in self.iodb:
            self.fail(port, f"ball {self.balls[port]} not in the I/O database")
            return
        pad = self.pad_of(port)
        if kind == "ddr_out":
            self.io_output(port, pad, "IOLDO", ("TXDATA0", "TXDATA1"), "out", clock, group, IO_MODES["ddr"])
        elif kind in ("reg_out", "reg_bidir"):
            self.io_output(port, pad, "IOLDO", ("TXDATA0",), "out", clock, group, IO_MODES["reg"])
        if kind == "reg_bidir":
            self.io_output(port, pad, "IOLTO", ("TSDATA0",), "enable", clock, group, IO_MODES["reg"])
        if kind in ("reg_in", "reg_bidir"):
            self.io_input(port, pad, "in", clock, group)
        if kind == "fabric_in":
            self.fabric_input(port, pad, clock, group)
        if kind == "async_in":
            self.fabric_input(port, pad, clock, group, registered=False)
        if kind in ("fabric_out", "fabric_tristate"):
            self.fabric_output(port, pad, "I", "out", clock, group)
        if kind == "fabric_tristate":
            self.fabric_output(port, pad, "T", "enable", clock, group)
        if kind == "pll_ref":
            self.pll_input(port, pad, group)


# ============================================================================
# Report
# ============================================================================

def port_key(port):
    match = re.fullmatch(r"(.*)\[(\d+)\]", port)
    return (match.group(1), int(match.group(2))) if match else (port, -1)


def print_ports(check, balls):
    print("Port registers and routed delays, ns. cell-pad is the I/O-cell wiring between register and")
    print("buffer, fabric the worst routed fabric net between the pad or I/O-cell register and the logic.")
    print(f"{'port':14s} {'ball':4s} {'path':13s} {'type':10s} {'x/y':8s} {'own site':8s} {'clock':9s} "
          f"{'cell-pad':>8s} {'fabric':>7s}  cell, fabric end")
    for row in sorted(check.rows, key=lambda row: (port_key(row.port), row.path)):
        own = "-" if row.own is None else "yes" if row.own else "NO"
        pad = f"{row.pad_ns:8.3f}" if row.pad_ns is not None else f"{'-':>8s}"
        fabric = f"{row.fabric_ns:7.3f}" if row.fabric_ns is not None else f"{'-':>7s}"
        end = row.cell if row.fabric_cell == row.cell else f"{row.cell}, {row.fabric_cell}"
        print(f"{row.port:14s} {balls[row.port]:4s} {row.path:13s} {row.cell_type:10s} "
              f"{row.at[0]:3d}/{row.at[1]:<4d} {own:8s} {row.clock:9s} {pad} {fabric}  {end}")


def print_groups(check):
    print("\nRouted figures by interface, worst and best over the group, ns")
    print(f"{'group':20s} {'path':13s} {'ports':>5s} {'in I/O cell':>11s} {'cell-pad':>13s} {'fabric':>13s}")
    groups = collections.defaultdict(list)
    for row in check.rows:
        groups[(row.group, row.path)].append(row)
    for (group, path), rows in sorted(groups.items()):
        in_cell = sum(1 for row in rows if row.own)
        pads = [row.pad_ns for row in rows if row.pad_ns is not None]
        fabric = [row.fabric_ns for row in rows if row.fabric_ns is not None]
        pad_text = f"{min(pads):.3f}-{max(pads):.3f}" if pads else "-"
        fabric_text = f"{min(fabric):.3f}-{max(fabric):.3f}" if fabric else "-"
        print(f"{group:20s} {path:13s} {len(rows):5d} {in_cell:11d} {pad_text:>13s} {fabric_text:>13s}")
    cells = {row.cell: row.cell_type for row in check.rows if row.own}
    counts = collections.Counter(cells.values())
    listed = ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items()))
    print(f"registers and DDR cells in I/O cells at their pads' own sites: {len(cells)} ({listed})")


def print_clocks(check):
    print("\nClock nets of the port registers")
    for (root, source), cells in sorted(check.clock_users.items()):
        io = sum(1 for cell in cells if check.routed.kind(cell) in IO_CELLS)
        print(f"  {root:10s} from {source}: {io} I/O cells, {len(cells) - io} fabric registers")


def print_cell_figures(figures, standards):
    print("\nCell figures of the timing model, slowest corner, ns")
    arcs = [
        ("output register, clock to output", "IOLOGIC:MODE=OREG", "CLK", "IOLDO"),
        ("ODDRX1F, clock to output", "IOLOGIC:MODE=ODDRX1F", "CLK", "IOLDO"),
        ("tristate register, clock to output", "IOLOGIC:MODE=TSREG", "CLK", "IOLTO"),
        ("fabric flip-flop, clock to output", "SLOGICB", "CLK", "Q0"),
        ("LUT, A to F", "SLOGICB", "A0", "F0"),
    ]
    for label, variant, source, target in arcs:
        print(f"  {label:46s} {figures.path(variant, source, target):6.3f}")
    setup, hold = figures.check("IOLOGIC:MODE=IREG", "CLK", "DI")
    print(f"  {'input register setup and hold':46s} {setup:6.3f} {hold:6.3f}")
    for standard in sorted(set(standards.values())):
        variant = f"PIO:IOTYPE={standard}"
        print(f"  {standard + ' buffer driven, enabled, input':46s} "
              f"{figures.path(variant, 'PADDO', 'PAD'):6.3f} {figures.path(variant, 'PADDT', 'PAD'):6.3f} "
              f"{figures.path(variant, 'PAD', 'PADDI'):6.3f}")


def check_plls(routed, config, sites, failures):
    print("\nPLLs of the packed design")
    plls = [name for name, (kind, _, _) in routed.cells.items() if kind == "EHXPLLL"]
    if not plls:
        failures.append("no EHXPLLL in the routed design")
    if len(config) != len(plls):
        failures.append(f"{len(plls)} PLL cells but {len(config)} configured PLL tiles")
    for name in sorted(plls):
        x, y = routed.at(name)
        corner = min(config, key=lambda key: abs(config[key]["col"] - x) + abs(config[key]["row"] - y),
                     default=None)
        if corner is None:
            continue
        words = config[corner]["words"]
        outputs = [(port, routed.net_of_pin[(name, port)]) for port in ("CLKOP", "CLKOS", "CLKOS2", "CLKOS3")
                   if (name, port) in routed.net_of_pin]
        reference = routed.driver_of.get((name, "CLKI"))
        vco = 25.0 / (words["CLKI_DIV"] + 1) * (words["CLKFB_DIV"] + 1) * (words["CLKOP_DIV"] + 1)
        tile = f"MIB_R{config[corner]['row']}C{config[corner]['col']}:PLL0_{corner}"
        bel = sites.get(name)
        if bel is None:
            where = f"X{x}/Y{y}, site EHXPLL_{corner} by its configured tile {tile}"
        else:
            where = f"{bel}, configured in tile {tile}"
            if not bel.endswith(f"EHXPLL_{corner}"):
                failures.append(f"{name}: bel {bel} but its settings are in tile {tile}")
        print(f"  {name}: EHXPLLL at {where}, VCO {vco:.1f} MHz from a 25 MHz reference")
        if reference:
            print(f"    CLKI from {reference[1]}.{reference[2]}, {reference[3]:.3f} ns")
        for port, net in outputs:
            print(f"    {port:6s} {net:10s} divide {words[port + '_DIV'] + 1:3d}  "
                  f"CPHASE {words[port + '_CPHASE']}  FPHASE {words[port + '_FPHASE']}")
        nets = dict(outputs)
        if nets.get("CLKOS2") == "clk_sdram" and nets.get("CLKOS") == "clk_mem":
            steps = (8 * (words["CLKOS2_CPHASE"] - words["CLKOS_CPHASE"])
                     + words["CLKOS2_FPHASE"] - words["CLKOS_FPHASE"])
            print(f"    clk_sdram lags clk_mem by {steps} steps, {steps * 1000 / vco / 8:.2f} ns")
            if steps != SDRAM_CLOCK_STEPS:
                failures.append(f"{name}: clk_sdram lags clk_mem by {steps} steps, {SDRAM_CLOCK_STEPS} expected")
            if f"EHXPLL_{corner}" != SYSTEM_PLL_SITE:
                failures.append(f"{name}: system PLL at EHXPLL_{corner}, {SYSTEM_PLL_SITE} expected")
    if not any(routed.clock(cell)[0] == "clk_sdram" for cell, (kind, _, _) in routed.cells.items()
               if kind in IO_CELLS):
        failures.append("no I/O cell is clocked by clk_sdram")


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="routed run folder of flow/pnr.sh")
    parser.add_argument("--lpf", default=DEFAULT_LPF)
    parser.add_argument("--iodb", default=DEFAULT_IODB)
    parser.add_argument("--timing-db", default=DEFAULT_TIMING_DB)
    args = parser.parse_args()
    folder = pathlib.Path(args.folder)

    # A missing, cut or unparsed file stops the check
    try:
        for name in ("hold_error.txt", "io_sites_error.txt"):
            if (folder / name).exists():
                raise CheckError(f"post-route dump failed: {(folder / name).read_text().strip()}")
        missing = [name for name in RUN_FILES if not (folder / name).is_file()]
        if missing:
            raise CheckError(f"run folder {folder} lacks {', '.join(missing)}")
        balls, standards = read_lpf(args.lpf)
        iodb = read_iodb(args.iodb)
        figures = CellFigures(args.timing_db)
        cells = read_cells(folder / "hold_cells.csv")
        placement = read_placement(folder / "placement.csv")
        for name, (kind, _, location) in cells.items():
            if kind in IO_CELLS + ("TRELLIS_IO", "EHXPLLL"):
                if name not in placement or placement[name][1:] != location:
                    raise CheckError(f"{name}: placement.csv and hold_cells.csv disagree")
        arcs, _ = read_arcs(folder / "hold_arcs.csv")
        routed = Routed(cells, arcs)
        sites = {}
        if (folder / "io_sites.csv").is_file():
            sites = read_sites(folder / "io_sites.csv")
        config = read_pll_config(folder / "acam_top.config")

        unknown = sorted(set(routed.port_nets) - set(balls))
        if unknown:
            raise CheckError(f"routed ports without a ball: {', '.join(unknown)}")
        check = PortCheck(routed, balls, iodb, sites)
        for port in sorted(balls, key=port_key):
            check.run(port)

        print(f"run folder {folder}: {len(balls)} ports, {len(arcs)} routed arcs")
        if sites:
            print("site letters checked against io_sites.csv")
        else:
            print("io_sites.csv absent: each I/O cell is matched to its pad by tile and by the dedicated "
                  "IOLDO, IOLTO and PADDI connections, not by bel name")
        print()
        print_ports(check, balls)
        print_groups(check)
        print_clocks(check)
        print_cell_figures(figures, standards)
        check_plls(routed, config, sites, check.failures)
    except (CheckError, KeyError, ValueError, OSError) as error:
        print(f"I/O check cannot run: {error}")
        sys.exit(2)

    if check.failures:
        print(f"\n{len(check.failures)} expectations not met:")
        for text in check.failures:
            print(f"  FAIL {text}")
        sys.exit(1)
    print("\nevery port has its expected register, every I/O cell register sits at its pad's own site")



if __name__ == "__main__":
    main()

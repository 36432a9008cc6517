#!/usr/bin/env python3
# ============================================================================
# check_crossings.py   Clock crossings of the synthesized netlist, classified
# ============================================================================

import argparse
import collections
import json
import pathlib
import re
import sys

CONSTANTS = {"0", "1", "x", "z"}
GENERATED = re.compile(r"_(TRELLIS_FF|LUT4|CCU2C|DP16KD|MULT18X18D|TRELLIS_DPR16X4)_")

# ============================================================================
# Cell models
# ============================================================================

COMBINATIONAL = {
    "LUT4":      ({"Z": ["A", "B", "C", "D"]}),
    "PFUMX":     ({"Z": ["ALUT", "BLUT", "C0"]}),
    "L6MUX21":   ({"Z": ["D0", "D1", "SD"]}),
    "CCU2C":     ({"S0":   ["A0", "B0", "C0", "D0", "CIN"],
                   "S1":   ["A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1", "CIN"],
                   "COUT": ["A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1", "CIN"]}),
    "$_TBUF_":   ({"Y": ["A", "E"]}),
    "$_NOT_":    ({"Y": ["A"]}),
}

IGNORED = {"$scopeinfo"}

MULTIPLIER_REGISTERS = ("REG_INPUTA_CLK", "REG_INPUTB_CLK", "REG_PIPELINE_CLK", "REG_OUTPUT_CLK")
EBR_PORT = re.compile(r"^(DI|AD|CE|OCE|WE|CS|RST|DO)([AB])(\d*)$")


def lut_inputs(cell):
    """Inputs that the LUT4 function depends on."""
    init = int(str(cell["parameters"].get("INIT", "1" * 16)), 2)
    used = []
    for index, name in enumerate("ABCD"):
        for address in range(16):
            if not address >> index & 1:
                if (init >> address & 1) != (init >> (address | 1 << index) & 1):
                    used.append(name)
                    break
    return used


def ebr_width(cell, port):
    value = str(cell["parameters"].get("DATA_WIDTH_" + port, "18"))
    return int(value, 2) if set(value) <= {"0", "1"} and len(value) > 8 else int(value)


# ============================================================================
# Netlist
# ============================================================================

class Netlist:
    def __init__(self, path, top):
        with open(path) as handle:
            modules = json.load(handle)["modules"]
        if top is None:
            tops = [name for name, module in modules.items()
                    if str(module.get("attributes", {}).get("top", "0")).strip("0") != ""]
            if len(tops) != 1:
                sys.exit(f"{path}: cannot tell the top module from {tops}")
            top = tops[0]
        if top not in modules:
            sys.exit(f"{path}: no module {top}")
        module = modules[top]
        self.cells = module["cells"]
        self.ports = module["ports"]

        # Readable name of every net bit, public names first
        # Readable name of every net bit, names from the RTL first, and every
        # name a bit carries
        self.bit_name = {}
        self.bit_names = collections.defaultdict(list)
        ranked = sorted(module["netnames"].items(),
                        key=lambda item: (item[1].get("hide_name", 0), item[0].count("$"),
                                          bool(GENERATED.search(item[0])), len(item[0])))
        for name, net in ranked:
            bits = net["bits"]
            offset = net.get("offset", 0)
            for index, bit in enumerate(bits):
                if isinstance(bit, int):
                    label = name if len(bits) == 1 else f"{name}[{index + offset}]"
                    self.bit_names[bit].append(label)
                    if bit not in self.bit_name:
                        self.bit_name[bit] = label

        # Drivers and loads
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, port in self.ports.items():
            for index, bit in enumerate(port["bits"]):
                if isinstance(bit, int) and port["direction"] in ("input", "inout"):
                    label = name if len(port["bits"]) == 1 else f"{name}[{index}]"
                    self.driver[bit] = ("<pin>", label)
        unknown = collections.Counter()
        for name, cell in self.cells.items():
            kind = cell["type"]
            if kind in IGNORED:
                continue
            if kind not in COMBINATIONAL and kind not in SEQUENTIAL_TYPES:
                unknown[kind] += 1
                continue
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if directions.get(port) == "output":
                        self.driver[bit] = (name, port)
                    else:
                        self.loads[bit].append((name, port))
        if unknown:
            sys.exit("cell types without a model: " + ", ".join(f"{kind} ({count})" for kind, count in unknown.items()))

    def name(self, bit):
        return self.bit_name.get(bit, f"net {bit}")


SEQUENTIAL_TYPES = {"TRELLIS_FF", "TRELLIS_DPR16X4", "DP16KD", "MULT18X18D", "ODDRX1F",
                    "TRELLIS_IO", "EHXPLLL"}


# ============================================================================
# Clock domains
# ============================================================================

class Domains:
    def __init__(self, netlist):
        self.netlist = netlist
        self.errors = []
        self.cache = {}

    def of_clock(self, bit):
        """Domain of a clock net, named by the net at its PLL output or pin."""
        if bit in self.cache:
            return self.cache[bit]
        netlist = self.netlist
        if not isinstance(bit, int):
            domain = None
        else:
            source = netlist.driver.get(bit)
            if source is None:
                domain = None
                self.errors.append(f"clock net {netlist.name(bit)} has no driver")
            elif source[0] == "<pin>":
                domain = source[1]
            elif netlist.cells[source[0]]["type"] == "EHXPLLL":
                domain = netlist.name(bit).split(".")[-1]
            elif netlist.cells[source[0]]["type"] == "TRELLIS_IO" and source[1] == "O":
                domain = netlist.name(bit).split(".")[-1]
            else:
                domain = "derived:" + netlist.name(bit)
                self.errors.append(f"clock net {netlist.name(bit)} is driven by "
                                   f"{netlist.cells[source[0]]['type']} {source[0]}, not a PLL or a pin")
        self.cache[bit] = domain
        return domain


# ============================================================================
# Launching elements and register inputs
# ============================================================================

def element_ports(netlist, domains, name, cell):
    """(sink ports with their domain, launching outputs with their domain)
    of one sequential cell."""
    kind = cell["type"]
    connections = cell["connections"]
    parameters = cell["parameters"]

    def clock(port):
        bits = connections.get(port, ["0"])
        return domains.of_clock(bits[0])

    sinks, launches = [], []
    if kind == "TRELLIS_FF":
        domain = clock("CLK")
        for port in ("DI", "CE", "LSR"):
            if port == "CE" and str(parameters.get("CEMUX", "")).strip() not in ("CE", "INV"):
                continue
            if port in connections:
                sinks.append((port, domain))
        launches.append(("Q", domain))
    elif kind == "TRELLIS_DPR16X4":
        domain = clock("WCK")
        sinks += [(port, domain) for port in ("DI", "WAD", "WRE")]
        launches.append(("DO", domain))
    elif kind == "ODDRX1F":
        domain = clock("SCLK")
        sinks += [(port, domain) for port in ("D0", "D1", "RST")]
    elif kind == "DP16KD":
        pseudo_dual = ebr_width(cell, "A") == 36 or ebr_width(cell, "B") == 36
        clocks = {"A": clock("CLKA"), "B": clock("CLKB")}
        for port in connections:
            match = EBR_PORT.match(port)
            if not match:
                continue
            kind_of_pin, side = match.group(1), match.group(2)
            if pseudo_dual:
                # 36-bit mode writes both data halves on port A and reads
                # both output halves on port B
                if kind_of_pin == "DI":
                    side = "A"
                elif kind_of_pin == "DO":
                    side = "B"
            domain = clocks[side]
            if domain is None:
                continue
            if kind_of_pin == "DO":
                launches.append((port, domain))
            else:
                sinks.append((port, domain))
    elif kind == "MULT18X18D":
        settings = {str(parameters.get(key, "NONE")).strip() for key in MULTIPLIER_REGISTERS}
        if len(settings) != 1 or "NONE" in settings:
            domains.errors.append(f"{name}: multiplier registers {sorted(settings)} are not all on one clock")
            return [], []
        domain = clock(settings.pop())
        for port in connections:
            if re.match(r"^(A|B|C)\d+$|^CE\d$|^RST\d$|^SIGNED[AB]$|^SOURCE[AB]$", port):
                sinks.append((port, domain))
            elif re.match(r"^P\d+$", port):
                launches.append((port, domain))
    elif kind == "TRELLIS_IO":
        pad = connections.get("B", ["x"])[0]
        label = netlist.name(pad) if isinstance(pad, int) else name
        launches.append(("O", "pin:" + label))
    elif kind == "EHXPLLL":
        launches.append(("LOCK", "lock"))

        # A clock output that reaches a register input as data is reported
        # as a launch of its own, since no rule accepts it
        for port in ("CLKOP", "CLKOS", "CLKOS2", "CLKOS3"):
            if port in connections:
                launches.append((port, "clock"))
    return sinks, launches


class Cones:
    def __init__(self, netlist, launch_domain):
        self.netlist = netlist
        self.launch_domain = launch_domain
        self.memo = {}
        self.loops = set()

    def inputs_of(self, bit):
        """Nets feeding a net through one combinational cell, or None when the
        net is launched by an element."""
        source = self.netlist.driver.get(bit)
        if source is None:
            return []
        cell_name, port = source
        if cell_name == "<pin>":
            return None
        cell = self.netlist.cells[cell_name]
        kind = cell["type"]
        if kind in COMBINATIONAL:
            names = COMBINATIONAL[kind].get(port, [])
            if kind == "LUT4":
                names = lut_inputs(cell)
            bits = []
            for pin in names:
                bits += [b for b in cell["connections"].get(pin, []) if isinstance(b, int)]
            return bits
        if kind == "TRELLIS_DPR16X4" and port == "DO":
            # The stored word is launched by the write clock and the read
            # address passes through
            return [b for b in cell["connections"]["RAD"] if isinstance(b, int)] + [("launch", bit)]
        return None

    def domains(self, root):
        """Set of launching domains in the combinational fan-in of a net."""
        if root in self.memo:
            return self.memo[root]
        stack = [(root, False)]
        open_nets = set()
        while stack:
            bit, expanded = stack.pop()
            if bit in self.memo:
                continue
            if isinstance(bit, tuple):
                self.memo[bit] = frozenset([self.launch_domain[bit[1]]])
                continue
            feeding = self.inputs_of(bit)
            if feeding is None:
                domain = self.launch_domain.get(bit)
                self.memo[bit] = frozenset([domain]) if domain else frozenset()
                continue
            if not expanded:
                open_nets.add(bit)
                stack.append((bit, True))
                for other in feeding:
                    if other in open_nets:
                        self.loops.add(self.netlist.name(other))
                    elif other not in self.memo:
                        stack.append((other, False))
            else:
                open_nets.discard(bit)
                result = set()
                for other in feeding:
                    result |= self.memo.get(other, frozenset())
                self.memo[bit] = frozenset(result)
        return self.memo[root]

    def launchers(self, root, wanted):
        """Launching nets in the fan-in of root whose domain is in wanted."""
        found, seen, stack = set(), set(), [root]
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if not (self.domains(bit) & wanted):
                continue
            if isinstance(bit, tuple):
                found.add(bit[1])
                continue
            feeding = self.inputs_of(bit)
            if feeding is None:
                found.add(bit)
            else:
                stack.extend(feeding)
        return found


# ============================================================================
# Classification
# ============================================================================

BIT_INDEX = re.compile(r"\[\d+\]$")
FLAG_DEPTH = 3
ROUTED_BOUND = "cdc_data"


def base_name(name):
    return BIT_INDEX.sub("", name)


class Crossing:
    def __init__(self, cell, port, bit, domain, launchers):
        self.cell = cell
        self.port = port
        self.bit = bit
        self.domain = domain
        self.launchers = launchers
        self.sink = None
        self.kind = None
        self.detail = ""


def load_table(path):
    rules = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            fields = [field.strip() for field in re.split(r"\s+\|\s+", line)]
            if len(fields) != 5:
                sys.exit(f'{path}:{number}: expected five fields separated by " | "')
            sink, launcher, domain, kind, reason = fields
            if kind not in TABLE_KINDS:
                sys.exit(f"{path}:{number}: class {kind!r} is not one of {', '.join(TABLE_KINDS)}")
            rules.append((re.compile(sink), re.compile(launcher), domain, kind, reason))
    return rules


TABLE_KINDS = ("quasi-static setting", "port input", "independent flags", "dual-clock memory")

KINDS = [
    "synchronizer first stage",
    "Gray code bit",
    "reset synchronizer",
    "data enabled by a synchronized flag",
    "quasi-static setting",
    "port input",
    "unclassified",
]


class Checker:
    def __init__(self, netlist, table):
        self.netlist = netlist
        self.table = table
        self.domains = Domains(netlist)
        self.launch_domain = {}
        self.launch_label = {}
        self.sinks = {}
        self.flops = {}
        self.flop_of_q = {}
        self.flag_memo = {}
        self.held_memo = {}

        # Launching outputs and register inputs
        for name, cell in netlist.cells.items():
            if cell["type"] not in SEQUENTIAL_TYPES:
                continue
            sinks, launches = element_ports(netlist, self.domains, name, cell)
            self.sinks[name] = sinks
            for port, domain in launches:
                for bit in cell["connections"].get(port, []):
                    if not isinstance(bit, int):
                        continue
                    if domain.startswith("pin:"):
                        self.launch_domain[bit] = "pin"
                        self.launch_label[bit] = domain[4:]
                    elif domain in ("lock", "clock"):
                        self.launch_domain[bit] = domain
                        self.launch_label[bit] = f"{name}.{port}"
                    else:
                        self.launch_domain[bit] = domain
            if cell["type"] == "TRELLIS_FF":
                connections = cell["connections"]
                sinks_of = dict(sinks)
                flop = {
                    "domain": sinks_of.get("DI"),
                    "DI": connections.get("DI", ["x"])[0],
                    "CE": connections["CE"][0] if "CE" in sinks_of else None,
                    "LSR": connections.get("LSR", ["0"])[0],
                    "Q": connections["Q"][0],
                    "async": str(cell["parameters"].get("SRMODE", "LSR_OVER_CE")).strip() == "ASYNC",
                }
                if flop["domain"] is None:
                    self.domains.errors.append(f"{name}: flop without a clock")
                self.flops[name] = flop
                self.flop_of_q[flop["Q"]] = name
        for bit, (cell, label) in netlist.driver.items():
            if cell == "<pin>":
                self.launch_domain[bit] = "pin"
                self.launch_label[bit] = label
        self.cones = Cones(netlist, self.launch_domain)

    # ------------------------------------------------------------------------
    # Names
    # ------------------------------------------------------------------------

    def label(self, bit):
        if isinstance(bit, tuple):
            bit = bit[1]
        return self.launch_label.get(bit) or self.netlist.name(bit)

    def sink_label(self, cell, port, index):
        if cell in self.flops:
            name = self.netlist.name(self.flops[cell]["Q"])
            if GENERATED.search(name):
                # A unit kept whole through synthesis and flattened after it
                # puts its instance line ahead of the cell's own source line
                entries = self.netlist.cells[cell].get("attributes", {}).get("src", "").split("|")
                source = ([entry for entry in entries if "share/yosys" not in entry] or entries)[-1]
                name = f"<{source.rsplit('.', 1)[0]}>"
            return f"{name} {port}"
        pins = self.netlist.cells[cell]["connections"][port]
        return f"{cell} {port}" + (f"[{index}]" if len(pins) > 1 else "")

    # ------------------------------------------------------------------------
    # Flop chains
    # ------------------------------------------------------------------------

    def direct_successors(self, name):
        flop = self.flops[name]
        found = []
        for load, port in self.netlist.loads.get(flop["Q"], []):
            if port == "DI" and load in self.flops and self.flops[load]["domain"] == flop["domain"] \
                    and self.flops[load]["CE"] is None:
                found.append(load)
        return found

    def chain_length(self, name):
        """Flops in series from name, each the only load of the one before."""
        length, current, seen = 1, name, {name}
        while True:
            loads = self.netlist.loads.get(self.flops[current]["Q"], [])
            successors = self.direct_successors(current)
            if len(loads) != 1 or len(successors) != 1 or successors[0] in seen:
                return length
            current = successors[0]
            seen.add(current)
            length += 1

    def reset_chain(self, name):
        """Stage and length of a reset release chain through name."""
        flop = self.flops[name]
        if not flop["async"]:
            return None

        def previous(current):
            source = self.flop_of_q.get(self.flops[current]["DI"])
            if source and self.flops[source]["LSR"] == flop["LSR"] \
                    and self.flops[source]["domain"] == flop["domain"]:
                return source
            return None

        first, stage = name, 1
        while previous(first):
            first = previous(first)
            stage += 1
            if stage > 16:
                return None
        if self.flops[first]["DI"] not in CONSTANTS:
            return None
        length, current = stage, name
        while True:
            nxt = [s for s in self.direct_successors(current) if self.flops[s]["LSR"] == flop["LSR"]]
            if len(nxt) != 1:
                break
            current = nxt[0]
            length += 1
        return stage, length

    # ------------------------------------------------------------------------
    # Crossings
    # ------------------------------------------------------------------------

    def crossings(self):
        found = []
        for name, sinks in self.sinks.items():
            connections = self.netlist.cells[name]["connections"]
            for port, domain in sinks:
                if domain is None:
                    continue
                for index, bit in enumerate(connections.get(port, [])):
                    if not isinstance(bit, int):
                        continue
                    foreign = self.cones.domains(bit) - {domain}
                    if foreign:
                        launchers = self.cones.launchers(bit, foreign)
                        found.append(Crossing(name, port, bit, domain, sorted(launchers, key=str)))
        return found

    def memories(self):
        """Memories whose write and read ports are on different clocks, each
        judged by the table."""
        found = []
        for name, cell in self.netlist.cells.items():
            if cell["type"] != "DP16KD":
                continue
            ports = {domain for port, domain in self.sinks[name]}
            if len(ports) < 2:
                continue
            write = self.domains.of_clock(cell["connections"]["CLKA"][0])
            read = self.domains.of_clock(cell["connections"]["CLKB"][0])
            reason = None
            for sink_pattern, launch_pattern, domain, kind, text in self.table:
                if kind == "dual-clock memory" and sink_pattern.search(name) and domain in ("*", read):
                    reason = text
                    break
            found.append((name, write, read, reason))
        return found

    def table_rule(self, crossing, sink):
        names = [self.label(bit) for bit in crossing.launchers]
        for sink_pattern, launch_pattern, domain, kind, reason in self.table:
            if domain not in ("*", crossing.domain):
                continue
            if not sink_pattern.search(sink):
                continue
            if all(launch_pattern.search(name) for name in names):
                return kind, reason
        return None

    def classify(self, crossings):
        synchronized = {}
        first_stages = collections.defaultdict(list)

        # Synchronizer first stages and reset synchronizers
        for crossing in crossings:
            name = crossing.cell
            if name not in self.flops:
                continue
            crossing.sink = self.sink_label(name, crossing.port, 0)
            if crossing.port == "LSR":
                chain = self.reset_chain(name)
                if chain:
                    crossing.kind = "reset synchronizer"
                    crossing.detail = f"stage {chain[0]} of {chain[1]}"
                continue
            if crossing.port != "DI" or len(crossing.launchers) != 1 or self.flops[name]["CE"] is not None:
                continue
            length = self.chain_length(name)
            if length < 2:
                continue
            crossing.kind = "synchronizer first stage"
            crossing.detail = f"{length} flops"
            first_stages[base_name(self.netlist.name(self.flops[name]["Q"]))].append(crossing)

        # Multi-bit synchronizers carry a Gray code or independent flags
        for group in first_stages.values():
            if len(group) == 1:
                continue
            sources = {base_name(self.label(crossing.launchers[0])) for crossing in group}
            rules = [self.table_rule(crossing, crossing.sink) for crossing in group]
            gray = all(any("gray" in name.split(".")[-1].lower()
                           for name in self.netlist.bit_names.get(crossing.launchers[0], []))
                       for crossing in group)
            domains_of_bits = {self.launch_domain.get(crossing.launchers[0]) for crossing in group}
            if len(domains_of_bits) == len(group):
                for crossing in group:
                    crossing.detail = f"{len(group)} flags from {len(group)} domains, {crossing.detail}"
            elif gray:
                for crossing in group:
                    crossing.kind = "Gray code bit"
                    crossing.detail = f"{len(group)} bits, {crossing.detail}"
            elif all(rule and rule[0] == "independent flags" for rule in rules):
                for crossing in group:
                    crossing.detail = f"{len(group)} independent flags, {crossing.detail}: {rules[0][1]}"
            else:
                for crossing in group:
                    crossing.kind = None
                    crossing.detail = f"{len(group)}-bit synchronizer of {', '.join(sorted(sources))} is not a Gray code"

        # Flops behind an accepted first stage carry synchronized levels
        for group in first_stages.values():
            for crossing in group:
                if crossing.kind is None:
                    continue
                current, depth = [crossing.cell], 0
                while current and depth < 3:
                    following = []
                    for name in current:
                        for successor in self.direct_successors(name):
                            if successor not in synchronized:
                                synchronized[successor] = crossing
                                following.append(successor)
                    current, depth = following, depth + 1

        for crossing in crossings:
            if crossing.kind:
                continue
            if crossing.sink is None:
                crossing.sink = self.sink_label(crossing.cell, crossing.port, self.netlist.cells[
                    crossing.cell]["connections"][crossing.port].index(crossing.bit))

            # Data held under a handshake, enabled by a synchronized flag
            flag = self.enabling_flag(crossing, synchronized)
            if flag:
                crossing.kind = "data enabled by a synchronized flag"
                crossing.detail = flag
                continue

            rule = self.table_rule(crossing, crossing.sink)
            if rule and rule[0] in ("quasi-static setting", "port input"):
                crossing.kind, crossing.detail = rule
                continue

            if not crossing.detail:
                crossing.detail = "no rule fits"
            crossing.kind = "unclassified"

    def registers_back(self, starts, domain, accept):
        """First register found by accept in the fan-in of starts, searched
        back through at most FLAG_DEPTH registers of one domain."""
        frontier, seen, depth = set(starts), set(), 0
        own = {domain}
        while frontier and depth < FLAG_DEPTH:
            hits = sorted(bit for bit in frontier if accept(bit))
            if hits:
                return hits, depth
            seen |= frontier
            following = set()
            for bit in frontier:
                name = self.flop_of_q.get(bit)
                if name is None:
                    continue
                for pin in ("DI", "CE"):
                    net = self.flops[name][pin]
                    if isinstance(net, int):
                        following |= self.cones.launchers(net, own)
            frontier = following - seen
            depth += 1
            if len(seen) > 4000:
                break
        return None, None

    def enabling_flag(self, crossing, synchronized):
        """A data register is safe when its enable comes from a flag
        synchronized from the data's own domain, and every launching register
        of the data is itself written only under that handshake."""
        flop = self.flops.get(crossing.cell)
        if flop is None or crossing.port != "DI":
            return None
        own = {crossing.domain}
        if flop["CE"] is not None:
            if self.cones.domains(flop["CE"]) - own:
                return None
            start = self.cones.launchers(flop["CE"], own)
        else:
            start = self.cones.launchers(crossing.bit, own)
        sources = {self.launch_domain.get(bit) for bit in crossing.launchers}
        if len(sources) != 1:
            return None
        source = sources.pop()

        # Flag on the enable, synchronized from the data's domain
        key = (frozenset(start), source)
        if key not in self.flag_memo:
            def from_source(bit):
                first = synchronized.get(self.flop_of_q.get(bit))
                return first is not None and self.launch_domain.get(first.launchers[0]) == source
            flags, depth = self.registers_back(start, crossing.domain, from_source)
            self.flag_memo[key] = (flags, depth)
        flags, depth = self.flag_memo[key]
        if not flags:
            return None
        requests = {synchronized[self.flop_of_q[bit]].launchers[0] for bit in flags}

        # Launching registers held under the same request
        for bit in crossing.launchers:
            held_key = (bit, frozenset(requests))
            if held_key not in self.held_memo:
                def under_request(candidate):
                    if candidate in requests:
                        return True
                    first = synchronized.get(self.flop_of_q.get(candidate))
                    return first is not None and self.launch_domain.get(first.launchers[0]) == crossing.domain
                name = self.flop_of_q.get(bit)
                held = None
                if name is not None:
                    pins = [self.flops[name][pin] for pin in ("CE", "DI") if isinstance(self.flops[name][pin], int)]
                    starts = set()
                    for net in pins:
                        starts |= self.cones.launchers(net, {source})
                    held, _ = self.registers_back(starts, source, under_request)
                self.held_memo[held_key] = bool(held)
            if not self.held_memo[held_key]:
                crossing.detail = (f"enable flag {self.netlist.name(flags[0])} is synchronized, but "
                                   f"{self.label(bit)} is not written under its request")
                return None
        names = sorted({self.netlist.name(bit) for bit in flags})
        return f"flag {', '.join(names[:2])}" + (f", {depth} register{'s' if depth > 1 else ''} on" if depth else "")


# ============================================================================
# Inputs without a launch of their own domain
# ============================================================================

# The hold check of the routed design (Design Specification, Section 15.1)
# counts every register input that no launch of its own clock and edge
# reaches. The same inputs are found here in the synthesized netlist, with
# the hold check's cell models, so that each can be matched to a crossing or
# to a class below.

HOLD_CLASSES = [
    "crossing",
    "driven only by a constant",
    "behind an input register",
    "open RAM bit",
    "unexplained",
]
MULTIPLIER_HOLD_PORT = re.compile(r"^(SIGNEDA|SIGNEDB|A|B|CE|RST)\d*$")
EBR_HOLD_PORT = re.compile(r"^([A-Z]+?)([AB])(\d*)$")
EBR_READ_SIDE = {"OCEB", "CEB"} | {f"ADB{index}" for index in range(5, 14)}


def io_register(cell):
    """Flops that nextpnr-ecp5 packs into the I/O logic, which the hold check
    leaves to the interface budgets."""
    return cell["type"] == "ODDRX1F" or (cell["type"] == "TRELLIS_FF" and "syn_useioff" in cell.get("attributes", {}))


def hold_ports(netlist, domains, name, cell):
    """(input, bit, domain) and (output bit, domain) of one cell as the hold
    check models them, the domain being the clock and its edge."""
    kind = cell["type"]
    connections = cell["connections"]
    parameters = cell["parameters"]

    def domain(clock_port, mux=None):
        clock = domains.of_clock(connections.get(clock_port, ["0"])[0])
        if clock is None:
            return None
        inverted = mux is not None and str(parameters.get(mux, "")).strip() == "INV"
        return clock + (" falling" if inverted else "")

    def bits(port, constants, open_bits=False):
        return [(port if len(connections[port]) == 1 else f"{port}[{index}]", bit)
                for index, bit in enumerate(connections.get(port, []))
                if isinstance(bit, int) or (constants and bit in ("0", "1")) or (open_bits and bit == "x")]

    captures, launches = [], []
    if kind == "TRELLIS_FF":
        clock = domain("CLK", "CLKMUX")

        # A constant enable or clear becomes a mux setting in the slice, a
        # constant data input is routed from the constant net
        captures += [(port, bit, clock) for port, bit in bits("DI", True)]
        if str(parameters.get("CEMUX", "")).strip() in ("CE", "INV"):
            captures += [(port, bit, clock) for port, bit in bits("CE", False)]
        captures += [(port, bit, clock) for port, bit in bits("LSR", False)]
        launches += [(bit, clock) for bit in connections["Q"] if isinstance(bit, int)]
    elif kind == "TRELLIS_DPR16X4":
        # Every data bit of a distributed RAM is packed into a slice of its
        # own, so a bit that synthesis left open still has a routed input
        clock = domain("WCK", "WCKMUX")
        for port in ("DI", "WAD", "WRE"):
            captures += [(label, bit, clock) for label, bit in bits(port, True, port == "DI")]
        launches += [(bit, clock) for bit in connections["DO"] if isinstance(bit, int)]
    elif kind == "DP16KD":
        # nextpnr-ecp5 turns constant block RAM inputs into settings, and its
        # pseudo dual-port rule puts every input but the read address and
        # enables of a 36-bit write on clock A
        pseudo_dual = ebr_width(cell, "A") == 36
        for port in connections:
            match = EBR_HOLD_PORT.match(port)
            if port in ("CLKA", "CLKB") or not match:
                continue
            output = match.group(1) == "DO"
            side = match.group(2)
            if pseudo_dual:
                side = "B" if output or port in EBR_READ_SIDE else "A"
            clock = domain("CLK" + side, f"CLK{side}MUX")
            if output:
                launches += [(bit, clock) for bit in connections[port] if isinstance(bit, int)]
            else:
                captures += [(label, bit, clock) for label, bit in bits(port, False)]
    elif kind == "MULT18X18D":
        settings = {str(parameters.get(key, "NONE")).strip() for key in MULTIPLIER_REGISTERS}
        if settings != {"NONE"} and len(settings) == 1:
            clock = domain(settings.pop())
            # Constant operand bits become settings like those of a block
            # RAM, constant controls are routed from the constant nets
            for port in connections:
                match = MULTIPLIER_HOLD_PORT.match(port)
                if match:
                    captures += [(label, bit, clock) for label, bit in bits(port, match.group(1) not in ("A", "B"))]
                elif re.match(r"^P\d+$", port):
                    launches += [(bit, clock) for bit in connections[port] if isinstance(bit, int)]
    return captures, launches


class HoldView:
    def __init__(self, checker):
        self.checker = checker
        netlist = checker.netlist
        self.captures = []
        self.io_registers = {}
        launch_domain = {}
        for name, cell in netlist.cells.items():
            if cell["type"] not in SEQUENTIAL_TYPES:
                continue
            if io_register(cell):
                for bit in cell["connections"].get("Q", []):
                    if isinstance(bit, int):
                        launch_domain[bit] = "I/O register"
                        self.io_registers[bit] = name
                continue
            captures, launches = hold_ports(netlist, checker.domains, name, cell)
            self.captures += [(name, port, bit, domain) for port, bit, domain in captures if domain]
            for bit, domain in launches:
                if domain:
                    launch_domain[bit] = domain

        # Pins, PLL lock and clock outputs launch nothing in the hold check
        for bit, domain in checker.launch_domain.items():
            if domain in ("pin", "lock", "clock") and bit not in launch_domain:
                launch_domain[bit] = domain
        self.cones = Cones(netlist, launch_domain)

    def undriven(self, root):
        """A net without a driver in the fan-in of root."""
        netlist, seen, stack = self.checker.netlist, set(), [root]
        while stack:
            bit = stack.pop()
            if bit in seen or isinstance(bit, tuple):
                continue
            seen.add(bit)
            if bit not in netlist.driver:
                return bit
            feeding = self.cones.inputs_of(bit)
            if feeding:
                stack.extend(feeding)
        return None

    def open_bit(self, name, port):
        """An open write bit of a distributed RAM is harmless while the bit
        that it stores is never read."""
        netlist = self.checker.netlist
        index = int(port.split("[")[1].rstrip("]"))
        read = netlist.cells[name]["connections"]["DO"][index]
        if isinstance(read, int) and netlist.loads.get(read):
            return "unexplained", f"open write bit, but {netlist.name(read)} is read"
        return "open RAM bit", "stored bit never read"

    def unlaunched(self, crossings):
        """Every input without a launch of its own domain, with its class."""
        checker = self.checker
        crossing_of = {(crossing.cell, crossing.port, crossing.bit): crossing for crossing in crossings}
        port_inputs = {crossing.cell: crossing for crossing in crossings if crossing.kind == "port input"}
        found = []
        for name, port, bit, domain in self.captures:
            if bit == "x":
                found.append((name, port, domain) + self.open_bit(name, port))
                continue
            if not isinstance(bit, int):
                found.append((name, port, domain, "driven only by a constant", f"tied to {bit}"))
                continue
            sources = self.cones.domains(bit)
            if domain in sources:
                continue
            base_port = port.split("[")[0]
            crossing = crossing_of.get((name, base_port, bit))
            if crossing is not None:
                found.append((name, port, domain, "crossing", crossing.kind))
                continue
            if not sources:
                missing = self.undriven(bit)
                if missing is None:
                    found.append((name, port, domain, "driven only by a constant", "constant logic"))
                else:
                    found.append((name, port, domain, "unexplained",
                                  f"{checker.netlist.name(missing)} has no driver"))
                continue
            if sources == {"I/O register"}:
                registers = sorted({self.io_registers[launch]
                                    for launch in self.cones.launchers(bit, {"I/O register"})})
                unbudgeted = [register for register in registers if register not in port_inputs]
                if unbudgeted:
                    found.append((name, port, domain, "unexplained",
                                  f"I/O register {unbudgeted[0]} has no port input rule"))
                else:
                    pins = sorted({base_name(checker.label(launch)) for register in registers
                                   for launch in port_inputs[register].launchers})
                    reason = port_inputs[registers[0]].detail
                    found.append((name, port, domain, "behind an input register", f"{', '.join(pins)}: {reason}"))
                continue
            found.append((name, port, domain, "unexplained",
                          f"no launch of {domain}, only of " + ", ".join(sorted(sources))))
        return found


# ============================================================================
# Report
# ============================================================================

def source_domains(checker, crossing):
    return sorted({checker.launch_domain.get(bit[1] if isinstance(bit, tuple) else bit, "?")
                   for bit in crossing.launchers})


def sink_port(checker, crossing):
    pins = checker.netlist.cells[crossing.cell]["connections"][crossing.port]
    if len(pins) == 1:
        return crossing.port
    return f"{crossing.port}{pins.index(crossing.bit)}"


def source_cells(checker, crossing):
    names = set()
    for bit in crossing.launchers:
        if isinstance(bit, tuple):
            bit = bit[1]
        cell, port = checker.netlist.driver.get(bit, ("<pin>", checker.netlist.name(bit)))
        names.add(f"<pin>{port}" if cell == "<pin>" else cell)
    return sorted(names)


def main():
    parser = argparse.ArgumentParser(description="Classify every clock crossing of a synthesized netlist")
    parser.add_argument("netlist")
    parser.add_argument("--top")
    parser.add_argument("--table", default=str(pathlib.Path(__file__).with_name("crossing_rules.txt")))
    parser.add_argument("--list", help="write every crossing with its class to this file")
    parser.add_argument("--hold-list", help="write every input without a launch of its own domain to this file")
    arguments = parser.parse_args()

    try:
        netlist = Netlist(arguments.netlist, arguments.top)
        checker = Checker(netlist, load_table(arguments.table))
    except (OSError, KeyError, ValueError) as error:
        sys.exit(f"error: cannot read the netlist or the rules: {error!r}")
    crossings = checker.crossings()
    checker.classify(crossings)

    errors = checker.domains.errors + [f"combinational loop through {name}" for name in sorted(checker.cones.loops)]
    for error in errors:
        print("error:", error)

    # Counts per class and per domain pair
    by_kind = collections.Counter(crossing.kind for crossing in crossings)
    by_pair = collections.Counter()
    for crossing in crossings:
        for source in source_domains(checker, crossing):
            by_pair[(source, crossing.domain, crossing.kind)] += 1

    print(f"register and hard-block inputs with a launch from another domain: {len(crossings)}")
    print()
    print(f"{'Class':40s} {'Inputs':>7s}")
    for kind in KINDS:
        print(f"{kind:40s} {by_kind.get(kind, 0):7d}")
    print()
    print("per domain pair, an input with launches of several domains under each:")
    print(f"{'From':10s} {'To':10s} {'Class':40s} {'Inputs':>7s}")
    for (source, sink, kind), count in sorted(by_pair.items(), key=lambda item: (item[0][0], item[0][1], KINDS.index(item[0][2]))):
        print(f"{source:10s} {sink:10s} {kind:40s} {count:7d}")

    # The cell columns name the sink and every launching cell as the
    # netlist does, so the routed check can find them after placement
    if arguments.list:
        with open(arguments.list, "w") as handle:
            for crossing in sorted(crossings, key=lambda item: (item.kind, item.sink)):
                sources = ", ".join(checker.label(bit) for bit in crossing.launchers[:4])
                more = f" and {len(crossing.launchers) - 4} more" if len(crossing.launchers) > 4 else ""
                handle.write(f"{crossing.kind}\t{'/'.join(source_domains(checker, crossing))}->{crossing.domain}"
                             f"\t{crossing.sink}\t{crossing.detail}\t{sources}{more}"
                             f"\t{crossing.cell}\t{sink_port(checker, crossing)}"
                             f"\t{';'.join(source_cells(checker, crossing))}\n")

    # Handshake data without the cdc_data name is bounded on the routed
    # design only through the sink cells of the list
    unbounded = collections.Counter(base_name(crossing.sink.split(" ")[0]) for crossing in crossings
                                    if crossing.kind == "data enabled by a synchronized flag"
                                    and ROUTED_BOUND not in crossing.cell)
    print()
    print(f"handshake data inputs not named {ROUTED_BOUND}, bounded from the list: {sum(unbounded.values())}")
    for name, count in sorted(unbounded.items()):
        print(f"  {name} ({count} bits)")

    memories = checker.memories()
    print()
    print(f"dual-clock memories: {len(memories)}")
    pairs = collections.Counter((write, read, reason is not None) for name, write, read, reason in memories)
    for (write, read, judged), count in sorted(pairs.items()):
        print(f"{write:10s} {read:10s} {'judged' if judged else 'no rule':40s} {count:7d}")
    unjudged = [name for name, write, read, reason in memories if reason is None]

    if arguments.list:
        with open(arguments.list, "a") as handle:
            for name, write, read, reason in memories:
                handle.write(f"dual-clock memory\t{write}->{read}\t{name}\t{reason or 'no rule fits'}\t\t{name}\t\t\n")

    # Inputs that the hold check finds without a launch of their own domain
    unlaunched = HoldView(checker).unlaunched(crossings)
    by_hold = collections.Counter(entry[3] for entry in unlaunched)
    print()
    print(f"register inputs without a launch of their own clock and edge: {len(unlaunched)}")
    for kind in HOLD_CLASSES:
        print(f"{kind:40s} {by_hold.get(kind, 0):7d}")
    details = collections.Counter((entry[3], entry[4]) for entry in unlaunched
                                  if entry[3] != "unexplained" and entry[4] != "unclassified")
    for (kind, detail), count in sorted(details.items()):
        print(f"  {kind}: {detail} ({count})")
    if arguments.hold_list:
        with open(arguments.hold_list, "w") as handle:
            for name, port, domain, kind, detail in sorted(unlaunched, key=lambda entry: entry[:2]):
                handle.write(f"{kind}\t{domain}\t{name}\t{port}\t{detail}\n")
    unexplained = [entry for entry in unlaunched if entry[3] == "unexplained"]
    explained = len(unlaunched) - len(unexplained) - sum(entry[4] == "unclassified" for entry in unlaunched)

    unclassified = [crossing for crossing in crossings if crossing.kind == "unclassified"]
    for name in unjudged:
        print(f"dual-clock memory {name}: no rule fits")
    if unclassified:
        print()
        print("unclassified inputs:")
        for crossing in sorted(unclassified, key=lambda item: item.sink):
            sources = ", ".join(checker.label(bit) for bit in crossing.launchers[:4])
            more = f" and {len(crossing.launchers) - 4} more" if len(crossing.launchers) > 4 else ""
            print(f"  {crossing.sink} ({crossing.domain}) from {sources}{more}: {crossing.detail}")
    if unexplained:
        print()
        print("inputs without a launch of their own domain that no class explains:")
        for name, port, domain, kind, detail in sorted(unexplained, key=lambda entry: entry[:2]):
            print(f"  {checker.sink_label(name, port.split('[')[0], 0) if name in checker.flops else name + ' ' + port}"
                  f" ({domain}): {detail}")
    if not crossings:
        print("no crossing found, which a design with several clocks cannot give")
    status = 1 if unclassified or unjudged or unexplained or errors or not crossings else 0
    print()
    print("FAIL" if status else "PASS", f"{len(crossings) - len(unclassified)} of {len(crossings)} inputs classified,",
          f"{len(memories) - len(unjudged)} of {len(memories)} dual-clock memories judged,",
          f"{explained} of {len(unlaunched)} inputs without a launch of their own domain explained")
    sys.exit(status)


if __name__ == "__main__":
    main()

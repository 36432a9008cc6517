#!/usr/bin/env python3
# ============================================================================
# check_cdc.py   Routed-delay bounds of every clock crossing
# ============================================================================

import argparse
import collections
import csv
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from check_hold import DEFAULT_TIMING_DB, CellTiming, CheckError  # noqa: E402

PERIOD_NS = {"clk_fe": 20.0, "clk_bf": 8.0, "clk_mem": 10.0, "clk_host": 16.0}

# Multi-bit level synchronisers whose bits are independent flags, not a code
INDEPENDENT_FLAGS = {
    "domain_ready_cross": "reset levels of three domains, each bit on its own",
}
BIT_INDEX = re.compile(r"\[\d+\]|_\d+$")
LABEL_INDEX = re.compile(r"\[\d+\]")

# Classes of the crossing list and the routed rule of each
GRAY = "Gray code bit"
HANDSHAKE = "data enabled by a synchronized flag"
UNBOUNDED = ("synchronizer first stage", "reset synchronizer", "quasi-static setting")
EXCLUDED = ("port input", "dual-clock memory")
ROUTED_PORTS = {"DI": ("DI", "M"), "CE": ("CE",), "LSR": ("LSR",)}


def domain(net_name):
    for key in PERIOD_NS:
        if key in net_name:
            return key
    return None


# ============================================================================
# Named synchronizer registers
# ============================================================================

def named_pointers(rows):
    """Gray pointers and cdc_data registers found by name in crossings.csv;
    these lines are kept as they were so that earlier records compare."""
    failures = 0
    pointers = collections.defaultdict(list)
    for row in rows:
        sink, source = domain(row["sink_clock"]), domain(row["driver_clock"])
        if sink is None:
            print(f"{row['sink']}: clock {row['sink_clock']!r} not recognised")
            failures += 1
            continue
        # Only the first synchroniser stage crosses a clock; a multi-bit
        # level synchroniser may only carry a Gray code, so it is bounded
        # like a FIFO pointer
        first_stage = "gray_sync1" in row["sink"] or re.search(r"\.meta_sync_reg(_TRELLIS|\[|$)", row["sink"])
        if first_stage and row["driver_type"] == "TRELLIS_IO":
            continue
        if first_stage and any(name in row["sink"] for name in INDEPENDENT_FLAGS):
            continue
        if first_stage and source != sink:
            if row["driver_type"] != "TRELLIS_FF" or source is None:
                print(f"{row['sink']}: Gray bit not driven straight from a {row['driver_type']} flop")
                failures += 1
                continue
            pointers[(BIT_INDEX.sub("", row["sink"]), source, sink)].append(float(row["route_ns"]))
        elif "cdc_data" in row["sink"]:
            if source is None or source == sink:
                continue
            bound = 2 * PERIOD_NS[sink]
            delay = float(row["route_ns"])
            if delay >= bound:
                print(f"{row['sink']}: {delay:.2f} ns from {source}, bound {bound:.1f} ns")
                failures += 1

    for (pointer, source, sink), delays in sorted(pointers.items()):
        if "meta_sync_reg" in pointer and len(delays) == 1:
            continue
        bound = min(PERIOD_NS[source], PERIOD_NS[sink])
        skew = max(delays) - min(delays)
        verdict = "ok" if max(delays) < bound else "OVER"
        failures += verdict != "ok"
        print(f"{pointer:60s} {source}->{sink} bits {len(delays):2d} skew {skew:5.2f} ns "
              f"max {max(delays):5.2f} ns bound {bound:4.1f} ns {verdict}")
    for name, reason in INDEPENDENT_FLAGS.items():
        print(f"{name:60s} not bounded: {reason}")
    if not pointers:
        print("no Gray pointer synchronisers found")
        failures += 1
    return failures


# ============================================================================
# Routed design
# ============================================================================

def logic_delays(timing):
    """Slow-corner delay of each TRELLIS_COMB input to output, by mode."""
    logic, carry = "SLOGICB", "SCCU2C"

    def slow(variant, source, target):
        return timing.path(variant, source, target, 1)

    table = {}
    for pin in "ABCD":
        table[("LOGIC", pin, "F")] = slow(logic, pin + "0", "F0")
        table[("LOGIC", pin, "OFX")] = slow(logic, pin + "0", "OFX0")
        table[("CCU2", pin, "F")] = max(slow(carry, pin + "0", "F0"), slow(carry, pin + "1", "F1"))
        table[("CCU2", pin, "FCO")] = max(slow(carry, pin + "0", "FCO"), slow(carry, pin + "1", "FCO"))
    table[("LOGIC", "M", "OFX")] = slow(logic, "M0", "OFX0")
    table[("LOGIC", "F1", "OFX")] = max(0.0, slow(logic, "A1", "OFX0") - slow(logic, "A1", "F1"))
    table[("LOGIC", "FXA", "OFX")] = slow(logic, "FXA", "OFX1")
    table[("LOGIC", "FXB", "OFX")] = slow(logic, "FXB", "OFX1")
    table[("CCU2", "FCI", "F")] = max(slow(carry, "FCI", "F0"), slow(carry, "FCI", "F1"))
    table[("CCU2", "FCI", "FCO")] = slow(carry, "FCI", "FCO")
    through = collections.defaultdict(list)
    for (mode, source, target), delay in table.items():
        through[(mode, target)].append((source, delay))
    return through


class Routed:
    def __init__(self, folder, through):
        self.through = through
        self.cells = {}
        with open(folder / "hold_cells.csv", newline="") as handle:
            for row in csv.DictReader(handle):
                if row["cell"] == "#end":
                    continue
                params = dict(item.split("=", 1) for item in row["params"].split() if "=" in item)
                self.cells[row["cell"]] = (row["type"], params.get("MODE", "LOGIC"))

        # One driver per input pin; the end line carries the arc count
        self.driver = {}
        self.ports = collections.defaultdict(set)
        ended = False
        with open(folder / "hold_arcs.csv", newline="") as handle:
            reader = csv.reader(handle)
            header = next(reader, None)
            if header != ["net", "driver", "driver_port", "sink", "sink_port", "route_ns", "fast_ns"]:
                raise CheckError(f"hold_arcs.csv header {header}")
            count = 0
            for row in reader:
                if row and row[0] == "#end":
                    ended = int(row[1]) == count
                    break
                net, driver, driver_port, sink, sink_port, route = row[:6]
                self.driver[(sink, sink_port)] = (net, driver, driver_port, float(route))
                self.ports[sink].add(sink_port)
                count += 1
        if not ended:
            raise CheckError("hold_arcs.csv has no end line with its arc count")
        self.memo = {}

    def clock(self, cell):
        entry = self.driver.get((cell, "CLK"))
        return domain(entry[0]) if entry else None

    def longest(self, cell, port, sources):
        """Longest path into a pin from any cell of sources: delay, arcs,
        LUTs passed, hold spares passed and global nets used."""
        memo = self.memo.setdefault(frozenset(sources), {})
        key = (cell, port)
        if key in memo:
            return memo[key]
        memo[key] = None
        entry = self.driver.get(key)
        best = None
        if entry is not None:
            net, driver, driver_port, route = entry
            glob = int(net.startswith("$glbnet$"))
            kind, mode = self.cells.get(driver, ("", ""))
            if driver in sources:
                best = (route, [driver, cell], 0, 0, glob)
            elif kind == "TRELLIS_COMB" and mode in ("LOGIC", "CCU2"):
                spare = int(driver.startswith("hold_spare$"))
                for source_port, delay in self.through.get((mode, driver_port), ()):
                    if source_port not in self.ports[driver]:
                        continue
                    upstream = self.longest(driver, source_port, sources)
                    if upstream is None:
                        continue
                    total = upstream[0] + delay + route
                    if best is None or total > best[0]:
                        best = (total, upstream[1] + [cell], upstream[2] + 1, upstream[3] + spare,
                                upstream[4] + glob)
        memo[key] = best
        return best


# ============================================================================
# Classified crossings
# ============================================================================

def read_list(path):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 8:
                raise CheckError(f"{path}:{number}: {len(fields)} fields, the list needs the cell columns")
            kind, pair, label, detail, _, cell, port, sources = fields
            source_domains, _, sink_domain = pair.partition("->")
            rows.append({
                "kind": kind, "sources_domain": source_domains.split("/"), "domain": sink_domain,
                "label": label, "group": LABEL_INDEX.sub("", label.split(" ")[0]), "cell": cell,
                "port": LABEL_INDEX.sub("", port), "sources": [name for name in sources.split(";") if name],
            })
    return rows


def routed_names(routed, name):
    """Routed cells of a netlist source; a pin becomes its I/O cell."""
    if name.startswith("<pin>"):
        name = name[5:]
    return {candidate for candidate in (name, name + "$tr_io") if candidate in routed.cells}


def check_list(routed, rows, paths_file=None):
    failures = 0
    inputs = []
    groups = {}
    excluded = collections.Counter()
    unmatched = []
    for row in rows:
        kind = row["kind"]
        if kind in EXCLUDED:
            excluded[kind] += 1
            continue
        if kind not in (GRAY, HANDSHAKE) + UNBOUNDED:
            unmatched.append(f"{row['label']}: class {kind!r} has no routed rule")
            continue
        if row["cell"] not in routed.cells:
            unmatched.append(f"{row['label']}: sink cell {row['cell']} not in the routed design")
            continue
        sink_clock = routed.clock(row["cell"])
        if sink_clock != row["domain"]:
            unmatched.append(f"{row['label']}: sink cell {row['cell']} clocked by {sink_clock}, listed in {row['domain']}")
            continue
        sources = set()
        for name in row["sources"]:
            found = routed_names(routed, name)
            if not found:
                unmatched.append(f"{row['label']}: source cell {name} not in the routed design")
            for cell in found:
                source_clock = routed.clock(cell)
                if source_clock is not None and source_clock not in row["sources_domain"]:
                    unmatched.append(f"{row['label']}: source cell {cell} clocked by {source_clock}, "
                                     f"listed from {'/'.join(row['sources_domain'])}")
            sources |= found
        if not sources:
            continue
        paths = [routed.longest(row["cell"], port, sources) for port in ROUTED_PORTS.get(row["port"], ())]
        paths = [path for path in paths if path is not None]
        if not paths:
            unmatched.append(f"{row['label']}: no routed path from {', '.join(sorted(sources))}")
            continue
        path = max(paths)
        inputs.append((row, path))
        pair = "/".join(row["sources_domain"]) + "->" + row["domain"]
        group = groups.setdefault((kind, pair, row["group"]), {"delays": [], "worst": None, "luts": 0,
                                                               "spares": 0, "global": 0})
        group["delays"].append(path[0])
        group["luts"] = max(group["luts"], path[2])
        group["spares"] += path[3]
        group["global"] += path[4] > 0
        if group["worst"] is None or path[0] > group["worst"][0]:
            group["worst"] = path

    print()
    print("classified crossings, longest routed path into each group (arcs and LUTs):")
    print(f"{'Group':58s} {'Pair':18s} {'Class':12s} {'Bits':>4s} {'Skew':>8s} {'Max':>8s} "
          f"{'Bound':>8s} {'LUTs':>4s} Verdict")
    short = {GRAY: "Gray", HANDSHAKE: "handshake", "synchronizer first stage": "first stage",
             "reset synchronizer": "reset", "quasi-static setting": "quasi-static"}
    worst_lines = []
    for (kind, pair, name), group in sorted(groups.items(), key=lambda item: (item[0][0], item[0][2], item[0][1])):
        delays = group["delays"]
        sink_domain = pair.split("->")[1]
        source_domains = pair.split("->")[0].split("/")
        if kind == GRAY:
            # Holding the longest bit below the shorter period bounds the skew too
            bound = min([PERIOD_NS[sink_domain]] + [PERIOD_NS[d] for d in source_domains if d in PERIOD_NS])
        elif kind == HANDSHAKE:
            bound = 2 * PERIOD_NS[sink_domain]
        else:
            bound = None
        if bound is None:
            verdict = "no bound"
            bound_text = "none"
        else:
            verdict = "ok" if max(delays) < bound else "OVER"
            failures += verdict != "ok"
            bound_text = f"{bound:.1f}"
        notes = []
        if group["spares"]:
            notes.append(f"{group['spares']} through hold spares")
        if group["global"]:
            notes.append(f"{group['global']} on a global net, routed as zero")
        skew = max(delays) - min(delays)
        print(f"{name:58s} {pair:18s} {short[kind]:12s} {len(delays):4d} {skew:8.3f} {max(delays):8.3f} "
              f"{bound_text:>8s} {group['luts']:4d} {verdict}" + (f" ({', '.join(notes)})" if notes else ""))
        if verdict == "OVER" or kind == HANDSHAKE:
            worst = group["worst"]
            worst_lines.append(f"  {name}: {worst[0]:.3f} ns {' -> '.join(worst[1])}"
                               + (" OVER" if verdict == "OVER" else ""))
    print()
    print("longest handshake data paths, and every path over its bound:")
    for line in worst_lines:
        print(line)
    print()
    print("excluded: " + ", ".join(f"{count} {kind}" for kind, count in sorted(excluded.items()))
          + " (port inputs have their interface budgets, memories their read rule)")
    for line in unmatched:
        print("error:", line)
    if paths_file:
        with open(paths_file, "w", newline="") as handle:
            writer = csv.writer(handle, lineterminator="\n")
            writer.writerow(["class", "input", "sink", "path_ns", "luts", "spares", "path"])
            for row, path in inputs:
                writer.writerow([row["kind"], row["label"], row["cell"], f"{path[0]:.3f}", path[2], path[3],
                                 " ".join(path[1])])
    bounded = len(inputs)
    print(f"{bounded} of {len(rows) - sum(excluded.values())} classified inputs found routed, "
          f"{len(unmatched)} not matched")
    return failures + len(unmatched)


def main():
    sys.setrecursionlimit(20000)
    parser = argparse.ArgumentParser(description="Routed-delay bounds of every clock crossing")
    parser.add_argument("crossings", help="crossings.csv of a routed pass folder")
    parser.add_argument("--list", help="crossing list of scripts/check_crossings.py for this netlist")
    parser.add_argument("--paths", help="write the longest routed path of every input to this file")
    parser.add_argument("--timing-db", default=DEFAULT_TIMING_DB)
    arguments = parser.parse_args()

    with open(arguments.crossings) as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        sys.exit("no synchroniser inputs found in the routed design")
    failures = named_pointers(rows)

    if arguments.list is None:
        print("no crossing list given, so the classified crossings are not bounded")
        sys.exit(1)
    try:
        routed = Routed(pathlib.Path(arguments.crossings).parent, logic_delays(CellTiming(arguments.timing_db)))
        listed = read_list(arguments.list)
    except (OSError, ValueError, KeyError, IndexError, CheckError) as error:
        print(f"error: cannot bound the classified crossings: {error}")
        sys.exit(1)
    if not listed:
        print("error: the crossing list is empty")
        sys.exit(1)
    failures += check_list(routed, listed, arguments.paths)
    print("FAIL" if failures else "PASS", f"routed crossing bounds, {failures} failure(s)")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()

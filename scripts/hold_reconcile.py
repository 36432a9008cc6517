#!/usr/bin/env python3
# ============================================================================
# hold_reconcile.py   Routed unlaunched inputs matched to the crossing check
# ============================================================================

import argparse
import collections
import pathlib
import re
import sys

import check_hold


def routed_unlaunched(folder, timing_db):
    """Every capture of the routed design that no launch of its own root
    clock and edge reaches, grouped as check_hold.check groups them."""
    timing = check_hold.CellTiming(timing_db)
    timing.build_tables()
    cells = check_hold.read_cells(folder / "hold_cells.csv")
    arcs, _ = check_hold.read_arcs(folder / "hold_arcs.csv")
    design = check_hold.Design(cells, arcs, timing)

    domains = collections.defaultdict(lambda: {"launches": [], "captures": []})
    for cell, port, clock_port, edge, clock_to_out in design.launches:
        root, insertion = design.clock_source(cell, clock_port)
        domains[(root, edge)]["launches"].append(((cell, port), insertion + clock_to_out, "launch"))
    for cell, port, clock_port, edge, _ in design.captures:
        root, _ = design.clock_source(cell, clock_port)
        domains[(root, edge)]["captures"].append((cell, port))

    found = []
    for (root, edge), members in sorted(domains.items()):
        arrival, _ = check_hold.minimum_arrival(design, members["launches"])
        for cell, port in members["captures"]:
            if (cell, port) not in arrival:
                net, driver, _ = design.driver_of.get((cell, port), (None, None, None))
                found.append((cell, port, cells[cell][0], f"{edge}edge {root}", net))
    return found


def synthesized_input(cell, port, cell_type):
    """Synthesized cell and input of a routed pin. A distributed RAM is
    packed as one slice per data bit, each with its own copy of the write
    address and enable."""
    if cell_type == "TRELLIS_FF":
        return cell, "DI" if port == "M" else port
    if cell_type == "TRELLIS_COMB" and "$DPRAM_COMB" in cell:
        base, bit = cell.rsplit("$DPRAM_COMB", 1)
        address = re.fullmatch(r"WAD(\d)", port)
        if address:
            return base, f"WAD[{address.group(1)}]"
        return base, f"DI[{bit}]" if port == "WD" else port
    return cell, port


def main():
    parser = argparse.ArgumentParser(description="Match the hold check's inputs without a launch of their own "
                                                 "domain to the list of the crossing check")
    parser.add_argument("folder", help="routed run folder with hold_cells.csv and hold_arcs.csv")
    parser.add_argument("hold_list", help="list written by check_crossings.py --hold-list from the same netlist")
    parser.add_argument("--timing-db", default=check_hold.DEFAULT_TIMING_DB)
    arguments = parser.parse_args()

    try:
        routed = routed_unlaunched(pathlib.Path(arguments.folder), arguments.timing_db)
        synthesized = {}
        with open(arguments.hold_list) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 5:
                    raise check_hold.CheckError(f"{arguments.hold_list}:{number}: unparsed line")
                kind, domain, cell, port, detail = fields
                synthesized[(cell, port)] = (kind, detail)
    except (check_hold.CheckError, OSError, KeyError, ValueError) as error:
        print(f"reconciliation cannot run: {error}")
        sys.exit(2)

    # Routed pins by the class of their synthesized input
    by_class = collections.Counter()
    pins_of = collections.defaultdict(int)
    unmatched = []
    for cell, port, cell_type, domain, net in routed:
        key = synthesized_input(cell, port, cell_type)
        if key in synthesized:
            by_class[synthesized[key][0]] += 1
            pins_of[key] += 1
        else:
            unmatched.append((cell, port, cell_type, domain, net))
    missing = sorted(key for key in synthesized if key not in pins_of)

    print(f"routed inputs without a launch of their own domain: {len(routed)}")
    print(f"synthesized inputs without a launch of their own domain: {len(synthesized)}")
    print()
    print(f"{'Class':40s} {'Inputs':>7s} {'Routed':>7s}")
    kinds = collections.Counter(kind for kind, _ in synthesized.values())
    for kind in sorted(kinds):
        print(f"{kind:40s} {kinds[kind]:7d} {by_class.get(kind, 0):7d}")
    print(f"{'no synthesized input':40s} {0:7d} {len(unmatched):7d}")

    if unmatched:
        print()
        print("routed inputs without an entry in the synthesized list:")
        for cell, port, cell_type, domain, net in sorted(unmatched):
            print(f"  {cell}.{port} ({cell_type}, {domain}) from {net}")
    if missing:
        print()
        print("synthesized inputs not found among the routed ones:")
        for cell, port in missing:
            print(f"  {cell} {port} ({synthesized[(cell, port)][0]})")
    status = 1 if unmatched or missing else 0
    print()
    print("FAIL" if status else "PASS", f"{len(routed) - len(unmatched)} of {len(routed)} routed inputs matched,",
          f"{len(synthesized) - len(missing)} of {len(synthesized)} synthesized inputs found routed")
    sys.exit(status)


if __name__ == "__main__":
    main()

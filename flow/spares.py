#!/usr/bin/env python3
# ============================================================================
# spares.py   Spare LUTs for the hold engineering change passes
# ============================================================================
# Usage: spares.py (--count N | --links FILE) [--top MODULE] <netlist in> <netlist out>
#
# Adds unconnected LUT4 cells, "hold_spare$<n>", each with INIT 0xAAAA
# (Z = A), to the synthesized netlist: N of them, or as many as the links
# that the hold check of a pass listed in FILE and a quarter more, at least
# 64 more (Design Specification, Section 15.5). Every change pass of
# flow/pnr.sh packs this same netlist, so the packer makes the same cells
# with the same names in each of them, and a change pass (flow/hold_eco.py)
# turns spares into hold buffers by connecting them, without packing
# anything anew. The spares change no logic: until a pass connects one, its
# input and output are open.

import argparse
import json
import math
import sys

SPARE_INIT = "1010101010101010"    # Z = A
SPARE_MARGIN = 0.25
SPARE_FLOOR = 64


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist_in")
    parser.add_argument("netlist_out")
    parser.add_argument("--top", help="top module, by default the one that Yosys marks as top")
    sizing = parser.add_mutually_exclusive_group(required=True)
    sizing.add_argument("--count", type=int, help="number of spares")
    sizing.add_argument("--links", help="hold change links of a pass, sized with a margin")
    args = parser.parse_args()
    if args.links is not None:
        with open(args.links) as handle:
            listed = sum(1 for line in handle if line.strip())
        count = listed + max(SPARE_FLOOR, math.ceil(listed * SPARE_MARGIN))
        print(f"spares: {listed} links listed in {args.links}")
    else:
        count = args.count
    if count < 1:
        print(f"spares: {count} spares asked for, at least one needed", file=sys.stderr)
        return 1
    with open(args.netlist_in) as handle:
        netlist = json.load(handle)
    modules = netlist.get("modules", {})
    if args.top is None:
        tops = [name for name, module in modules.items()
                if str(module.get("attributes", {}).get("top", "0")).strip("0") != ""]
        if len(tops) != 1:
            print(f"spares: {args.netlist_in} marks {len(tops)} modules as top, give --top", file=sys.stderr)
            return 1
        args.top = tops[0]
    module = modules.get(args.top)
    if module is None:
        print(f"spares: {args.netlist_in} has no module {args.top}", file=sys.stderr)
        return 1
    cells = module["cells"]
    if any(name.startswith("hold_spare$") for name in cells):
        print(f"spares: {args.netlist_in} has spares already", file=sys.stderr)
        return 1
    next_bit = 1 + max(bit for cell in cells.values() for bits in cell["connections"].values()
                       for bit in bits if isinstance(bit, int))
    for index in range(count):
        name = f"hold_spare${index}"
        cells[name] = {
            "hide_name": 0,
            "type": "LUT4",
            "parameters": {"INIT": SPARE_INIT},
            "attributes": {},
            "port_directions": {"A": "input", "B": "input", "C": "input", "D": "input", "Z": "output"},
            "connections": {"A": ["x"], "B": ["x"], "C": ["x"], "D": ["x"], "Z": [next_bit]},
        }
        module["netnames"][f"{name}$Z"] = {"hide_name": 0, "bits": [next_bit], "attributes": {}}
        next_bit += 1
    with open(args.netlist_out, "w") as handle:
        json.dump(netlist, handle)
    print(f"spares: {count} spare LUTs added")
    return 0


if __name__ == "__main__":
    sys.exit(main())

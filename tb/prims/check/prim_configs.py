#!/usr/bin/env python3
# ============================================================================
# prim_configs.py   Netlist DP16KD and CCU2C settings against the checks
# ============================================================================

import argparse
import collections
import json
import sys

# ============================================================================
# Settings
# ============================================================================

PARAMETERS = [("DATA_WIDTH_A", 18), ("DATA_WIDTH_B", 18), ("REGMODE_A", "NOREG"), ("REGMODE_B", "NOREG"),
              ("RESETMODE", "SYNC"), ("ASYNC_RESET_RELEASE", "SYNC"), ("WRITEMODE_A", "NORMAL"),
              ("WRITEMODE_B", "NORMAL"), ("CSDECODE_A", "0b000"), ("CSDECODE_B", "0b000"),
              ("CLKAMUX", "CLKA"), ("CLKBMUX", "CLKB"), ("GSR", "ENABLED")]
CONTROLS = ["CEA", "OCEA", "WEA", "RSTA", "CSA2", "CSA1", "CSA0",
            "CEB", "OCEB", "WEB", "RSTB", "CSB2", "CSB1", "CSB0"]

# The data-sheet reference of tb/gate/tb_prims.sv, by configuration. "signal"
# is a pin driven at random, otherwise the pin is tied to the value given.
REFERENCE = [
    ((36, 36, "OUTREG", "OUTREG", "SYNC", "SYNC", "NORMAL", "NORMAL"),
     dict(CEA="signal", OCEA="0", WEA="signal", RSTA="0", CEB="signal", OCEB="signal", WEB="0",
          RSTB="signal")),
    ((18, 18, "OUTREG", "OUTREG", "SYNC", "SYNC", "NORMAL", "NORMAL"),
     dict(CEA="signal", OCEA="signal", WEA="0", RSTA="0", CEB="signal", OCEB="signal", WEB="0", RSTB="0")),
    ((18, 18, "NOREG", "NOREG", "ASYNC", "ASYNC", "READBEFOREWRITE", "READBEFOREWRITE"),
     dict(CEA="signal", OCEA="1", WEA="signal", RSTA="signal", CEB="signal", OCEB="1", WEB="signal",
          RSTB="signal")),
    ((36, 36, "NOREG", "NOREG", "ASYNC", "ASYNC", "NORMAL", "NORMAL"),
     dict(CEA="signal", OCEA="0", WEA="signal", RSTA="0", CEB="signal", OCEB="1", WEB="0", RSTB="signal")),
]


def value(parameters, name, default):
    text = parameters.get(name, default)
    if isinstance(text, str) and text and set(text) <= {"0", "1"} and len(text) == 32:
        return int(text, 2)
    return text


def key_of(cell):
    return tuple(value(cell["parameters"], name, default) for name, default in PARAMETERS)


def pin_use(cell, pin):
    bits = cell["connections"].get(pin, ["x"])
    if all(isinstance(bit, str) for bit in bits):
        return "".join(bits)
    return "signal"


def load(path, top):
    with open(path) as handle:
        design = json.load(handle)
    if top not in design["modules"]:
        sys.exit(f"FAIL prim_configs: module {top} not in {path}")
    return design["modules"][top]["cells"]


def covers(bench_uses, design_uses):
    for pin in CONTROLS:
        for use in design_uses[pin]:
            if use != "signal" and use in bench_uses[pin]:
                continue
            if "signal" not in bench_uses[pin]:
                return False
    return True


def main():
    parser = argparse.ArgumentParser(description="List the DP16KD and CCU2C settings of netlists and check "
                                                 "that the primitive checks cover each one")
    parser.add_argument("--netlist", action="append", required=True, help="design netlist, name=path")
    parser.add_argument("--mapped", action="append", default=[], help="mapped test memory, module=path")
    parser.add_argument("--ccu2c-trace", required=True)
    parser.add_argument("--top", default="acam_top")
    args = parser.parse_args()

    # Configurations run by the checks
    benches = collections.defaultdict(list)
    for key, uses in REFERENCE:
        full = key + ("0b000", "0b000", "CLKA", "CLKB", "DISABLED")
        pins = {pin: {uses.get(pin, "0")} for pin in CONTROLS}
        benches[full].append(("reference", pins))
    for item in args.mapped:
        module, path = item.split("=", 1)
        for cell in load(path, module).values():
            if cell["type"] == "DP16KD":
                pins = {pin: {pin_use(cell, pin)} for pin in CONTROLS}
                benches[key_of(cell)].append(("mapping", pins))

    tested_carries = set()
    with open(args.ccu2c_trace) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 6:
                sys.exit(f"FAIL prim_configs: unparsed CCU2C trace line: {line.strip()}")
            tested_carries.add((fields[1].upper(), fields[2].upper(), fields[3]))
    if not tested_carries:
        sys.exit("FAIL prim_configs: empty CCU2C trace")

    # Netlists
    failures = 0
    for item in args.netlist:
        name, path = item.split("=", 1)
        cells = load(path, args.top)
        blocks = collections.defaultdict(lambda: [0, {pin: set() for pin in CONTROLS}])
        carries = collections.Counter()
        for cell in cells.values():
            if cell["type"] == "DP16KD":
                entry = blocks[key_of(cell)]
                entry[0] += 1
                for pin in CONTROLS:
                    entry[1][pin].add(pin_use(cell, pin))
            elif cell["type"] == "CCU2C":
                parameters = cell["parameters"]
                init0 = "%04X" % int(parameters["INIT0"], 2)
                init1 = "%04X" % int(parameters["INIT1"], 2)
                inject = "".join("1" if parameters.get(side, "YES") == "YES" else "0"
                                 for side in ("INJECT1_0", "INJECT1_1"))
                carries[(init0, init1, inject)] += 1

        print(f"NOTE   prims   {name}: {sum(entry[0] for entry in blocks.values())} DP16KD in "
              f"{len(blocks)} settings, {sum(carries.values())} CCU2C in {len(carries)}")
        for key, (count, uses) in sorted(blocks.items(), key=lambda item: str(item[0])):
            found = [bench for bench, pins in benches.get(key, []) if covers(pins, uses)]
            driven = ",".join(pin for pin in CONTROLS if "signal" in uses[pin]) or "none"
            status = "covered by " + "+".join(sorted(set(found))) if found else "NOT COVERED"
            print(f"NOTE   prims   {count:4d} DP16KD {key[0]}/{key[1]} {key[2]}/{key[3]} {key[4]} "
                  f"{key[6]}/{key[7]} {key[12]}, driven {driven}: {status}")
            if not found:
                failures += 1
        for (init0, init1, inject), count in sorted(carries.items()):
            status = "covered" if (init0, init1, inject) in tested_carries else "NOT COVERED"
            print(f"NOTE   prims   {count:4d} CCU2C INIT0 {init0} INIT1 {init1} INJECT1 {inject}: {status}")
            if status != "covered":
                failures += 1

    if failures:
        print(f"FAIL prim_configs: {failures} settings not covered")
        return 1
    print("PASS prim_configs")
    return 0


if __name__ == "__main__":
    sys.exit(main())

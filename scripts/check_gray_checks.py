#!/usr/bin/env python3
# ============================================================================
# check_gray_checks.py   Gray code sources against their simulation checks
# ============================================================================

import argparse
import collections
import json
import pathlib
import re
import sys

GRAY_CLASS = "Gray code bit"
BIND = re.compile(r"\bbind\s+(\w+)\s+gray_code_check\b(.*?);", re.S)
CODE_PORT = re.compile(r"\.code\s*\(\s*(\w+)\s*\)")


def fail(message):
    print(f"FAIL gray-checks: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("crossings", help="crossing list written by check_crossings.py --list")
parser.add_argument("checks", help="folder of the simulation checks")
parser.add_argument("--top", default="acam_top")
args = parser.parse_args()

# ============================================================================
# Gray code sources of the netlist
# ============================================================================

try:
    rows = [line.rstrip("\n").split("\t") for line in open(args.crossings) if line.strip()]
    with open(args.netlist) as handle:
        module = json.load(handle)["modules"][args.top]
except (OSError, KeyError, ValueError) as error:
    fail(f"cannot read the netlist or the crossing list: {error!r}")

launchers = set()
for row in rows:
    if row[0] != GRAY_CLASS:
        continue
    if len(row) < 8 or not row[7]:
        fail(f"Gray row without launching cells: {' | '.join(row)}")
    launchers.update(name.strip() for name in row[7].split(","))
if not launchers:
    fail("the crossing list names no Gray code bit")

gray_names = collections.defaultdict(list)
for name, net in module["netnames"].items():
    if "gray" in name.split(".")[-1].lower():
        for bit in net["bits"]:
            gray_names[bit].append(name)

# A launching cell belongs to the register of its own instance whose name
# holds gray, which is the name the crossing check recognised it by. Yosys
# may keep a top code bit in the binary register it equals.
sources = {}
for cell_name in sorted(launchers):
    cell = module["cells"].get(cell_name)
    if cell is None:
        fail(f"launching cell {cell_name} is not in the netlist")
    files = [entry.split(":")[0] for entry in cell.get("attributes", {}).get("src", "").split("|")
             if entry.startswith("rtl/")]
    if not files:
        fail(f"launching cell {cell_name} carries no source file")
    instance = cell_name.rsplit(".", 1)[0] if "." in cell_name else ""
    names = {name for bit in cell["connections"].get("Q", []) for name in gray_names.get(bit, [])
             if (name.rsplit(".", 1)[0] if "." in name else "") == instance}
    if len(names) != 1:
        fail(f"launching cell {cell_name} has {len(names)} Gray names in its instance: {sorted(names)}")
    register = re.sub(r"\[.*$", "", names.pop().split(".")[-1])
    sources.setdefault((files[-1], register), set()).add(instance)

# ============================================================================
# Bound checks
# ============================================================================

module_files = {}
for path in sorted(pathlib.Path("rtl").rglob("*.sv")):
    for name in re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.M):
        module_files[name] = str(path)

checks = {}
check_files = sorted(pathlib.Path(args.checks).glob("*.sv"))
if not check_files:
    fail(f"no check files in {args.checks}")
for path in check_files:
    for target, body in BIND.findall(path.read_text()):
        port = CODE_PORT.search(body)
        if not port:
            fail(f"{path}: Gray code check bound to {target} without a code port")
        if target not in module_files:
            fail(f"{path}: Gray code check bound to {target}, which no RTL file defines")
        checks[(module_files[target], port.group(1))] = f"{target}.{port.group(1)}"

# ============================================================================
# Agreement
# ============================================================================

errors = []
for (path, register), instances in sorted(sources.items()):
    if (path, register) not in checks:
        errors.append(f"Gray source {register} of {path} ({', '.join(sorted(instances))}) has no check")
    else:
        print(f"covered   {checks[(path, register)]:34s} {', '.join(sorted(instances))}")
for key, name in sorted(checks.items()):
    if key not in sources:
        errors.append(f"check of {name} has no Gray source in the crossing list")

for error in errors:
    print(f"ERROR {error}")
if errors:
    fail(f"{len(errors)} disagreements")
print(f"PASS gray-checks: {len(sources)} Gray sources, each with its check")

#!/usr/bin/env python3
# ============================================================================
# check_names.py   Kept units named by their own instance
# ============================================================================

import argparse
import collections
import json
import sys

# The floor plan places the health monitor and the register file by the
# instance prefix of their cells, so every cell synthesized from one of
# their files must carry that prefix, and no cell under the prefix may come
# from another unit's file. Files shared by several units are not judged.
KEPT = {
    "health.":    ["rtl/fe/health_monitor.sv", "rtl/fe/pdm_health.sv", "rtl/fe/level_monitor.sv"],
    "registers.": ["rtl/host/reg_file.sv"],
}
SHARED = ("rtl/common/",)
JUDGED = {"TRELLIS_FF", "CCU2C", "DP16KD", "MULT18X18D", "TRELLIS_DPR16X4"}


def sources(cell):
    """Source lines of a cell, without those of the Yosys cell library."""
    return [entry for entry in cell.get("attributes", {}).get("src", "").split("|")
            if entry and "share/yosys" not in entry]


parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--top", default="acam_top")
args = parser.parse_args()

with open(args.netlist) as handle:
    cells = json.load(handle)["modules"][args.top]["cells"]

unit_of_file = {path: prefix for prefix, paths in KEPT.items() for path in paths}

# Flattening puts the instance line ahead of a kept unit's own lines, and a
# cell that Yosys maps from a memory keeps that line alone
first_lines = collections.defaultdict(collections.Counter)
for name, cell in cells.items():
    entries = sources(cell)
    if len(entries) > 1 and entries[-1].split(":")[0] in unit_of_file:
        first_lines[unit_of_file[entries[-1].split(":")[0]]][entries[0]] += 1
instance_line = {counter.most_common(1)[0][0]: prefix for prefix, counter in first_lines.items()}

counts = collections.Counter()
strays = collections.defaultdict(list)
judged = 0

for name, cell in cells.items():
    if cell["type"] not in JUDGED:
        continue
    entries = sources(cell)
    if not entries:
        continue
    source = entries[-1].split(":")[0]
    if entries == entries[:1] and entries[0] in instance_line:
        home = instance_line[entries[0]]
    elif source.startswith("rtl/") and not source.startswith(SHARED):
        home = unit_of_file.get(source)
    else:
        continue
    judged += 1
    named = next((prefix for prefix in KEPT if name.startswith(prefix)), None)
    if home is not None and named == home:
        counts[home] += 1
    elif home is not None or named is not None:
        place = name.split(".")[0] + "." if "." in name else "the top level"
        strays[f"{source} named under {place}"].append(name)

print(f"{judged} cells judged by their own source line")
for prefix in KEPT:
    print(f"  {prefix:11s} {counts[prefix]:6d} cells from its own files under its own name")
for key, names in sorted(strays.items()):
    print(f"  stray {len(names):5d}  {key}, for example {names[0]}")

if not judged or any(counts[prefix] == 0 for prefix in KEPT):
    print("FAIL no cell of a kept unit found; the netlist carries no source lines or the unit table is stale")
    sys.exit(1)
if strays:
    print(f"FAIL {sum(len(names) for names in strays.values())} cells of a kept unit under another name or "
          f"of another unit under a kept unit's name")
    sys.exit(1)
print("PASS every cell of the health monitor and the register file carries its own instance name")

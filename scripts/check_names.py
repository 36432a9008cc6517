#!/usr/bin/env python3
# ============================================================================
# check_names.py   Kept units named by their own instance
# ============================================================================

import argparse
import collections
import json
import re
import sys

# ============================================================================
# Kept units
# ============================================================================

# Each unit is found by its instance statements (file and instance name,
# outermost first) and must own exactly the cells whose names match its
# pattern. First match wins, so nested units come before their parent.
UNITS = {
    # unit           name pattern                              instances
    "fe_unit":      (r"front\.units\[\d+\]\.fe\.",             [("rtl/top/acam_top.sv", "front"),
                                                                ("rtl/fe/front_end.sv", "fe")]),
    "unit_timing":  (r"front\.units\[\d+\]\.unit_timing\.",    [("rtl/top/acam_top.sv", "front"),
                                                                ("rtl/fe/front_end.sv", "unit_timing")]),
    "timing":       (r"front\.timing\.",                       [("rtl/top/acam_top.sv", "front"),
                                                                ("rtl/fe/front_end.sv", "timing")]),
    "front":        (r"front\.",                               [("rtl/top/acam_top.sv", "front")]),
    "lane":         (r"beam\.g_lane\[\d+\]\.lane_unit\.",      [("rtl/bf/beamformer.sv", "lane_unit")]),
    "store":        (r"beam\.store\.",                         [("rtl/bf/beamformer.sv", "store")]),
    "health":       (r"health\.",                              [("rtl/top/acam_top.sv", "health")]),
    "registers":    (r"registers\.",                           [("rtl/top/acam_top.sv", "registers")]),
    "memory":       (r"memory\.",                              [("rtl/top/acam_top.sv", "memory")]),
    "capture_fifo": (r"capture_fifo\.",                        [("rtl/top/acam_top.sv", "capture_fifo")]),
    "host_fifo":    (r"host_fifo\.",                           [("rtl/top/acam_top.sv", "host_fifo")]),
    "map_fifo":     (r"map_fifo\.",                            [("rtl/top/acam_top.sv", "map_fifo")]),
    "video":        (r"video\.",                               [("rtl/top/acam_top.sv", "video")]),
}

# Files used only inside kept units, with the units that may hold their cells
UNIT_FILES = {
    "rtl/fe/fe_unit.sv":          {"fe_unit"},
    "rtl/fe/fe_timing.sv":        {"unit_timing", "timing"},
    "rtl/fe/front_end.sv":        {"front"},
    "rtl/fe/fe_nco.sv":           {"front"},
    "rtl/bf/lane.sv":             {"lane"},
    "rtl/bf/delay_generator.sv":  {"lane"},
    "rtl/bf/carrier_rom.sv":      {"lane"},
    "rtl/bf/ebr_512x36.sv":       {"lane", "store"},
    "rtl/bf/map_store.sv":        {"store"},
    "rtl/bf/map_bank.sv":         {"store"},
    "rtl/fe/health_monitor.sv":   {"health"},
    "rtl/fe/pdm_health.sv":       {"health"},
    "rtl/fe/level_monitor.sv":    {"health"},
    "rtl/host/reg_file.sv":       {"registers"},
    "rtl/mem/sdram_ctrl.sv":      {"memory"},
    "rtl/mem/sdram_engine.sv":    {"memory"},
    "rtl/mem/sdram_test.sv":      {"memory"},
    "rtl/mem/capture_writer.sv":  {"memory"},
    "rtl/mem/frame_reader.sv":    {"memory"},
    "rtl/mem/map_writer.sv":      {"memory"},
    "rtl/host/video_port.sv":     {"video"},
}

JUDGED = {"LUT4", "TRELLIS_FF", "CCU2C", "DP16KD", "MULT18X18D", "TRELLIS_DPR16X4", "PFUMX", "L6MUX21"}
FLOORPLAN = "flow/floorplan.py"


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def instance_location(path, instance):
    """File, line and column of an instance name, as Yosys writes it in src."""
    statement = re.compile(r"^(\s*(?:\w+(?:\s*#\s*\(.*\))?|\))\s+)" + re.escape(instance) + r"\s*\(\s*$")
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    found = [(number, match.end(1) + 1) for number, line in enumerate(lines, 1)
             if (match := statement.match(line))]
    if len(found) != 1:
        fail(f"{len(found)} instance statements of {instance} in {path}, expected exactly one")
    return f"{path}:{found[0][0]}.{found[0][1]}"


parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--top", default="acam_top")
args = parser.parse_args()

# ============================================================================
# Units against the floor plan
# ============================================================================

patterns = {unit: re.compile(pattern) for unit, (pattern, _) in UNITS.items()}

# Every prefix that the floor plan puts in a region must be exactly the
# instance path of a kept unit, so a stale table here fails
with open(FLOORPLAN) as handle:
    placement = re.findall(r'^\s*\("([^"]+)",\s*(None|"\w+")\)', handle.read(), re.MULTILINE)
if not placement:
    fail(f"no PLACEMENT rows read from {FLOORPLAN}")
for prefix, region in placement:
    if region != "None" and not any(pattern.fullmatch(prefix) for pattern in patterns.values()):
        fail(f"{FLOORPLAN} places {prefix} in {region}, which is not the instance path of a kept unit")

chain_of_unit = {unit: frozenset(instance_location(path, name) for path, name in instances)
                 for unit, (_, instances) in UNITS.items()}
unit_of_chain = {chain: unit for unit, chain in chain_of_unit.items()}
locations = set().union(*chain_of_unit.values())

# ============================================================================
# Cells
# ============================================================================

with open(args.netlist) as handle:
    cells = json.load(handle)["modules"][args.top]["cells"]


def name_unit(name):
    return next((unit for unit, pattern in patterns.items() if pattern.match(name)), None)


# Flattening adds the line of every kept instance above a cell to its src
# attribute, in no fixed order, so the instance lines are picked out by
# exact position and the rest are the cell's own lines
counts = collections.Counter()
strays = collections.defaultdict(list)
unknown = collections.Counter()
judged = 0

for name, cell in cells.items():
    if cell["type"] not in JUDGED:
        continue
    judged += 1
    entries = {entry for entry in cell.get("attributes", {}).get("src", "").split("|")
               if entry and "share/yosys" not in entry}
    chain = frozenset(entries & locations)
    own_files = {entry.split(":")[0] for entry in entries - locations}

    if chain and chain not in unit_of_chain:
        unknown[" + ".join(sorted(chain))] += 1
        continue
    home = unit_of_chain.get(chain)
    named = name_unit(name)

    wrong_file = sorted(path for path in own_files if path in UNIT_FILES and home not in UNIT_FILES[path])
    if home == named and not wrong_file:
        if home is not None:
            counts[home] += 1
        continue
    place = f"under {named}" if named else "outside the kept units"
    if wrong_file:
        origin = wrong_file[0]
    elif home is not None:
        origin = f"instance of {home}"
    elif own_files:
        origin = sorted(own_files)[0]
    else:
        origin = "logic outside the kept units with no source line"
    strays[f"{origin} named {place}"].append(name)

# ============================================================================
# Report
# ============================================================================

print(f"{judged} cells judged by their instance and source lines")
for unit in UNITS:
    print(f"  {unit:13s} {counts[unit]:6d} cells under its own instance path")
for key, names in sorted(strays.items(), key=lambda item: -len(item[1])):
    print(f"  stray {len(names):5d}  {key}, for example {names[0]}")
for chain, count in unknown.items():
    print(f"  unknown {count:5d}  cells below instance lines {chain}")

problems = []
if unknown:
    problems.append(f"{sum(unknown.values())} cells below instance lines that no kept unit has")
missing = [unit for unit in UNITS if counts[unit] == 0]
if missing:
    problems.append(f"no cell found for {', '.join(missing)}, so the netlist carries no source lines or the "
                    f"unit table is stale")
if strays:
    problems.append(f"{sum(len(names) for names in strays.values())} cells of a kept unit under another name "
                    f"or of other logic under a kept unit's name")
for problem in problems:
    print(f"FAIL {problem}")
if problems:
    sys.exit(1)
print("PASS every cell of a kept unit carries its own instance path, and no other cell does")

#!/usr/bin/env python3
# ============================================================================
# unit_counts.py   Per-unit resources of shipping and upgrade builds
# ============================================================================

import argparse
import concurrent.futures
import json
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
SHIPPING_COMMIT = "4afe9ff"
GROWTH_LIMIT = 0.10

# Modules synthesized as kept units. Every instance is its own module after
# elaboration, so a pattern covers the instances and the plain name covers a
# unit that is itself the top.
KEPT = ["delay_generator", "focus_setup", "calibration_unit", "fe_unit"]

# The front-end unit is cut at its CIC output (cic_rounded). The CIC part is
# every cell in the transitive fan-in of that wire within the unit, through
# flip-flops and memories, and the heterodyne unit (droop FIR, mixers, band
# filters and whatever the upgrade adds there) is the rest.
CUT_WIRE = "cic_rounded"

# Row name, and whether it is held to the growth limit
UNITS = [
    ("generator even", True),
    ("generator odd", True),
    ("focus_setup", False),
    ("calibration_unit", False),
    ("heterodyne", True),
    ("capture and CIC", False),
    ("fe_unit whole", False),
]
REQUIRED = {
    "acam_top": ["generator even", "generator odd", "heterodyne"],
    "fe_unit": ["heterodyne"],
}

# A TRELLIS_DPR16X4 packs into two slices of RAM and the RAMW slice that
# writes them, six LUT sites in all (nextpnr counts six TRELLIS_COMB).
DPR_SITES = 6
COUNTED = ["LUT4", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF", "DP16KD", "MULT18X18D"]
UNCOUNTED = ["$scopeinfo"]


# ============================================================================
# Synthesis with the units kept
# ============================================================================

def synthesize(tree, folder, top):
    folder.mkdir(parents=True, exist_ok=True)
    package = tree / "rtl/common/acam_pkg.sv"
    sources = [package] + sorted(p for p in (tree / "rtl").rglob("*.sv") if p != package)
    kept = " ".join(f"{unit} {unit}$*" for unit in KEPT)
    cut = f"fe_unit/w:{CUT_WIRE} fe_unit$*/w:{CUT_WIRE}"
    script = folder / "units.ys"
    script.write_text(
        f"read_slang --keep-hierarchy --empty-blackboxes -D SYNTHESIS -I {tree / 'rtl/generated'} "
        f"{tree / 'flow/ecp5_cells.sv'} {' '.join(map(str, sources))} --top {top}\n"
        f"hierarchy -top {top}\n"
        f"setattr -mod -set keep_hierarchy 1 {kept}\n"
        f"setattr -set keep 1 {cut}\n"
        f"synth_ecp5 -top {top} -nowidelut\n"
        f"tee -q -o {folder / 'stat.json'} stat -json\n"
        f"select -none\n"
        f"select fe_unit fe_unit$*\n"
        f"write_json -selected {folder / 'fe_unit.json'}\n")
    result = subprocess.run(["yosys", "-q", "-l", str(folder / "yosys.log"), "-s", str(script)],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"synthesis failed in {folder}, see {folder / 'yosys.log'}")
    stat = json.loads((folder / "stat.json").read_text())
    netlist = json.loads((folder / "fe_unit.json").read_text())
    return stat, netlist


def shipping_tree(folder):
    tree = folder / "src"
    if tree.exists():
        subprocess.run(["rm", "-rf", str(tree)], check=True)
    tree.mkdir(parents=True)
    archive = subprocess.run(["git", "-C", str(ROOT), "archive", SHIPPING_COMMIT],
                             capture_output=True, check=True)
    subprocess.run(["tar", "-x", "-C", str(tree)], input=archive.stdout, check=True)
    return tree


# ============================================================================
# Cut of the front-end unit
# ============================================================================

def cell_types(cells):
    types = {}
    for cell in cells:
        types[cell["type"]] = types.get(cell["type"], 0) + 1
    return types


def split_fe_unit(name, module):
    cells = module["cells"]
    unknown = {cell["type"] for cell in cells.values()} - set(COUNTED + UNCOUNTED)
    if unknown:
        raise RuntimeError(f"{name}: cell types outside the count: {', '.join(sorted(unknown))}")

    cut = module["netnames"].get(CUT_WIRE)
    if cut is None:
        raise RuntimeError(f"{name}: wire {CUT_WIRE} not kept through synthesis")

    drivers = {}
    for cell_name, cell in cells.items():
        if cell["type"] in UNCOUNTED:
            continue
        directions = cell.get("port_directions")
        if not directions:
            raise RuntimeError(f"{name}: cell {cell_name} ({cell['type']}) has no port directions")
        for port, bits in cell["connections"].items():
            if directions[port] != "input":
                for bit in bits:
                    drivers.setdefault(bit, []).append(cell_name)

    # Input cone of the cut wire, stopping at the unit's ports
    cone = set()
    pending = [bit for bit in cut["bits"] if isinstance(bit, int)]
    seen = set(pending)
    while pending:
        bit = pending.pop()
        for cell_name in drivers.get(bit, []):
            if cell_name in cone:
                continue
            cone.add(cell_name)
            cell = cells[cell_name]
            for port, bits in cell["connections"].items():
                if cell["port_directions"][port] == "input":
                    for source in bits:
                        if isinstance(source, int) and source not in seen:
                            seen.add(source)
                            pending.append(source)
    if not cone:
        raise RuntimeError(f"{name}: {CUT_WIRE} has no driving cells")

    cic = cell_types(cell for cell_name, cell in cells.items() if cell_name in cone)
    heterodyne = cell_types(cell for cell_name, cell in cells.items() if cell_name not in cone)
    return cic, heterodyne


# ============================================================================
# Counting
# ============================================================================

def resources(cells):
    def number(name):
        return int(cells.get(name, 0))
    return {
        "luts":  number("LUT4"),
        "ccu":   number("CCU2C"),
        "dpr":   number("TRELLIS_DPR16X4"),
        "sites": number("LUT4") + 2 * number("CCU2C") + DPR_SITES * number("TRELLIS_DPR16X4"),
        "ff":    number("TRELLIS_FF"),
        "ebr":   number("DP16KD"),
        "mult":  number("MULT18X18D"),
    }


def lane_parity(name):
    match = re.search(r"\[(\d+)\]", name)
    if not match:
        raise RuntimeError(f"{name}: no lane index in the instance path")
    return "even" if int(match.group(1)) % 2 == 0 else "odd"


def unit_counts(stat, netlist):
    units = {}
    checks = []
    for name, module in stat["modules"].items():
        base = name.lstrip("\\").split("$")[0]
        if base not in KEPT:
            continue
        cells = module.get("num_cells_by_type", {})
        for cell in cells:
            if cell.lstrip("\\").split("$")[0] in KEPT:
                raise RuntimeError(f"{name} holds another counted unit")

        if base == "delay_generator":
            units.setdefault(f"generator {lane_parity(name)}", []).append(resources(cells))
        elif base in ("focus_setup", "calibration_unit"):
            units.setdefault(base, []).append(resources(cells))
        else:
            module_netlist = netlist["modules"].get(name) or netlist["modules"].get(name.lstrip("\\"))
            if module_netlist is None:
                raise RuntimeError(f"{name} missing from the front-end netlist")
            cic, heterodyne = split_fe_unit(name, module_netlist)
            whole = resources(cells)
            parts = [resources(cic), resources(heterodyne)]
            total = {key: parts[0][key] + parts[1][key] for key in whole}
            checks.append((name, total == whole))
            units.setdefault("capture and CIC", []).append(parts[0])
            units.setdefault("heterodyne", []).append(parts[1])
            units.setdefault("fe_unit whole", []).append(whole)
    return units, checks


def mean(instances):
    return {key: sum(i[key] for i in instances) / len(instances) for key in instances[0]}


# ============================================================================
# Report
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Compare unit resources with the shipping image.")
    parser.add_argument("--build", default="build/growth")
    parser.add_argument("--upgrade", default=str(ROOT), help="tree of the upgrade build")
    parser.add_argument("--shipping", help="tree of the shipping build, by default its release commit")
    parser.add_argument("--top", default="acam_top", choices=sorted(REQUIRED))
    args = parser.parse_args()

    build = pathlib.Path(args.build).resolve()
    try:
        if args.shipping:
            shipping_source = pathlib.Path(args.shipping).resolve()
        else:
            shipping_source = shipping_tree(build / "shipping")
        with concurrent.futures.ThreadPoolExecutor(2) as pool:
            shipping_job = pool.submit(synthesize, shipping_source, build / "shipping", args.top)
            upgrade_job = pool.submit(synthesize, pathlib.Path(args.upgrade).resolve(),
                                      build / "upgrade", args.top)
            shipping, shipping_checks = unit_counts(*shipping_job.result())
            upgrade, upgrade_checks = unit_counts(*upgrade_job.result())
    except (RuntimeError, subprocess.CalledProcessError, OSError, KeyError, ValueError) as error:
        print(f"ERROR unit_counts: {error}")
        sys.exit(2)

    lines = [f"Top {args.top}, synth_ecp5 -nowidelut, units kept, per instance",
             f"LUT sites = LUT4 + 2 x CCU2C + {DPR_SITES} x TRELLIS_DPR16X4",
             f"fe_unit cut at wire {CUT_WIRE}: capture and CIC = cells in its transitive fan-in",
             "within fe_unit (through flip-flops and memories), heterodyne = all other cells",
             "Growth = worst upgrade instance against the shipping mean, in LUT sites",
             "",
             f"{'Unit':16s} {'Build':9s} {'Count':>5s} {'LUT4':>7s} {'CCU2C':>6s} {'DPR':>5s}"
             f" {'Sites':>7s} {'FF':>7s} {'EBR':>4s} {'MULT':>4s} {'Growth':>7s}  Verdict"]
    failures = []
    errors = []

    for unit, checked in UNITS:
        rows = [("shipping", shipping.get(unit)), ("upgrade", upgrade.get(unit))]
        if unit not in REQUIRED[args.top] and not any(instances for _, instances in rows):
            continue
        if unit in REQUIRED[args.top] and not all(instances for _, instances in rows):
            errors.append(f"{unit} missing from a build")
            lines.append(f"{unit:16s} missing from a build")
            continue
        reference = mean(rows[0][1])["sites"] if rows[0][1] else None
        for build_name, instances in rows:
            if not instances:
                lines.append(f"{unit:16s} {build_name:9s} {0:5d}  not present")
                continue
            average = mean(instances)
            growth = ""
            verdict = ""
            if reference and build_name == "upgrade":
                ratio = max(i["sites"] for i in instances) / reference - 1
                growth = f"{100 * ratio:+6.1f}%"
                if checked:
                    verdict = "within 10%" if ratio <= GROWTH_LIMIT else "OVER 10%"
                    if ratio > GROWTH_LIMIT:
                        failures.append(f"{unit} grows {100 * ratio:.1f}%")
            lines.append(f"{unit:16s} {build_name:9s} {len(instances):5d} {average['luts']:7.1f}"
                         f" {average['ccu']:6.1f} {average['dpr']:5.1f} {average['sites']:7.1f}"
                         f" {average['ff']:7.1f} {average['ebr']:4.1f} {average['mult']:4.1f}"
                         f" {growth:>7s}  {verdict}")

    # Parts against the whole
    lines.append("")
    for build_name, checks in [("shipping", shipping_checks), ("upgrade", upgrade_checks)]:
        if not checks:
            continue
        unequal = [name for name, equal in checks if not equal]
        if unequal:
            errors.append(f"{build_name} parts differ from the whole in {', '.join(unequal)}")
        lines.append(f"{build_name:9s} capture and CIC + heterodyne = fe_unit whole in "
                     f"{len(checks) - len(unequal)} of {len(checks)} instances")

    report = "\n".join(lines) + "\n"
    (build / "summary.txt").write_text(report)
    print(report, end="")
    if errors:
        print("ERROR " + "; ".join(errors))
        sys.exit(2)
    if failures:
        print("FAIL " + "; ".join(failures))
        sys.exit(1)
    checked_units = [unit for unit, checked in UNITS if checked and unit in upgrade]
    print("PASS growth within 10% for " + ", ".join(checked_units))


if __name__ == "__main__":
    main()

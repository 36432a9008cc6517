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

# Units held to the growth limit, and units that the upgrade adds, which
# are reported with no limit. A unit is every instance of the module; its
# submodules are flattened into it.
CHECKED = ["delay_generator", "fe_unit"]
REPORTED = ["focus_setup", "fe_heterodyne", "calibration_unit"]

# A TRELLIS_DPR16X4 packs into two slices of RAM and the RAMW slice that
# writes them, six LUT sites in all (nextpnr counts six TRELLIS_COMB).
DPR_SITES = 6


# ============================================================================
# Synthesis with the units kept
# ============================================================================

def synthesize(tree, folder):
    folder.mkdir(parents=True, exist_ok=True)
    package = tree / "rtl/common/acam_pkg.sv"
    sources = [package] + sorted(p for p in (tree / "rtl").rglob("*.sv") if p != package)
    keep = " ".join(f"{unit}$*" for unit in CHECKED + REPORTED)
    script = folder / "units.ys"
    script.write_text(
        f"read_slang --keep-hierarchy --empty-blackboxes -D SYNTHESIS -I {tree / 'rtl/generated'} "
        f"{tree / 'flow/ecp5_cells.sv'} {' '.join(map(str, sources))} --top acam_top\n"
        f"hierarchy -top acam_top\n"
        f"setattr -mod -set keep_hierarchy 1 {keep}\n"
        f"synth_ecp5 -top acam_top -nowidelut\n"
        f"tee -q -o {folder / 'stat.json'} stat -json\n")
    result = subprocess.run(["yosys", "-q", "-l", str(folder / "yosys.log"), "-s", str(script)],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"synthesis failed in {folder}, see {folder / 'yosys.log'}")
    return json.loads((folder / "stat.json").read_text())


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
# Counting
# ============================================================================

def module_counts(cells):
    def number(name):
        return int(cells.get(name, 0))
    return {
        "lut":  number("LUT4") + 2 * number("CCU2C") + DPR_SITES * number("TRELLIS_DPR16X4"),
        "ff":   number("TRELLIS_FF"),
        "ebr":  number("DP16KD"),
        "mult": number("MULT18X18D"),
        "luts": number("LUT4"),
        "ccu":  number("CCU2C"),
        "dpr":  number("TRELLIS_DPR16X4"),
    }


def unit_counts(stat):
    units = {}
    for name, module in stat["modules"].items():
        base = name.lstrip("\\").split("$")[0]
        if base not in CHECKED + REPORTED:
            continue
        cells = module.get("num_cells_by_type", {})
        if any(cell.lstrip("\\").split("$")[0] in CHECKED + REPORTED for cell in cells):
            raise RuntimeError(f"{name} holds another counted unit")
        units.setdefault(base, []).append(module_counts(cells))
    return units


def per_instance(instances):
    total = {key: sum(i[key] for i in instances) for key in instances[0]}
    return {key: value / len(instances) for key, value in total.items()}


# ============================================================================
# Report
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Compare unit resources with the shipping image.")
    parser.add_argument("--build", default="build/growth")
    parser.add_argument("--upgrade", default=str(ROOT), help="tree of the upgrade build")
    args = parser.parse_args()

    build = pathlib.Path(args.build).resolve()
    try:
        with concurrent.futures.ThreadPoolExecutor(2) as pool:
            shipping_job = pool.submit(lambda: synthesize(shipping_tree(build / "shipping"),
                                                          build / "shipping"))
            upgrade_job = pool.submit(synthesize, pathlib.Path(args.upgrade).resolve(), build / "upgrade")
            shipping = unit_counts(shipping_job.result())
            upgrade = unit_counts(upgrade_job.result())
    except (RuntimeError, subprocess.CalledProcessError, OSError, KeyError, ValueError) as error:
        sys.exit(f"unit_counts: {error}")

    lines = [f"LUT sites = LUT4 + 2 x CCU2C + {DPR_SITES} x TRELLIS_DPR16X4, per instance",
             f"{'Unit':16s} {'Build':9s} {'Count':>5s} {'LUT4':>7s} {'CCU2C':>6s} {'DPR':>5s}"
             f" {'Sites':>7s} {'FF':>7s} {'EBR':>4s} {'MULT':>4s} {'Growth':>7s}  Verdict"]
    failures = []
    for unit in CHECKED + REPORTED:
        rows = [("shipping", shipping.get(unit)), ("upgrade", upgrade.get(unit))]
        if unit in CHECKED and not all(instances for _, instances in rows):
            failures.append(f"{unit} missing from a build")
            lines.append(f"{unit:16s} missing from a build")
            continue
        reference = per_instance(rows[0][1])["lut"] if rows[0][1] else None
        for build_name, instances in rows:
            if not instances:
                lines.append(f"{unit:16s} {build_name:9s} {0:5d}  not present")
                continue
            mean = per_instance(instances)
            growth = ""
            verdict = ""
            if reference and build_name == "upgrade":
                ratio = mean["lut"] / reference - 1
                growth = f"{100 * ratio:+6.1f}%"
                if unit in CHECKED:
                    verdict = "within 10%" if ratio <= GROWTH_LIMIT else "OVER 10%"
                    if ratio > GROWTH_LIMIT:
                        failures.append(f"{unit} grows {100 * ratio:.1f}%")
            lines.append(f"{unit:16s} {build_name:9s} {len(instances):5d} {mean['luts']:7.1f} {mean['ccu']:6.1f}"
                         f" {mean['dpr']:5.1f} {mean['lut']:7.1f} {mean['ff']:7.1f} {mean['ebr']:4.1f}"
                         f" {mean['mult']:4.1f} {growth:>7s}  {verdict}")

    report = "\n".join(lines) + "\n"
    (build / "summary.txt").write_text(report)
    print(report, end="")
    if failures:
        print("FAIL " + "; ".join(failures))
        sys.exit(1)
    print("PASS growth within 10% for " + ", ".join(CHECKED))


if __name__ == "__main__":
    main()

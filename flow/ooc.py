#!/usr/bin/env python3
# ============================================================================
# ooc.py   Out-of-context timing of each unit alone
# ============================================================================

import argparse
import concurrent.futures
import json
import pathlib
import subprocess
import sys

# ============================================================================
# Units and their clock targets, a third above the system clocks
# ============================================================================

UNITS = {
    "fe_unit":        {"clocks": {"clk_fe": 66.7}},
    "calibration_unit": {"clocks": {"clk_fe": 66.7}},
    "health_monitor": {"clocks": {"clk_fe": 66.7}},
    "pdm_health":     {"clocks": {"clk_fe": 66.7}},
    "level_monitor":  {"clocks": {"clk_fe": 66.7}},
    "map_scheduler":  {"clocks": {"clk_fe": 66.7, "clk_bf": 166.7}},
    "capture_source": {"clocks": {"clk_fe": 66.7}},
    "lane":           {"clocks": {"clk": 166.7, "clk_fe": 66.7}},
    "delay_generator": {"clocks": {"clk": 166.7}},
    "focus_setup":    {"clocks": {"clk": 166.7}},
    "map_store":      {"clocks": {"clk": 166.7}},
    "beamformer":     {"clocks": {"clk_bf": 166.7, "clk_fe": 66.7},
                       "pnr": ["--placer", "static", "--router", "router2", "--tmg-ripup", "--router2-alt-weights"],
                       "pre_place": "flow/floorplan_bf.py", "seed": 2, "timeout": 1800},
    "front_end":      {"clocks": {"clk_fe": 66.7},
                       "pnr": ["--placer", "static", "--router", "router2"]},
    "async_fifo":     {"clocks": {"wr_clk": 133.3, "rd_clk": 133.3}},
    "capture_writer": {"clocks": {"clk": 133.3}},
    "map_writer":     {"clocks": {"clk": 133.3}},
    "frame_reader":   {"clocks": {"clk": 133.3}},
    "sdram_engine":   {"clocks": {"clk": 133.3}},
    "sdram_test":     {"clocks": {"clk": 133.3}},
    "sdram_ctrl":     {"clocks": {"clk_mem": 133.3}},
    "reg_file":       {"clocks": {"clk_fe": 66.7}},
    "spi_slave":      {"clocks": {"clk_fe": 66.7}},
    "video_port":     {"clocks": {"clk_host": 83.3, "clk_fe": 66.7}},
}

ROOT = pathlib.Path(__file__).resolve().parent.parent


def sources():
    package = ROOT / "rtl/common/acam_pkg.sv"
    files = [package] + sorted(p for p in (ROOT / "rtl").rglob("*.sv") if p != package)
    return [str(p) for p in files]


def run_unit(build, top, unit, seed):
    clocks = unit["clocks"]
    seed = unit.get("seed", 1) if seed is None else seed
    folder = build / top
    folder.mkdir(parents=True, exist_ok=True)
    netlist = folder / f"{top}.json"
    report = folder / "report.json"

    script = (f"read_slang --empty-blackboxes -D SYNTHESIS -I {ROOT / 'rtl/generated'} {ROOT / 'flow/ecp5_cells.sv'} "
              f"{' '.join(sources())} --top {top}; synth_ecp5 -top {top} -nowidelut -json {netlist}")
    synth = subprocess.run(["yosys", "-q", "-l", str(folder / "yosys.log"), "-p", script],
                           capture_output=True, text=True)
    if synth.returncode != 0:
        return top, None, f"synthesis failed, see {folder / 'yosys.log'}"

    clock_script = folder / "clocks.py"
    clock_script.write_text("".join(f'ctx.addClock("{name}", {mhz})\n' for name, mhz in clocks.items()))

    command = ["nextpnr-ecp5", "--85k", "--package", "CABGA381", "--speed", "8", "--threads", "1", "--seed", str(seed),
               "--out-of-context", "--json", str(netlist), "--pre-pack", str(clock_script)]
    if "pre_place" in unit:
        command += ["--pre-place", str(ROOT / unit["pre_place"])]
    command += unit.get("pnr", [])
    command += ["--report", str(report), "-l", str(folder / "nextpnr.log"), "-q"]
    report.unlink(missing_ok=True)
    # The console keeps the floorplan's region table and any Python error
    console = folder / "console.txt"
    # The timing-driven ripup of router2 keeps iterating while any path
    # fails, so a unit that sets a time limit is stopped there.
    try:
        with open(console, "w") as output:
            subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, text=True,
                           timeout=unit.get("timeout"))
    except subprocess.TimeoutExpired:
        return top, None, f"place and route stopped after {unit['timeout']} s, see {folder / 'nextpnr.log'}"
    # A missed clock makes nextpnr exit non-zero after writing its report
    if not report.exists():
        return top, None, f"place and route failed, see {folder / 'nextpnr.log'} and {console}"

    return top, json.loads(report.read_text()), None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build/ooc")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--seed", type=int, default=None, help="seed for every unit, else each unit's own")
    parser.add_argument("units", nargs="*")
    args = parser.parse_args()

    build = pathlib.Path(args.build).resolve()
    selected = args.units or list(UNITS)
    unknown = [u for u in selected if u not in UNITS]
    if unknown:
        sys.exit(f"unknown unit: {' '.join(unknown)}")

    failures = 0
    rows = []
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        jobs = [pool.submit(run_unit, build, u, UNITS[u], args.seed) for u in selected]
        for job in concurrent.futures.as_completed(jobs):
            top, report, error = job.result()
            if error:
                rows.append(f"{top:16s} ERROR {error}")
                failures += 1
                continue
            used = report["utilization"]
            resources = (f"LUT {used['TRELLIS_COMB']['used']:6d}  FF {used['TRELLIS_FF']['used']:6d}  "
                         f"EBR {used['DP16KD']['used']:3d}  MULT {used['MULT18X18D']['used']:3d}")
            for clock, target in UNITS[top]["clocks"].items():
                entry = report["fmax"].get(clock)
                if entry is None:
                    rows.append(f"{top:16s} {clock:9s} no register path reported  {resources}")
                    continue
                verdict = "met" if entry["achieved"] >= target else "MISSED"
                failures += verdict != "met"
                rows.append(f"{top:16s} {clock:9s} target {target:6.1f}  achieved {entry['achieved']:7.1f}"
                            f"  {verdict:6s}  {resources}")

    summary = "\n".join(sorted(rows)) + "\n"
    (build / "summary.txt").write_text(summary)
    print(summary, end="")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()

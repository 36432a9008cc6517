#!/usr/bin/env python3
# ============================================================================
# timing_summary.py   Clock and crossing figures of a routed run
# ============================================================================

import argparse
import json
import pathlib
import re
import subprocess
import sys

CLOCKS = {"clk_fe": 50.0, "clk_bf": 125.0, "clk_mem": 100.0, "clk_host": 62.5}
HERE = pathlib.Path(__file__).resolve().parent


def clock_key(name):
    for key in CLOCKS:
        if key in name:
            return key
    return None


def main():
    parser = argparse.ArgumentParser(description="Clock and crossing figures of a routed run")
    parser.add_argument("folder", help="routed pass folder")
    parser.add_argument("--list", help="crossing list of the netlist, crossing_list.txt of the folder by default")
    arguments = parser.parse_args()
    folder = pathlib.Path(arguments.folder)
    crossing_list = arguments.list or str(folder / "crossing_list.txt")
    report = json.loads((folder / "report.json").read_text())
    failures = 0
    lines = []

    # ========================================================================
    # Clocks
    # ========================================================================

    seen = {}
    for name, entry in report["fmax"].items():
        key = clock_key(name)
        if key is None:
            lines.append(f"unexpected clock {name}")
            failures += 1
            continue
        seen[key] = entry
    for key, target in CLOCKS.items():
        entry = seen.get(key)
        if entry is None:
            lines.append(f"{key:9s} not reported")
            failures += 1
            continue
        if abs(entry["constraint"] - target) > 0.01:
            lines.append(f"{key:9s} constrained at {entry['constraint']:.2f} MHz, the design needs {target:.2f}")
            failures += 1
        met = entry["achieved"] >= target
        failures += not met
        lines.append(f"{key:9s} target {target:6.1f} MHz  achieved {entry['achieved']:7.2f} MHz  "
                     f"{'met' if met else 'MISSED'}")

    # ========================================================================
    # Utilisation
    # ========================================================================

    used = report["utilization"]
    for cell in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D", "TRELLIS_IO", "IOLOGIC", "SIOLOGIC"):
        lines.append(f"{cell:13s} {used[cell]['used']:7d} / {used[cell]['available']:7d}")

    summary = "\n".join(lines) + "\n"
    (folder / "summary.txt").write_text(summary)
    print(summary, end="")

    # ========================================================================
    # Crossings
    # ========================================================================

    crossing = subprocess.run([sys.executable, str(HERE / "check_cdc.py"), str(folder / "crossings.csv"),
                               "--list", crossing_list, "--paths", str(folder / "crossing_paths.csv")])
    failures += crossing.returncode != 0
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ============================================================================
# check_release_pins.py   Pins, I/O standards and PLLs against a release
# ============================================================================

import argparse
import re
import subprocess
import sys
from pathlib import Path

LPF = "constraints/acam.lpf"
PLL = "rtl/clk/acam_pll.sv"
TOP = "rtl/top/acam_top.sv"

# ============================================================================
# Readers
# ============================================================================


def released_text(commit, path):
    result = subprocess.run(["git", "show", f"{commit}:{path}"], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"release pins: FAIL, {path} not readable at {commit}: {result.stderr.strip()}")
    return result.stdout


def constraint_statements(text):
    statements = []
    for line in text.splitlines():
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        if not line.endswith(";"):
            sys.exit(f"release pins: FAIL, unparsed constraint line: {line}")
        statements.append(" ".join(line.rstrip(";").split()))
    if not statements:
        sys.exit("release pins: FAIL, no constraint statements")
    return sorted(statements)


def pll_settings(text):
    settings = []
    for match in re.finditer(r"\(\*\s*(FREQUENCY_PIN_\w+)\s*=\s*\"([^\"]+)\"\s*\*\)", text):
        settings.append(f"{match.group(1)}={match.group(2)}")
    for match in re.finditer(r"\.([A-Z][A-Z0-9_]+)\s*\(\s*(\"[^\"]*\"|\d+)\s*\)", text):
        settings.append(f"{match.group(1)}={match.group(2)}")
    for match in re.finditer(r"parameter\s+\w+\s+(\w+)\s*=\s*([^,;)\s]+)", text):
        settings.append(f"{match.group(1)}={match.group(2)}")
    if not any(item.startswith("CLKFB_DIV=") for item in settings):
        sys.exit("release pins: FAIL, no PLL divider found")
    return settings


def top_ports(text):
    ports = re.findall(r"^\s*(input|output|inout)\s+(?:logic|wire)\s*(\[[^\]]+\])?\s*(\w+)", text, re.M)
    if not ports:
        sys.exit("release pins: FAIL, no top-level ports found")
    return [" ".join(part for part in port if part) for port in ports]


# ============================================================================
# Comparison
# ============================================================================


def compare(name, released, current):
    missing = [item for item in released if item not in current]
    added = [item for item in current if item not in released]
    if released == current:
        print(f"release pins: {name}: {len(current)} items equal")
        return True
    for item in missing:
        print(f"release pins: {name}: only in the release: {item}")
    for item in added:
        print(f"release pins: {name}: only in this tree: {item}")
    if not missing and not added:
        print(f"release pins: {name}: same items in another order")
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--record", default="flow/golden.txt")
    parser.add_argument("--commit")
    parser.add_argument("--lpf", default=LPF)
    parser.add_argument("--pll", default=PLL)
    parser.add_argument("--top", default=TOP)
    args = parser.parse_args()

    commit = args.commit
    if not commit:
        fields = dict(line.split(None, 1) for line in Path(args.record).read_text().splitlines() if line.strip())
        commit = fields.get("commit", "").strip()
    if not commit or commit == "not-yet-set":
        sys.exit(f"release pins: FAIL, no release commit in {args.record}")
    resolved = subprocess.run(["git", "rev-parse", "--verify", "--quiet", f"{commit}^{{commit}}"],
                              capture_output=True, text=True)
    if resolved.returncode != 0:
        sys.exit(f"release pins: FAIL, commit {commit} is not in this clone")
    commit = resolved.stdout.strip()

    equal = [
        compare("constraints", constraint_statements(released_text(commit, LPF)),
                constraint_statements(Path(args.lpf).read_text())),
        compare("PLL settings", pll_settings(released_text(commit, PLL)), pll_settings(Path(args.pll).read_text())),
        compare("top ports", top_ports(released_text(commit, TOP)), top_ports(Path(args.top).read_text())),
    ]
    if not all(equal):
        sys.exit(f"release pins: FAIL, pins, I/O standards or PLL settings differ from release {commit}")
    print(f"release pins: PASS, same pins, I/O standards and PLL settings as release {commit}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ============================================================================
# probe_check.py   Write landings and commits against the case
# ============================================================================

import re
import sys

PROBE = re.compile(r"^PROBE (commit|write 0x([0-9a-f]{4})) period (\d+) cycle (\d+)$")


def read_keys(path):
    keys = {}
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0].strip()
            if "=" in line:
                name, value = line.split("=", 1)
                keys[name.strip().lower()] = value.split()
    return keys


def read_probe(path):
    commits, writes = [], []
    with open(path, errors="replace") as handle:
        for line in handle:
            if not line.startswith("PROBE"):
                continue
            match = PROBE.match(line.strip())
            if not match:
                sys.exit(f"FAIL probe: unparsed line: {line.strip()}")
            at = int(match.group(3)) * 16 + int(match.group(4))
            if match.group(1) == "commit":
                commits.append(at)
            else:
                writes.append((int(match.group(2), 16), at))
    return commits, writes


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: probe_check.py CASE_CFG TB_LOG")
    keys = read_keys(sys.argv[1])
    commits, writes = read_probe(sys.argv[2])
    failures = []
    checked = 0

    # Address and offset: every write of the address within 16 cycles of a
    # commit lands at that offset from it, and at least one does
    offset_key = keys.get("tb_expect_commit_offset", [])
    if len(offset_key) % 2:
        sys.exit("FAIL probe: tb_expect_commit_offset must be pairs of address and offset")
    for index in range(0, len(offset_key), 2):
        address, want = int(offset_key[index], 0), int(offset_key[index + 1])
        near = []
        for written, at in writes:
            if written != address:
                continue
            near += [at - commit for commit in commits if abs(at - commit) <= 16]
        if not commits:
            failures.append("no commit in the probe output")
        elif not near:
            failures.append(f"no write of 0x{address:04x} within 16 cycles of a commit")
        for got in near:
            checked += 1
            if got != want:
                failures.append(f"write of 0x{address:04x} at commit {got:+d}, expected {want:+d}")
            else:
                print(f"  write of 0x{address:04x} at commit {got:+d}")

    # An address, then the period:cycle of each write of it that must land
    # exactly there, for one or more addresses
    address = None
    listed = 0
    for token in keys.get("tb_expect_landing", []):
        if ":" not in token:
            address = int(token, 0)
            continue
        if address is None:
            sys.exit("FAIL probe: tb_expect_landing must name an address first")
        period, cycle = (int(part) for part in token.split(":"))
        checked += 1
        listed += 1
        if (address, period * 16 + cycle) not in writes:
            failures.append(f"no write of 0x{address:04x} in cycle {cycle} of PDM period {period}")
    if listed:
        print(f"  {listed} writes at their listed PDM period and cycle checked")

    if checked == 0:
        failures.append("the case lists no probe expectation")
    for failure in failures:
        print(f"FAIL probe: {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

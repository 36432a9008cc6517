#!/usr/bin/env python3
# ============================================================================
# check_buffers.py   Hold buffers in the routed configuration
# ============================================================================
# Usage: check_buffers.py <pnr folder> [--config FILE]
#
# Every spare LUT that flow/hold_eco.py made a hold buffer (Design
# Specification, Section 15.5) must reach the bitstream as a LUT that passes
# one input through unchanged, with that input routed: the INIT word of its
# LUT site in the configuration is the identity of input A, B, C or D
# (nextpnr may move the used input), and the configuration routes a wire
# into that input pin of the site. A spare is in use when a routed arc
# reaches it. The check reads bels.csv and hold_arcs.csv (flow/post_route.py)
# and the text configuration that nextpnr wrote, and fails when a file is
# missing, a buffer's tile or word is absent, or a word is not an identity.

import argparse
import csv
import pathlib
import re
import sys

# INIT words as the configuration writes them, highest table index first
IDENTITY = {
    "1010101010101010": "A",
    "1100110011001100": "B",
    "1111000011110000": "C",
    "1111111100000000": "D",
}
SLICES = "ABCD"
BEL = re.compile(r"^X(\d+)/Y(\d+)/SLICE([ABCD])\.K([01])$")


def read_config(path):
    """Words and arcs of each tile, by tile position (row, column)."""
    words, arcs = {}, {}
    position = None
    for line in path.read_text().splitlines():
        if line.startswith(".tile "):
            match = re.match(r"^\.tile R(\d+)C(\d+):", line)
            position = (int(match.group(1)), int(match.group(2))) if match else None
        elif position is not None and line.startswith("word: "):
            _, name, value = line.split()
            words.setdefault(position, {})[name] = value
        elif position is not None and line.startswith("arc: "):
            _, sink, _source = line.split()
            arcs.setdefault(position, set()).add(sink)
    return words, arcs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("--config", help="text configuration, else acam_top.config in the folder")
    args = parser.parse_args()
    folder = pathlib.Path(args.folder)
    bels_path = folder / "bels.csv"
    arcs_path = folder / "hold_arcs.csv"
    config_path = pathlib.Path(args.config) if args.config else folder / "acam_top.config"
    for path in (bels_path, arcs_path, config_path):
        if not path.is_file():
            print(f"buffer check cannot run: {path} is missing")
            return 2

    with bels_path.open(newline="") as handle:
        reader = csv.reader(handle)
        if next(reader, None) != ["cell", "type", "bel"]:
            print(f"buffer check cannot run: {bels_path} has an unexpected header")
            return 2
        bels = {row[0]: row[2] for row in reader if row[0].startswith("hold_spare$")}
    # A spare in use is one that a routed arc reaches
    with arcs_path.open(newline="") as handle:
        used = {row["sink"] for row in csv.DictReader(handle) if row["sink"].startswith("hold_spare$")}
    buffers = sorted((name, bels[name]) for name in used if name in bels)
    if len(buffers) != len(used):
        print(f"buffer check cannot run: {len(used) - len(buffers)} spares in use have no bel in {bels_path}")
        return 2
    words, arcs = read_config(config_path)

    faults = []
    inputs = {}
    for name, bel in buffers:
        match = BEL.match(bel)
        if not match:
            faults.append(f"{name}: bel {bel} is not a LUT site")
            continue
        x, y, slice_letter, lut = int(match.group(1)), int(match.group(2)), match.group(3), match.group(4)
        word = words.get((y, x), {}).get(f"SLICE{slice_letter}.K{lut}.INIT")
        if word is None:
            faults.append(f"{name}: no INIT word for {bel} in the configuration")
            continue
        pin = IDENTITY.get(word)
        if pin is None:
            faults.append(f"{name}: INIT {word} at {bel} is not the identity of one input")
            continue
        index = 2 * SLICES.index(slice_letter) + int(lut)
        if f"{pin}{index}" not in arcs.get((y, x), set()):
            faults.append(f"{name}: input {pin}{index} at {bel} is not routed")
            continue
        inputs[pin] = inputs.get(pin, 0) + 1

    used = ", ".join(f"{count} on {pin}" for pin, count in sorted(inputs.items())) or "none"
    print(f"hold buffers: {len(buffers)} spares in use, {len(buffers) - len(faults)} identities "
          f"with their input routed ({used})")
    for fault in faults[:20]:
        print(f"  FAIL {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ============================================================================
# make_cases.py   Trimmed run folders for the I/O check cases
# ============================================================================
# Usage: tests/cases/io/make_cases.py <routed run folder> <output folder>

import csv
import pathlib
import shutil
import sys

IO_TYPES = {"TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "EHXPLLL"}

# Planted fault: one address register moved out of its I/O cell
MOVED_PORT = "SDRAM_A[3]"
MOVED_CELL = "SDRAM_A[3]$tr_io$IOL"
MOVED_REGISTER = "sdram_pins.g_low[3].out_reg"
MOVED_SLICE = ("124", "86")
MOVED_ROUTE = ("1.9000", "1.6000")


def read_rows(path):
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle))
    return rows[0], rows[1:]


def write_rows(path, header, rows):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(header)
        writer.writerows(rows)


def trim(source, target):
    cell_header, cell_rows = read_rows(source / "hold_cells.csv")
    arc_header, arc_rows = read_rows(source / "hold_arcs.csv")
    trailer = arc_rows.pop()
    kinds = {row[0]: row[1] for row in cell_rows}

    # Arcs at the I/O cells and PLLs, then the LUT inputs and register
    # clocks behind them and the global buffers of those clocks
    io_cells = {name for name, kind in kinds.items() if kind in IO_TYPES}
    buffers = {name for name, kind in kinds.items() if kind == "DCCA"}
    chosen = {index for index, row in enumerate(arc_rows)
              if (row[1] in io_cells and row[3] not in buffers) or row[3] in io_cells}
    luts = {arc_rows[index][1] for index in chosen
            if arc_rows[index][3] in io_cells and kinds.get(arc_rows[index][1]) == "TRELLIS_COMB"}
    chosen |= {index for index, row in enumerate(arc_rows) if row[3] in luts}
    registers = {name for index in chosen for name in (arc_rows[index][1], arc_rows[index][3])
                 if kinds.get(name) == "TRELLIS_FF"}
    chosen |= {index for index, row in enumerate(arc_rows) if row[3] in registers and row[4] == "CLK"}
    chosen |= {index for index, row in enumerate(arc_rows) if row[3] in buffers}
    kept = [arc_rows[index] for index in sorted(chosen)]

    names = io_cells | buffers | {name for row in kept for name in (row[1], row[3]) if name}
    cells = [row for row in cell_rows if row[0] in names]
    placement_header, placement_rows = read_rows(source / "placement.csv")
    placement = [row for row in placement_rows if row[0] in names]

    # PLL settings of the packed design
    config = []
    keep = False
    with open(source / "acam_top.config") as handle:
        for line in handle:
            if line.startswith("."):
                keep = line.startswith(".device") or (line.startswith(".tile_group") and ":PLL0_" in line)
            if keep:
                config.append(line)

    target.mkdir(parents=True, exist_ok=True)
    write_rows(target / "hold_cells.csv", cell_header, cells)
    write_rows(target / "placement.csv", placement_header, placement)
    write_rows(target / "hold_arcs.csv", arc_header, kept + [["#end", len(kept)] + trailer[2:]])
    (target / "acam_top.config").write_text("".join(config))
    return cell_header, cells, placement_header, placement, arc_header, kept, trailer


def move_register(target, cell_header, cells, placement_header, placement, arc_header, arcs, trailer):
    cells = [row for row in cells if row[0] != MOVED_CELL] + [[MOVED_REGISTER, "TRELLIS_FF", *MOVED_SLICE, ""]]
    placement = [row for row in placement if row[0] != MOVED_CELL] + [[MOVED_REGISTER, "TRELLIS_FF", *MOVED_SLICE]]

    moved = []
    for row in arcs:
        if row[1] == MOVED_CELL:
            continue
        if row[3] == MOVED_CELL:
            port = {"TXDATA0": "DI", "CLK": "CLK", "LSR": "LSR", "CE": "CE"}[row[4]]
            moved.append([row[0], row[1], row[2], MOVED_REGISTER, port, row[5], row[6]])
            continue
        moved.append(row)
    moved.append([f"{MOVED_PORT}$TRELLIS_IO_OUT", MOVED_REGISTER, "Q", f"{MOVED_PORT}$tr_io", "I", *MOVED_ROUTE])

    target.mkdir(parents=True, exist_ok=True)
    write_rows(target / "hold_cells.csv", cell_header, cells)
    write_rows(target / "placement.csv", placement_header, placement)
    write_rows(target / "hold_arcs.csv", arc_header, moved + [["#end", len(moved)] + trailer[2:]])


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: make_cases.py <routed run folder> <output folder>")
    source, output = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2])
    for name in ("good", "fabric_register"):
        shutil.rmtree(output / name, ignore_errors=True)
    trimmed = trim(source, output / "good")
    move_register(output / "fabric_register", *trimmed)


if __name__ == "__main__":
    main()

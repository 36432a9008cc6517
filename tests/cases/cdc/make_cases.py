#!/usr/bin/env python3
# ============================================================================
# make_cases.py   Trimmed run folder for the routed crossing cases
# ============================================================================
# Usage: tests/cases/cdc/make_cases.py <routed run folder> <crossing list> <output folder>

import csv
import pathlib
import re
import sys

EXCLUDED = ("port input", "dual-clock memory")
SINK_PORTS = ("DI", "M", "CE", "LSR")

# One or more groups of every class, the map descriptor whole
KEPT_INPUTS = re.compile(r"^(beam\.next_map\[|frame_request_data\[1[01]\]|map_fifo\.wr_gray_sync1\[|"
                         r"resets\.bf_sync\.|resets\.soft_bf_level |beam\.request_cross\.|"
                         r"sdram_dq_in\[0\]|beam\.g_lane\[0\]\.lane_unit\.g_ring\[0\]\.)")


def read_rows(path):
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle))
    return rows[0], rows[1:]


def write_rows(path, header, rows):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(header)
        writer.writerows(rows)


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: make_cases.py <routed run folder> <crossing list> <output folder>")
    source, listing, target = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2]), pathlib.Path(sys.argv[3])
    cell_header, cell_rows = read_rows(source / "hold_cells.csv")
    arc_header, arc_rows = read_rows(source / "hold_arcs.csv")
    trailer = arc_rows.pop()
    kinds = {row[0]: row[1] for row in cell_rows}
    into = {(row[3], row[4]): row for row in arc_rows}
    ports_of = {}
    for row in arc_rows:
        ports_of.setdefault(row[3], set()).add(row[4])

    # Every arc behind a listed sink, back through LUTs to the launching cells
    kept = {}
    cells = set()
    listed = []
    with open(listing) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if not KEPT_INPUTS.search(fields[2]):
                continue
            listed.append(line)
            if fields[0] in EXCLUDED:
                continue
            stack = [(fields[5], port) for port in SINK_PORTS]
            while stack:
                key = stack.pop()
                if key in kept or key not in into:
                    continue
                row = into[key]
                kept[key] = row
                driver = row[1]
                cells.update({key[0], driver})
                if kinds.get(driver) == "TRELLIS_COMB":
                    stack += [(driver, port) for port in ports_of.get(driver, ()) if port != "CLK"]
                else:
                    stack.append((driver, "CLK"))
            if (fields[5], "CLK") in into:
                kept[(fields[5], "CLK")] = into[(fields[5], "CLK")]

    target.mkdir(parents=True, exist_ok=True)
    rows = sorted(kept.values())
    write_rows(target / "hold_arcs.csv", arc_header, rows + [["#end", len(rows)] + trailer[2:]])
    write_rows(target / "hold_cells.csv", cell_header, [row for row in cell_rows if row[0] in cells]
               + [row for row in cell_rows if row[0] == "#end"])
    sink_header, sink_rows = read_rows(source / "crossings.csv")
    write_rows(target / "crossings.csv", sink_header, [row for row in sink_rows if row[0] in cells])
    (target / "crossing_list.txt").write_text("".join(listed))
    print(f"{len(rows)} arcs and {len(cells)} cells kept")


if __name__ == "__main__":
    main()

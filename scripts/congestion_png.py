#!/usr/bin/env python3
# ============================================================================
# congestion_png.py   Picture of a router2 congestion heatmap
# ============================================================================

import csv
import sys

from placement_png import write_png

SCALE = 4


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: congestion_png.py <congestion_by_coordinate.csv> <out.png>")
    with open(sys.argv[1]) as handle:
        grid = [[int(v) for v in row if v != ""] for row in csv.reader(handle)]
    if not grid or not grid[0]:
        sys.exit("empty heatmap")
    peak = max(max(row) for row in grid) or 1

    # The file holds one row per column x of the die, one value per row y
    columns, rows = len(grid), len(grid[0])
    width, height = columns * SCALE, rows * SCALE
    pixels = bytearray([255] * (width * height * 3))
    for x, values in enumerate(grid):
        for y, value in enumerate(values):
            level = min(1.0, 3.0 * value / peak)
            rgb = (255, int(255 * (1 - level)), int(255 * (1 - level))) if value else (235, 235, 235)
            for dy in range(SCALE - 1):
                for dx in range(SCALE - 1):
                    offset = ((y * SCALE + dy) * width + x * SCALE + dx) * 3
                    pixels[offset:offset + 3] = bytes(rgb)
    write_png(sys.argv[2], width, height, pixels)


if __name__ == "__main__":
    main()

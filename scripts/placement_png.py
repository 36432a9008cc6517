#!/usr/bin/env python3
# ============================================================================
# placement_png.py   Small picture of the placement by unit
# ============================================================================

import csv
import struct
import sys
import zlib

UNITS = [
    ("front.",        (230, 120, 40)),
    ("pdm_pins.",     (230, 120, 40)),
    ("beam.",         (40, 110, 220)),
    ("map_fifo.",     (40, 110, 220)),
    ("memory.",       (40, 170, 80)),
    ("sdram_pins.",   (40, 170, 80)),
    ("capture_fifo.", (40, 170, 80)),
    ("host_fifo.",    (40, 170, 80)),
    ("video",         (200, 60, 160)),
    ("spi.",          (200, 60, 160)),
    ("registers.",    (200, 60, 160)),
    ("scheduler.",    (230, 200, 40)),
    ("capture.",      (120, 200, 200)),
    ("health.",       (240, 80, 80)),
]
OTHER = (150, 150, 150)
SCALE = 4


def colour(name):
    for prefix, rgb in UNITS:
        if name.startswith(prefix):
            return rgb
    return OTHER


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: placement_png.py <placement.csv> <out.png>")
    with open(sys.argv[1]) as handle:
        cells = list(csv.DictReader(handle))
    if not cells:
        sys.exit("empty placement")
    columns = max(int(c["x"]) for c in cells) + 1
    rows = max(int(c["y"]) for c in cells) + 1
    width, height = columns * SCALE, rows * SCALE
    pixels = bytearray([255] * (width * height * 3))
    for cell in cells:
        rgb = colour(cell["cell"])
        x0, y0 = int(cell["x"]) * SCALE, int(cell["y"]) * SCALE
        for dy in range(SCALE - 1):
            for dx in range(SCALE - 1):
                offset = ((y0 + dy) * width + x0 + dx) * 3
                pixels[offset:offset + 3] = bytes(rgb)
    write_png(sys.argv[2], width, height, pixels)


if __name__ == "__main__":
    main()

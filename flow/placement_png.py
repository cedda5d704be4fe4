#!/usr/bin/env python3
"""Draws a small PNG of the placement, one colour per unit, from placement_dump.py's CSV."""

import csv
import struct
import sys
import zlib

UNITS = [
    ("g_slice[0]", (214, 39, 40)),
    ("g_slice[1]", (255, 127, 14)),
    ("g_group[0].scheduler", (31, 119, 180)),
    ("g_group[1].scheduler", (23, 190, 207)),
    ("g_group[2].scheduler", (44, 160, 44)),
    ("retry", (148, 103, 189)),
    ("host", (140, 86, 75)),
    ("g_rx", (227, 119, 194)),
    ("merger", (188, 189, 34)),
    ("g_group", (127, 127, 127)),
    ("slots", (0, 0, 0)),
    ("transmit", (0, 0, 0)),
]
SCALE = 6


def unit_colour(name):
    for prefix, colour in UNITS:
        if name.startswith(prefix):
            return colour
    return (200, 200, 200)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(sum(pixels[y * width:(y + 1) * width], ())) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9))
                     + chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: placement_png.py PLACEMENT.csv OUT.png")
    tiles = {}
    with open(sys.argv[1]) as handle:
        for row in csv.DictReader(handle):
            if row["type"] not in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "TRELLIS_RAMW"):
                continue
            key = (int(row["x"]), int(row["y"]))
            tiles.setdefault(key, {}).setdefault(unit_colour(row["cell"]), 0)
            tiles[key][unit_colour(row["cell"])] += 1
    if not tiles:
        sys.exit("no placed cells in the CSV")
    columns = max(x for x, _ in tiles) + 1
    rows = max(y for _, y in tiles) + 1
    width, height = columns * SCALE, rows * SCALE
    pixels = [(255, 255, 255)] * (width * height)
    for (x, y), counts in tiles.items():
        colour = max(counts, key=counts.get)
        for dy in range(SCALE - 1):
            for dx in range(SCALE - 1):
                pixels[(y * SCALE + dy) * width + x * SCALE + dx] = colour
    write_png(sys.argv[2], width, height, pixels)


if __name__ == "__main__":
    main()

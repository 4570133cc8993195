#!/usr/bin/env python3
"""Draw grt_usage.tcl's table as a PNG: M6 above, M2 to M4 below.

usage: usage_png.py TABLE OUT.png

Each router cell is shaded by the number of nets that run through it on the
layer group, white for none and black for FULL or more. Partitions are
outlined in blue.
"""
import struct
import sys
import zlib

FULL = 3
SCALE = 2

table, out_path = sys.argv[1:3]
columns = rows = 0
macros = []
usage = {}
for line in open(table):
    fields = line.split()
    if fields[0] == "die":
        columns, rows = int(float(fields[1])), int(float(fields[2]))
    elif fields[0] == "macro":
        macros.append([float(value) for value in fields[1:5]])
    elif fields[0] == "cell":
        usage[(int(fields[1]), int(fields[2]), fields[3])] = int(fields[4])
    else:
        sys.exit(f"usage_png.py: line not understood: {line.strip()}")
if not columns:
    sys.exit("usage_png.py: no die line")

gap = 6
width = columns * SCALE
height = (2 * rows + gap) * SCALE
pixels = [[(255, 255, 255)] * width for _ in range(height)]


def shade(count):
    level = 255 - min(count, FULL) * 255 // FULL
    return (level, level, level)


for panel, group in enumerate(("M6", "low")):
    top = panel * (rows + gap)
    for (column, row, name), count in usage.items():
        if name != group or column >= columns or row >= rows:
            continue
        y0 = (top + rows - 1 - row) * SCALE
        for dy in range(SCALE):
            for dx in range(SCALE):
                pixels[y0 + dy][column * SCALE + dx] = shade(count)
    for x0, y0, x1, y1 in macros:
        left, right = int(x0 * SCALE), min(int(x1 * SCALE), width - 1)
        low, high = (top + rows - y0) * SCALE, (top + rows - y1) * SCALE
        for x in range(left, right + 1):
            for y in (int(low) - 1, int(high)):
                if 0 <= y < height:
                    pixels[y][x] = (0, 0, 255)
        for y in range(int(high), int(low)):
            for x in (left, right):
                pixels[y][x] = (0, 0, 255)

raw = b"".join(b"\x00" + bytes(value for pixel in line for value in pixel) for line in pixels)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(out_path, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    out.write(chunk(b"IEND", b""))

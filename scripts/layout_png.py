#!/usr/bin/env python3
"""Draw a placed DEF as a PNG for the documents.

usage: layout_png.py [--mark-cells REGEX] [--mark-nets FILE] OUT.png DEF LEF [LEF ...]

Partitions are drawn in blue, SRAMs and regfiles in orange, standard cells in
grey and the die outline in black. Only the placement is drawn, no wiring,
except for the nets named in FILE (one a line), whose routed segments are
drawn in red. Cells whose instance names match REGEX are drawn in red,
0.4 um larger all round, so that an ECO's few cells show.
"""
import re
import struct
import sys
import zlib

WIDTH = 1600

args = sys.argv[1:]
mark_cells = None
mark_nets = set()
while args and args[0].startswith("--"):
    option, value, args = args[0], args[1], args[2:]
    if option == "--mark-cells":
        mark_cells = re.compile(value)
    elif option == "--mark-nets":
        mark_nets = {line.strip() for line in open(value) if line.strip()}
    else:
        sys.exit(f"layout_png.py: unknown option {option}")
if len(args) < 3:
    sys.exit(__doc__)
out, def_file, lef_files = args[0], args[1], args[2:]

# Macro sizes and classes from the LEFs
sizes = {}
classes = {}
for path in lef_files:
    text = open(path).read()
    for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        kind = re.search(r"CLASS\s+(\w+)", body)
        if size:
            sizes[name] = (float(size[1]), float(size[2]))
            classes[name] = kind[1] if kind else "CORE"

# Die and components from the DEF
text = open(def_file).read()
units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)[1])
die = [int(value) / units for value in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
section = re.search(r"^COMPONENTS.*?^END COMPONENTS", text, re.M | re.S)[0]
places = re.findall(r"-\s+(\S+)\s+(\S+)\s[^;]*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", section, re.S)

scale = WIDTH / (die[2] - die[0])
height = max(1, int((die[3] - die[1]) * scale))
pixels = bytearray(b"\xff" * (WIDTH * height * 3))


def fill(x0, y0, x1, y1, color, frame=None):
    left = max(0, int((x0 - die[0]) * scale))
    right = min(WIDTH - 1, max(left, int((x1 - die[0]) * scale) - 1))
    top = max(0, height - 1 - int((y1 - die[1]) * scale))
    bottom = min(height - 1, max(top, height - 1 - int((y0 - die[1]) * scale)))
    for row in range(top, bottom + 1):
        for column in range(left, right + 1):
            edge = row in (top, bottom) or column in (left, right)
            offset = (row * WIDTH + column) * 3
            pixels[offset:offset + 3] = bytes(frame if frame and edge else color)


# Cells first, then SRAMs, then partitions on top
blocks = []
marked = []
for name, master, x, y, orientation in places:
    if master not in sizes:
        continue
    width, depth = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, depth = depth, width
    x0, y0 = int(x) / units, int(y) / units
    if classes[master] == "BLOCK":
        blocks.append((master, x0, y0, x0 + width, y0 + depth))
    elif mark_cells and mark_cells.search(name.replace("\\", "")):
        marked.append((x0, y0, x0 + width, y0 + depth))
    elif not master.startswith(("TAPCELL", "FILLER", "DECAP")):
        fill(x0, y0, x0 + width, y0 + depth, (150, 150, 150))
for master, x0, y0, x1, y1 in blocks:
    if master.startswith("fbc_"):
        fill(x0, y0, x1, y1, (200, 215, 240), (30, 60, 140))
    else:
        fill(x0, y0, x1, y1, (245, 190, 120), (170, 90, 20))
# Marked nets' routed segments, then marked cells, in red
red = (220, 30, 30)
if mark_nets:
    nets = re.search(r"^NETS.*?^END NETS", text, re.M | re.S)[0]
    for name, body in re.findall(r"^\s*-\s+(\S+)(.*?);\s*$", nets, re.M | re.S):
        if name.replace("\\", "") not in mark_nets:
            continue
        for segment in re.findall(r"(?:ROUTED|NEW)\s+\w+((?:\s*\(\s*[-\d*]+\s+[-\d*]+(?:\s+-?\d+)?\s*\))+)", body):
            points = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", segment)
            last = None
            for x, y in points:
                x = last[0] if x == "*" else int(x) / units
                y = last[1] if y == "*" else int(y) / units
                if last:
                    fill(min(last[0], x) - 0.05, min(last[1], y) - 0.05, max(last[0], x) + 0.05, max(last[1], y) + 0.05, red)
                last = (x, y)
for x0, y0, x1, y1 in marked:
    fill(x0 - 0.4, y0 - 0.4, x1 + 0.4, y1 + 0.4, red)
# Die outline
for row in (0, height - 1):
    pixels[row * WIDTH * 3:(row + 1) * WIDTH * 3] = b"\x00" * (WIDTH * 3)
for row in range(height):
    for column in (0, WIDTH - 1):
        offset = (row * WIDTH + column) * 3
        pixels[offset:offset + 3] = b"\x00\x00\x00"

# PNG
raw = b"".join(b"\x00" + bytes(pixels[row * WIDTH * 3:(row + 1) * WIDTH * 3]) for row in range(height))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)


with open(out, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", WIDTH, height, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    handle.write(chunk(b"IEND", b""))
print(f"wrote {out} ({WIDTH} x {height}, {len(places)} placed instances, {len(marked)} marked cells, {len(mark_nets)} marked nets)")

#!/usr/bin/env python3
# ==============================================================================
# congestion_map.py  Global-route overflow by tile, as text and PNG
# ==============================================================================

# Usage: congestion_map.py CONGESTION_RPT BOXES [PNG] [TILE_UM]
# BOXES is the placed-boxes file of flow/image.tcl (die and macro lines).

import re
import struct
import sys
import zlib

report, boxes_file = sys.argv[1], sys.argv[2]
image = sys.argv[3] if len(sys.argv) > 3 else ""
tile = float(sys.argv[4]) if len(sys.argv) > 4 else 50.0

entry = re.compile(r"violation type: (\w+) congestion\n\tsrcs: .*\n\tcomment: capacity:(\d+) usage:(\d+) "
                   r"overflow:(\d+)\n\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")

# Boxes
die = None
macros = []
for line in open(boxes_file):
    fields = line.split()
    if fields[0] == "die":
        die = [float(value) for value in fields[1:5]]
    elif fields[0] == "macro":
        macros.append([float(value) for value in fields[1:5]])
if die is None:
    sys.exit("congestion_map: no die line in " + boxes_file)

# Overflow by tile
text = open(report).read()
entries = entry.findall(text)
if text.count("violation type:") != len(entries):
    sys.exit("congestion_map: %d of %d entries unparsed" % (text.count("violation type:") - len(entries),
                                                           text.count("violation type:")))
columns = int(die[2] // tile) + 1
rows = int(die[3] // tile) + 1
overflow = [[0] * columns for _ in range(rows)]
blocked = 0
total = 0
for direction, capacity, usage, amount, x0, y0, x1, y1 in entries:
    x = (float(x0) + float(x1)) / 2
    y = (float(y0) + float(y1)) / 2
    overflow[int(y // tile)][int(x // tile)] += int(amount)
    total += int(amount)
    if capacity == "0":
        blocked += int(amount)

print("overflow %d, %d of it in gcells without capacity" % (total, blocked))
step = max(1, int(round(100.0 / tile)))
for row in range(rows - 1, -1, -step):
    line = ""
    for column in range(0, columns, step):
        value = sum(overflow[r][c] for r in range(max(0, row - step + 1), row + 1)
                    for c in range(column, min(columns, column + step)))
        line += "%5d" % value if value else "    ."
    print("%5d %s" % (row * tile, line))

# Picture, 2 pixels a um / tile, macros grey, overflow from yellow to red
if image:
    scale = 4
    width, height = columns * scale, rows * scale
    peak = max(max(row) for row in overflow) or 1
    pixels = [[(255, 255, 255)] * width for _ in range(height)]
    for box in macros:
        for py in range(int(box[1] / tile * scale), min(height, int(box[3] / tile * scale))):
            for px in range(int(box[0] / tile * scale), min(width, int(box[2] / tile * scale))):
                pixels[height - 1 - py][px] = (170, 170, 170)
    for row in range(rows):
        for column in range(columns):
            value = overflow[row][column]
            if not value:
                continue
            level = min(1.0, (value / peak) ** 0.5)
            colour = (255, int(220 * (1 - level)), 0)
            for py in range(row * scale, (row + 1) * scale):
                for px in range(column * scale, (column + 1) * scale):
                    pixels[height - 1 - py][px] = colour
    raw = b"".join(b"\x00" + bytes(channel for pixel in line for channel in pixel) for line in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(image, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))

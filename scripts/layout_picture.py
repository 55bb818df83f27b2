#!/usr/bin/env python3
# Layout picture from instance boxes
#
# Usage: python3 scripts/layout_picture.py BOXES PNG [WIDTH]
# Macros are drawn as outlined blocks, and standard cells as a density shade
# (logic blue, flops red), so a placed block reads at a few hundred pixels.

import struct
import sys
import zlib

boxes_file, png_file = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 800

# Read the boxes
lines = [line.split() for line in open(boxes_file)]
die = [int(value) for value in lines[0][1:5]]
scale = width / (die[2] - die[0])
height = max(1, round((die[3] - die[1]) * scale))
print(f"picture: {len(lines) - 1} instances on {width} x {height} pixels")

# Accumulate cell area per pixel
logic = [[0.0] * width for _ in range(height)]
flops = [[0.0] * width for _ in range(height)]
macros = []
for kind, x0, y0, x1, y1, *name in lines[1:]:
    x0, y0, x1, y1 = (int(value) for value in (x0, y0, x1, y1))
    if kind == "macro":
        macros.append((x0, y0, x1, y1))
        continue
    if kind == "tap":
        continue
    column = min(width - 1, int((x0 + x1) / 2 * scale - die[0] * scale))
    row = min(height - 1, int((die[3] - (y0 + y1) / 2) * scale))
    area = (x1 - x0) * (y1 - y0) * scale * scale
    (flops if kind == "flop" else logic)[row][column] += area

# Paint the pixels
pixels = [[(255, 255, 255)] * width for _ in range(height)]
for row in range(height):
    for column in range(width):
        total = logic[row][column] + flops[row][column]
        if total <= 0:
            continue
        shade = min(1.0, total / 0.8)
        share = flops[row][column] / total
        red = int(255 - shade * (255 - (200 * share + 40 * (1 - share))))
        green = int(255 - shade * (255 - 70))
        blue = int(255 - shade * (255 - (60 * share + 190 * (1 - share))))
        pixels[row][column] = (red, green, blue)
for x0, y0, x1, y1 in macros:
    left = int((x0 - die[0]) * scale)
    right = min(width - 1, int((x1 - die[0]) * scale))
    top = int((die[3] - y1) * scale)
    bottom = min(height - 1, int((die[3] - y0) * scale))
    for row in range(top, bottom + 1):
        for column in range(left, right + 1):
            edge = row in (top, bottom) or column in (left, right)
            if edge:
                pixels[row][column] = (40, 40, 40)
            elif pixels[row][column] == (255, 255, 255):
                pixels[row][column] = (225, 225, 210)

# Write the PNG
raw = b"".join(b"\x00" + bytes(value for pixel in line for value in pixel) for line in pixels)


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
with open(png_file, "wb") as output:
    output.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
print(f"picture: wrote {png_file}")

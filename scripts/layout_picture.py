#!/usr/bin/env python3
# Layout picture from instance boxes
#
# Usage: python3 scripts/layout_picture.py BOXES PNG [WIDTH] [LINES]
# Macros are drawn as outlined blocks, and standard cells as a density shade
# (logic blue, flops red), so a placed block reads at a few hundred pixels.
# With LINES (from scripts/clock_tree_lines.tcl) the clock tree is drawn over
# it: cells paler, each connection a straight line from driver to load,
# coloured from dark green at the port to orange at the leaves, lanes and
# SRAMs in magenta.

import struct
import sys
import zlib

boxes_file, png_file = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 800
lines_file = sys.argv[4] if len(sys.argv) > 4 else None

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

# Draw the clock tree
if lines_file:
    segments = [line.split() for line in open(lines_file) if line.startswith("line ")]
    if not segments:
        sys.exit(f"picture: no clock tree line in {lines_file}")
    for row in range(height):
        pixels[row] = [tuple(255 - (255 - value) // 3 for value in pixel) for pixel in pixels[row]]
    deepest = max(int(segment[1]) for segment in segments)

    def plot(column, row, colour):
        if 0 <= column < width and 0 <= row < height:
            pixels[row][column] = colour

    # Leaves first, so the trunk stays on top
    for segment in sorted(segments, key=lambda item: -int(item[1])):
        level = int(segment[1])
        x0, y0, x1, y1 = (int(value) for value in segment[2:6])
        kind = segment[6]
        share = level / max(1, deepest)
        colour = (200, 0, 160) if kind == "macro" else (int(20 + 230 * share), int(110 + 30 * share), int(40 * (1 - share)))
        c0, r0 = int((x0 - die[0]) * scale), int((die[3] - y0) * scale)
        c1, r1 = int((x1 - die[0]) * scale), int((die[3] - y1) * scale)
        steps = max(abs(c1 - c0), abs(r1 - r0), 1)
        for step in range(steps + 1):
            plot(round(c0 + (c1 - c0) * step / steps), round(r0 + (r1 - r0) * step / steps), colour)
    print(f"picture: {len(segments)} clock connections over {deepest + 1} levels")

# Write the PNG
raw = b"".join(b"\x00" + bytes(value for pixel in line for value in pixel) for line in pixels)


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
with open(png_file, "wb") as output:
    output.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
print(f"picture: wrote {png_file}")

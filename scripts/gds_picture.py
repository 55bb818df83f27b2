#!/usr/bin/env python3
# Picture of a routed level from its GDS
#
# Usage: python3 scripts/gds_picture.py GDS PNG [WIDTH] [LAYERS]
# Draws the routing layers (ASAP7 GDS numbers, M1 to M9 by default) and the
# macros' outlines with klayout, flat, so the wiring shows. Needs the klayout
# Python module.

import sys

import klayout.db as kdb
import klayout.lay as klay

gds, png = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 800
# Metal layers of the ASAP7 GDS map: M1 19, M2 20, M3 30, ..., M9 90
layers = [int(value) for value in sys.argv[4].split(",")] if len(sys.argv) > 4 else [19, 20, 30, 40, 50, 60, 70, 80, 90]
colors = [0x9090FF, 0xFF6060, 0x60C060, 0xE0A020, 0x40C0E0, 0xC060C0, 0x808080, 0xA0A040, 0x404040]

view = klay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds, True)
layout = view.cellview(index).layout()
top = view.cellview(index).cell
view.max_hier()
view.clear_layers()
drawn = 0
for number, color in zip(layers, colors):
    layer = layout.find_layer(number, 0)
    if layer is None:
        continue
    props = klay.LayerPropertiesNode()
    props.source = f"{number}/0@{index + 1}"
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = 0
    props.width = 0
    view.insert_layer(view.end_layers(), props)
    drawn += 1
if not drawn:
    sys.exit(f"gds_picture: none of the layers {layers} is in {gds}")
box = top.dbbox()
height = max(1, round(width * box.height() / box.width()))
view.zoom_box(box)
view.save_image(png, width, height)
print(f"gds_picture: {gds} cell {top.name}, {drawn} layers, {width} x {height} pixels to {png}")

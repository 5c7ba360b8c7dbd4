#!/usr/bin/env python3
"""Routing picture of the ifu GDS for the README: signal layers M2 to M7 of the top cell.

Run with KLayout's Python: $PYTHON_EXE scripts/layout_picture.py GDS PNG [width]
"""
import sys

import klayout.lay as lay

if len(sys.argv) not in (3, 4):
    sys.exit("usage: layout_picture.py GDS PNG [width]")
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(sys.argv[1], False)

# M2 to M7 by their GDS layer numbers in the kit
colors = {20: 0x3060ff, 30: 0xe03030, 40: 0x20a040, 50: 0xff9900, 60: 0x00b0c0, 70: 0xb000b0}
for layer, color in colors.items():
    node = lay.LayerProperties()
    node.source = f"{layer}/0@1"
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 0
    node.transparent = False
    view.insert_layer(view.end_layers(), node)
view.min_hier_levels = 0
view.max_hier_levels = 1
view.zoom_fit()
width = int(sys.argv[3]) if len(sys.argv) > 3 else 900
view.save_image(sys.argv[2], width, int(width * 0.85))
print(f"layout_picture: {sys.argv[2]} from {sys.argv[1]}")

#!/usr/bin/env python3
"""Small PNG of the final layout, for the README."""
import argparse
import os
import sys

import klayout.lay as lay

from layout_picture import stamp_png

# Layers shown: M4 to M7 and the outline. M1 to M3, the cell outlines and the straps above M7
# would hide the signal routing.
SHOWN = {(40, 0), (50, 0), (60, 0), (70, 0), (235, 0)}
LIMIT_BYTES = 300 * 1024

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("png")
parser.add_argument("--width", type=int, default=900)
args = parser.parse_args()

if not os.path.exists(args.gds):
    sys.exit(f"layout_image: {args.gds} is missing")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(args.gds, True)
view.max_hier()
view.add_missing_layers()
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    source = (properties.source_layer, properties.source_datatype)
    properties.visible = source in SHOWN or properties.source_layer < 0
    layer.next()
view.zoom_fit()

cell_box = view.active_cellview().cell.dbbox()
height = max(1, round(args.width * cell_box.height() / cell_box.width()))
view.save_image(args.png, args.width, height)
stamp_png(args.png, {"Software": "scripts/layout_image.py", "Source": os.path.basename(args.gds),
                     "Description": "Routed layout, M4 to M7"})

size = os.path.getsize(args.png)
print(f"layout_image: {args.png}, {args.width} x {height}, {size // 1024} kB")
if size > LIMIT_BYTES:
    sys.exit(f"layout_image: {args.png} is over {LIMIT_BYTES // 1024} kB")

#!/usr/bin/env python3
"""Draw a routed GDS as a PNG for the documents.

usage: gds_png.py OUT.png IN.gds [WIDTH]

Metal layers M1 to M9 of the ASAP7 layer map are drawn in their own colours,
cells' base layers left out, so that the routing and the macros show.
"""

import sys

import klayout.db as db
import klayout.lay as lay

out, gds = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1600

# ASAP7 GDS numbers of M1 to M9, lowest first
METALS = [(19, "M1"), (20, "M2"), (30, "M3"), (40, "M4"), (50, "M5"),
          (60, "M6"), (70, "M7"), (80, "M8"), (90, "M9")]
COLOURS = [0x9090a0, 0x4060ff, 0x30b030, 0xe0a020, 0xd03030,
           0xa040d0, 0x30c0c0, 0x808080, 0x606060]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds, True)
view.max_hier()
view.clear_layers()
for (number, name), colour in zip(METALS, COLOURS):
    props = lay.LayerPropertiesNode()
    props.source = f"{number}/0@{index + 1}"
    props.name = name
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 0
    props.transparent = True
    view.insert_layer(view.end_layers(), props)
view.zoom_fit()
box = view.box()
height = int(width * box.height() / box.width()) if box.width() > 0 else width
view.save_image(out, width, max(height, 100))

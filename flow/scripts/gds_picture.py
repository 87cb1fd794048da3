import os
import sys

import klayout.db as db
import klayout.lay as lay

GDS_FILE, PNG_FILE = sys.argv[1], sys.argv[2]
WIDTH = int(os.environ.get("PICTURE_WIDTH", "1600"))

# ROUTING LAYERS
LAYERS = [
    ("M2", 20, 0x3060ff), ("M3", 30, 0x20c040), ("M4", 40, 0xe0c020),
    ("M5", 50, 0xff6020), ("M6", 60, 0xd040d0), ("M7", 70, 0x40e0e0),
]

view = lay.LayoutView()
view.load_layout(GDS_FILE, True)
view.clear_layers()
for name, number, colour in LAYERS:
    props = lay.LayerPropertiesNode()
    props.source = f"{number}/0@1"
    props.name = name
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 1
    view.insert_layer(view.end_layers(), props)

# Macro outlines come from the die's boundary layer of each macro cell.
outline = lay.LayerPropertiesNode()
outline.source = "235/0@1"
outline.name = "outline"
outline.frame_color = 0xffffff
outline.dither_pattern = 1
view.insert_layer(view.end_layers(), outline)

view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()

top = view.active_cellview().layout().top_cell()
box = top.dbbox()
height = int(WIDTH * box.height() / box.width()) + 20
view.save_image(PNG_FILE, WIDTH, height)

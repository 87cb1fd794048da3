import os
import sys

import klayout.db as db
import klayout.lay as lay

DUMP_FILE, PNG_FILE = sys.argv[1], sys.argv[2]
WIDTH = int(os.environ.get("PICTURE_WIDTH", "1000"))

# UNIT COLOURS
COLOURS = {
    "u_ingress": 0x4e79a7, "u_control": 0x9c755f, "u_mesh": 0xbab0ac, "u_fetch": 0xf28e2b,
    "u_sampler": 0xe15759, "u_moments": 0x76b7b2, "u_solver": 0x59a14f, "u_grid": 0xedc948,
    "u_rowinterp": 0xb07aa1, "u_apply": 0xff9da7, "u_egress": 0x2f4b7c, "top": 0x808080,
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("porgy")
layers = {}


def layer(name):
    if name not in layers:
        layers[name] = layout.layer(db.LayerInfo(len(layers) + 1, 0, name))
    return layers[name]


# SHAPES
with open(DUMP_FILE) as dump:
    for line in dump:
        fields = line.split()
        if fields[0] == "die":
            box = db.Box(*map(int, fields[1:5]))
            top.shapes(layer("die")).insert(box)
            continue
        kind, unit = fields[0], fields[1]
        box = db.Box(*map(int, fields[2:6]))
        name = "macro" if kind == "macro" else (unit if unit in COLOURS else ("u_mbist" if unit.startswith("u_mbist") else "top"))
        top.shapes(layer(name)).insert(box)

# VIEW
view = lay.LayoutView()
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "porgy"
for name, number in layers.items():
    info = layout.get_info(number)
    props = lay.LayerPropertiesNode()
    props.source = f"{info.layer}/{info.datatype}@1"
    props.name = name
    if name == "die":
        props.frame_color = 0xffffff
        props.dither_pattern = 1
    elif name == "macro":
        props.fill_color = 0x404040
        props.frame_color = 0xd0d0d0
        props.dither_pattern = 0
    else:
        colour = COLOURS.get(name, 0x17becf)
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()

die = top.dbbox()
height = int(WIDTH * die.height() / die.width()) + 20
view.save_image(PNG_FILE, WIDTH, height)

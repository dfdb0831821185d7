import os
import sys

import klayout.db as db
import klayout.lay as lay

dump, picture = sys.argv[1], sys.argv[2]
groups = ["die", "macro", "pin", "other"] + sys.argv[3:]
colors = {"die": 0x000000, "macro": 0x4a4a4a, "pin": 0xd00000, "other": 0xb0b0b0}
palette = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0x9467bd, 0x8c564b, 0xe377c2, 0x17becf, 0xbcbd22]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {group: layout.layer(index, 0) for index, group in enumerate(groups)}

# CELLS BY UNIT
with open(dump) as handle:
    for line in handle:
        kind, name, x0, y0, x1, y1 = line.split()
        box = db.Box(int(x0), int(y0), int(x1), int(y1))
        if kind in ("die", "macro", "pin"):
            group = kind
        else:
            group = next((unit for unit in groups[4:] if name.startswith(unit)), "other")
        top.shapes(layers[group]).insert(box if kind != "die" else db.Path([box.p1, db.Point(box.left, box.top), box.p2, db.Point(box.right, box.bottom), box.p1], 200))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
for index, group in enumerate(groups):
    props = lay.LayerPropertiesNode()
    props.source = f"{index}/0@1"
    color = colors.get(group, palette[(index - 4) % len(palette)])
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = 0
    props.name = group
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
box = top.bbox()
width = 1200
height = max(200, int(width * box.height() / box.width()))
view.save_image(picture, width, height)

# ----------------------------------------------------------------------------
# image.py : placement picture from a stage's rectangles
# ----------------------------------------------------------------------------
import sys

import klayout.db as db
import klayout.lay as lay

shapes, picture = sys.argv[1], sys.argv[2]

# Kinds in drawing order, each with its colour
colours = {
    "die": 0x000000, "macro": 0x808080, "logic": 0x3a9a3a, "buffer": 0xe08000,
    "flop": 0x3060c0, "gate": 0xc00000, "blockage": 0xe0c000, "pin": 0xc00000,
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("xfb")
layers = {kind: layout.layer(index, 0) for index, kind in enumerate(colours, start=1)}
with open(shapes) as handle:
    for line in handle:
        kind, *box = line.split()
        if kind in layers:
            x0, y0, x1, y1 = (float(value) for value in box)
            top.shapes(layers[kind]).insert(db.DBox(x0, y0, x1, y1))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for number, (kind, colour) in enumerate(colours.items(), start=1):
    props = lay.LayerPropertiesNode()
    props.source = f"{number}/0"
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 1 if kind in ("die", "blockage") else 0
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(picture, 560, 820)

# Layout picture of a stage: the rows of the L, macros, and cells coloured by unit
import os
import sys

import klayout.db as db
import klayout.lay as lay

build_dir = sys.argv[1]
stage = sys.argv[2]
box_file = os.path.join(build_dir, stage + ".boxes")
png_file = os.path.join(build_dir, "reports", stage + ".png")

colours = {
    "row": 0xf4f4f4,
    "macro": 0x707070,
    "u_policy": 0x1f77b4,
    "u_sa": 0xff7f0e,
    "u_banks": 0x2ca02c,
    "u_reorder": 0xd62728,
    "u_outer": 0x9467bd,
    "u_csr": 0x17becf,
    "top": 0xb0b0b0,
}

# SHAPES
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {}
for number, name in enumerate(colours):
    layers[name] = layout.layer(number + 1, 0, name)

with open(box_file) as boxes:
    for line in boxes:
        fields = line.split()
        if fields[0] == "row":
            name = "row"
            x0, y0, x1, y1 = map(int, fields[1:5])
        else:
            name = "macro" if fields[0] == "macro" else fields[1]
            x0, y0, x1, y1 = map(int, fields[2:6])
        if name not in layers:
            sys.exit("picture: unknown unit " + name)
        top.shapes(layers[name]).insert(db.Box(x0, y0, x1, y1))

# DRAW
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
for name, colour in colours.items():
    props = lay.LayerPropertiesNode()
    props.source = "%d/0@%d" % (list(colours).index(name) + 1, index + 1)
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 0
    props.width = 0
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
width = int(os.environ.get("PICTURE_WIDTH", "300"))
bbox = top.dbbox()
height = int(width * bbox.height() / bbox.width())
view.save_image(png_file, width, height)
if not os.path.exists(png_file):
    sys.exit("picture: no image written")
print(png_file)

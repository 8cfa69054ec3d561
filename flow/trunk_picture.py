import sys

import klayout.db as db
import klayout.lay as lay

text, picture = sys.argv[1:3]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("trunk")
layers = {name: layout.layer(index, 0) for index, name in enumerate(["die", "macro", "wire", "buffer"])}


def box(x0, y0, x1, y1):
    return db.DBox(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


for line in open(text):
    kind, *fields = line.split()
    if kind in ("die", "macro"):
        top.shapes(layers[kind]).insert(box(*map(float, fields)))
    elif kind == "wire":
        x0, y0, x1, y1 = map(float, fields)
        # drawn as the router would run it, along x first and then y
        top.shapes(layers["wire"]).insert(db.DPath([db.DPoint(x0, y0), db.DPoint(x1, y0), db.DPoint(x1, y1)], 1.2))
    elif kind == "buffer":
        x, y = map(float, fields[1:3])
        top.shapes(layers["buffer"]).insert(box(x - 2.5, y - 2.5, x + 2.5, y + 2.5))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell("trunk").cell_index(), index)
for name, color, filled in [("die", 0x808080, False), ("macro", 0xb0c8e8, True), ("wire", 0xc03020, True),
                            ("buffer", 0x202020, True)]:
    node = lay.LayerPropertiesNode()
    node.source = f"{list(layers).index(name)}/0@{index + 1}"
    node.frame_color = 0xff000000 | color
    node.fill_color = 0xff000000 | color
    node.dither_pattern = 0 if filled else 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(picture, 480, 480)

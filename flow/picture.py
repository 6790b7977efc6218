import sys

import klayout.db as db
import klayout.lay as lay

# KIND: layer, fill colour, frame colour
STYLE = {
    "die": (1, 0xffffff, 0x000000),
    "halo": (2, 0xe8c870, 0xe8c870),
    "reserve": (3, 0xf4e8c0, 0xf4e8c0),
    "macro": (4, 0x8c8c8c, 0x404040),
    "cell": (5, 0x4a78c8, 0x4a78c8),
    "flop": (6, 0x2a9a4a, 0x2a9a4a),
    "kalman": (7, 0xd04040, 0xd04040),
    "pin": (8, 0xc00000, 0xc00000),
}

boxes, picture, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("bdm_channel")
layers = {kind: layout.layer(style[0], 0) for kind, style in STYLE.items()}
for line in open(boxes):
    kind, *corners = line.split()
    box = db.Box(*map(int, corners))
    if kind == "pin":
        box = box.enlarged(4000, 4000)
    top.shapes(layers[kind]).insert(box)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
for kind, (number, fill, frame) in STYLE.items():
    properties = lay.LayerProperties()
    properties.source = f"{number}/0@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 1 if kind == "die" else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
extent = top.bbox()
view.save_image(picture, width, int(width * extent.height() / extent.width()) + 10)

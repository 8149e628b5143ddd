# Layout picture from instance boxes
import sys

import klayout.db as db
import klayout.lay as lay

boxes_path, png_path, title = sys.argv[1], sys.argv[2], sys.argv[3]

# Colours by kind, drawn in this order
kinds = [
    ("logic", 0x9bb7d4),
    ("flop", 0x2e6da4),
    ("clock", 0xe8a33d),
    ("macro", 0x7a7a7a),
    ("eco", 0xd62728),
]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {kind: layout.layer(number, 0) for number, (kind, _) in enumerate(kinds, 1)}
outline = layout.layer(100, 0)

# Read the boxes
count = 0
with open(boxes_path) as handle:
    for line in handle:
        fields = line.split()
        kind = fields[0]
        x0, y0, x1, y1 = (float(value) for value in fields[1:5])
        box = db.DBox(x0, y0, x1, y1)
        if kind == "die":
            top.shapes(outline).insert(db.DPath([db.DPoint(x0, y0), db.DPoint(x1, y0), db.DPoint(x1, y1), db.DPoint(x0, y1), db.DPoint(x0, y0)], 0.6))
        else:
            top.shapes(layers[kind]).insert(box)
            count += 1
print(f"layout_picture: {count} instances from {boxes_path}")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(layout, False)

# Give each kind a solid fill
for number, (kind, colour) in enumerate(kinds, 1):
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    node.width = 0
    view.insert_layer(view.end_layers(), node)
node = lay.LayerPropertiesNode()
node.source = "100/0@1"
node.fill_color = 0x000000
node.frame_color = 0x000000
node.dither_pattern = 0
view.insert_layer(view.end_layers(), node)

view.max_hier()
view.zoom_fit()
print(f"layout_picture: writing {png_path} ({title})")
view.save_image(png_path, 400, 640)

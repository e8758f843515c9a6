import re
import sys

import klayout.db as db
import klayout.lay as lay

# Draws what a metal-only ECO changed in one window of a level: the XOR of
# the base and ECO streams on each changed mask in colour, over the ECO's
# cell rows and M1 in grey.
technology, before_path, after_path, picture, x1, y1, x2, y2, width = sys.argv[1:10]
window = db.DBox(float(x1), float(y1), float(x2), float(y2))

names = {}
for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", open(technology).read()):
    names[name] = (int(layer), int(datatype))
if not names:
    sys.exit(f"FAIL {technology}: no layer map read")

layouts = []
for path in (before_path, after_path):
    layout = db.Layout()
    layout.read(path)
    layouts.append(layout)

result = db.Layout()
result.dbu = layouts[1].dbu
top = result.create_cell("eco")
box = db.Region(window.to_itype(result.dbu))


def shapes(layout, name):
    if name not in names:
        return db.Region()
    index = layout.find_layer(*names[name])
    if index is None:
        return db.Region()
    region = db.Region(layout.top_cell().begin_shapes_rec_touching(index, window))
    return region & box


background = ["M1"]
changed = ["M2", "M3", "M4", "V1", "V2", "V3"]
colours = {"M1": 0xd0d0d0, "M2": 0x3070ff, "M3": 0x20a040, "M4": 0xe03030, "V1": 0x000000, "V2": 0x000000, "V3": 0x000000}
view = lay.LayoutView()
for order, name in enumerate(background + changed):
    if name in background:
        region = shapes(layouts[1], name)
    else:
        region = shapes(layouts[0], name) ^ shapes(layouts[1], name)
    index = result.layer(order + 1, 0)
    top.shapes(index).insert(region)
view.show_layout(result, False)
view.set_config("background-color", "#ffffff")
iterator = view.begin_layers()
order = 0
while not iterator.at_end():
    node = iterator.current()
    name = (background + changed)[node.source_layer - 1]
    node.fill_color = colours[name]
    node.frame_color = colours[name]
    node.dither_pattern = 0 if name not in background else 2
    view.set_layer_properties(iterator, node)
    iterator.next()
view.max_hier()
view.zoom_box(window)
pixels = int(width)
view.save_image(picture, pixels, int(pixels * window.height() / window.width()))
print(f"{picture}: {window} at {pixels} pixels wide")

import re
import sys

import klayout.db as db

# Lists the GDS layers on which two layouts of one design differ, by the
# area of their XOR over the whole hierarchy, with each layer named as the
# platform's layer map names it.
technology, before_path, after_path = sys.argv[1:4]

names = {}
text = open(technology).read()
for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
    names[(int(layer), int(datatype))] = name
if not names:
    sys.exit(f"FAIL {technology}: no layer map read")

layouts = []
for path in (before_path, after_path):
    layout = db.Layout()
    layout.read(path)
    if layout.top_cell() is None:
        sys.exit(f"FAIL {path}: no top cell")
    layouts.append(layout)

store = db.DeepShapeStore()
keys = set()
for layout in layouts:
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys.add((info.layer, info.datatype))

changed = []
for layer, datatype in sorted(keys):
    regions = []
    for layout in layouts:
        index = layout.find_layer(layer, datatype)
        if index is None:
            regions.append(db.Region())
        else:
            regions.append(db.Region(layout.top_cell().begin_shapes_rec(index), store))
    difference = regions[0] ^ regions[1]
    if not difference.is_empty():
        area = difference.area() * layouts[0].dbu * layouts[0].dbu
        changed.append(f"{names.get((layer, datatype), f'{layer}/{datatype}')} {area:.3f} um2")

print(f"{len(keys)} layers compared, {len(changed)} differ: " + (", ".join(changed) if changed else "none"))

import argparse
import re
import sys

import klayout.db as db

# Lists the GDS layers on which two layouts of one design differ, by the
# area of their XOR over the whole hierarchy, with each layer named as the
# platform's layer map names it. With --allowed, a difference on any other
# layer fails.
parser = argparse.ArgumentParser()
parser.add_argument("technology")
parser.add_argument("before_path")
parser.add_argument("after_path")
parser.add_argument("--allowed", nargs="+", help="layers that may differ")
arguments = parser.parse_args()
technology, before_path, after_path = arguments.technology, arguments.before_path, arguments.after_path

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
outside = []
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
        name = names.get((layer, datatype), f"{layer}/{datatype}")
        changed.append(f"{name} {area:.3f} um2")
        if arguments.allowed is not None and name not in arguments.allowed:
            outside.append(name)

print(f"{len(keys)} layers compared, {len(changed)} differ: " + (", ".join(changed) if changed else "none"))
if outside:
    sys.exit(f"FAIL masks: {', '.join(outside)} differ, outside {' '.join(arguments.allowed)}")

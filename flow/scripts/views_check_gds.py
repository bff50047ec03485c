import re
import sys

import klayout.db as db

gds_path, lef_path, design = sys.argv[1:4]

layout = db.Layout()
layout.read(gds_path)
tops = [cell.name for cell in layout.top_cells()]
print(f"views-check: {gds_path}: top cells {' '.join(tops)}, {layout.cells()} cells, database unit {layout.dbu} um")
if tops != [design]:
    sys.exit(f"views-check: the GDS must have {design} as its only top cell")

# shapes per layer, counted through the hierarchy
top = layout.top_cell()
total = 0
layers = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    count = 0
    iterator = top.begin_shapes_rec(index)
    while not iterator.at_end():
        count += 1
        iterator.next()
    if count:
        layers += 1
        total += count
        print(f"views-check: layer {info.layer}/{info.datatype}: {count} shapes")
print(f"views-check: {layers} layers, {total} shapes")

# outline against the abstract
with open(lef_path) as lef:
    width, height = map(float, re.search(r"^\s*SIZE (\S+) BY (\S+) ;", lef.read(), re.M).groups())
box = top.dbbox()
print(f"views-check: bounding box {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um, abstract {width} by {height} um")
if not total or box.left < 0 or box.bottom < 0 or box.right > width + 1e-6 or box.top > height + 1e-6:
    sys.exit("views-check: the GDS is empty or reaches outside the abstract's outline")

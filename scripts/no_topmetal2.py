import os
import sys

import klayout.db as db


def fail(message):
    print(f"no_topmetal2: FAIL {message}")
    sys.exit(1)


# TopMetal2 layer number
gds_file = os.environ.get("GDS", "")
map_file = os.environ.get("LAYER_MAP", "")
if not os.path.isfile(gds_file):
    fail(f"no GDS at '{gds_file}'")
if not os.path.isfile(map_file):
    fail(f"no layer map at '{map_file}'")

numbers = set()
with open(map_file) as handle:
    for line in handle:
        fields = line.split()
        if len(fields) >= 4 and fields[0] == "TopMetal2":
            numbers.add(int(fields[2]))
if len(numbers) != 1:
    fail(f"TopMetal2 has {len(numbers)} layer numbers in {map_file}")
number = numbers.pop()

layout = db.Layout()
try:
    layout.read(gds_file)
except RuntimeError as error:
    fail(f"cannot read {gds_file}: {error}")
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{len(tops)} top cells in {gds_file}")
top = tops[0]

# shapes on every datatype
total = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer != number:
        continue
    count = 0
    shapes = top.begin_shapes_rec(index)
    while not shapes.at_end():
        if count < 5:
            box = shapes.shape().bbox().transformed(shapes.trans())
            cell = layout.cell(shapes.cell_index()).name
            print(f"  {number}/{info.datatype} in {cell} at {box.to_dtype(layout.dbu)}")
        count += 1
        shapes.next()
    if count:
        print(f"  {number}/{info.datatype}: {count} shapes")
    total += count

if total:
    fail(f"{total} shapes on TopMetal2 ({number}/*) in {top.name}")
print(f"no_topmetal2: PASS no shape on TopMetal2 ({number}/*) in {top.name}")

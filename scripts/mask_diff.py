import sys

import klayout.db as db

# layer-by-layer comparison of two GDS files of one block: standard cells and macros as placed
# instances, and on every layer the geometry drawn outside them (wires, vias, pins, fill)
if len(sys.argv) != 5:
    sys.exit("usage: mask_diff.py BASE.gds REVISION.gds LAYER_MAP REPORT")
base_path, revision_path, map_path, report_path = sys.argv[1:]
LIBRARY = ("sg13g2_*", "RM_IHPSG13_*")

names = {}
for line in open(map_path):
    fields = line.split()
    if len(fields) == 4 and not line.startswith("#") and fields[2].isdigit() and fields[3].isdigit():
        names.setdefault((int(fields[2]), int(fields[3])), fields[0])


def load(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"mask_diff: FAIL {path} has {len(tops)} top cells")
    top = tops[0]
    placed = set()
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        if name.startswith(("sg13g2_", "RM_IHPSG13_")):
            placed.add((name, str(instance.cplx_trans)))
    return layout, top, placed


def drawn(layout, top, key):
    index = layout.find_layer(db.LayerInfo(*key))
    if index is None:
        return db.Region()
    shapes = top.begin_shapes_rec(index)
    for pattern in LIBRARY:
        shapes.unselect_cells(pattern)
    return db.Region(shapes)


base_layout, base_top, base_placed = load(base_path)
revision_layout, revision_top, revision_placed = load(revision_path)
if base_layout.dbu != revision_layout.dbu:
    sys.exit("mask_diff: FAIL the two files differ in database unit")

keys = set()
for layout in (base_layout, revision_layout):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys.add((info.layer, info.datatype))

lines = []
changed = []
for key in sorted(keys):
    before = drawn(base_layout, base_top, key)
    after = drawn(revision_layout, revision_top, key)
    difference = before ^ after
    name = names.get(key, "unnamed")
    area = difference.area() * base_layout.dbu ** 2
    if difference.is_empty():
        state = "same"
    else:
        state = "changed"
        changed.append(f"{name} ({key[0]}/{key[1]})")
    lines.append(f"layer {name} {key[0]}/{key[1]}: {before.count()} shapes outside cells in the base, "
                 f"{difference.count()} differing shapes, {area:.2f} um2, {state}")

moved = len(base_placed ^ revision_placed)
lines.append(f"cells: {len(base_placed)} placed in the base, {len(revision_placed)} in the revision, "
             f"{moved} differ in master or place")
verdict = "PASS" if moved == 0 and base_top.name == revision_top.name else "FAIL"
lines.append(f"mask_diff: {verdict} cells {'unchanged' if moved == 0 else 'changed'}; changed layers: "
             f"{', '.join(changed) if changed else 'none'}")
with open(report_path, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
if verdict == "FAIL":
    sys.exit(1)

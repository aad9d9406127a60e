import os
import sys

import pya

tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options
lefdef = options.lefdef_config

# absolute LEF paths: relative ones count from the DEF's folder, and a DEF read
# elsewhere loses its vias with only a warning
lefdef.lef_files = [os.path.abspath(path) for path in lef_files.split()]
lefdef.read_lef_with_def = False
lefdef.map_file = os.path.abspath(map_file)

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
placed = {layout.cell(inst.cell_index).name for inst in top.each_inst()}

# LEF views replaced by kit layouts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files.split():
    layout.read(path)

# cells without a layout
missing = []
for name in sorted(placed):
    cell = layout.cell(name)
    if cell.name.startswith("VIA_"):
        continue
    if cell.is_empty() and not cell.child_cells():
        missing.append(name)
if missing:
    print("gds: no layout for " + " ".join(missing))
    sys.exit(1)

# top cell tree only
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top.name).copy_tree(top)
vias = sum(1 for cell in result.each_cell() if cell.name.startswith("VIA_"))
print("gds: %d cells, %d via cells, top %s" % (result.cells(), vias, top.name))
if not vias:
    print("gds: the routes have no vias")
    sys.exit(1)
# no time stamps, so an unchanged layout writes the same file
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
result.write(out_file, save)

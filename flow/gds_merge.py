import fnmatch
import os
import sys

import pya

technology = pya.Technology()
technology.load(layer_map)
options = technology.load_layout_options
lefdef = options.lefdef_config
# the reader takes relative LEF paths from the DEF's folder and drops the vias of a
# LEF it can't find with only a warning
lef_files = [os.path.abspath(path) for path in lefs.split()]
for path in lef_files:
    if not os.path.isfile(path):
        print("no such LEF: " + path)
        sys.exit(1)
lefdef.lef_files = lef_files
lefdef.macro_resolution_mode = 0

# cell layouts
cell_layouts = []
for path in gds.split():
    cell_layout = pya.Layout()
    cell_layout.read(path)
    cell_layouts.append(cell_layout)
lefdef.macro_layouts = cell_layouts

layout = pya.Layout()
layout.read(globals()["def"], options)

# cells without a layout, but for the SRAMs, which the kit ships without one
missing = []
for cell in layout.each_cell():
    if cell.is_top():
        continue
    if cell.bbox().empty() or cell.is_ghost_cell():
        if not fnmatch.fnmatch(cell.name, empty):
            missing.append(cell.name)
if missing:
    print("cells without a layout: " + " ".join(sorted(missing)[:20]))
    sys.exit(1)

top = layout.top_cells()
if len(top) != 1:
    print("expected one top cell, found %d" % len(top))
    sys.exit(1)
layout.write(output)
print("wrote %s (%s, %d cells)" % (output, top[0].name, layout.cells()))

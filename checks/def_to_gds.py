import os
import sys

import klayout.db as db

from common import need

# streams a DEF with its LEFs to GDS on the platform's layer numbers, so that
# the GDS side of a check can be tried on a small layout of the project's own
source, target, *lefs = sys.argv[1:]
numbers = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90,
           "V1": 21, "V2": 25, "V3": 35, "V4": 45, "V5": 55, "V6": 65, "V7": 75, "V8": 85, "V9": 95}
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.abspath(need(lef, "LEF")) for lef in lefs]
config.read_lef_with_def = False
config.produce_pins = True
config.pins_suffix = ".PIN"
config.pins_datatype = 251
config.produce_labels = False
config.produce_cell_outlines = False
options.lefdef_config = config
layout = db.Layout()
layout.read(need(source, "DEF"), options)
output = db.Layout()
output.dbu = 0.00025
top = output.create_cell(layout.top_cell().name)
for index in layout.layer_indexes():
    info = layout.get_info(index)
    name, _, suffix = (info.name or "").partition(".")
    if name not in numbers:
        continue
    target_layer = output.layer(numbers[name], 251 if suffix == "PIN" else 0)
    region = db.Region(layout.top_cell().begin_shapes_rec(index))
    top.shapes(target_layer).insert(region.transformed(db.ICplxTrans(layout.dbu / output.dbu)))
output.write(target)

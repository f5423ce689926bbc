import re
import sys

import pya

# Variables given with -rd on the command line
top_name = globals()["top"]
def_file = globals()["def_file"]
gds_file = globals()["gds_file"]
tech_file = globals()["tech_file"]
lef_files = globals()["lef_files"].split()
cell_gds_files = globals()["cell_gds_files"].split()
allow_empty = re.compile(globals()["allow_empty"])

# DEF WITH THE PLATFORM'S LAYER MAP
# The LEF files are named with full paths, since the technology file would look for them beside the DEF and
# drop every via it cannot find with only a warning.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    sys.exit("the DEF holds no cell %s" % top_name)

# CELL LAYOUTS
# Every cell keeps its instances. What the DEF reader drew from LEF is cleared and the kit's own layout read
# into the cell of the same name. The vias stay as the DEF reader made them.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in cell_gds_files:
    layout.read(path)

errors = 0
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not allow_empty.match(cell.name):
        print("ERROR: %s has no layout" % cell.name)
        errors += 1

# PINS
# The port shapes come in on the pin datatype only. They are copied onto the metal datatype so that each port is
# drawn metal under its label.
pin_datatype = 251
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == pin_datatype:
        top.shapes(layout.layer(info.layer, 0)).insert(top.shapes(index))

# WRITE
save_options = pya.SaveLayoutOptions()
save_options.select_cell(top.cell_index())
layout.write(gds_file, save_options)
print("Stream: %s with %d cells under %s" % (gds_file, len(top.called_cells()), top_name))
sys.exit(1 if errors else 0)

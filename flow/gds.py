import os
import re
import sys

import pya

# Variables from klayout -rd: top, def_file, out, tech, lefs, gds, allow_empty.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
# The reader takes a relative LEF path from the DEF's folder. A block whose
# LEF it missed was placed without its size, so a mirrored copy landed one
# block width away from its place.
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs.split()]
options.lefdef_config.read_lef_with_def = False

# DEF
layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# Cells from the DEF are emptied, so that their GDS takes their place. Vias
# and fill made from the DEF stay.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_") and not cell.name.endswith("_DEF_FILL"):
        cell.clear()

# CELL AND BLOCK LAYOUTS
for path in gds.split():
    layout.read(path)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(layout.cell(top))

# CHECKS
errors = 0
allowed = re.compile(allow_empty) if allow_empty else None
for cell in merged.each_cell():
    if cell.is_empty():
        if allowed and allowed.match(cell.name):
            print("empty cell %s, allowed" % cell.name)
        else:
            print("ERROR: cell %s has no layout" % cell.name)
            errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print("ERROR: orphan cell %s" % cell.name)
        errors += 1

# Without timestamps the same layout gives the same file.
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
merged.write(out, save_options)
print("wrote %s, %d cells" % (out, merged.cells()))
sys.exit(1 if errors else 0)

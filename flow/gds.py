# ----------------------------------------------------------------------------
# gds.py  GDS of a routed level, merged with its cells
# ----------------------------------------------------------------------------

import fnmatch
import os
import sys

import pya

# ---- Inputs -----------------------------------------------------------------

# Given by klayout -rd NAME=VALUE. Lists are separated by spaces.
def_file = os.path.abspath(def_file)
gds_out = os.path.abspath(gds_out)
lef_files = [os.path.abspath(path) for path in lef_files.split()]
gds_files = [os.path.abspath(path) for path in gds_files.split()]
empty_cells = empty_cells.split()

# ---- DEF --------------------------------------------------------------------

# The layer map, via and pin settings come from the platform's technology.
# Its LEF paths count from the DEF's folder, which would drop every via of a
# DEF read from elsewhere, so the LEF files are named here in full.
technology = pya.Technology()
technology.load(os.path.abspath(tech_file))
options = technology.load_layout_options
config = options.lefdef_config
config.read_lef_with_def = False
config.lef_files = lef_files

# Cells become empty placeholders, which the cell layouts fill below, so every
# cell stays an instance.
config.macro_resolution_mode = 2
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print("gds: %s read, top cell %s" % (def_file, top.name))

# ---- Cell layouts -----------------------------------------------------------

# Each file replaces the placeholders of the cells that it holds. A block's
# GDS brings its own copies of the standard cells, which are the same as the
# kit's.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in gds_files:
    layout.read(path, merge)
    print("gds: %s merged" % path)

for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

# ---- Missing layouts --------------------------------------------------------

missing = []
for cell in top.each_child_cell():
    child = layout.cell(cell)
    if child.is_empty() and child.child_instances() == 0:
        if not any(fnmatch.fnmatch(child.name, pattern) for pattern in empty_cells):
            missing.append(child.name)
if missing:
    print("gds: no layout for %s" % " ".join(sorted(missing)))
    sys.exit(1)

# ---- Pin shapes -------------------------------------------------------------

# The DEF's pins go to the pin datatype alone. They are copied to the drawn
# metal too, so that a wire of the level above that lands on the part of a
# pin which no wire inside covers still meets metal.
pin_datatype = 251
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != pin_datatype:
        continue
    drawn = layout.layer(info.layer, 0)
    top.shapes(drawn).insert(top.shapes(index))

# Without time stamps the same layout gives the same bytes, so that a rebuilt
# block still matches the GDS its sign-off run read.
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(gds_out, save)
print("gds: %s written, %d cells" % (gds_out, layout.cells()))

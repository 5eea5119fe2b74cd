# ============================================================================
# gds.py   GDS of a routed level from its DEF and the cell layouts
# ============================================================================

# Run as: klayout -zz -r gds.py -rd def=FILE -rd out=FILE -rd top=NAME
#         -rd tech=LYT -rd lefs="A B" -rd gds="A B" [-rd allow_empty=REGEX]

import re
import sys

import pya

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def_file    = globals()["def"]
out_file    = globals()["out"]
top_name    = globals()["top"]
lef_files   = globals()["lefs"].split()
gds_files   = globals()["gds"].split()
allow_empty = globals().get("allow_empty", "")

# The technology file gives the layer map. Its LEF paths count from the DEF's
# folder, so the LEFs are named here in full, or the vias would be lost.
technology = pya.Technology()
technology.load(globals()["tech"])
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

# ----------------------------------------------------------------------------
# Routed level with the cells' own layouts
# ----------------------------------------------------------------------------

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"gds: no cell {top_name} in {def_file}")

# The cells that the DEF reader drew from LEF are emptied, so that the GDS
# files fill them; the vias of the routing stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

for gds_file in gds_files:
    layout.read(gds_file)

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top_name)
result_top.copy_tree(top)

empty = []
for cell in result.each_cell():
    if cell.cell_index() == result_top.cell_index():
        continue
    if cell.is_empty() and cell.child_cells() == 0:
        if not (allow_empty and re.fullmatch(allow_empty, cell.name)):
            empty.append(cell.name)
if empty:
    sys.exit(f"gds: {len(empty)} cells have no layout, such as {', '.join(sorted(empty)[:5])}")

result.write(out_file)
print(f"gds: wrote {out_file} with {sum(1 for _ in result.each_cell())} cells")

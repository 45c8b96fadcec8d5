# ----------------------------------------------------------------------------
# merge_gds.py    final DEF and cell layouts into one GDS
# ----------------------------------------------------------------------------

import sys

import pya

# ============================================================================
# Inputs
# ============================================================================

# Passed with klayout -rd NAME=VALUE
top = globals()["top"]
def_file = globals()["def_file"]
tech_file = globals()["tech_file"]
lef_files = globals()["lef_files"].split()
gds_files = globals()["gds_files"].split()
out_file = globals()["out_file"]

# ============================================================================
# Design from the DEF
# ============================================================================

# The technology's LEF list is relative to the DEF, so the absolute paths
# replace it, or the vias of the routing would be lost.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# Cell views from the LEF are emptied for the drawn layouts; vias and fill
# made by the DEF reader stay.
for cell in layout.each_cell():
    if cell.cell_index() == top_index or cell.name.startswith("VIA_") or cell.name.endswith("_DEF_FILL"):
        continue
    cell.clear()

for gds in gds_files:
    layout.read(gds)

# ============================================================================
# Pins
# ============================================================================

# The DEF reader draws pins on datatype 16 alone. Each pin shape of the top
# is copied to the drawing datatype 20 as well, so that wires of the chip
# top that end on it meet metal.
for layer in layout.layer_indexes():
    info = layout.get_info(layer)
    if info.datatype != 16 or not (67 <= info.layer <= 72):
        continue
    drawing = layout.layer(info.layer, 20)
    layout.cell(top_index).shapes(drawing).insert(layout.cell(top_index).shapes(layer))

# ============================================================================
# Output
# ============================================================================

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top_index))

errors = 0
for cell in result.each_cell():
    if cell.name != top and cell.is_empty():
        print(f"error: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"error: cell {cell.name} is not placed")
        errors += 1
if errors:
    sys.exit(1)

# No write times in the library and structure headers, so that the same
# layout always gives the same file
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
result.write(out_file, save_options)
print(f"wrote {out_file} with {result.cells()} cells")

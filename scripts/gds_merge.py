# ============================================================================
# gds_merge.py  Routed DEF to GDS with the cells' own layouts
# ============================================================================
#
# klayout -zz -r scripts/gds_merge.py -rd def=F -rd lefs="L .." -rd gds="G .."
#   -rd tech=LYT -rd map=MAP -rd top=NAME -rd out=F

import pya

given = dict(globals())
technology = pya.Technology()
technology.load(given["tech"])

options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = given["lefs"].split()
config.macro_layout_files = given["gds"].split()
config.map_file = given["map"]
config.read_lef_with_def = False

layout = pya.Layout()
layout.read(given["def"], options)

# Cells that the DEF named but no layout filled are an error, except the
# SRAM's empty placeholder cells.
top = layout.cell(given["top"])
empty = [cell.name for cell in layout.each_cell()
         if cell.is_empty() and not cell.name.startswith("RM_IHPSG13_1P_BITKIT")]
if empty:
    raise RuntimeError("cells without layout: " + " ".join(sorted(empty)[:20]))

for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

layout.write(given["out"])
print("gds_merge: wrote", given["out"], "top", top.name, "cells", layout.cells())

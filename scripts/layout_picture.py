#!/usr/bin/env python3
# ============================================================================
# layout_picture.py  Picture of a GDS with its instances as frames
# ============================================================================

import sys

import klayout.db as db
import klayout.lay as lay

if len(sys.argv) != 4:
    sys.exit("usage: layout_picture.py GDS PNG WIDTH")
gds, png, width = sys.argv[1], sys.argv[2], int(sys.argv[3])

# One level of hierarchy: the lanes and SRAMs show as named frames, and the
# standard cells of the channels and the centre gap as a dense fill.
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("default-text-size", "40")
index = view.load_layout(gds, True)
view.max_hier_levels = 1
view.clear_layers()

layout = view.cellview(index).layout()
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"layout_picture: {gds} has {len(tops)} top cells")
box = tops[0].bbox().to_dtype(layout.dbu)
if box.empty():
    sys.exit(f"layout_picture: {gds} is empty")
view.zoom_box(box)
view.save_image(png, width, int(width * box.height() / box.width()))

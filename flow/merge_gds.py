"""Streams the final DEF to GDS with the cells' and macros' own layouts."""
import os
import sys

import klayout.db as db

def_path = os.environ["STREAM_DEF"]
gds_path = os.environ["STREAM_GDS"]
tech_path = os.environ["STREAM_TECH"]
lefs = [os.path.abspath(path) for path in os.environ["STREAM_LEFS"].split()]
cells = [os.path.abspath(path) for path in os.environ["STREAM_CELLS"].split()]

# The technology's LEF list counts from the DEF's folder, so every LEF is named here with its full
# path. Without them the signal vias are lost with a warning only.
technology = db.Technology()
technology.load(tech_path)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(os.path.dirname(os.path.abspath(tech_path)), "sg13g2.map")
lefdef.lef_files = lefs
lefdef.read_lef_with_def = False
lefdef.macro_layout_files = cells
lefdef.macro_resolution_mode = 2

layout = db.Layout()
layout.read(def_path, options)
top = layout.top_cell()

# every cell below the top must now hold drawn shapes, not LEF outlines
empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not cell.name.startswith("RM_IHPSG13_1P_BITKIT"):
        empty.append(cell.name)
if empty:
    sys.exit("merge_gds: cells without a layout: " + " ".join(sorted(empty)[:10]))

vias = sum(1 for index in top.called_cells() if layout.cell(index).name.startswith("via"))
print(f"merge_gds: top {top.name}, {len(list(top.each_inst()))} instances, {vias} via cells")
if vias == 0:
    sys.exit("merge_gds: the DEF's vias were lost")

layout.write(gds_path)
print(f"merge_gds: wrote {gds_path}")

# klayout -zz -r flow/common/stream.py -rd design=D.def -rd gds=OUT -rd top=NAME -rd lefs="A B" -rd cells="X.gds Y.gds"
import os
import sys

import klayout.db as db

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")

# Cells and macros take their drawn layout from their own GDS, never the
# LEF's outline, so a cell without one is an error below.
libraries = []
for path in cells.split():
    library = db.Layout()
    library.read(path)
    libraries.append(library)

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = os.path.join(platform, "sg13g2.map")
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.macro_layouts = libraries
config.macro_resolution_mode = 2
config.dbu = 0.001

layout = db.Layout()
layout.read(design, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"stream: no cell {top} in {design}")

placed = [layout.cell(index) for index in top_cell.each_child_cell()]
empty = sorted(cell.name for cell in placed if cell.bbox().empty())
if empty:
    sys.exit("stream: no layout for " + ", ".join(empty))

# one top cell, the design's own
for index in [cell.cell_index() for cell in layout.top_cells() if cell.name != top]:
    layout.delete_cell_rec(index)
layout.write(gds)
print(f"stream: {top}, {len(placed)} kinds of cell, to {gds}")

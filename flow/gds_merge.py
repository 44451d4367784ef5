# GDS merge
#
# Run as: klayout -zz -r flow/gds_merge.py -rd def_file=D -rd output=G -rd lefs="L1 L2"
#         -rd gds_files="G1 G2" -rd map_file=M -rd top=T

import os
import sys

import klayout.db as db

for name in ("def_file", "output", "lefs", "gds_files", "map_file", "top"):
    if name not in globals():
        print(f"gds_merge: FAIL missing -rd {name}")
        sys.exit(1)

# Read the DEF, taking every cell's layout from the kit's GDS files and the project's bond pad.
# The reader takes a relative path from the DEF's folder, so every path is made absolute here.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = map_file
config.read_lef_with_def = False
config.lef_files = [os.path.abspath(path) for path in lefs.split()]
config.macro_resolution_mode = 2
config.macro_layout_files = [os.path.abspath(path) for path in gds_files.split()]
config.produce_net_names = True
layout = db.Layout()
print(f"gds_merge: reading {def_file}")
layout.read(def_file, options)

# Stop on a cell that no GDS file gave
top_cell = layout.cell(top)
if top_cell is None:
    print(f"gds_merge: FAIL no top cell {top}")
    sys.exit(1)
missing = []
for cell_index in top_cell.each_child_cell():
    cell = layout.cell(cell_index)
    if cell.is_empty() or cell.is_ghost_cell():
        missing.append(cell.name)
if missing:
    print(f"gds_merge: FAIL {len(missing)} cells have no layout: {' '.join(sorted(missing)[:20])}")
    sys.exit(1)

# Write the merged layout
options = db.SaveLayoutOptions()
options.write_context_info = False
layout.write(output, options)
print(f"gds_merge: wrote {output}, {len(list(top_cell.each_child_cell()))} cells under {top}")

# Deliberate bad input: writes a GDS in which the kit's VDD pad abuts an output pad on its west
# side and the kit's IOVDD pad abuts an input pad on its east side, as pads abutted in the pad
# ring of release 1.3 (R081), and an IOVSS pad stands beside the output pad with the kit's 1 um
# filler between them. The kit's pad layout is read from the kit at run
# time and referenced, not copied into the project.
# Usage: pad_abut.py KIT_IO_GDS OUTPUT_GDS

import sys

import klayout.db as kdb

kit_gds, output = sys.argv[1], sys.argv[2]
layout = kdb.Layout()
layout.read(kit_gds)
top = layout.create_cell("pad_abut")


def place(cell_name, x, y):
    cell = layout.cell(cell_name)
    if cell is None:
        sys.exit(f"pad_abut: the kit's I/O library has no {cell_name}")
    top.insert(kdb.DCellInstArray(cell.cell_index(), kdb.DTrans(x, y)))


# South row of an 800 um die, west to east: IOVSS pad, 1 um filler, output pad, VDD pad, IOVDD pad
# and input pad, the last four abutting
place("sg13g2_IOPadIOVss", 200.0, 10.0)
place("sg13g2_Filler200", 280.0, 10.0)
place("sg13g2_IOPadOut4mA", 281.0, 10.0)
place("sg13g2_IOPadVdd", 361.0, 10.0)
place("sg13g2_IOPadIOVdd", 441.0, 10.0)
place("sg13g2_IOPadIn", 521.0, 10.0)

# The die's outline, as the boundary that the cut of the pad ring reads
top.shapes(layout.layer(189, 4)).insert(kdb.DBox(0.0, 0.0, 800.0, 800.0))

# Keep only the pad_abut tree: the kit's other cells are left out
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()
layout.write(output)

# A row of the chip's pads with their bond pads, for judging a bond pad's layout against the
# kit's pad rules. Writes a GDS with one of each pad kind that the chip uses, west to east on
# the south side of an 800 x 400 um outline: IOVSS, input, output 4 mA, output 16 mA, output
# 30 mA, VDD, VSS and IOVDD, with the kit's 1 um filler beside each supply pad as the chip's pad
# script puts it. Under each pad stands the bond pad cell of the given GDS (its top cell must be
# bondpad_70x70), at 5 um in from the pad's west edge and abutting its outer edge, as the pad
# script places it. The kit's pad layout is read from the kit at run time and referenced, not
# copied into the project.
# Usage: pad_sample.py KIT_IO_GDS BONDPAD_GDS OUTPUT_GDS

import sys

import klayout.db as kdb

kit_gds, bondpad_gds, output = sys.argv[1], sys.argv[2], sys.argv[3]
layout = kdb.Layout()
layout.read(kit_gds)
layout.read(bondpad_gds)
bondpad = layout.cell("bondpad_70x70")
if bondpad is None:
    sys.exit(f"pad_sample: no cell bondpad_70x70 in {bondpad_gds}")
top = layout.create_cell("pad_sample")

PAD_WIDTH = 80.0
BOND = 70.0
ROW_Y = 10.0 + BOND
SUPPLIES = {"sg13g2_IOPadVdd", "sg13g2_IOPadVss", "sg13g2_IOPadIOVdd", "sg13g2_IOPadIOVss"}
ROW = ["sg13g2_IOPadIOVss", "sg13g2_IOPadIn", "sg13g2_IOPadOut4mA", "sg13g2_IOPadOut16mA",
       "sg13g2_IOPadOut30mA", "sg13g2_IOPadVdd", "sg13g2_IOPadVss", "sg13g2_IOPadIOVdd"]


def place(cell, x, y):
    top.insert(kdb.DCellInstArray(cell.cell_index(), kdb.DTrans(x, y)))


x = 40.0
previous = None
for name in ROW:
    cell = layout.cell(name)
    if cell is None:
        sys.exit(f"pad_sample: the kit's I/O library has no {name}")
    if previous is not None and (name in SUPPLIES or previous in SUPPLIES):
        place(layout.cell("sg13g2_Filler200"), x, ROW_Y)
        x += 1.0
    place(cell, x, ROW_Y)
    place(bondpad, x + 5.0, ROW_Y - BOND)
    x += PAD_WIDTH
    previous = name

# The outline, as the boundary that the judge reads
top.shapes(layout.layer(189, 4)).insert(kdb.DBox(0.0, 0.0, 800.0, 400.0))

# Keep only the sample's tree
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()
layout.write(output)
print(f"pad_sample: wrote {output}, {len(ROW)} pads, x up to {x:.1f} um")

# Bond pad layout: writes the cell bondpad_70x70, the layout behind the flow platform's
# 70 x 70 um bond pad abstract, which the pad script places outside each I/O cell.
#
# The pad is the kit's own bondpad cell (library SG13_dev), square, stacked from Metal2 to
# TopMetal2, 70 um wide and 63 um deep on the die's side. The kit's cell draws Metal2 to
# TopMetal1 as a frame about 3.8 um wide round the opening, with its vias in the frame; here
# each of them covers the whole cell, as the platform's layout and abstract do, which keeps
# the die's global Metal2 density (35 % at least, M2.j) where the platform's pad had it: with
# the frames alone it read 33.2 % on R083's first GDS. The 7 um towards the I/O cell carry
# the same metals, Metal2 to TopMetal2, with no via, so that:
# - each metal leaves the pad (dfpad) over its full width for 7 um before it meets the I/O
#   cell's metals (recommended exit length, Pad.fR);
# - the passivation opening ends 9.1 um from the I/O cell's edge, and the I/O cells draw Activ
#   6 um inside their outer edge, so the opening stands more than 11.2 um from Activ (Pad.d1R);
# - TopVia2 stands only where the kit's cell puts it (Pad.kR).
# The cell fills the abstract's 70 x 70 um on Metal2 to TopMetal2 as the abstract says. In its
# own frame the I/O cell lies on the north edge (y = 70 um).
#
# Run: klayout -n sg13g2 -zz -r flow/bondpad.py -rd output=FILE.gds
# with KLAYOUT_PATH at the kit's libs.tech/klayout and PDK=ihp-sg13g2.

import pya

for name in ("output",):
    if name not in globals():
        raise SystemExit(f"bondpad: -rd {name}=... is missing")

SIZE = 70.0
EXIT = 7.0
DEPTH = SIZE - EXIT
BAND_LAYERS = [(10, 0), (30, 0), (50, 0), (67, 0), (126, 0), (134, 0)]

layout = pya.Layout()
layout.technology_name = "sg13g2"
layout.dbu = 0.001
library = pya.Library.library_by_name("SG13_dev")
if library is None:
    raise SystemExit("bondpad: the kit's library SG13_dev is not loaded (KLAYOUT_PATH)")
pad = layout.create_cell("bondpad", "SG13_dev", {
    "shape": "square",
    "stack": "t",
    "bottomMetal": "2",
    "topMetal": "TM2",
    "diameter": f"{SIZE:g}u",
    "hwquota": f"{DEPTH / SIZE:g}",
    "padType": "bondpad",
})
if pad is None:
    raise SystemExit("bondpad: the kit's bondpad cell could not be made")
box = pad.dbbox()
if abs(box.width() - SIZE) > 1e-6 or abs(box.height() - DEPTH) > 1e-6:
    raise SystemExit(f"bondpad: the kit's cell is {box.width()} x {box.height()} um, not {SIZE} x {DEPTH}")

top = layout.create_cell("bondpad_70x70")
top.insert(pya.DCellInstArray(pad.cell_index(), pya.DTrans(SIZE / 2.0 - box.center().x, DEPTH / 2.0 - box.center().y)))
for layer, datatype in BAND_LAYERS:
    top.shapes(layout.layer(layer, datatype)).insert(pya.DBox(0.0, 0.0, SIZE, SIZE))
top.flatten(True)
for layer, datatype in BAND_LAYERS:
    index = layout.layer(layer, datatype)
    region = pya.Region(top.shapes(index)).merged()
    top.shapes(index).clear()
    top.shapes(index).insert(region)
    full = pya.Region(pya.Box(0, 0, int(SIZE * 1000), int(SIZE * 1000)))
    if not (full - region).is_empty() or not (region - full).is_empty():
        raise SystemExit(f"bondpad: layer {layer}/{datatype} does not fill the 70 x 70 um abstract")
for cell in list(layout.each_cell()):
    if cell.cell_index() != top.cell_index() and cell.parent_cells() == 0:
        cell.prune_cell()
layout.write(output)
print(f"bondpad: wrote {output}")

# Deliberate bad input: writes a GDS with one pair of wide TopMetal2 straps 4 um apart over 60 um.

import sys

import klayout.db as kdb

layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("tm2_close_straps")
metal = layout.layer(134, 0)


def strap(x, y, width, length):
    top.shapes(metal).insert(kdb.DBox(x, y, x + length, y + width))


# Wide straps 4 um apart over 60 um: the one violation
strap(0.0, 0.0, 10.0, 60.0)
strap(0.0, 14.0, 10.0, 60.0)

# Wide straps 4 um apart over 40 um only
strap(100.0, 0.0, 10.0, 40.0)
strap(100.0, 14.0, 10.0, 40.0)

# Narrow lines 3 um apart over 100 um
strap(200.0, 0.0, 4.0, 100.0)
strap(200.0, 7.0, 4.0, 100.0)

# A wide strap 5 um from a narrow line over 100 um
strap(400.0, 0.0, 10.0, 100.0)
strap(400.0, 15.0, 3.0, 100.0)

layout.write(sys.argv[1])

R001 Pad ring and supply pads
=============================

The pad ring, macro rows, power grid and scan scripts were first run on a netlist that
held the contract's pads and the 14 macros with token logic, because the RTL top did
not exist yet. The run decided how the supply pads are dealt to the sides.

Cause
-----

``flow/pads.tcl`` dealt the supply pads in the order VDD, VSS, IOVDD, IOVSS and gave
each to the next side in turn. With four kinds and four sides the two rotations ran in
step, so every VDD pad landed on the east side and every VSS pad on the south side.
``scripts/check_floorplan.tcl`` failed on it::

  check_floorplan: FAIL pin_sides: 24 links, 18 of them east and south; faults: no core
  VDD and VSS pad on the north side; no core VDD and VSS pad on the east side; ...

Fix
---

Each supply pad now goes to the side that holds the fewest pads of its kind, and among
those to the one with the most free sites.

=====  ==================  ===================================
Side   Supplies before     Supplies after
=====  ==================  ===================================
north  5 IOVSS, 1 VSS      2 VDD, 1 VSS, 2 IOVDD, 1 IOVSS
east   7 VDD               2 VDD, 2 VSS, 1 IOVDD, 2 IOVSS
south  7 VSS               2 VDD, 3 VSS, 1 IOVDD, 1 IOVSS
west   5 IOVDD, 1 VDD      2 VDD, 2 VSS, 1 IOVDD, 1 IOVSS
=====  ==================  ===================================

The same check also failed, as it should, on a copy of the placed DEF in which one
status bank was turned to R270: ``macro_orientation`` and ``macro_keepout`` (1,017
cells within 10 um) failed. The start utilization of this netlist (55 %) says nothing
about the chip and was not judged.

R007 Core reaching to the pads
==============================

At LINKS = 24 the first floorplan started placement at 64.6 % utilization, against a
target of 62 %. The core was held 40 um inside the pad cells, and the core ring ran in
that margin. Since TopMetal1 and TopMetal2 carry only the grid and the ring, and signals
stay on Metal1 to Metal5, the ring can lie over the outer rows instead, and the core
can grow to nearly the whole inner square.

Derivation
----------

The pad cells' inner edge lies 320 um from the die edge (70 um seal, 70 um bond pads,
180 um pad cells), so the inner square is 2645 - 2 x 320 = 2005 um. The core keeps a
margin of 10 um from the pad cells. The pads' core-side signal pins (``p2c`` and
``c2p``) are Metal2 and Metal3 stubs on that edge, and the router reaches them across
the margin and over the outer rows. The core's lower corner is then rounded up to the
site grid (0.48 um) and the row grid (3.78 um), and its size down, so that no edge comes
nearer than 10 um to the pads.

=======================  ============================  ============================
Figure                   Core 40 um off the pads       Core 10 um off the pads
=======================  ============================  ============================
core origin              (360.00, 362.88) um           (330.24, 332.64) um
core size                1924.80 x 1920.24 um          1984.32 x 1980.72 um
margin to the pads       40.0 to 42.9 um               10.2 to 12.6 um
core area                3.696 mm2                     3.930 mm2
start utilization        64.6 %                        60.9 %
=======================  ============================  ============================

The start utilization of the new core is with the netlist of R008 (961,231 um2 of
logic before scan, 1.127 mm2 of cells after the scan swap, 1.268 mm2 of macros). LINKS
stays 24.

Grid
----

The core ring (TopMetal1 and TopMetal2, 10 um lines 5 um apart) now lies 12 um from
the pads, 2 um inside the core, and the mesh starts 5 um inside the ring, so that every
TopMetal2 line keeps 5 um to its neighbours. The layout tool's own ring-to-pad straps
were found on the east and west sides only (47 a net), as in the first floorplan: it
makes them only along a layer's own direction. The pad rows' core rails join all pads
by abutment, so every supply pad fed the core, but the north and south pads only through
the rails round the corners. The grid script now adds, at every signal pad of those two
sides, a TopMetal2 strap from the VDD ring line onto the pad's outer TopMetal1 rail and a
TopMetal1 strap from the VSS ring line onto its inner rail, clear of the mesh lines.

``scripts/check_floorplan.tcl`` has two new checks, and both failed on the first
floorplan::

  check_floorplan: FAIL core_margin: core 1924.80 x 1920.24 um, 40.00 42.88 40.20 41.88 um
  from the pads (west south east north), planned 10.0
  check_floorplan: FAIL grid_ties: ring straps into the pad rows (north/east/south/west)
  VDD 0/24/0/23, VSS 0/24/0/24; faults: 0 VDD straps into the north pad row; ...

and passed on the new one (VDD 15/24/20/23, VSS 15/24/20/24). The supply pad counts did
not change. The grid solver reports every VDD and VSS shape connected.

Not checked
-----------

The new straps were not run through the kit's DRC, and the static drop was not measured
again: the sign-off drop check on a routed layout stays the measure. The Metal5 straps
over the macros are unchanged and are only checked to exist over each macro.

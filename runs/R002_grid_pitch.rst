R002 Grid pitch for the 3 % drop limit
======================================

The supply pad count rests on the static drop, so the grid was judged early with the
layout tool's own solver (``analyze_power_grid``) on the placed trial netlist of R001.
The sources were the eight VDD pads, one point each on the pad ring's VDD rail, at the
slow corner's 1.08 V. Cells toggled at an activity of 0.2 on ideal clocks with a
0.3 ns transition, which gave 128 mW, of which the 14 macros took 58 mW.

Cause
-----

With 10 um lines every 151.2 um on TopMetal1 and TopMetal2 the drop was 17.1 mV
(1.6 %) across the whole core, nearly the same at the middle and beside the ring. The
mesh itself is not the resistance: the via stacks from Metal1 to TopMetal1 are
(Via1 to Via4 at 20 ohm a cut) and so is the length of rail between them. A line twice
as wide changed nothing, and half the pitch halved the drop.

The chip's logic is about 1.4 times the trial's, and its power is not known before a
workload exists, so 1.6 % at 128 mW left too little room under 3 %.

Fix
---

``mesh_pitch`` is 75.6 um in ``flow/settings.tcl``: a VDD line and a VSS line every
75.6 um on each top metal, 37.8 um apart. The pad count stays as the free sites give it.

==================  ==========  ==========
Mesh pitch          151.2 um    75.6 um
==================  ==========  ==========
worst drop, VDD     17.1 mV     9.5 mV
share of 1.08 V     1.6 %       0.9 %
==================  ==========  ==========

Not judged: VSS (its grid is the mirror of VDD's), the chip's own power, and the one
cell that drives the whole core clock before the clock tree exists (the core clock's
test mux), which read 277 mV locally and will be replaced by the tree's buffers. The
sign-off drop check on a routed layout stays the measure.

R023 Detailed route despite the overflow
========================================

The route stage stops after a global route that overflows. To see how far detailed
routing gets on the present floorplan, a copy of ``flow/route.tcl`` went on past that
stop on the clock tree of R022 (placement of R010, whose global route left 4 % of the die
over capacity), with 8 threads and at most 12 end iterations. This run is a probe outside
the flow and left nothing in ``build/pnr``.

Result
------

The router stopped after its seventh pass with 11,338 violations, and extraction then
refused the layout (``RCX-0577 2610 faults of the layout; no parasitics are kept``), so
no timing on routed wires exists.

=========  ==========
Pass       violations
=========  ==========
1          89,704
2          112,577
3          70,076
4          48,585
5          34,186
6          18,547
7          11,338
=========  ==========

================  ======  =============  =====
Violation         count   Layer          count
================  ======  =============  =====
Short             9,032   Metal5         4,116
Metal Spacing     2,268   Metal2         3,206
Cut Short, Cut    26      Metal4         1,881
Spacing
Other             12      Metal3         1,507
================  ======  =============  =====

Almost all markers lie between y = 1,000 and 1,600 um and at x = 800 to 1,200 and
1,400 to 1,800 um, that is on both sides of the central channel beside the bank, queue
and calibration and lowest recorder rows, where the global route overflowed. The probe
confirms that the floorplan must give more north-south tracks past the lowest macro rows
before detailed routing can close. Antenna repair ran on the global routes; fill, GDS and
the DRC deck were not run.

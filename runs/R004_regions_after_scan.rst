R004 Link groups held in their regions
======================================

The placement of R003 drew each link group towards the gather and left the pad side of
its region empty. A count of group 0's cells by x showed why: hundreds of them stood
far outside the east region (x from 950 um), and the rest crowded its inner edge.

Cause
-----

``flow/regions.tcl`` put the groups' cells into their regions before
``flow/scan_insert.tcl`` swapped the flops. The swap makes each scan flop as a new
instance under the old name, and a new instance belongs to no group, so every flop of
the link groups was free to move. Once the flops were held, legalization failed,
23,201 sites short of room for the cells that the regions and blockages allowed.

Trying each region alone showed that only group 2's failed: its south and west boxes
overlapped at the south-west corner.

Fix
---

* The scan swap runs before the regions are formed.
* Each region is made deep enough that its area outside the macros and their halos
  holds the group's cells at 62 % (``region_fill``). Neighbouring groups on one side
  meet halfway between their pads, and a group's east or west box starts where its
  north or south box ends, so that no two boxes overlap.
* Buffers that repair and the fanout trees add inside a region join that region's
  group before legalization (``adopt_region_cells``).

==================================  ===========================  ==========================
Placement (LINKS = 24, flow mode)   groups free (R003)           groups held (R004)
==================================  ===========================  ==========================
start utilization                   65.0 %                       64.6 %
placed utilization                  68.1 %                       67.7 %
die over routing capacity           24 %                         7 %
tracks over 115 %                   108,318                      21,262
worst setup slack, func_a           -6.23 ns                     -3.69 ns
total negative slack, func_a        -19,322 ns                   -272 ns
==================================  ===========================  ==========================

The RTL changed between the two runs (one capture register is now shared by the eight
recorder macros, and the link front ends were reworked), so part of the gain is the
RTL's. The regions alone were not run on the old RTL.

The worst func_a path at placement is now inside the gather: the product register to
``vcal7_q`` through the offset add and the saturation, 9.5 ns of small cells driving
wires of up to 0.11 pF. Placement runs no setup repair; the clock tree stage does.

R031 First detailed route
=========================

The clock tree, global route and detailed route ran on the placement of R030f with the
clock-tree script of R020 moved to the new floorplan: the trunk runs down the west strip
from the select at the north-west corner to the bank channel and east along it, since the
column blocks the north-south layers.

The tree met setup and hold in the flow's mode on estimated wires (+0.005 ns and
+0.098 ns). The global route found room for every net, after the router had dropped the
non-default rule of a few clock and recorder nets, and the slack on its wires was
-0.580 ns on the uplink's reset release (a recovery path through a fanout tree that
placement had built before the tree moved its loads). Detailed routing then ended with
no violation after its ninth pass, and the whole route stage took 11 minutes.

=====================================  ==========  ==========
Figure                                 R023        R031
=====================================  ==========  ==========
global route                           4 % over    no overflow
router violations at the end           11,338      0
time of the route stage                (stopped)   11 min
=====================================  ==========  ==========

The route stage's own slack after extraction repeated the global route's figure, because
the layout tool keeps its estimate until the extraction is read back. The stage now
writes the SPEF and reads it back before it reports. Sign-off on this layout is R032.

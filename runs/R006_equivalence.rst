R006 Equivalence after scan stitching
=====================================

The flow's netlists were proved equal to the RTL, each against a reference written
from the RTL without the scan outputs, with scan_en held at 0.

Cause
-----

The synthesized netlist and the floorplan's netlist, whose scan flops still read their
own data input on the scan input, proved equal. The netlist after stitching did not:
the checker found 11,298 points that differ, the first at the receive buffer's
``A_DIN[3]``. Its messages are kept with the tool notes.

Nearly every register differed, and taking the four lockup latches out changed
nothing. The checker compares pads at their pins, so the constant on the scan_en port
stopped at the scan_en pad, and the scan enables behind it were free. Once the chains
were stitched, each scan input then read a neighbour.

Fix
---

The equivalence target now replaces the scan_en pad by an assignment on both sides
before the check (see the tool notes).

=========================  ====================  ===================
Netlist                    pad kept as a box     pad opened
=========================  ====================  ===================
after global placement     equivalent            not run
after stitching            not equivalent        equivalent
placed (2_place.v)         not equivalent        equivalent (28 s)
after the clock tree       not run               equivalent (24 s)
=========================  ====================  ===================

The claim is a replace mode with free registers and the clock rule off:
glitches on clocks and resets are not looked at, and nothing is claimed with scan_en at
1. The scan shift itself is for the project's shift simulation.

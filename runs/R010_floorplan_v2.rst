R010 Second floorplan: macro columns at the core edges
======================================================

The floorplan of R009 placed but could not route. Its global route left 7 % of the die
over what detailed routing can fill, and the route stage reported that 1,789 nets must
cross the edge of the area from (424.8, 1411.2) to (2016, 1512) um, where the router
counts 737 tracks. The SRAMs block Metal1 to Metal4 over their whole area and Metal5 runs east to
west, so the only north-south ways past the rows were the 95 um west margin, the 40 um
gap between the columns and the east strip, and the link groups' regions filled all
three. Each run below was judged by the global route at the end of ``flow/place.tcl``,
on the same netlist and with the same settings otherwise.

Floorplan
---------

The two macro columns now stand against the west and east edges of the core, 10 um
inside it, and leave one central channel of 395 um (375 um between the halos) over the
full height of the rows. The row order and orientations are those of R009: facing rows
share a channel of 100 um (80 um between halos) for both macros' pins, and the other
rows stand back to back 10 um apart. The rows begin 680 um above the south edge of the
core and end at y = 2204.6 um, 108.7 um below the north edge, so the two-port upstream
buffers are the top row and face the uplink logic under the north pads.

All three link groups share the south strip below the rows (y 332.6 to 1003 um). The
strip is divided along x in proportion to each group's cells, in the order of the mean
x of the group's pads: group 2 (x 330 to 992 um), group 1 (992 to 1653 um) and group 0
(1653 to 2315 um), each 60 % full at the start of placement. The gather is held in the
foot of the central channel (x 1135 to 1510 um, y 1003 to 1570 um) at 62 %, between the
status banks and the calibration macro. Group 0's pads on the east side are up to
about 1.25 mm from its region. Each link has only two pad nets, and the worst
``lnk_tx`` output in func_a keeps 4.99 ns of slack at placement with ideal clocks.

Cause found on the way
----------------------

The first try of this floorplan was no better than R009 (8 % of the die, worst spot
552 %). Over the bank rows the router found usage 8 on a capacity of 6 in every gcell,
and 1,040 nets of the fanout trees crossed y = 1100 um. Their buffers had been placed in
the empty bank channel above the strip while their loads stood in a group's region::

  fanout_tree_1_1_3  9 pins  driver at (359, 1145)  loads in link group 2, y 472 to 1145

The trees' buffers and the repair's buffers belong to no group, so global placement
spread them into the free macro channels, and every such net then crossed a macro row.
``adopt_load_groups`` (``flow/common.tcl``) now puts each added cell whose loads all
belong to one group into that group, level by level up a tree, before the incremental
placement and before each legalization. In the final run 2,611, 69 and 145 cells joined
a group this way.

Runs
----

==============================================  ==========  ===========  ==========  ===========
Floorplan                                       die over    tracks       worst       setup WNS
                                                capacity    over 115 %   spot        at place
==============================================  ==========  ===========  ==========  ===========
R009 (columns meet at a 40 um gap)              7 %         18,269       224 %       +0.215 ns
columns at the edges, gather in the channel     8 %         31,669       552 %       -0.770 ns
  gather also in the bank channel, channel      27 %        162,052      1,369 %     -0.059 ns
  above it at most 50 % full
  banks facing the strip, gather in the strip   11 %        51,290       1,409 %     -1.018 ns
R009 with ``adopt_load_groups``                 4 %         9,162        210 %       +0.328 ns
banks facing the strip, with the adoption       none        none                     +0.084 ns
columns at the edges, with the adoption (R010)  none        none                     +0.295 ns
==============================================  ==========  ===========  ==========  ===========

WNS is the flow mode's figure from the placement log at the slow corner. ``make
timing-place TIMING_MODE=func_a`` gave the same figure for the second and the last row
(-0.770 ns and +0.295 ns, TNS 0 in R010, worst hold -0.670 ns, not repaired at
placement). The first try of the third row, with the whole channel capped at 50 %,
failed legalization (DPL-0036, 29,467 sites short).

In both runs with the adoption and the new columns the router printed no area over
capacity. R010 at placement::

  [INFO GRT-9010] 6308 gcell edges exceed the adjusted capacity by 10976 tracks; all have free tracks.

The global route of the route stage, with its own layer adjustments (Metal1 and Metal2
0.65, Metal3 0.5, Metal4 and Metal5 0.15), 100 congestion iterations and without
``-allow_congestion``, finished on the placed database::

  [WARNING GRT-9016] 7271 gcell edges exceed the adjusted capacity by 13665 tracks, and 1 have more
  wires than free tracks; the tightest area is near (1497.6, 1137.6) um.

The remaining demand sits where the bank channel and the first recorder channel open
into the central channel (x 1000 to 1135 um and 1500 to 1600 um, y 1100 to 1250 um and
1480 to 1600 um) and in the central channel beside the gather. Start utilization is
60.9 % and placed utilization 63.3 % (66,489 cells). ``make check-floorplan`` passes
every check. Pictures: ``build/pnr/2_place.png`` and ``2_place_congestion.png``.

After the clock tree
--------------------

The clock tree stage (``flow/cts.tcl``) was run on this placement, and then the global
route of ``flow/route.tcl``. The stage adds about 4,000 cells (clock buffers, moved
gates, setup and hold repair), and these again joined no group until
``adopt_load_groups`` was also called before each of its legalizations (1,722 and 97
cells joined). The route stage still overflows:

==============================================  ==========  ===========  ==========  ===========
Clock tree on                                   die over    tracks       worst       setup WNS
                                                capacity    over 115 %   spot        after CTS
==============================================  ==========  ===========  ==========  ===========
R010, clock tree stage as before                7 %         27,276       503 %       +0.002 ns
R010, adoption in the clock tree stage          4 %         10,166       204 %       +0.043 ns
banks facing the strip, adoption in both        3 %         11,353       203 %       +0.021 ns
==============================================  ==========  ===========  ==========  ===========

WNS is the flow mode's figure after the stage's repair, with hold at +0.094 ns to
+0.098 ns. The limit is the same kind as before, now at the lowest macro rows::

  [WARNING GRT-1285] 1578 nets must cross the edge of the area from (0.0, 0.0) to (2645.0, 1245.6) um,
  but at these settings the router counts 1346 tracks across it, so the route can't finish.

Of the 1,556 nets whose pins lie on both sides of y = 1245 um in the clock tree's
database, 552 are driven by the gather, 343 by repair buffers, 169 by the register port,
164 by the scheduler and 81 by clock leaf buffers. The gather's region reaches from
y = 1003 um to 1570 um, across the bank and queue rows, so its own nets take about a
third of the tracks. The second and third rows of the table differ by where the gather
sits, and both miss by about 250 to 330 nets.

Open
----

The route stage does not yet pass its global route on this floorplan, so detailed
routing was not run. A gather held below the lowest macro row, and the register port
and scheduler on the side of the rows where most of their loads are, are the next
things to try. The link transmit outputs were checked with ideal clocks only, so the
clock tree's latency comes off their 4.99 ns.

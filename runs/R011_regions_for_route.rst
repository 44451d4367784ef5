R011 Regions for the global route after the clock tree
======================================================

On the floorplan of R010 the placement routes, but the global route of the route stage
overflows once the clock tree is in. 4 % of the die is over capacity, and the router
reports that 1,675 nets must cross y = 1238 um in the central channel, where it counts
1,346 tracks. The gather's region reached from y = 1003 to 1570 um, across the bank
and queue rows. The scheduler and the register port stood on both sides of that line.

Tries
-----

Every try was judged by the global route of ``flow/route.tcl`` after ``make cts``, on
the same netlist. The gather, the scheduler and the register port were each held below
the second macro row. Most of their nets go to the link groups (408 from the groups to
the gather, 288 between the scheduler and the groups, 265 between the register port
and the groups).

==========================================  ==========  ===========  =====================================
Regions                                     die over    tracks       limit reported by the router
                                            capacity    over 115 %
==========================================  ==========  ===========  =====================================
R010                                        4 %         14,669       1,675 nets / 1,346 tracks at y 1238
gather in the bank channel and the foot     6 %         18,878       1,054 nets / 693 tracks, east bank
                                                                     channel mouth
same, recorder channels 80 um               7 %         20,550       1,021 nets / 690 tracks, same mouth
gather in the foot and a strip band         3 %         8,903        1,740 nets / 1,346 tracks at y 1015
same, recorder channels 80 um               3 %         10,201       1,775 nets / 1,346 tracks at y 1080
banks facing the strip, all in the strip    5 %         11,896       1,750 nets / 1,346 tracks at y 1058
==========================================  ==========  ===========  =====================================

Setup slack after the clock tree stage's repair ranged from -0.674 ns (first row of
tries) to +0.157 ns (last row), with hold at +0.077 to +0.100 ns. In func_a at
placement, the fourth row had +0.349 ns and the last +0.404 ns.

Cause
-----

The lowest macro row spans the core except for the central channel. Every net between
the south strip and anything above the strip's top edge passes that channel, and so
does every net between the channel foot and the rows above. When the logic is moved
off one cut, its nets land on the other. The cal and queue pins face the channel
above the banks, and the recorders and the upstream logic are in the north. So at
least 1,700 nets cross one of the two lines in every arrangement tried. Spreading the
gather into the channels beside the banks failed in another way: its nets leave such a
channel only through its 80 um mouth into the central channel.

Found on the way
----------------

Repair adds tie cells for the SRAM test pins after the groups are formed. The tie
cells' only loads were macro pins, so they joined no group, and legalization, which
keeps cells outside a group out of its region, moved 187 of them past the queue row.
``adopt_load_groups`` now counts a macro pin as a load of the region it lies in, and
``adopt_region_cells`` also takes cells that stand in a macro halo next to a region.

Open
----

The route stage still stops after the global route. Neither of these was tried: a
second north-south channel through the lowest two rows, or a region north of the
queue row for the logic that feeds the recorders and the upstream link. The largest
legalization move is still about 1.3 mm and was not traced.

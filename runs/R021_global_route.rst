R021 Global route after the clock tree
======================================

``flow/route.tcl`` routes globally on Metal1 to Metal5 with the capacity held back by
layer (0.65 on Metal1 and Metal2, 0.5 on Metal3, 0.15 on Metal4 and Metal5), repairs
antennas with ``sg13g2_antennanp`` at a 10 % ratio margin, and routes in detail on six
threads. It saves a database and a DEF after each stage. Where the global route
overflows, it saves that result and stops with an error before detailed routing.

Result
------

The global route overflowed on all three placements, so antenna repair and detailed
routing were not run, and no DRC count exists. On the R009 placement the router found 8 % of the
die over what detailed routing can fill, with 23,806 tracks over 115 %, and 2,431 nets
that must cross the bank and calibration rows (x = 432 to 2023 um, y = 979 to 1195 um)
over 1,539 tracks.

================================  ===============  ===============  ===============
Global route (flow mode, slow)    R004             R009             R010
================================  ===============  ===============  ===============
die over routing capacity         8 %              8 %              4 %
tracks over 115 %                 22,600           23,806           14,414
worst spot                        238 %            475 %            219 %
worst setup slack                 -4.610 ns        -6.723 ns        -2.339 ns
total negative slack              -52.7 ns         -128.3 ns        -15.9 ns
worst hold slack                  -0.236 ns        -0.806 ns        -0.559 ns
================================  ===============  ===============  ===============

The R010 column has Metal1 at its full capacity. With Metal1 also held back by 0.65 it
was the same (4 %, 14,957 tracks), with Metal2 at 0.35, Metal3 at 0.3 and the upper
layers at 0.1 it was still 4 % (14,149 tracks), and with the clock nets allowed down to
Metal1 also 4 %.

Cause
-----

The SRAMs block Metal1 to Metal4 over their whole area, and Metal5 runs east to west,
so no wire crosses a macro from north to south. The two macro columns leave three
narrow ways past the bank rows (the west passage, the 40 um gap between the columns
and the east end beside link group 0), and every bus between the south and east link
groups, the gather, the scheduler and the recorder passes through them. On the R004
placement the router reported 1,789 nets that must cross the recorder channel
(y = 1411 to 1512 um) through 737 tracks. The setup slack at global route is worse than
after the clock tree because the congested wires take detours.

The layer adjustments cannot supply these tracks. The floorplan has to open more ways
past the macro rows, or place the logic so that fewer buses cross them (R009).

R010 opened one central channel, and its placement routes globally with the same
settings (5,925 gcell edges over the adjusted capacity, all with free tracks). After
the clock tree it overflows again: 1,690 nets must cross y = 1238 um over 1,346 tracks,
where 1,071 did after placement, with the worst spot beside the gather's region
(1526, 1238 um). The legalization after the tree moves about 1,700 cells by more than
50 um (scheduler 443, SPI 309, gather 216), and about 500 of them across that line. It
follows the step in which some 1,750 new clock buffers join the groups of their loads,
which moves cells by 386,000 um in all. Keeping the trunk and branch buffers out of the
groups cut the largest move from 2,545 um to 585 um but not the overflow. Which of the
remaining moves can be avoided was not found.

Not run
-------

Antenna repair, detailed routing, the DRC count, extracted timing and everything in
``flow/finish.tcl``. The finish and GDS steps were run on a copy of the global route of
the R004 placement, to prove the scripts: 85,111 filler cells, 432,905 metal fill
shapes, the merge of the kit's cell, pad and SRAM layouts (no cell without a layout)
and the seal ring. That layout is not a deliverable, because it has no detailed wires.

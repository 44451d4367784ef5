R045 Metal2 fill to the density rules
=====================================

The fill of R037 left Metal2 at 31.5 % of the die against the 35 % of rule M2.j, and about
11 windows of 800 um under the 25 % of rule M2Fil.h, most of them over the logic east of the
macro column. There the vertical Metal2 wires leave channels that are wider than a fill bar
with its spacing, but the fixed 1.45 um grid of the bar pattern hits only some of them. The
macros and I/O cells were kept clear by 1 um, so the macro column and the pad ring took no
Metal2 fill at all.

``flow/fill.py`` now fills Metal2 in three passes of horizontal bands, 5, 2 and 1 um high and
0.42 um apart. In each band, every stretch that is free over the band's whole height becomes
fill, split into pieces of at most 5 um, so that a channel takes a bar as wide as it is less
the spacing on each side. The free area is everything inside the seal ring that lies 0.42 um
from any Metal2 shape of any datatype, the macros' and I/O cells' own metal and the
database's fill included, 1 um from TRANS and 1 um from the bond pads. Every edge is on the
5 nm grid. Metal1, Metal3, Metal4 and Metal5 keep the patterns of R037 and give the same shape
counts as before. The script finds the seal ring, the cells and the layers by query, so it
should run on any outline, though it has run on the 2645 um die only. It took 4 minutes on 2
threads.

The layout is R035's routed chip (``build/r035/pnr/5_final.gds`` with the fill of R037
taken off the top cell, which leaves the seal ring and the database's own fill), filled again
into ``build/fill_h/5_final.gds``.

Density
-------

The kit's density deck ran within the sign-off DRC below and found no marker: no rule of
global density or of 800 um windows fails on any layer. Its global figures:

=========  ========  ============
Layer      R045      Limits
=========  ========  ============
Activ      36.92 %   35 to 55 %
GatPoly    16.14 %   15 % min
Metal1     36.93 %   35 to 60 %
Metal2     52.62 %   35 to 60 %
Metal3     48.19 %   35 to 60 %
Metal4     48.36 %   35 to 60 %
Metal5     49.29 %   35 to 60 %
TopMetal1  44.11 %   25 to 70 %
TopMetal2  51.64 %   25 to 70 %
=========  ========  ============

Metal2 was at 31.51 % with the fill of R037. Activ, GatPoly and the other metals got the same
number of fill shapes as in R037, and the same figures where R037 gives them.

The windows of Metal2 by the own count (Metal2 drawing and fill merged, on the deck's 800 um
windows at a 400 um step, with the extra windows along the top and right edges). On the fill
of R037 the kit's deck counted about 11 failing windows.

=============================  ===========================  ============================
Rule (limit)                   R037 fill                    R045 fill
=============================  ===========================  ============================
M2Fil.h windows (25 %)         8 fail, lowest 19.9 %        0 fail, lowest 33.7 %
                               at (1600, 400)               at (400, 400)
M2Fil.k windows (75 % max)     37.0 % highest               62.8 % highest
Metal2 fill added              82,154 shapes                163,045 shapes, 1.933 mm2
=============================  ===========================  ============================

The first version filled all five metals in bands. It put Metal4 at 65.29 % and Metal5 at
63.13 % of the die, above the 60 % of rules M4.k and M5.k (Metal1 50.95 %, Metal3 56.98 %),
so only Metal2 keeps the bands.

Fill rules
----------

The Metal2 fill was checked over the whole chip with region checks of the same limits as the
kit's rules: no piece narrower than 1 um (M2Fil.a1) or wider than 5 um (M2Fil.a2), no two
pieces closer than 0.42 um (M2Fil.b), none closer than 0.42 um to Metal2 (M2Fil.c), none
overlapping Metal2, and no vertex off the 5 nm grid. All six counts are 0 over 163,045
pieces and 6.5 million Metal2 shapes. The layout has no TRANS shapes, so M2Fil.d has nothing
to check. The kit's main deck, tables metaln and metalnfiller, ran on a cut of the chip from
(1500, 600) to (2645, 1400) um, which holds the east edge of the macro column, the logic east
of it, the east pads and the seal ring. It found no fill marker. Its only markers are M2.a
(27), M3.a (12) and M5.a (1), all on the cut's own edge at x = 1500 um, where the cut slices
the macros' wires.

Sign-off DRC
------------

``signoff run signoff/petrolina_vbi.toml -j 3 --only drc -D layout=build/fill_h/5_final``
ran with the database of R035 (``5_final.def``) in 95 minutes. It found no marker of the
kit's main deck, its extra rules or its density deck, 863 rules in all (drc_violations 0).
The check still ends FAIL, only because the pending list keeps a row for it::

    FAIL  drc          3 of 4 items passed, 5700 s
            fail pending/rule/*: nothing fails under the pending row petrolina_vbi:drc:rule/*: remove the row
            note: not counted: 1215 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)

The items gds/wires (0 shapes of the database missing from the GDS) and gds/cells (0 cells
differ) pass. The 1215 Pad.fR markers are the same as in R035. Note that the sign-off takes
the macros and I/O cells as black boxes and counts no marker inside them, so the Metal2 fill
there rests on the region checks above.

Not checked
-----------

LVS has not run on the filled layout. The Metal2 fill now lies inside the macros and I/O
cells, 0.42 um from their metal. The fill is not in the layout database, so the extracted
parasitics of the sign-off timing do not hold its coupling to the wires beside it.

R037 Active and metal fill
==========================

The sign-off DRC of R032 and R035 failed only density rules, because the finish stage fills
metal in the layout database and nothing fills Activ or GatPoly. ``flow/fill.py`` now runs
on the merged GDS after the seal ring. It fills inside the seal ring, keeps 1 um from the
macros, pad cells and bond pads on every layer and 1.5 um around every cell outline for
Activ and GatPoly, and puts Activ squares with GatPoly bars across them, and metal boxes,
bars and squares on Metal1 to Metal5, on the kit's fill datatype. It takes about four
minutes on the chip. The figures come from the kit's density deck on a copy of the
R034 layout (Activ to Metal1) and from a density count of the script's own for the second
version (Metal layers).

=====================  ======  ==============  ===========
Rule (limit)           R035    fill, first     fill, kept
=====================  ======  ==============  ===========
AFil.g Activ (35 %)    33.0 %  36.92 %         as first
GFil.g GatPoly (15 %)  12.7 %  16.14 %         as first
M1.j Metal1 (35 %)     fails   36.36 %         36.93 %
M2.j Metal2 (35 %)     fails   30.96 %         31.51 %
M2Fil.h windows        24      11              about 11
M4Fil.h windows        3       1               0
=====================  ======  ==============  ===========

Metal2 stays short over the logic east of the macro column, where the Metal2 wires leave
gaps narrower than a fill square and its spacing. The kit's main deck has not run on the
filled layout, so the spacing of the fill to cells, macros and pads is unchecked, and the
sign-off DRC has not judged it yet.

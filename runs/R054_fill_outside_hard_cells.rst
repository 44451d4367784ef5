R054 Metal2 fill kept out of the SRAM and pad cells
===================================================

The band fill of R045 put Metal2 fill inside the outlines of the SRAM macros and the I/O
cells, around their own metal. The sign-off DRC reads those cells as black boxes, so that
fill was held only by the fill script's own spacing checks, and it would add wire
capacitance inside cells whose layout and timing views are final. ``flow/fill.py`` now
keeps the Metal2 fill 1 um clear of every SRAM, I/O cell and bond pad, as the other metals'
patterns already were.

The question was whether the density rules still hold without the fill over the macro
column and the pad ring. The GDS of R046 was merged again from its final DEF, given its
seal ring and filled by the changed script on 2 threads (3.5 minutes), and the kit's
density deck (``run_drc.py --density_only``) ran on it in 20 minutes.

=========  ===========================  =============================  ============
Layer      R045 fill on R035's layout   R054 fill on R046's layout     Limits
=========  ===========================  =============================  ============
Activ      36.92 %                      37.37 %                        35 to 55 %
GatPoly    16.14 %                      15.86 %                        15 % min
Metal1     36.93 %                      37.44 %                        35 to 60 %
Metal2     52.62 %                      37.46 %                        35 to 60 %
Metal3     48.19 %                      48.72 %                        35 to 60 %
Metal4     48.36 %                      48.44 %                        35 to 60 %
Metal5     49.29 %                      49.09 %                        35 to 60 %
TopMetal1  44.11 %                      43.92 %                        25 to 70 %
TopMetal2  51.64 %                      51.40 %                        25 to 70 %
=========  ===========================  =============================  ============

The deck found no marker: every global figure and every 800 um window passes, Metal2's
M2Fil.h windows included. The script added 0.889 mm2 of Metal2 fill (1.933 mm2 in R045).
Metal2 keeps 2.5 points over its global minimum, the least margin of any layer after
GatPoly, so a later layout with less logic area east of the macro column should be checked
for it first.

Only the density deck ran here. The full sign-off DRC of the final layout runs on this fill.

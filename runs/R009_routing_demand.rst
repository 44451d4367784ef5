R009 Routing demand beside the macro rows
=========================================

With the core of R007 and the placement fixes of R008, the global route found 9 % of
the die over what detailed routing can fill (33,757 tracks over 115 %), where R004 had
7 %. The core had lost its 40 um ring margin, which had been free of cells all round,
and the setup repair had added 4,002 buffers. Each run below was judged by the global
route at the end of ``flow/place.tcl``, with the same netlist and settings otherwise.

Cause
-----

The overflow in the report, summed in 200 um squares, lay in two kinds of places:

* vertical demand in the three ways past the bank and calibration rows: the west
  passage between the core edge and the macros, the 40 um gap between the columns, and
  the east end beside link group 0. The buses of the south and east groups climb
  through them to the gather, which sits above the bank row.
* horizontal demand along the first recorder channel (y about 1400 to 1500 um), where
  the recorder's write buses run to eight macros and the pins of four macros face
  each other across 80 um.

Runs
----

=======================================================  ==========  =========  =========  ==============
Floorplan                                                die over    tracks     worst      func flow WNS
                                                         capacity    > 115 %    spot
=======================================================  ==========  =========  =========  ==============
column gap 40 um, west margin 95 um (R008 first run)     9 %         33,757     330 %      -0.023 ns
column gap 100 um, kept clear, west margin 60 um         8 %         26,912     420 %      -0.742 ns
gap 40 um kept clear, recorder channels 110 um,          8 %         25,333     464 %      +0.460 ns
gather channel 200 um
  and passages at most 50 % full                         7 %         16,411     251 %      repair lost
  and the repair of R008                                 7 %         18,269     224 %      +0.215 ns
=======================================================  ==========  =========  =========  ==============

The wider gap took 35 um from the west passage and moved the east end of the macros
25 um east, to x = 2059 um. Link group 0's region grew from 290 um to 310 um deep, its
reset release then missed by 0.74 ns, and the worst spot moved to the west passage. It
was dropped. The last row is the placement of R008.

Fixes
-----

* The 40 um gap between the columns is a placement blockage over the height of the
  macro rows, so it carries wires only.
* The recorder channels are 110 um deep, where they were 80 um, and the gather
  channel 200 um, where R008 first had 220 um. About 114 um is left between the
  upstream buffers' halo and the north edge of the core.
* The passages beside the bank and calibration rows, west and east, as wide as the
  west one, hold cells at no more than 50 % density (``passage_density``).

Open
----

7 % of the die is still over capacity, at 3.6 points lower start utilization than
R004, and detailed routing was not tried. The remaining demand is in the same three
ways past the bank row. A floorplan in which the south groups' buses need not cross
the bank row to reach the gather was not tried.

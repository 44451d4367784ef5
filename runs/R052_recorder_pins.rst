R052 Recorder macro pins: read data load and write data slew
============================================================

The eight recorder macros (``u_core.u_frec.g_rec[0..7].u_ram.u_macro``) failed sign-off in
R046 on the load of their read data pins (``A_DOUT``, up to 422 fF against the pin's 64 fF)
and on the slew of their write data (``A_DIN``, up to 1.35 ns against 0.595 ns, mostly
recorder 7). This record gives the cause, found on R046's own databases, and the
placement step that now puts cells at those pins. Every trial below started from R046's
synthesized netlist and floorplan and stopped after the route stage's global route, its
repair and antenna repair (``ROUTE_GLOBAL_ONLY=1``), on 3 threads in ``build/hC``.

Cause
-----

No net or cell at these pins is dont-touch. What fails is where the repair puts its cells:

- Read data. The repair buffers these nets with ``sg13g2_buf_1``, but places the buffer
  near the far end or at the nearest free site outside every region, not at the pin. In
  R046's route stage ``g_rec[3]`` ``A_DOUT[50]`` drives 650 um to ``load_slew23873`` at
  (1301, 520) um, and ``g_rec[6]`` ``A_DOUT[1]`` drives 700 um to a ladder of 12 buffers
  stacked at (752 to 809, 728 to 754) um, the west end of the channel of recorders 4 and 5.
  The passes stacked one buffer on the next there while the pin kept the whole wire, and
  the log ends with::

      [WARNING RSZ-9601] The capacitance limit, less the margin, is still not met at 39
      driver(s), such as u_core.u_frec.g_rec\[6\].u_ram.u_macro/A_DOUT[34].

  Run again on R046's clock tree database, the repair put the driver-side buffers of the
  same pins at (1604, 992), (823, 679) and (1602, 667) um, the ends of the channels, 190 to
  850 um from the pins. The recorder channels were 43 to 64 % full after placement, so room
  at the pins was not the limit there.
- Recorders 6 and 7. The rows in front of their pins (y 461 to 523 um) belong to the
  regions of link groups 2 and 1 (68 to 77 % full). A cell that the repair adds belongs to
  no group and may not stand in a region, so it lands outside, hundreds of microns away.
- Write data. In R046 write set 4 stood at x 1257 to 1492 um, west of its macro (x 1511 to
  2295 um), and its data nets had a median length of 514 um. With the set at the pins
  (trial 1 below) every input pin of recorder 7 was driven from 47 um away on average after
  placement, but the clock tree stage's hold repair then put 63 of its 75 input nets behind
  hold cells 485 um away on average (907 um at most), for example ``hold18569`` at
  (1597, 684) um, the east end of the channel of recorders 4 and 5.

Fix
---

``flow/macro_pins.tcl`` runs in the placement stage right after the first global placement,
before the scan chains are stitched, and places its cells on free sites itself:

- a read buffer (``recorder_read_buffer``, ``sg13g2_buf_4``) on every ``A_DOUT`` pin, in the
  first row outside the halo, within 0.2 um of the pin's x (512 buffers);
- at the input pins of recorders 6 and 7 (``A_DIN``, ``A_ADDR``, ``A_MEN``, ``A_WEN``,
  ``A_REN``), a delay cell (``recorder_pin_delay``) in the rows behind, so that their hold
  needs no repair cell, and at the enable and write pins of the pairs a buffer
  (``recorder_pin_buffer``), which keeps the far branches of the flop's net off the pin
  (168 cells). In trial 1 a branch of ``g_write[2].en_q[1]`` ran 170 um south to a repair
  buffer, and ``A_MEN`` of recorder 5 was at 1.85 ns;
- the flops of write sets 0 to 2 in the middle rows of their pair's channel, each within
  20 um of its pins' x (225 flops). Sets 3 and 4 are left to placement (below).

These cells are held ``FIRM`` through the incremental global placement. The write set flops
are handed to detailed placement at the stage's first legalization. The cells at the pins
stay ``FIRM``, because a free buffer joins the group of its loads when they all stand in one
link group and is then moved into that region. Cells in front of recorders 6 and 7 join the
link group whose region they stand in. The settings are in the placement section of
``flow/settings.tcl``.

Trials
------

======  ==========================================================================
Trial   Change
======  ==========================================================================
1       read buffers, all five write sets at their pins
2       as 1, with the cells at the input pins
3       as 2, write sets 3 and 4 left to placement (the committed state)
4       as 3, two delay cells at each input pin of recorders 6 and 7
6       trial 3's clock tree through the present route stage (commit b7818c1), which
        legalizes the repair's cells where they stand (R051)
======  ==========================================================================

Trial 5 was trial 3 again from the committed script and gave the same figures.

R046's flow at commit a1878b5, run again on 3 threads in ``build/hC/base``, gave R046's
figures to the last digit, so the flow repeats and the differences below come from the
change.

Figures from the route log and its reports (flow mode, slow corner, on the global routes,
after the route stage's repair unless marked). Pins are recorder macro pins over a limit.

================================  ==========  ==========  ==========  ==========  ==========
Figure                            R046        Trial 1     Trial 2     Trial 3     Trial 6
================================  ==========  ==========  ==========  ==========  ==========
``A_DOUT`` over 64 fF             58          0           0           0           0
                                  (550 fF)
input pins over their slew        54          4           4           9           8
                                  (0.98 ns)   (1.85 ns)   (0.77 ns)   (0.79 ns)   (0.82 ns)
edges over free tracks, before    107         95          63          116         116
and after the repair              150         115         107         108         123
setup, before repair              +0.006 ns   -0.749 ns   -0.722 ns   -1.035 ns   -1.035 ns
setup                             -0.398 ns   -1.185 ns   -1.401 ns   -1.255 ns   -0.172 ns
hold                              -0.289 ns   -0.025 ns   -0.207 ns   -0.064 ns   -0.071 ns
setup at placement                -0.393 ns   -0.636 ns   -0.490 ns   -0.267 ns   -0.267 ns
utilization after the repair      68.9 %      69.0 %      69.1 %      68.7 %      68.7 %
================================  ==========  ==========  ==========  ==========  ==========

The same route stage on R046's own clock tree gave -0.032 ns setup and -0.118 ns hold
(R051c), which is the reference for trial 6.

Trial 4's global route overflowed (``GRT-0116``, 566 gcell edges short of free tracks, up
to 202 % near (1541, 418) um, and 958 nets across the bank channel's west part where the
router counts 778 tracks). It stopped there.

In trial 3 the 9 pins over their slew are ``A_DIN`` of recorder 6, whose hold the route
stage's repair still found short by more than 0.1 ns after the delay cell. It added its own
hold cells (``hold22577``) at (824, 670) um, 600 um from the pins. Before that repair no
recorder pin was over a limit.

Write sets 3 and 4 at their pins (trials 1 and 2) put 74 flops each into the link groups'
regions. The repair could then not buffer their data inputs, since its buffers land
outside the region: the write bus bit from ``frozen_q`` into ``g_write[2].wdata_q[52]``
missed by 1.20 ns, with an ``sg13g2_inv_2`` on 428 fF.

Open
----

- Setup on the global routes is worse than without the change. With the present route
  stage (trial 6) it is -0.172 ns against -0.032 ns on R046's tree, on the write data of
  set 3 (``u_gather.rec_we`` to ``g_write[3].wdata_q[27]``) and on the recorder's window
  select into ``mem_rdata`` (-0.139 ns). With the route stage of R046 (trials 1 to 3) the
  worst path was in link group 1 (``sel_stats_q`` to ``sel_data_q[86]``, -1.255 ns in
  trial 3), where an ``sg13g2_nand4_1`` drives 230 fF across the band over the west end of
  recorder 7, the most crowded area of every run, R046's included. Before repair the
  worst path is the copier's region select, R046's open sign-off item.
- 9 write data pins of recorder 6 stay over their slew (8 in trial 6). A second delay
  cell (trial 4) overflowed the global route.
- The tie cells of the test pins of recorders 6 and 7 are placed by the repair and land
  outside the regions too. Two such pins were over their slew after the route stage's
  repair in R046 and in trial 1, none in trials 2 and 3.
- The specification asks each write set to stand in its region (Fault recorder). Sets 0
  to 2 now stand in their channels without a region, and sets 3 and 4 stand where
  placement puts them, away from their macros.
- Only global routes were judged. No detailed route, extraction or sign-off run was made
  on these layouts, and the netlist is R046's, not that of the present RTL.

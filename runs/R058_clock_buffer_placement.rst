R058 Clock tree buffers at their loads, and the routed ECO in two rounds
=========================================================================

R056 missed core_clk skew (0.650 ns) and insertion (3.575 ns) at slow, the clock-pin slew
at typical on 10 pins (167 ps), hold in shift on one scan hop (-0.012 ns), and left 9 slew
and 12 load pins at slow. This run found two causes that the earlier clock trials (R043,
R053) did not see, and one fault in the routed ECO. Every trial started from R056's
placement (commit c5de2f5, which this run leaves as it is) on 8 threads. The flow of
commit 68ef098 then built the layout from that placement to GDS, and the full sign-off run
followed.

Tree buffers far from their loads
---------------------------------

On R056's clock tree stage, 1,521 of the 2,332 tree buffers stood more than 50 um from the
middle of the pins that they drive. The link groups' own trees were built with each buffer
at the middle of its eight registers, yet a leaf of link group 1
(``clkbuf_group_1_1_265``, registers at about (2266, 575) um) stood at (1488, 502) um,
790 um away. A debug print before and after ``clock_tree_synthesis`` showed that the tree
builder itself moves every clock buffer that stands before it runs, the own trees' too,
and puts its own buffers where the rows have room: a leaf of tap 5 stood at the top edge of
link group 0's region (2166, 2060) um with its registers at the bottom edge, 600 um away,
and its parent beside the tap's root, 600 um back. A leaf of tap 1 drove six registers and
two more 280 um away (``read_link_up_q``, ``window_rdata_q``), which gave the 167 ps of
clock-pin slew at typical.

The clock tree stage now

- puts the own trees' buffers back where they were built once the tree builder has run;
- settles every tree buffer, from the leaves up, on the free site nearest the middle of
  its loads (a load that is itself a tree buffer counts at its own target), inside the
  region that the site lies in, and holds it FIRM, so that the legalizer moves the logic
  around it (2,247 buffers, 2.3 um from their targets on average, 124 um at most);
- gives the registers of a tree builder's leaf that lie more than 100 um from the leaf's
  middle a leaf of their own on the same parent, where the parent has room under the
  fanout limit of 8 (12 leaves split).

Moving the own-tree build after the tree builder instead was tried first: the tree builder
then saw 2,328 unbuffered registers under each link group's gate and delayed the spi_clk
tree to match, so shift hold before repair fell to -2.224 ns at the SPI slave and took 403
hold buffers. It was not kept.

Clock tree stage, placement estimates at slow (func_a, register clock pins):

===========================  =================  =================
Figure                       R056               R058
===========================  =================  =================
latest branch (balancing)    3.433 ns, group 1  3.235 ns, group 1
core_clk registers           2.873 to 3.451 ns  2.930 to 3.239 ns
skew                         0.578 ns           0.309 ns
link group trees, widest     0.38 ns            0.09 ns
hold buffers, tree and shift 1,621              1,150
===========================  =================  =================

Routed ECO
----------

R056's ECO repaired setup and hold but left slew and load to the route stage, and read a
hold slack of +0.041 ns on a scan hop that sign-off timed at -0.012 ns. The ECO now repairs
slew and load too (5 % margins) and pads hold to 0.06 ns. The first layout of this run
(commit 68a08a7) then came out with every scene's setup and hold met at sign-off, but with
15 pins over their slew limit and 6 over their load limit, all on buffers that the ECO's
own repair had added (``load_slew21207`` to ``load_slew21214``, each a ``sg13g2_buf_1``
driving up to 459 fF from the gather's bank registers in the macro column to the gather's
logic west of it). The ECO had reported none.

The cause lies in how the ECO read its own extraction back. After each round it wrote a
new SPEF and read it under the names that its scenes were bound to; a test on that layout
showed that such a read leaves the scenes' parasitics as they were (16 pins over a limit
before and after it, 22 once the scenes were bound to a new name). Every round's figures
had repeated the start's: R056's "slew 7, load 13" after its round, R044's "no better" for
a second round, and this layout's "0 and 0". The ECO now binds its scenes to each round's
extraction under a name of the round, and runs two rounds. On the final layout the first
round reads 15 slew and 6 load pins and the second repairs them (36 cells added, 33
resized, 149 nets routed again, no router violation).

Sign-off
--------

``signoff run signoff/petrolina_vbi.toml -j 12 --record`` on the layout of commit 68ef098
ended::

    SIGNOFF PASS petrolina_vbi: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

No item failed. A rebuild of the same commit from an empty build folder gave the same
placed, clock tree, routed and final DEF and the same netlist. Worst slack of each mode and
corner, from the run's timing reports (every kind of check; the setup paths of the
registers alone are in the README):

========  ======  ============  =========================================================  =======  ==========================================================
Mode      Corner  Max (ns)      Worst max path                                             Min (ns) Worst min path
========  ======  ============  =========================================================  =======  ==========================================================
func_a    slow    +0.316        recovery, ``u_rst_frec.release_q[1]`` to                   +0.291   ``u_uplink.u_rx.buf_wdata[20]`` to ``u_rxbuf`` A_DIN[20]
                                ``u_frec.g_write[2].wdata_q[0]`` RESET_B
func_a    typ     +2.250        ``up_rx_d[3]`` to ``u_uplink.u_rx.in_d_q[3]``              +0.192   ``u_gather.traw6_q[9]`` to ``traw7_q[9]``
func_a    fast    +2.981        ``up_rx_d[3]`` to ``u_uplink.u_rx.in_d_q[3]``              +0.103   ``u_frec.pend_en_q[0]`` to ``g_write[0].en_q[0]``
func_b    slow    +0.489        output setup, ``u_uplink.u_tx.tx_d[0]`` to ``up_tx_d[0]``  +0.291   ``u_uplink.u_rx.buf_wdata[20]`` to ``u_rxbuf`` A_DIN[20]
func_b    typ     +2.250        ``up_rx_d[3]`` to ``u_uplink.u_rx.in_d_q[3]``              +0.192   ``u_gather.traw6_q[9]`` to ``traw7_q[9]``
func_b    fast    +2.981        ``up_rx_d[3]`` to ``u_uplink.u_rx.in_d_q[3]``              +0.103   ``u_frec.pend_en_q[0]`` to ``g_write[0].en_q[0]``
shift     slow    +5.256        ``u_frec.g_write[0].wdata_q[52]`` to ``scan_out[0]``       +0.242   ``u_gather.u_mult.high_q[46]`` to ``traw6_q[12]`` SCD
shift     typ     +10.300       ``u_frec.g_write[0].wdata_q[52]`` to ``scan_out[0]``       +0.107   ``u_gather.u_mult.high_q[46]`` to ``traw6_q[12]`` SCD
shift     fast    +12.966       ``u_frec.g_write[0].wdata_q[52]`` to ``scan_out[0]``       +0.038   ``u_gather.u_mult.high_q[46]`` to ``traw6_q[12]`` SCD
========  ======  ============  =========================================================  =======  ==========================================================

=====================================  =====================  =====================
Figure (sign-off extraction)           R056                   R058
=====================================  =====================  =====================
setup, func_a slow (registers)         +0.228 ns              +0.395 ns
recovery, func_a slow                  +0.013 ns              +0.316 ns
hold, worst scene                      -0.012 ns (shift fast) +0.038 ns (shift fast)
core_clk at slow, func_a               2.925 to 3.575 ns      2.847 to 3.432 ns
core_clk skew, slow / typ / fast       0.650 / 0.412 / 0.300  0.585 / 0.413 / 0.308
up_clk at slow, skew                   1.356 to 1.427, 0.072  1.776 to 1.935, 0.159
up_clk at fast                         0.603 to 0.633 ns      0.688 to 0.770 ns
clock-pin slew at typical, worst       167 ps (10 pins over)  95 ps
pins over slew / load at slow          9 / 12                 0 / 0
hold buffers                           1.672 %                1.479 %
cells after the ECO                    76,350                 76,162
power, typical, of it clock network    161.7, 72.2 mW         150.2, 60.3 mW
IR drop, VDD / VSS                     0.80 / 0.62 %          0.37 / 0.44 %
DRC markers / LVS                      0 / pass               0 / pass
=====================================  =====================  =====================

The project's own scripts on the same layout pass: the clock-tree check in every mode and
corner, the hold-buffer share, the TopMetal2 spacing, the scan shift, four-state,
multiplier and zero-delay rate-switch simulations, and every self-test fails on its bad
input. The routed netlist proves equal to the RTL in the project's own equivalence run.
``make views`` builds and reads back every view of this layout, and its pin order equals
R056's.

The rate switch with the layout's delays fails at both corners as in R056, for the same
cause: the clk_a pad's output already has a low phase of 2.21 ns at slow and 2.46 ns at
fast, every core_clk sink about 2.0 and 2.4 ns, and at slow up_tx_clk loses its pulses in
its 30 mA pad (3.90 ns of low phase at its input), so no status record returns. These two
runs stay listed in ``signoff/pending``.

What is left
------------

The clock figures pass with little margin: skew 0.585 ns against 0.6 ns, insertion
3.432 ns against 3.5 ns, and the up_clk tree at fast 0.770 ns against the plan's 0.8 ns.
The up_clk tree ended 0.4 ns later at slow than in R056, because its buffers now stand at
their loads and its root's wires grew. The latest core_clk sinks hang on tap 4, whose tree
the tree builder built six levels deep for 497 clock pins, with a 1,960 um root net. The
sign-off extraction reads some of these long clock nets much slower than the flow's own
extraction (the wire of tap 4's root net 0.182 ns against 0.091 ns at slow), for a reason
that this run did not trace, so the flow saw 2.800 to 3.260 ns where sign-off sees 2.847 to
3.432 ns. Building the taps as trees of the least
depth is the step for more margin.

R051 Transmit delay element and the route stage's repair
=========================================================

The upstream transmit path is ``u_uplink.u_tx`` register, then a ``dly_elem`` of
``TX_DELAY_COUNT`` ``sg13g2_dlygate4sd3_1`` cells, then the 30 mA pad, timed against the
forwarded ``up_tx_clk`` with the budget of the specification (+4.0 ns max, -1.0 ns min,
10 pF). This record covers two changes to the layout flow:

- Placement holds the 30 delay cells (``*u_uplink.g_dly_d[*].u_dly.g_stage[*].u_dly`` and
  ``*u_uplink.u_dly_v.g_stage[*].u_dly``), the nets between them, their output nets to the
  pads and, once the scan chains are stitched, the registers' nets into them.
- The route stage legalizes its repair's new cells where they stand, without drawing them
  into the link group of their loads.

All runs used 4 threads in one build folder, R046's netlist (commit a1878b5) and
``ROUTE_GLOBAL_ONLY=1``, so every figure below is taken on the global routes after the
route stage's repair and antenna repair (``4_1_antenna.odb``). Nothing here was routed
in detail or signed off.

======  =====================================  ==============================================
Run     Input                                  What it judged
======  =====================================  ==============================================
R051a   R046's ``1_floorplan.odb``             placement, clock tree, shift hold and route
                                               with the delay elements held
R051b   R046's ``3_cts.odb``                   route stage of R046, repeated with a report
                                               after each step
R051c   R046's ``3_cts.odb``                   route stage, new cells in groups only where
                                               they stand (the committed version)
R051d   R051a's ``3_cts.odb``                  as R051c
R051e   R046's and R051a's ``3_cts.odb``       other repair settings (R051e1 to R051e8)
R051f   R046's ``1_floorplan.odb``             as R051a, with a buffer after each delay
                                               element
======  =====================================  ==============================================

The sign-off modes were timed with the flow's scene procedures (func_a, func_b and shift
at the slow, typical and fast corners, parasitics from the global routes). The hold buffer
share comes from ``scripts/hold_buffer_check.tcl`` on ``4_1_repair.def``.

Transmit delay element
----------------------

Cause
~~~~~

A copy of the placement script that counted the delay cells after each step found all 30
in the floorplan and none after the first ``global_placement -timing_driven``. The
timing-driven placement takes out buffers inside nets before it buffers and sizes for
timing, and it treats the delay cells as buffers. The later hold repairs then rebuilt a
chain per bit from their own cells: ``up_tx_d[2]`` in R046 passed four
``dlygate4sd3_1``, one ``dlygate4sd2_1``, one more ``dlygate4sd3_1``, seven ``buf_1`` and two
inverters, and the other bits passed other mixes.

Fix
~~~

``flow/place.tcl`` sets ``dont_touch`` on the 30 cells and their output nets before the
first placement, and on the five register nets into the elements once the scan chains
are stitched, because the stitching joins the next register's scan input to those nets.
The flag is kept in the database that every later stage reads. In R051a all 30 cells
reach ``4_1_antenna.odb`` in their chains, and no cell of the clock tree, shift hold or
route stage's repairs stands on these nets. The routed ECO was not run.

Note that the placement report now reads about -4.2 ns on ``up_tx_d[*]``, because the
forwarded clock's pad delay (about 5 ns at slow) is not there under ideal clocks. The
outputs are timed properly from the clock tree stage on.

Output window
~~~~~~~~~~~~~

Worst slack of the five transmit outputs in func_a (func_b gives the same figures), on the
global routes, and on sign-off's extraction for the last column:

===============  ==================  ==================  ==================
Check            R046 (hold chains)  R051a (held)        R046 at sign-off
===============  ==================  ==================  ==================
setup, slow      +0.050 ns           +0.097 ns           -0.118 ns
                 (``up_tx_d[0]``)    (``up_tx_d[1]``)    (``up_tx_d[2]``)
setup, typical   +2.108 ns           +1.987 ns           +2.092 ns
setup, fast      +3.196 ns           +3.057 ns           +3.275 ns
hold, slow       +2.807 ns           +2.422 ns           +2.913 ns
hold, typical    +1.166 ns           +0.923 ns           +1.191 ns
hold, fast       +0.288 ns           +0.123 ns           +0.271 ns
                 (``up_tx_d[2]``)    (``up_tx_d[0]``)    (``up_tx_d[3]``)
===============  ==================  ==================  ==================

In shift the outputs keep over 4 ns of setup and hold at every corner.

Each delay cell takes 0.59 to 0.62 ns at slow and 0.24 to 0.26 ns at fast. One stage
fewer would gain about 0.6 ns of slow setup but leave the fast hold of ``up_tx_d[0]`` at
about -0.13 ns; one stage more would leave the slow setup of ``up_tx_d[1]`` at about
-0.5 ns. Six stages is therefore the only count that fits, and ``TX_DELAY_COUNT`` stays 6.
A stage moves the slow setup by more than twice as much as the fast hold, and either
figure has less than one fast stage in hand.

Open: the bits differ by up to 0.38 ns at slow (``up_tx_d[0]`` +0.476 ns against
``up_tx_d[1]`` +0.097 ns). The placement puts every element beside its register at
y 2120 to 2140 um, under the transmit buffer macro, and the last delay cell drives about
100 fF of wire past the macro to its pad (1.05 ns and a 0.65 ns slew at slow). The wire of
``up_tx_d[1]`` adds another 0.5 ns. In R046 the sign-off extraction took about 0.22 ns more
than the global routes on ``up_tx_d[2]``, so ``up_tx_d[1]`` may miss setup at sign-off by
about 0.1 ns. The elements cannot stand beside their pads, because the transmit buffer
macro fills the core under them up to 3 um below its top edge (x 1592 to 2295 um,
y 2155 to 2292 um), so every wire to these pads crosses or skirts the macro. A trial run
(R051f, placement script of the working tree with the recorder pin cells of another change,
so its core figures do not compare) put one held ``sg13g2_buf_4`` after each element to drive
that wire. The outputs then kept +0.411 to +0.731 ns of setup at slow (``up_tx_d[1]``
worst) and +0.091 to +0.270 ns of hold at fast (``up_tx_d[0]`` worst), so the buffer gains
0.3 ns at slow for 0.03 ns at fast, and six stages still fit where five would not. Such a
buffer belongs in the RTL's delay element and is not part of this change.

Route stage repair
------------------

Where the slack goes
~~~~~~~~~~~~~~~~~~~~

R051b repeated R046's route stage with a timing report after each step (flow mode, slow
corner), and matched R046's log to the picosecond:

===============================  ==========  ==========
Step                             setup       hold
===============================  ==========  ==========
global route                     +0.006 ns   -0.650 ns
``repair_design``                +0.169 ns   -0.688 ns
``repair_timing -setup``         +0.169 ns   -0.793 ns
``repair_timing -hold``          +0.036 ns   -0.051 ns
legalization                     +0.036 ns   -0.232 ns
incremental global route         -0.398 ns   -0.289 ns
===============================  ==========  ==========

The setup repair found no failing end but sized 595 cells (209 down) and added 1,043
buffers, and the hold repair took 0.133 ns of setup. The largest loss, 0.434 ns, appears
when the changed nets are routed again. Before legalization ``adopt_load_groups`` put 341
of the new cells into the link group of their loads, and legalization then moved cells by
76,576 um in all, up to 862 um, into those regions. The worst path afterwards runs through
``rebuffer6707``, which the repair had sized from ``buf_4`` to ``buf_8``, into
``u_core.u_frec._2926_``: its net read 353 fF before the repair and 439 fF after the
incremental route, and the stage into ``_2926_`` took 1.11 ns against 0.63 ns.

The repair that sized 4,509 cells (3,400 down) and added 1,332 hold buffers is the clock
tree stage's (``3_cts.log``, ``repair_timing -setup`` and ``-hold`` in ``flow/cts.tcl``),
not the route stage's.

Fix and trials
~~~~~~~~~~~~~~

The route stage now calls only ``adopt_region_cells`` before legalization, as the routed
ECO already does. A new cell then joins a group only where it stands in its region.

Flow mode after the repair, and the sign-off modes on the global routes (setup in func_a
and func_b at slow, hold the worst of all nine scenes), on R046's clock tree:

=======  ==========================================  ========  ========  ========  ========  ========
Run      Repair                                      flow      func_a    func_b    hold      hold
                                                     setup     slow      slow      worst     buffers
=======  ==========================================  ========  ========  ========  ========  ========
R051b    as R046                                     -0.398    -0.397    +0.050    -0.289    1.600 %
R051c    as R046, new cells in groups only where     -0.032    -0.032    +0.049    -0.118    1.600 %
         they stand
R051e1   setup margin 0.2 ns and no down-sizing,     -1.174    -1.174    +0.193    -0.309    1.604 %
         hold repair with the same setup margin
R051e2   as R051e1, changing only cells of           -0.220    -0.220    +0.179    -0.416    1.611 %
         failing paths
R051e3   hold first, incremental route, then setup   -0.206    -0.205    +0.171    -0.508    1.587 %
         on failing paths alone and a second
         incremental route
R051e4   no setup repair                             -0.912    -0.912    +0.066    -0.550    1.585 %
R051e5   as R051c, with the settings of R051e2       -0.513    -0.513    +0.179    -0.928    1.609 %
         and a setup margin of 0.4 ns
R051e6   as R051c, hold repair keeping 0.1 ns        -0.673    -0.672    +0.107    -0.124    1.600 %
         of setup
R051e7   as R051c, with the settings of R051e1       -0.978    -0.978    +0.193    -0.290    1.604 %
=======  ==========================================  ========  ========  ========  ========  ========

On the clock tree of R051a:

=======  ==========================================  ========  ========  ========  ========  ========
Run      Repair                                      flow      func_a    func_b    hold      hold
                                                     setup     slow      slow      worst     buffers
=======  ==========================================  ========  ========  ========  ========  ========
R051a    as R046                                     -0.508    -0.508    +0.097    -0.192    1.494 %
R051d    as R051c                                    -0.649    -0.649    +0.100    -0.249    1.494 %
R051e8   as R051e7                                   -1.890    -1.890    -0.273    -0.032    1.597 %
=======  ==========================================  ========  ========  ========  ========  ========

Shift kept over 5.3 ns of setup at slow in every run. Forbidding the repair to move cells
changed nothing, to the picosecond, with or without the settings of R051e1. The stage took
2.5 to 3 minutes to the antenna repair in every run.

In R051e1 the group step drew whole cones into regions, registers included
(``u_core.u_spi.u_regs.link_reset`` moved 921 um), and setup fell from +0.206 ns to
-0.569 ns in legalization alone. Without the group step legalization moved cells by
5,804 um in all and 41 um at most on R046's tree (R051c), and by 1,965 um and 40 um on
R051a's (R051d), where the group step had moved them by 58,583 um and 1,452 um.

The figures after the incremental route scatter far more than the settings move them.
R051e6 differs from R051c by one hold buffer and 0.073 ns less setup taken by the hold
repair, yet ended 0.64 ns worse. With the cells of ``rebuffer6707``'s net at the same
places (within 4 um), that net read 439 fF in R051b and 340 fF in R051c. Before the repair
11,552 gcell edges were over capacity, every net that the repair touches is routed again
through them, and the incremental route also dropped the wide rule on clock branch nets
where it met congestion (``core_clk_branch_1_2``, ``core_clk_branch_2_1``), which moves
hold and setup of whole branches. The more nets a repair touches, the more it tends to
lose: the setup margin of R051e1, R051e7 and R051e8 sized 528 to 673 cells up and ended
worst. A second
setup repair on the routed nets (R051e3) read its own first moves as worse (-0.933 ns on
its estimate) and left setup where it was.

The group step is left out because it moves cells that the repair placed by hundreds of
micrometres, which no setting of the repair makes up for. Whether it gains setup cannot be
told from these runs: it did on R046's tree (-0.398 to -0.032 ns) and did not on R051a's
(-0.508 to -0.649 ns). The hold buffer share is unchanged (1.600 % and 1.494 %, limit 2 %).
No repair setting was kept, because none gained on more than one run.

Flow against sign-off
~~~~~~~~~~~~~~~~~~~~~

R046's routed ECO timed the sign-off modes on the flow's own extraction and read func_a
setup at slow as -0.549 ns, the same as the flow mode, so the flow's mode is not the cause
of the gap to sign-off's -1.091 ns. The gap comes from extraction. On the worst path
(``u_core.u_spi.u_regs.region_q[3]`` to ``u_core.u_uplink.u_copier.buf_addr[2]``) sign-off
extracted 10 to 13 % more capacitance per net than the flow:

==========================================  ================  ================
Driver                                      flow              sign-off
==========================================  ================  ================
``region_q[3]`` (``sdfrbpq_2``)             317 fF            347 fF
``rebuffer1461`` (``buf_2``)                159 fF            176 fF
``u_core.u_uplink._3948_`` (``nand3_1``)    160 fF, 1.99 ns   181 fF, 2.24 ns
``u_core.u_uplink._4251_`` (``nand2b_2``)   159 fF            174 fF
==========================================  ================  ================

``_3948_`` is a ``nand3_1`` as synthesized, and no repair of any stage resized it. On long
wires such weak gates turn a small error of extraction into a large one of delay. The
global routes were in turn 0.15 ns more hopeful than the flow's extraction after detailed
routing (-0.398 ns against -0.549 ns).

Open items
----------

- The route stage still loses setup in its incremental route, between 0.07 and 1.18 ns in
  these runs, with no setting that gains on both clock trees. The global routes are over
  capacity on 11,552 gcell edges before the repair, and the worst paths are the recorders'
  read data across the macro column and the memory window select, which other changes
  address in the RTL and the placement. Settings of this repair can only be ranked on
  several runs or after detailed routing.
- The clock tree stage's setup repair sizes all cells together (3,400 down in R046).
  ``flow/cts.tcl`` is not part of this change.
- No run of this record was routed in detail or signed off, and ``up_tx_d[1]`` may miss its
  setup there (see above).

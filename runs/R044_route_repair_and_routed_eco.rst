R044 Repair after global routing, shift hold at its roots and the routed ECO
==========================================================================

R035 repaired slew, capacitance and hold only before routing, on estimates, and its route
stage repaired nothing. This record covers four changes and the runs that judged them, all
on 4 threads in one build folder:

- The route stage now repairs slew, capacitance, setup and hold on the global routes'
  parasitics at the slow, typical and fast corners, with the clock networks held
  (``dont_touch`` and ``FIRM``, found by a walk from every clock source), then repairs
  antennas and routes in detail.
- The repair no longer buffers nets against switching neighbours (the tools' hook), which
  no limit asks for and which strung the core reset's release into a chain.
- The shift hold stage delays ``scan_in[*]`` and ``scan_en`` once, at the pad, before their
  chain or buffer tree, and then repairs the remaining ends.
- A routed ECO stage (``make eco``, between routing and finish) reads the routed layout and
  its extraction, times func_a, func_b and shift at the three corners as nine scenes,
  repairs slew, capacitance and hold, legalizes only the new and resized cells, takes the
  wires off the touched nets alone, routes them incrementally and extracts again.

Runs
----

======  ===============================================  ==========================================
Run     Input                                            What it judged
======  ===============================================  ==========================================
R044a   R035's ``3_cts.odb``                             route stage, hold margin 0.05 ns on the
                                                         global routes
R044b   R035's ``4_route.odb`` and its SPEF              first routed ECO
R044c   as R044b                                         ECO that draws no new cell into the group
                                                         of its loads (the committed version)
R044d   R035's ``1_floorplan.odb``                       placement, clock tree, shift hold, route
                                                         (hold margin -0.1 ns) and ECO in a row
R044e   R044d's ``4_route.odb``                          ECO in two rounds, slew and load margins
                                                         of 15 %
R044f   as R044b                                         as R044e
======  ===============================================  ==========================================

R044d ran the clock tree stage from the working tree of that evening, which held the clock
tree engineer's uncommitted changes to ``flow/cts.tcl`` and its settings. Its clock tree is
therefore not that of any commit, and its setup figures partly reflect that tree.

Route stage (R044a)
-------------------

Flow mode, from the route log (``route:`` lines). R035 is the same database routed without
repair.

=====================================  ==================  ==================
Figure                                 R035                R044a
=====================================  ==================  ==================
setup at global route                  -0.893 ns           -0.893 ns
hold at global route                   -0.279 ns           -0.279 ns (970 ends
                                                           under 0.05 ns)
setup, extracted                       -0.683 ns, -4.0     -0.325 ns, -1.26
hold, extracted                        -0.103 ns           +0.083 ns
router violations                      0                   0
cells                                  73,835              76,770
hold buffers                           1.849 %             3.528 % (fails)
=====================================  ==================  ==================

The global routes' estimates showed about three times the hold misses of the extracted
layout (967 ends under 0.05 ns at global route against 298 under 0.02 ns on R035's own
extraction), and the hold repair put in 1,980 buffers. The route stage therefore pads
only ends that miss by more than 0.1 ns (``route_hold_margin`` of -0.1), and the ECO
repairs the rest on extracted wires.

With that margin the route stage ran only in R044d, on its own clock tree (flow mode):

=====================================  ==================
Figure                                 R044d
=====================================  ==================
setup, hold at global route            -0.121 ns, -0.152 ns
after repair on the global routes      +0.019 ns, -0.079 ns
setup, hold extracted                  -0.232 ns, +0.045 ns
slew and load pins, before and after   17 and 38, 16 and 13
detailed routing                       3 min 48 s, 0 violations
hold buffers                           1.878 %
=====================================  ==================

A first try timed the three sign-off modes as scenes of their own in the route stage.
Setup repair took 661 s and ended at -0.399 ns: it shortened the receive pins' paths to
meet the functional ``set_max_delay`` of 6.666 ns, which broke their hold in shift by up
to 3.3 ns, and then padded them again. The route stage keeps the flow's single mode.

Reset release chain
-------------------

The core reset net from ``u_core.u_clkrst._19_`` to the six ``release_q`` flops of the
link groups, counted by a walk through buffers:

====================================  ======================  =====================
Layout                                buffers on the net      deepest load after
====================================  ======================  =====================
R035, placement                       13                      12 buffers
R035, routed                          32                      29 buffers
R044d, placement and clock tree       0                       0 buffers
====================================  ======================  =====================

In R035 the placement's repair reported ``RSZ-9970 Found 136 net(s) ahead of set or reset
pins or into blocks that switching neighbours could flip`` and buffered them. With that
buffering off, the message and the chain are gone. The recovery miss of R044d
(-1.064 ns) now lies on ``rst_n`` into ``u_rst_up.sync_q[1]``, through five delay cells
(``hold18708`` to ``hold18712``) that the clock tree stage's hold repair puts at the
``rst_n`` pad. That stage is not part of this change.

Shift hold at the roots (R044d)
-------------------------------

One ``sg13g2_dlygate4sd3_1`` at each of ``scan_in[0]``, ``scan_in[1]`` and ``scan_en``
met hold there with the 0.1 ns margin (0.62, 0.36 and 0.26 ns after it). The per-end
repair then mended 80 ends with 71 buffers and ended at +0.100 ns, where R035's shift hold
stage ended at -0.164 ns with 67. The legalization of that stage had moved the clock
tree's branch buffers by up to 2.4 mm, because ``adopt_load_groups`` drew them into the
groups of their clock gates. Holding the clock networks ``FIRM`` stops that.

Routed ECO
----------

==========================  ===========  ===========  ===========  ===========  ===========
Figure                      R044b        R044c        R044d        R044e        R044f
==========================  ===========  ===========  ===========  ===========  ===========
new cells                   532          532          106          140          725
resized cells               132          132          124          134          150
largest move                847 um       85 um        0 um         0 um         119 um
nets routed again           1,109        1,109        449          528          1,534
router violations           0            0            0            0            0
hold buffers                2.086 %      2.086 %      1.942 %      1.942 %      2.087 %
==========================  ===========  ===========  ===========  ===========  ===========

R044f routed 1,216 nets in its first round and 318 in its second. On 4 threads the
detailed routing of an ECO round took 13 s to 3 minutes, against 9 minutes for R036. R036 routed 9,978 nets
again, because its legalization moved cells all over the core; here only the new and
resized cells move.

The ECO's own timing of R035 (the flow's extraction, R044f; R044c gave the same hold
figures), worst slack by scene:

=================  ====================  ====================
Scene              before (setup/hold)   after (setup/hold)
=================  ====================  ====================
func_a slow        -0.718 / +0.100       -0.718 / +0.184
func_a typical     +1.752 / +0.016       +1.752 / +0.138
func_a fast        +2.943 / -0.076       +2.943 / +0.021
shift slow         +2.281 / -0.198       +2.281 / +0.184
shift typical      +8.314 / -0.276       +8.314 / +0.138
shift fast         +11.575 / -0.311      +11.575 / +0.008
=================  ====================  ====================

func_b gives the same hold figures as func_a.

In R044b new buffers were put into the link group of their loads and moved up to 847 um
into full regions (``DPL-9537``). R044c lets a new cell join a group only where it stands
in its region. Both left the recorders' read path late at sign-off, and R044c left a slew
of 3.98 ns at ``u_core.u_gather._08925_``: the new ``load_slew27890`` (``sg13g2_buf_1``)
drives a net of 3.18 mm between points 380 um apart, which the incremental route led
round the crowded bank data near (864, 1670) um. R044e and R044f therefore ran a second
round on what the first one's wires left, with 15 % of each slew and load limit in hand,
because sign-off's extraction reads heavier than the flow's (410 fF against under 300 fF
on one net in R044e). That did no better at sign-off (table below), so the committed ECO
runs one round with 5 % margins (``eco_rounds`` in the settings), as R044c and R044d.

Sign-off
--------

``signoff run signoff/petrolina_vbi.toml -j 4 --only slack,electrical`` on each ECO's DEF.
Counts of failing endpoints or pins are in brackets.

======================  =============  =============  =============  =============  =============  =============
Check                   R035           R044b          R044c          R044f          R044d          R044e
======================  =============  =============  =============  =============  =============  =============
setup func_a slow       -0.894 (39)    -1.432 (102)   -0.998 (78)    -1.342 (86)    -0.486 (28)    -0.486 (29)
recovery func_a slow    -0.577 (6)     -0.591 (6)     -0.612 (6)     -0.590 (10)    -1.064 (5)     -1.059 (4)
hold func fast          -0.077 (74)    met            met            met            met            met
hold func typical       -0.004 (1)     met            met            met            met            met
hold shift slow         -0.227 (1)     met            met            met            met            met
hold shift typical      -0.372 (35)    -0.058 (1)     -0.044 (1)     -0.045 (1)     met            met
hold shift fast         -0.427 (165)   -0.143 (10)    -0.132 (6)     -0.133 (5)     met            met
output setup func_a     met            -0.002 (1)     -0.005 (1)     met            -0.222 (1)     -0.222 (1)
slew, slow              1.68 ns (135)  1.79 ns (86)   3.98 ns (60)   3.54 ns (45)   0.76 ns (10)   2.77 ns (11)
capacitance, slow       498 fF (109)   505 fF (46)    565 fF (52)    520 fF (54)    377 fF (7)     410 fF (9)
======================  =============  =============  =============  =============  =============  =============

On R035 (R044b, R044c, R044f) the recorders' read path (``A_DOUT`` to
``u_core.u_frec.mem_rdata``) ends 1.0 to 1.4 ns late, where R035 did not show it among its
worst paths: the ECO buffers the macro outputs and the bank data in the crowded area
beside the column, and their new routes are longer. R044d and R044e, whose route stage
repaired these nets on the global routes, do not show it.


Open
----

- Shift-mode hold is left on ``lnk_rx[*]`` where the ECO starts from R035: their
  functional setup into the synchronizers (``set_max_delay`` of 6.666 ns) misses already
  (-0.69 ns in R035), so the hold repair cannot delay them. R044d's worst setup is the
  same kind of path. Padding these pins for shift and shortening them for the functional
  modes leaves a window of about 1 ns at the slow corner.
- On R035 the ECO's hold buffers take the hold share to 2.087 %, over the 2 % limit. Most
  of the share comes from the clock tree stage (1,755 cells in R035, 1,716 in R044d), which
  repairs hold on estimates with a 0.1 ns margin. R044d and R044e stay under the limit
  (1.942 %).
- Slew stays over the limit at a recorder's clock pin (``g_rec[6]`` ``A_CLK``, 0.76 ns, on
  a clock net that the repair holds), on the bank and write-bus data and behind nets that
  the incremental route leads round the crowded bank data. The second round and the 15 %
  margins of R044e did not improve on R044d (11 pins against 10, 9 against 7). The flow's
  extraction reads lighter than sign-off's, so the ECO's own count (2 slew and 0
  capacitance pins in R044e) is lower than sign-off's.
- The output setup miss on ``up_tx_d`` appears in these layouts and was met in R035. It
  has not been analysed.
- The recovery miss of R044d and R044e lies behind the clock tree stage's hold delays on
  ``rst_n`` (see above).
- R044d and R044e used an uncommitted clock tree stage, so the chain from placement to
  ECO has not run on committed files alone.
- In R044d the ECO put in 86 hold buffers although its per-scene report gave at least
  +0.045 ns of hold slack before it, above the 0.02 ns margin. The ends that the repair
  mended have not been traced. The committed ECO, run again on R044d's route, gave the
  same cells, moves and nets (106, 124 and 449).

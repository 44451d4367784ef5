R020 Clock trunk, branches and taps
===================================

The tree builder's own trees (R005) reached the far link groups 4.2 to 4.8 ns after
the clk_a pad, against the limit of 3.5 ns, with 0.6 ns of skew between the free and
the gated branches. ``flow/cts.tcl`` now builds the top of the core_clk tree itself
and leaves only the trees below the taps to the tree builder.

Structure
---------

* The clock select (test muxes, select gates, OR gate and the flops on the clk_a and
  clk_b sides, with every other load of those two test muxes) is moved beside the
  clock pads at the north-west corner. The placement had it 400 to 700 um further
  south. The select flops get a buffer of their own, so that each test mux drives
  only its gate.
* A trunk of ``sg13g2_buf_16`` at most 900 um apart runs east along the north edge to
  the gap between the macro columns and down it.
* Each link group's clock gate and the multiplier's gate are placed at the middle of
  their registers, with a ``sg13g2_buf_16`` beside them, and each gets a branch from
  the trunk buffer that gives it the shortest way from the select.
* The other registers and the 14 macros are split by location into nine groups
  (k-means from a 3 by 3 grid over the core), each with a branch of its own.
* The tree builder runs with ``-clk_nets`` on the nine taps, on every gated net and on
  the spi_clk and up_clk roots.
* A balancing loop then adds a buffer at the root of every tap or branch whose latest
  register ends more than 0.15 ns before the latest one, until none does. The
  upstream transmitter's gate is moved up the up_clk tree while its registers end
  last. Each SRAM clock pin is moved one buffer up its tree, and each recorder gate,
  which clocks one macro, as far up as it goes.
* Setup and hold repair follow with the tree's cells held as built.
* Cells that the steps add join the group of their loads before each legalization, as
  in placement, except the trunk, branch and tap buffers. A branch ends at a link
  group's gate, so the whole chain would otherwise be drawn into that group's region
  (2,545 um at most on R010).

Trials
------

The first five rows ran on the placement of R004. Figures are the project's clock-tree
check in func_a at the slow corner, on the placement estimate.

=================================================  ===============  =========  ==============
Tree                                               insertion (ns)   skew (ns)  up_clk (ns)
=================================================  ===============  =========  ==============
R005, tree builder alone, 500 um                   4.23 to 4.84     0.61       1.50 to 1.64
trunk to the middle of the loads, one tap          4.19 to 6.23     2.04       1.43 to 2.27
trunk, three group branches, one tap for the rest  3.75 to 4.54     0.78       1.80 to 1.92
and four regional taps, balanced                   3.75 to 4.25     0.51       1.86 to 1.95
and 900 um stages, buffers at the gates            3.35 to 3.91     0.56       1.49 to 1.56
same, placement of R009, four taps                 3.35 to 4.43     1.08       2.13 to 2.27
same, placement of R009, nine taps                 3.32 to 4.40     1.08       1.50 to 1.67
=================================================  ===============  =========  ==============

Letting the tree builder copy the gates, with the branch nets listed in place of the
gated nets, left the gated nets without a tree (50 ns) and was dropped. A tighter skew
limit for the tree builder (0.25 ns) and trees built without regard to the data paths
each made the taps' own skew worse, and the layout tool's own tree repair changed
nothing.

Results
-------

``make cts`` ran on the placements of R009 and R010 (``build/pnr/3_cts`` holds the
latter). Placement estimate, slow corner unless stated. The clock figures come from the
project's clock-tree check. The columns marked "layers" give the same trees with the
clock wires priced on Metal3 to Metal5, as the flow prices them.

=========================================  ================  ================  ================  ================
Figure                                     R009, check       R009, layers      R010, check       R010, layers
=========================================  ================  ================  ================  ================
core_clk insertion, func_a                 3.32 to 4.40 ns   3.01 to 3.66 ns   3.53 to 4.32 ns   3.24 to 3.68 ns
core_clk skew, func_a                      1.08 ns           0.66 ns           0.79 ns           0.44 ns
core_clk insertion, func_b                 3.33 to 4.41 ns   3.02 to 3.68 ns   3.55 to 4.34 ns
core_clk skew, fast                        0.82 ns                             0.79 ns
SRAM clock pins, func_a                    2.67 to 3.56 ns   0.90 to 3.34 ns   up to 3.55 ns     1.05 to 3.27 ns
up_clk insertion                           1.50 to 1.67 ns   1.38 to 1.47 ns   1.74 to 1.98 ns   1.55 to 1.72 ns
up_clk insertion, fast                     0.72 to 0.86 ns                     0.84 to 1.00 ns
up_clk skew                                0.16 ns           0.10 ns           0.23 ns           0.17 ns
=========================================  ================  ================  ================  ================

Timing after repair, the flow constraints read in each sign-off mode, both corners:

=========================  =====================  =====================
Mode                       R009                   R010
=========================  =====================  =====================
func_a setup, worst / TNS  +0.194 ns / 0          +0.014 ns / 0
func_b setup, worst / TNS  +0.236 ns / 0          +0.032 ns / 0
func_a and func_b hold     +0.086 ns              +0.099 ns
shift hold, worst / TNS    -2.350 ns / -16.6 ns   -2.192 ns / -7.7 ns
hold buffers (check)       1.86 %                 1.60 %
cells, utilization         70,967, 65.3 %         70,217, 65.2 %
=========================  =====================  =====================

Cause of the miss
-----------------

On the R004 placement, the latest register was clocked 3.91 ns after the clk_a pad::

     0.128  clk_a pad
     0.841  select (test mux, gate, OR gate, core test mux)
     1.055  root buffer
     1.785  four branch buffers, 900 um apart
     2.118  balancing buffer and the group's clock gate
     2.288  buffer beside the gate
     3.166  five levels below the gate (2,328 registers)

The select takes 0.84 ns before the trunk starts, the branches to the south-west and
south-east groups are about 2,000 um long, and a link group's gate clocks 2,328
registers spread over its region. The tree builder leaves 0.3 to 0.6 ns of skew inside
some taps, which the balancing at the taps' roots cannot remove.

The check estimates every clock wire with one resistance (2.5 ohm/um, from the
platform's ``set_wire_rc -clock``), where the trunk and branches run on Metal3 to
Metal5 (0.6 to 1.5 ohm/um). With those layers the same trees measure 2.97 to 3.34 ns
on the R004 placement. The routed and extracted layout decides.

Open
----

* The insertion limit is missed on the check's estimate, and on the R009 and R010
  placements the skew limit too. Three structures were tried (R005, the single tap, the
  branches and taps). On R010 the link groups sit in the south strip, up to 3,200 um of
  branch from the select, which is where the two estimates part most.
* Shift-mode hold misses that the flow mode does not time, so repair cannot see them:
  ``u_core.u_spi.u_regs.u_sync.sync_q[0]/D`` by 2.35 ns (the SPI request toggle, on the
  direct spi_clk tree, into the core tree), the upstream receive flops
  ``u_core.u_uplink.u_rx.in_*_q`` by 0.5 ns, and removal at the SPI slave's request
  registers by 0.4 ns.
* The hold buffers take 1.60 to 1.86 % of the area, close to the 2 % limit.
* Nothing here was routed: the global route overflows (R021).

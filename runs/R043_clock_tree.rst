R043 Clock tree on the freeze outline
=====================================

R035 reached the latest core_clk register 3.959 ns after the clk_a pad at the slow
corner, against 3.5 ns, with 0.788 ns of skew against 0.6 ns. The stage table of that
path (Clocks and modes, Clock tree latency, in the specification) shows where the time
went: the root buffer drove 3,427 um of wire to nine branch heads, link group 1's branch
ran 1,000 um longer than the shortest way with three of its buffers within 8 um of each
other, a balancing buffer followed, and the tree builder gave the gate's 2,328 registers
five levels under a root of its own, 362 um from the buffer beside the gate.

All trials start from the placement of R041 (frozen netlist) on 8 threads. "Layers" is
the clock tree stage's estimate with the clock wires priced on Metal3 to Metal5, as the
flow prices them. The project's clock tree check prices every clock wire at the
platform's 2.5 ohm/um before routing, which puts the same trees 0.9 to 1.0 ns later. On
R035 the estimate with layers gave 3.118 to 3.801 ns at the clock tree stage, against
3.171 to 3.959 ns routed on the sign-off extraction.

Changes
-------

- Buffers along a branch or the trunk stand at most 900 um apart and never on a macro's
  keep-out: a step that ends on one goes back to the near edge. North-south legs stay
  out of the macro column, which blocks Metal2 and Metal4. East-west legs cross it on
  Metal5.
- A tree buffer that stands in a placement region joins that region's group before the
  tree builder legalizes, and every trunk, branch, tap and balancing buffer is left FIRM.
  Before, legalization pushed such buffers out of the link groups' regions, and the
  shift-hold stage could draw whole branches into the region of their gate.
- Each link group's gate drives a balanced tree of ``sg13g2_buf_16``, at most eight
  loads a buffer and split by place (3 levels, 333 buffers, under the buffer beside the
  gate), instead of the tree builder's five levels.
- The balancing of branches and taps runs on propagated clocks.
- The tree builder puts a buffer at most every 1,000 um of its own wire instead of 500 um.
- A clock pin is never pulled up onto the output of a mux or a gate. The up_clk tree's
  receive buffer pin had been pulled onto the test mux's output, 1.2 mm away, and the
  mux then took 0.81 ns.
- The up_clk test mux takes spi_clk from its pad, not from the end of the spi_clk tree,
  which the tree builder had delayed to the core_clk taps.
- The core test mux is a mux2_2. An or2_2 for the OR gate was tried and was slower.

Trials
------

================================  =====================  ======================  ==========================
Tree                              check, func_a (ns)     layers, func_a (ns)     routed
================================  =====================  ======================  ==========================
old flow on R041                  3.392 to 4.526, 1.134
buffers off the macros, L legs    3.555 to 4.543, 0.988
and buffers fixed once placed     3.515 to 4.530, 1.015  3.105 to 3.633, 0.528
no buffer beside the gates,       3.558 to 4.600, 1.042  3.236 to 3.700, 0.464
1,400 um spacing
buffers kept in regions, tree     3.766 to 4.974, 1.207  3.495 to 3.996, 0.501
builder after that
buffer beside the gates again,    3.445 to 4.452, 1.007  3.137 to 3.613, 0.476
900 um
tree builder every 1,000 um       3.392 to 4.347, 0.955  3.062 to 3.602, 0.540
own trees under the link groups'  3.089 to 4.109, 1.020  2.881 to 3.360, 0.479  sign-off extraction:
gates (v8)                                                                      2.943 to 3.458, 0.515
                                                                                (func_b 3.008 to 3.523)
and wide rule on trunk, branch                                                  flow extraction:
and tap nets (v10)                                                              2.726 to 3.300, 0.574
no pull-up onto a mux, up_clk     3.089 to 4.109, 1.020  2.889 to 3.377, 0.488  sign-off extraction:
test mux from the pad, mux2_2                                                   see below
(v11, kept)
================================  =====================  ======================  ==========================

Each cell gives the earliest and latest register clock pin and the skew. The wide rule
(twice the width and spacing on Metal3 to Metal5) sped up the taps after routing, which
the estimate that balances them does not see, so the skew grew to 0.574 ns on the flow's
extraction. It was taken out.

Results
-------

The kept tree (v11) routed with no router violation in 8.5 minutes. The project's clock
tree check on the sign-off extraction, and the sign-off clocks check
(``signoff run ... --only clocks``):

=========================================  ======================  ======================
Figure (slow corner unless stated)         R035                    R043 (v11)
=========================================  ======================  ======================
core_clk insertion, func_a                 3.171 to 3.959 ns       2.897 to 3.465 ns
core_clk insertion, func_b                 3.165 to 3.953 ns       2.959 to 3.526 ns
core_clk skew                              0.788 ns                0.567 ns
core_clk mean, port registers' skew        3.367 ns, 0.344 ns      2.963 ns, 0.167 ns
up_clk tree at fast                        0.67 to 0.81 ns         0.622 to 0.685 ns
up_clk skew                                0.28 ns                 0.155 ns
spi_clk port skew in shift                 2.63 ns                 1.30 ns (138 registers)
clock pin slew at typical                  138.6 ps                184.6 ps (8 pins)
=========================================  ======================  ======================

The clocks check holds every register in shift within 1.2 ns of the tree's mean, 3 % of
the 40 ns period, the figure for a set with SRAM clock pins. In v8 the up_clk registers
ended 1.68 ns after the mean, behind the delayed spi_clk tree. From the pad they end
1.30 ns before it (``u_uplink.u_rx.crc_q[25]`` at 1.429 ns against 2.728 ns), so the
flow now puts two delay cells (``sg13g2_dlygate4sd3_1``) before the test mux's spi_clk
input. That step has not yet been through routing and sign-off.

New netlist
-----------

The RTL that followed the freeze (reset release hops, the register port's pipeline, the
recorder's five write register sets and the 30 mA upstream transmit pads) was
synthesized at commit dd79a10 into 58,067 cells, 1,002,527 um2 of logic, and run on the
same flow. Its chip top still counts 100 pad sites, so the four supply pads of highest
index were taken out of the netlist again, as in R041. It starts placement at 63.4 %
and the floorplan check passes.

With the write sets held in their channels and in 7-row bands over recorders 6 and 7,
and the hops in 80 um regions, placement missed setup by 2.740 ns on
``u_frec.window_q[1]`` to ``u_frec.mem_rdata[62]``, through a chain of ``buf_1`` that
drove up to 0.37 pF, and the global route after the clock tree overflowed: 19,921 gcell
edges over by 84,737 tracks, worst in the south strip between x 800 and 1,700 um and in
the west strip. With neither the write sets nor the hops in regions, placement missed by
0.551 ns and the global route did not overflow. The flow therefore holds no write
set in a region for now, while the hops keep their regions, which were placed but not
routed on their own.

That run, without the regions and with the two delay cells before the up_clk test mux,
gives at the clock tree stage, on the estimate with layers: core_clk 2.804 to 3.313 ns in
func_a (skew 0.509 ns, mean 3.043 ns over 11,509 register clock pins), and in shift every
spi_clk register between 2.385 and 3.142 ns around a mean of 2.868 ns, the up_clk
registers among them, against 1.2 ns allowed. Its detailed route was still running
after 35 minutes, past a pass that left no violation, so neither the routed result nor
the sign-off clocks check of the new netlist is recorded here.

Open
----

- core_clk insertion in func_b: 3.526 ns at ``u_core.g_grp[0].u_grp.sel_data_q[127]``, 26 ps
  over the limit on the sign-off extraction (func_a 3.465 ns). The latest registers are
  in the taps, which are balanced to the latest register under the link groups' gates,
  and the clk_b side of the select is 0.06 ns slower than the clk_a side.
- spi_clk port skew in shift: 1.30 ns on v11 (routed). With the two delay cells the
  registers lie within 0.48 ns of the mean at the clock tree stage; not yet routed and
  judged by the sign-off check.
- Clock pin slew at the typical corner: 8 register clock pins under link group 1's own
  tree reach 184.6 ps against 150 ps in v11 (v8 passed at 130.0 ps). A leaf buffer that
  legalization moved away from its registers is the likely cause; not yet examined.
- The flow's check before routing still fails: it prices clock wires at 2.5 ohm/um.

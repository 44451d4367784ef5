R046 First routed chip on the freeze outline
============================================

The flow of commit a1878b5 ran from synthesis to GDS on 8 threads, in a clean build folder,
with every change of this round together: the RTL of R040 (pipelined register port, reset
release hops, recorder write sets, 30 mA upstream transmit pads), the 96-site pad ring of
R041, the clock tree of R043, the repair after global routing and the shift hold at its
roots of R044, the Metal2 fill of R045, and the flow mode's bounds on ``lnk_rx`` and
``rst_n``. The full sign-off run followed on the same layout (``runs/signoff.csv``).

Flow
----

=====================================  =================  ==================
Figure (flow mode)                     R035 (2645 um)     R046 (2625.5 um)
=====================================  =================  ==================
synthesized cells                      56,149             58,039
starting utilization                   60.9 %             63.4 %
cells after the ECO                    73,835             76,712
utilization after the ECO              65.8 %             68.9 %
setup at placement                     +0.349 ns          -0.393 ns
setup after the tree and repair        +0.014 ns          +0.028 ns
setup, routed and extracted            -0.683 ns          -0.549 ns
hold, routed and extracted             -0.103 ns          +0.044 ns
router violations                      0                  0
hold buffers                           1.849 %            1.642 %
time, synthesis to GDS                 about 25 minutes   about 45 minutes
=====================================  =================  ==================

Detailed routing took 24 minutes, against 8 for R035, because the route stage now repairs
on the global routes and leaves a denser Metal2.

The flow mode now carries the functional bounds on ``lnk_rx`` (one core period) and
``rst_n`` (one clk_a period into the reset synchronizers) and keeps their hold checks. In
R044d the clock tree stage's hold repair had put nine delay cells (5.5 ns) on each receive
pin for shift-mode hold, which the flow mode did not bound, and five on ``rst_n``. Both
pins now meet their bounds and their shift hold.

Routed ECO
----------

The first ECO on this layout repaired slew and load as well as hold. Its 237 buffers went
into the crowded band between the recorders' south-east macro and the east link group
(about x 1500 to 1610 um, y 450 to 540 um), and the incremental route ended with 775
violations there::

    Violations left: 277 Short on Metal2, 128 Short on Metal4, 113 Metal Spacing on Metal2, ...
      73 at ( 1591.08 521.12 ) - ( 1612.40 537.70 ): more nets than tracks

The ECO now repairs hold only. On this layout it added 61 hold buffers, resized 93 cells
and routed 290 nets again with no violation. Slew and load are left to the route stage,
which does not close them (below).

Sign-off
--------

See the README's status table and ``runs/signoff.csv`` for the full run. The items that
stay open, with their causes:

- Setup in func_a at slow, -1.09 ns, 55 endpoints. The worst group is the SPI memory
  window's region select ``u_core.u_spi.u_regs.region_q`` into the receive buffer's
  address mux ``u_core.u_uplink.u_copier.buf_addr``. The register port's pipeline of R040
  covers the register file but not this select, whose flop drives 347 fF at a 0.91 ns
  slew and passes a ``nand3_1`` with a 2.45 ns slew on its way across the die. A copy of
  the select registered beside each unit that it steers is the next RTL change. Before the
  route stage's repair the flow mode read +0.006 ns, after it -0.398 ns: the repair's
  buffers came back through an incremental global route that left 150 edges over
  capacity.
- Output setup of ``up_tx_d[2]`` and one more pin, -0.118 ns at slow in func_a and func_b.
  The 30 mA pads of R040 changed the transmit path's balance against the forwarded clock.
- Slew and capacitance on the recorders' data: the write data into ``g_rec[7]`` (1.35 ns
  against 0.595 ns) and the read data out of the recorder macros (``A_DOUT``, up to 422 fF
  against the macro pin's 64 fF). The route stage's repair reported 68 slew and 74 load
  misses left on the global routes.

- core_clk skew, 0.642 ns at slow in func_a and func_b against 0.6 ns (0.494 ns typical,
  0.404 ns fast), between the scheduler's queue write register and link group 1's far
  links. Insertion is 2.772 to 3.430 ns at slow, within 3.5 ns.
- The rate switch with the layout's delays, as in R042: the shortest core_clk low phase is
  2.07 ns at slow and 2.41 ns at fast, and at slow up_tx_clk still loses its pulses in the
  30 mA pad, so no status record returns.

Met on this layout where R035 failed: recovery in func_a and func_b, hold in every mode at
every corner, core_clk insertion in both modes, spi_clk's port-register band in shift and
the clock-pin slew at typical (sign-off ``clocks``), and the up_clk tree at fast
(0.627 to 0.648 ns). The hold buffers take 1.642 % of the cell area, and the TopMetal2,
scan shift, four-state and zero-delay rate-switch scripts pass, as does the equivalence of
the routed netlist with the RTL.

Sign-off run
------------

``signoff run signoff/petrolina_vbi.toml -j 10 --record`` on this layout ended::

    SIGNOFF FAIL petrolina_vbi (not signed off): 25 passed; failed: drc, slack, clocks;
    open: electrical; not applicable: frozen, rebuilt, levels, faults, record

It read the pending list of R035. drc, clocks and slack failed on that list's rows for
DRC density, spi_clk port skew, recovery and hold, under which nothing failed any more::

    FAIL  drc          3 of 4 items passed, 4383 s
            fail pending/rule/*: nothing fails under the pending row petrolina_vbi:drc:rule/*: remove the row
    FAIL  clocks       27 of 28 items passed, 1108 s
            fail pending/port_skew/shift/*: nothing fails under the pending row ...: remove the row
    PASS  lvs          26 of 26 items passed, 3930 s
    PASS  ir           2 of 2 items passed, 1585 s
    PASS  goals        7 of 7 items passed, 0 s

The unlisted items that remain are those of the present pending list. Worst slack of each
mode and corner, from the run's report:

========  ======  ===================  ===================================================================
Mode      Corner  Setup / hold (ns)    Worst setup path
========  ======  ===================  ===================================================================
func_a    slow    -1.091 / +0.236      ``u_spi.u_regs.region_q[3]`` to ``u_uplink.u_copier.buf_addr[2]``
func_a    typ     +2.222 / +0.135      ``u_spi.u_regs.region_q[3]`` to ``u_uplink.u_copier.buf_wdata[1]``
func_a    fast    +3.026 / +0.004      ``up_rx_d[0]`` to ``u_uplink.u_rx.in_d_q[0]``
func_b    slow    +0.526 / +0.236      ``u_spi.u_regs.region_q[3]`` to ``u_uplink.u_copier.buf_addr[2]``
func_b    typ     +2.257 / +0.135      ``up_rx_d[0]`` to ``u_uplink.u_rx.in_d_q[0]``
func_b    fast    +3.026 / +0.004      ``up_rx_d[0]`` to ``u_uplink.u_rx.in_d_q[0]``
shift     slow    +14.814 / +0.236     ``scan_en`` to a link frame register's scan enable
shift     typ     +16.142 / +0.134     ``scan_lockup_1_1`` to ``u_spi.u_slave.req_wdata[45]``
shift     fast    +16.883 / +0.004     ``scan_lockup_1_1`` to ``u_spi.u_slave.req_wdata[45]``
========  ======  ===================  ===================================================================

The worst hold path at fast in every mode is the south-east recorder's write set into its
macro (``u_frec.g_write[4].wdata_q[46]`` to ``g_rec[7]`` ``A_DIN[46]``). Output setup of
``up_tx_d[2]`` is -0.118 ns at slow in func_a and func_b. Recovery is +0.984 ns at slow in
func_a, where R035 had -0.577 ns.

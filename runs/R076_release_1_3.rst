R076 Release 1.3: the 180 MHz grade, sign-off
=============================================

R075 ran R074's flow with up_tx_clk's pad one level up its tree and a third ECO round, and
its partial sign-off run (slack, clocks, electrical) passed setup and hold in every mode and
corner at 5.555 ns, but recorder 7's gate, legalized 500 um from its macro, drove the macro's
clock pin with 0.636 ns of slew at slow against the Liberty's 0.595 ns. The gate had been put
in a link group's region, which legalization keeps for the group's own cells. This run lets a
gate join the group of the region it stands in before legalization, and its routed ECO routes
a round's nets in violation again: the first round left 20 violations among 2,776 nets routed
again, and two more passes cleared them.

::

    eco: round 1 routed 2776 nets again, 20 router violations
    eco: round 1 routed 31 nets in violation again, 7 router violations
    eco: round 1 routed 14 nets in violation again, 0 router violations
    eco: after: func_a_slow setup 0.049 ns, hold 0.294 ns
    eco: after: func_a_fast setup 2.844 ns, hold 0.06 ns
    eco: after: shift_fast setup 13.008 ns, hold 0.064 ns

It is release 1.3's layout, which the flow of commit f399617 builds on 8 threads (final DEF MD5
657478e619b7d01c3ca9c727762ef584), and its sign-off run used release 1.2's final DEF, built
by ``make release-1.2``, as the frozen reference.

Clocks
------

==========================================================  ====================  ===================
Figure (sign-off extraction, slow unless stated)            Release 1.2 (R063)    R076
==========================================================  ====================  ===================
core_clk insertion over register pins, func_a               2.568 to 2.953 ns     2.585 to 3.023 ns
core_clk skew, slow / typical / fast                        0.385 / 0.289 / 0.226 0.438 / 0.354 / 0.287
SRAMs read at the next edge, clock pin                      with the registers    1.603 to 2.552 ns
up_clk tree below the restore, fast                         0.479 to 0.563 ns     0.519 to 0.575 ns
worst clock pin at typical: register / gate / SRAM          76 ps / 0.27 ns / 0.21 ns   118 / 103 / 105 ps
flow's against sign-off's extraction                        1.0 %, 10 ps          1.1 %, 8 ps
==========================================================  ====================  ===================

At the clock tree stage the SRAMs' leads over their earliest capture flops were 0.995 (bank
0), 1.044 (bank 1), 1.108 (calibration), 1.140 (command queue), 1.282 (receive buffer) and
1.044 ns (transmit buffer). On the flow's extraction after the ECO their reads keep +0.127 to
+0.399 ns and their input paths +1.31 to +2.35 ns at slow in func_a.

Timing
------

With sign-off's slow extraction in func_a, read by the flow's timer
(``scripts/path_classes.tcl``), the worst endpoint is an lnk_rx bound into its synchronizer
(+0.060 ns; sign-off's own run gives +0.067 ns), the worst SRAM read +0.116 ns (bank 0), link
transmit +0.862 ns against its output delay of -5.334 ns, upstream transmit +0.477 ns and
upstream receive +2.370 ns. Upstream transmit output hold is sign-off's worst hold, +0.065 ns
at fast (up_tx_d[2]), where R074 had missed by 0.016 ns on the flow's extraction. Hold buffers take 1.226 % of the cell area.

Sign-off
--------

The full sign-off run (88 min, with ``--record``) passed every check and every goal, with
the frozen check against release 1.2's final DEF:

::

    PASS  frozen       4 of 4 items passed
    PASS  slack        63 of 63 items passed, 842 s
    PASS  clocks       27 of 27 items passed, 1350 s
    PASS  power        6 of 6 items passed, 2628 s
            note: the workload test=workload_a runs clk_a at 6.666 ns, and the mode func_a signs it off at 5.555 ns
    PASS  lvs          26 of 26 items passed, 4083 s
    PASS  drc          3 of 3 items passed, 4908 s
    PASS  mutants      2 of 2 items passed, 5303 s
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS petrolina_vbi: 30 passed; not applicable: rebuilt, levels, faults, record

==================================================  =====================  =====================
Figure (sign-off)                                   Release 1.2 (R063)     R076
==================================================  =====================  =====================
clk_a and core_clk period in func_a                 6.666 ns               5.555 ns
setup, func_a / func_b / shift, slow                +0.468 / +2.085 /      +0.067 / +0.499 /
                                                    +5.475 ns              +5.007 ns
hold, worst (fast), func_a and func_b / shift       +0.071 / +0.093 ns     +0.065 / +0.090 ns
power, typical, test=workload_a at 6.666 ns         126.6 mW               128.2 mW
clock network, same run                             37.0 mW                38.6 mW
IR drop, worse rail                                 0.41 %                 0.38 %
cells placed, cell area                             75,960, 1,358,202 um2  78,710, 1,385,893 um2
hold buffers                                        1.763 %                1.226 %
==================================================  =====================  =====================

The power check's run is the 150 MHz workload. At 180 MHz the project's own run (``make
power-grade``) gives 156.7 mW and 46.3 mW for the clock network, and mode B's (``make
power-mode-b``, sign-off's power check in func_b on test=workload_b) 93.6 mW and 27.1 mW.
The project's scripts pass on this layout: the clock-tree check in every mode and corner
(every gate's and SRAM's clock pin too), the agreement of the two extractions (within 1.1 %
and 8 ps), the pulse widths, the hold-buffer share, TopMetal2 spacing, scan shift, four-state,
multiplier, zero-delay rate switch, frame bound proof, upstream clock at slow and fast, the
180 MHz test on the RTL and the routed netlist, views and pin order; every self-test fails on
its bad input, after the clock-pin and pulse-width self-tests' planted nets were scaled 200
and 400 times (the 8- and 2-fold nets of release 1.2's layout no longer broke the limits on
this one). A clean clone of commit f399617 under CI rebuilt the same final DEF and passed
sign-off's placement, routing and timing checks on it.

Worst path of each mode and corner in sign-off's timing reports:

=======  ======  =======  ==============================================================================
Mode     Corner  Slack    Worst path
=======  ======  =======  ==============================================================================
func_a   slow    +0.067   setup: lnk_rx[1] into its synchronizer in link group 0, link 1 (max-delay bound)
func_a   slow    +0.300   hold: ``u_uplink.u_rx.buf_wdata[26]`` into the receive buffer's write port
func_a   typ     +1.840   setup: lnk_rx[1] into its synchronizer
func_a   typ     +0.209   hold: ``u_frec.g_write[0].addr_q[4]`` into recorder 1
func_a   fast    +2.856   setup: lnk_rx[1] into its synchronizer
func_a   fast    +0.065   hold: ``u_uplink.u_tx.tx_d[2]`` to the pin up_tx_d[2]
func_b   slow    +0.499   setup: ``u_uplink.u_tx.tx_v`` to the pin up_tx_v
func_b   slow    +0.300   hold: ``u_uplink.u_rx.buf_wdata[26]`` into the receive buffer's write port
func_b   typ     +2.474   setup: ``u_uplink.u_tx.tx_v`` to the pin up_tx_v
func_b   typ     +0.209   hold: ``u_frec.g_write[0].addr_q[4]`` into recorder 1
func_b   fast    +3.263   setup: ``u_clkrst.gate_a_q`` to the lockup latch ``scan_lockup_1_3``
func_b   fast    +0.065   hold: ``u_uplink.u_tx.tx_d[2]`` to the pin up_tx_d[2]
shift    slow    +5.007   setup: ``u_gather.tripped`` to the pin fault_n
shift    slow    +0.289   hold: a scan hop in link group 1 (``frame_q[118]`` to ``sel_data_q[39]``)
shift    typ     +10.278  setup: ``u_gather.tripped`` to the pin fault_n
shift    typ     +0.177   hold: ``u_gather.vmin7_q[14]`` to ``u_mult.product_q[31]``
shift    fast    +13.026  setup: ``u_frec.g_write[0].wdata_q[49]`` to the pin scan_out[0]
shift    fast    +0.090   hold: ``launch_en_q[0]`` to ``attempt_q`` in link group 2, link 7
=======  ======  =======  ==============================================================================

Not met
-------

The rate switch with the layout's delays fails on core_clk at both corners, as in every
release: 1.473 ns of low phase at the sinks at slow and 1.811 ns at fast, against half a clk_a
period (2.777 ns). Every status record comes back and up_tx_clk keeps 4.968/5.032 ns at slow
and 5.113/4.887 ns at fast at the pin. Glitch power is not in any power figure.

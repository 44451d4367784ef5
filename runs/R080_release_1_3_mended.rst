R080 and R081 Release 1.3 with the four RTL mends, sign-off
===========================================================

R080 rebuilt the chip from scratch with the flow of commit b5440fe (R078's ECO margin and the
round loop) on 8 threads. It reproduced R077's placement and route and R078's ECO figure for
figure (334 and 82 new cells, +0.027 ns setup and +0.058 ns hold over every scene on the
flow's extraction), with final DEF MD5 353443ea0db2e0d1fbde7a8c7080b7b1. Sign-off's slack
check passed, but the project's clock-tree check failed: core_clk's register skew was 0.545 ns
at slow on sign-off's extraction against release 1.3's goal of 0.45 ns.

::

    clock_tree: func_a slow_1p08V_125C: core_clk, 11769 register clock pins, insertion 2.481 to 3.025 ns, skew 0.545 ns (limit 0.450)
    clock_tree: func_a slow_1p08V_125C: core_clk earliest u_core.u_gather.cal_q[14]$_DFF_PN0_/CLK

Tap 7, which clocks the calibration and command queue capture flops (444 registers), ended
at 2.481 to 2.775 ns, every other branch at 2.92 to 3.03 ns. The ECO's first round had read
tap 7 at 3.303 ns and taken out three of its delay buffers, and its second round read it at
2.997 ns. Read afresh, in a process of its own, the ECO's own extraction gives 2.796 ns, as
sign-off's does (2.775 ns). Starting an incremental global route in that fresh process did not
change the figure; what makes the ECO's process read tap 7 late was not traced. Paths from tap 7's registers kept +0.49 ns at slow and paths into them
+0.13 ns, and hold into them +0.15 ns at fast, so tap 7 could take about 0.2 ns.

R081 adds a stage after the ECO (``flow/eco_skew.tcl``) that reads the ECO's database and
extraction afresh and puts delay buffers at the root of each branch whose earliest register is
more than 0.40 ns ahead of the latest one. It added two at tap 7 and routed three nets again:

::

    skew: before: core_clk registers 2.508 to 3.041 ns, skew 0.533 ns
    skew: branch core_clk_tap_7_net17967 registers 2.508 to 2.796 ns against the latest 3.041 ns, 2 delay buffers added
    skew: 0 router violations
    skew: after: core_clk registers 2.716 to 3.041 ns, skew 0.325 ns
    skew: after: func_a_slow setup 0.027 ns, hold 0.275 ns
    skew: after: shift_fast setup 12.961 ns, hold 0.058 ns

R081 is release 1.3's layout, which the flow of commit 78793f3 builds on 8 threads (final DEF
MD5 9a99ec127e4aeeb0ed0684cf0e1f8cf1). Its sign-off run used release 1.2's final DEF, built by
``make release-1.2``, as the frozen reference.

Sign-off
--------

The full sign-off run (85 min, with ``--record``) passed every check and every goal, with
the frozen check against release 1.2's final DEF:

::

    PASS  frozen       4 of 4 items passed, 557 s
    PASS  power        6 of 6 items passed, 816 s
            note: the workload test=workload_a runs clk_a at 6.666 ns, and the mode func_a signs it off at 5.555 ns
    PASS  slack        63 of 63 items passed, 910 s
    PASS  ir           2 of 2 items passed, 2366 s
    PASS  clocks       27 of 27 items passed, 3241 s
    PASS  lvs          26 of 26 items passed, 3727 s
    PASS  coverage     3 of 3 items passed, 4226 s
    PASS  drc          3 of 3 items passed, 4434 s
    PASS  gatesim      24 of 24 items passed, 4484 s
    PASS  mutants      2 of 2 items passed, 5064 s
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS petrolina_vbi: 30 passed; not applicable: rebuilt, levels, faults, record

Lines 99.42 % and branches 98.47 %; mutants 26 of 30 and 16 of 20 caught; the bench 18 of 18 and
the gate simulation 24 of 24; IR drop 0.36 % on VDD and 0.45 % (5.44 mV) on VSS at the power
of the 150 MHz workload; 78,543 cells placed at 68.9 %.

==================================================  =====================  =====================
Figure (sign-off extraction, slow unless stated)    R076 (release 1.3,     R081
                                                    before the mends)
==================================================  =====================  =====================
setup, func_a / func_b / shift                      +0.067 / +0.499 /      +0.048 / +0.377 /
                                                    +5.007 ns              +5.097 ns
hold, worst                                         +0.065 ns              +0.095 ns (shift)
core_clk insertion over register pins, func_a       2.585 to 3.023 ns      2.688 to 3.025 ns
core_clk skew, slow / typical / fast                0.438 / 0.354 / 0.287  0.337 / 0.263 / 0.227
SRAMs read at the next edge, clock pin              1.603 to 2.552 ns      1.577 to 2.473 ns
up_clk tree below the restore, fast                 0.519 to 0.575 ns      0.539 to 0.582 ns
worst clock pin at typical: register / gate / SRAM  118 / 103 / 105 ps     104 / 118 / 65 ps
flow's against sign-off's extraction                1.1 %, 8 ps            0.6 %, 12 ps
worst SRAM read, func_a                             +0.116 ns              +0.254 ns
link transmit / upstream transmit / receive         +0.862 / +0.477 /      +0.724 / +0.356 /
                                                    +2.370 ns              +2.359 ns
power, test=workload_a at 6.666 ns (sign-off)       128.2 mW               129.4 mW
power at 180 MHz, clock network (power-grade)       156.7 mW, 46.3 mW      158.2 mW, 47.0 mW
hold buffers                                        1.226 %                1.392 %
==================================================  =====================  =====================

Timed rate switch and upstream clock
------------------------------------

The timed runs now judge every row of the simulator's timing-check report. A row passes only
at the first flop of a synchronizer that the specification's crossing table names, with that
flop's own checks, or within rst_n's low time (0 to 100 ns in the testbench).

=========================  ======  ====================  ==============  =====
Layout and corner          Rows    First flop of a       In rst_n's low  Other
                                   synchronizer          time
=========================  ======  ====================  ==============  =====
release 1.2 (R063), slow   824     2 (SPI request)       406             416
release 1.2 (R063), fast   485     485 (one lnk_rx)      0               0
R080, slow                 600     1 (SPI request)       598             1
R080, fast                 485     485 (one lnk_rx)      0               0
R081, slow                 573     1 (SPI request)       571             1
R081, fast                 485     485 (one lnk_rx)      0               0
=========================  ======  ====================  ==============  =====

Release 1.2's layout was built for 150 MHz, and its 416 other rows at slow are all setup
misses of 1 to 43 ps into the gather's calibration capture flops under the 5.555 ns
testbench; with clk_a at 6.666 ns the same run gives none. On R081 the rows in reset fall in
every unit (224 in link group 0, 125 in group 1, 74 in group 2, 52 in the SPI unit, 37 in the
recorder, 34 in the upstream unit, 16 in the gather and 9 in the scheduler), the one
synchronizer row is the SPI request's first flop, and the fast corner's 485 rows fall on the
lnk_rx synchronizer of link 0 in link group 0, every 66.66 ns from 311.9 us. The other row is
a setup check on the scan data pin of ``u_clkrst.u_rst_a.sync_q[0]`` at 283.549 us: scan chain
1's lockup latch drives that pin and follows a core_clk flop, and with scan_en at 0 the flop
takes D. It fails check-rate-switch-slow and upstream-clock-slow.

::

    tchk_judge: at a synchronizer's first flop 1, within rst_n's low time 571, other 1
    tchk_judge: other: 283548.565 ns $setup on u_core.u_clkrst.u_rst_a.sync_q[0]$_DFF_PN0_ pin SCD, limit 496 ps, row 574
    RATE UPSTREAM PASS: 6 cycles, every status record right, no up_tx_clk phase under 4.500 ns at the pin
    RATE SWITCH FAIL: 81777 misses, 327097 short or unknown core_clk phases

The core_clk low phase is 1.507 ns at the sinks at slow and 1.835 ns at fast (1.656 and
1.905 ns at the clk_a pad's output), against 2.777 ns, as in every release. up_tx_clk keeps
4.969/5.031 ns at slow and 5.111/4.889 ns at fast at the pin, and every status record comes
back.

Not met
-------

The rate switch with the layout's delays fails on core_clk at both corners and, at slow, on
the scan data pin's setup check; the upstream clock at slow fails on the same check. Glitch
power is not in any power figure.

R063 Release 1.2: leaves within a span, sign-off
================================================

R062's layout failed the sign-off clocks check on three register clock pins (217 ps of slew at
typical under one leaf of tap 4) and put three recorder gates on a tap's branch net. This run
is the same flow with three changes (commit c31bf03): a leaf's registers lie within 200 um of
width plus height, a recorder gate moves up its tap's tree but never onto a branch, and the
routed ECO sizes up a tree buffer whose clock pins see over 0.19 ns of slew at slow. It is
release 1.2's layout.

Layout
------

The leaf span adds 100 leaves (1,971 tree buffers: 917 buf_4, 852 buf_8, 202 buf_16) and
makes taps 1, 2, 4 and 8 one level deeper than the least. The routed ECO again took 14 delay
buffers off late branches (11 and 3 in its two rounds), sized one leaf up for slew and repaired
setup to +0.281 ns at slow in func_a on its own extraction:

::

    eco: core_clk branches balanced to 2.981 ns, 11 delay buffers taken out, 0 added
    eco: 1 tree buffers sized up for slew
    eco: round 2: over limits: slew 0 capacitance 0 fanout 0
    eco: after: func_a_slow setup 0.281 ns, hold 0.217 ns
    eco: after: func_a_fast setup 3.565 ns, hold 0.063 ns
    eco: after: shift_fast setup 13.046 ns, hold 0.064 ns

On the flow's typical extraction no register clock pin sees more than 120 ps. Two recorder
gates' clock pins, at the top of tap 4's tree, see 0.21 and 0.27 ns; the clocks check counts
register clock pins only. The recorder macros are clocked 2.420 to 2.889 ns after the pad, so
recorders 3 and 6 no longer lead their capture flops, and their read paths still meet setup.

Sign-off
--------

The full sign-off run on this layout passed every check and every goal of the configuration
(the record check has no earlier figures to compare and writes them to ``runs/signoff.csv``):

::

    PASS  frozen       4 of 4 items passed, 544 s
    PASS  slack        63 of 63 items passed, 939 s
    PASS  power        6 of 6 items passed, 1251 s
    PASS  ir           2 of 2 items passed, 3628 s
    PASS  clocks       27 of 27 items passed, 3796 s
    PASS  lvs          26 of 26 items passed, 4041 s
    PASS  goals        11 of 11 items passed, 0 s
            clock_power_mw | 37.049 (at most 48)
            power_mw | 126.61 (at most 138)
            setup_slack_func_a_slow_1p08V_125C_ns | 0.46834 (at least 0.2)
            hold_slack_ns | 0.071334 (at least 0)
    SIGNOFF PASS petrolina_vbi: 30 passed; not applicable: rebuilt, levels, faults, record

``make signoff`` from a clean clone of commit c31bf03 in the project's folder, with an empty
build folder, took 2 h 57 min. It rebuilt release 1.1 (6_eco.def 80b57326...) and release
1.0 (5_final.def be347b8f...) from their commits, rebuilt the same final DEF as this run (MD5
fba22eef1ba9c3f1e6d25d0474a4ffa0), ended ``SIGNOFF PASS petrolina_vbi: 30 passed`` with the
lock compared against the locked files, and ran the project's scripts: every one passed, and
every self-test failed on its bad input, except the two listed rate-switch runs with the
layout's delays, which fail on core_clk as before.

Results
-------

Sign-off extraction, slow corner unless stated, against release 1.1 (R058, R059); the flow's
extraction in parentheses where release 1.2 holds both:

==================================================  =====================  ===========================
Figure                                              Release 1.1            R063
==================================================  =====================  ===========================
core_clk insertion, func_a                          2.847 to 3.432 ns      2.568 to 2.953 ns (2.980)
core_clk insertion, func_b                          2.799 to 3.384 ns      2.508 to 2.893 ns (2.918)
core_clk skew, slow / typical / fast                0.585 / 0.413 / 0.308  0.385 / 0.289 / 0.226
up_clk skew, slow                                   0.159 ns               0.187 ns (0.195)
up_clk tree below the restore, fast                 0.632 to 0.714 ns      0.479 to 0.563 ns
clock-pin slew at typical, worst                    95 ps                  76 ps
tree buffers (buf_4 / buf_8 / buf_16)               2 / 1,082 / 1,270      917 / 852 / 202
clock network power, typical, test=workload_a       60.3 mW                37.0 mW
total power                                         150.2 mW               126.6 mW
setup, func_a / func_b, slow                        +0.395 / +0.974 ns     +0.468 / +2.085 ns
hold, worst, fast                                   +0.038 ns (shift)      +0.071 ns (an output)
hold buffers                                        1.479 %                1.763 %
IR drop, VDD / VSS                                  0.37 / 0.44 %          0.41 / 0.37 %
up_tx_clk at the pin with delays, slow / fast       5.022/4.978, 5.111/4.889   4.918/5.082, 5.097/4.903
==================================================  =====================  ===========================

The project's own scripts pass on this layout: the clock-tree check at release 1.2's goals in
every mode and corner, the agreement of the two extractions (within 1.0 % and 10 ps), the
hold-buffer share, TopMetal2 spacing, scan shift, four-state, multiplier, zero-delay rate
switch, frame bound proof, upstream clock at slow and fast, views and pin order (96 sites, 0
differ). The clock network's parts (``make clock-power``): tree buffers' internal power
18.3 mW, switching 18.7 mW (wire 8.1, register clock pins 7.5, buffer inputs 3.0 mW). The
registers keep 69.7 mW, almost all clock-pin internal power, since the link groups' gates
stay open on the workload (R061).

Not run or not met
------------------

- The rate switch with the layout's delays fails on core_clk at both corners, as in releases
  1.0 and 1.1 (signoff/pending); its upstream half passes.
- Glitch power is not in the power figures, whose activity comes from a simulation without
  delays, and mode B's power was not measured.

R042 Rate switch with the layout's delays
=========================================

The rate-switch simulation passes on the routed netlist of R035 without delays and fails with
the layout's SDF delays, because every core_clk low phase is shorter than half a clk_a
period. This run splits that loss between the input pad and the clock tree at the slow and
fast corners, from the simulation and from the timer, and records the phases at each stage.
It used the routed netlist and DEF of R035 with the sign-off extraction of each corner:

::

    make check-rate-switch-slow check-rate-switch-fast check-rate-switch check-rate-switch-selftest \
        CHECK_DIR=build/rate_h CHECK_NETLIST=build/r035/pnr/5_final.v \
        CHECK_DEF=build/r035/pnr/5_final.def CHECK_SPEF_DIR=build/r035/signoff/parasitics

The timed checks now print the timer's phase report (``scripts/clock_phase.tcl``, func_a and
func_b) and the simulation's shortest phases at the clock pads, the clock select, the
core_clk root, three core_clk registers and the forwarded clock. The registers are picked on
the layout by the timer: the earliest that no clock gate stops (near), the latest (far), and
the one with the shortest low phase. A timed simulation takes 4 to 7 minutes on one thread.

Result
------

==================================  =======  ======================================  ================
Check                               Verdict  Shortest core_clk phase at the root     Frames
==================================  =======  ======================================  ================
check-rate-switch (no delays)       PASS     3.333 ns high and low                   288 of 288
check-rate-switch-fast              FAIL     low 2.405 ns (A), 3.238 ns (B)          288 of 288
check-rate-switch-slow              FAIL     low 2.066 ns (A), 2.918 ns (B)          no record
check-rate-switch-selftest          PASS     the gate-open fault is caught
==================================  =======  ======================================  ================

Both timed checks stay in the pending list as misses. The netlist simulation without delays
remains the hand-off result.

Where the low phase goes
------------------------

The timer reads the layout with the extraction and no derate, since the SDF carries none. A
stage's figure is its rise delay less its fall delay, wire included, which is what it adds to
the low phase. The last column is the simulation's shortest low phase at that net in steady
mode A.

======================================  ================  ==========  ==========  =========
Stage, func_a                           Cell              Slow        Fast        Simulated
                                                                                  slow, fast
======================================  ================  ==========  ==========  =========
low phase at the clk_a pin                                3.333       3.333
pad output ``u_pad_clk_a/p2c``          sg13g2_IOPadIn    -1.112      -0.870      2.222,
                                                                                  2.463
test mux ``u_clka_tmux``                sg13g2_mux2_2     -0.074      -0.025
gate ``u_gate_a``                       sg13g2_lgcp_1     +0.016      +0.009
select output ``u_clk_or``              sg13g2_or2_1      -0.047      -0.019      2.101,
                                                                                  2.419
root ``u_core_tmux``                    sg13g2_mux2_1     -0.035      -0.014      2.066,
                                                                                  2.405
low phase at the root                                     2.082       2.414
tree, root to the 10,876 registers                        -0.090 to   -0.045 to   1.978,
                                                          +0.080      +0.023      2.354
======================================  ================  ==========  ==========  =========

At slow the pad's rise arc gives 0.106 ns and its fall arc 1.217 ns, and at fast 0.043 ns and
0.912 ns. The pad therefore takes 1.11 ns of the low phase at slow and 0.87 ns at fast, 89 %
and 95 % of the loss at the root. The clock select's four cells take 0.139 ns (slow) and
0.049 ns (fast), and the tree behind the root moves the low phase of a register by -0.090 ns
to +0.080 ns at slow. The clk_b side loses the same (pad -1.118 ns, select -0.135 ns at slow),
and the up_clk pad 1.116 ns (slow) and 0.871 ns (fast). The simulation agrees with the timer
to within 16 ps at the root.

The kit's Liberty of sg13g2_IOPadIn at slow (24 fF load) gives a rise arc of 0.128 to
0.130 ns over every input transition from 0.12 ns to 3.5 ns, and a fall arc of 0.678 ns at
0.12 ns, 0.856 ns at 0.6 ns and 1.181 ns at 1.2 ns. The bidirectional pads of the library have
the same receiver tables. So the loss belongs to the receiver and grows with the board's
edge. The timer's sweep of the transition at the clock pins gives these low phases at the
pad's output, and at the root for slow:

=========================  =======  =======  =======  =======  =======
Transition at the pin      0.12 ns  0.25 ns  0.5 ns   1.0 ns   1.5 ns
=========================  =======  =======  =======  =======  =======
clk_a pad output, slow     2.787    2.728    2.581    2.221    1.866
core_clk root, slow        2.634    2.578    2.434    2.082    1.732
clk_a pad output, fast     3.072    2.988    2.816    2.463    2.107
up_clk pad output, slow    4.448    4.390    4.243    3.884    3.528
up_clk pad output, fast    4.737    4.654    4.481    4.129    3.773
=========================  =======  =======  =======  =======  =======

Even at a 0.12 ns edge the root's low phase stays under 3.333 ns at slow. Nor does another duty
cycle of the board's clock help: at slow the pin's low phase would have to be at least
4.58 ns, leaving a high phase of 2.08 ns, which the pad and select lengthen by only 0.92 ns
at fast, to 3.00 ns. With a 50 % clock at 150 MHz the 3.333 ns that the specification asks
cannot be reached by any change to the tree.

The tree's share
----------------

The timer walks the core_clk tree from the root through every buffer and clock gate and
compares each cell's output with its driver's. Over the whole tree at slow:

=================  =====  ==========================================
Cell               Count  Low phase change with its input wire (ns)
=================  =====  ==========================================
sg13g2_buf_8       1916   +0.000 mean, -0.007 to +0.012
sg13g2_buf_16      344    -0.002 mean, -0.009 to +0.015
sg13g2_slgcp_1     12     +0.046 mean, +0.036 to +0.084
=================  =====  ==========================================

The unbalanced stages, in the order of their share, are:

- The clock select, in which the clk_a test mux (sg13g2_mux2_2, rise 0.233 ns and fall
  0.306 ns at slow), the OR (sg13g2_or2_1, 0.118 and 0.165 ns) and the root test mux
  (sg13g2_mux2_1, 0.213 and 0.248 ns) each pass a fall more slowly than a rise. Only the gate
  (sg13g2_lgcp_1) runs the other way, by 0.016 ns.
- The delay chains that balance the early taps (``core_clk_delay*``, 79 sg13g2_buf_16). Each
  drives one buffer over a short wire and gives a rise of 0.095 ns and a fall of 0.104 ns, so
  a chain of ten, as on the way to ``g_grp[2].u_grp.health_up_q[7]``, takes 0.090 ns. That
  register has the shortest low phase of the chip (1.992 ns from the timer, 1.978 ns
  simulated).
- The loaded tree buffers (buf_8 and buf_16 with fanout) are balanced to within 0.015 ns, and
  the clock gates lengthen the low phase of the registers behind them by 0.036 to 0.084 ns.

Balancing the select's cells and the delay chains would give back up to 0.23 ns at slow, so
that the registers see about the pad's 2.22 ns, but no more than the pad leaves.

The kit's Liberty at slow, with a 0.1 ns input transition, shows which cells suit a balanced
stage. The figure is the cell's rise delay less its fall delay, so a negative one shortens
the low phase:

====================  ==========  ==========
Cell                  10 fF       50 fF
====================  ==========  ==========
sg13g2_or2_1          -0.047      -0.032
sg13g2_or2_2          -0.071      -0.081
sg13g2_mux2_1         -0.027      -0.020
sg13g2_mux2_2         -0.035      -0.050
sg13g2_dlygate4sd1_1  -0.026      -0.001
sg13g2_buf_16         -0.007      -0.006
sg13g2_buf_8          -0.006      -0.005
sg13g2_buf_2          -0.001      +0.007
sg13g2_inv_4          +0.001      +0.005
sg13g2_inv_8          +0.000      +0.002
sg13g2_and2_1         +0.023      +0.049
sg13g2_lgcp_1         +0.022      +0.048
sg13g2_slgcp_1        +0.023      +0.049
====================  ==========  ==========

The larger OR and mux are worse than the smallest ones, and the test mux on the clk_a side of
the select has been sized up to sg13g2_mux2_2 in this layout. A pair of equal inverters passes each edge once as a rise and
once as a fall, so a delay chain built from inverter pairs cancels its own difference, where
a chain of sg13g2_buf_16 adds it up. The gates and AND cells run the other way and can offset
the OR and muxes of the select.

Phases by window
----------------

The testbench sorts each phase into steady mode A, the switch (from the write of
CTRL.clk_sel until STATUS shows the new source) or steady mode B. Shortest high and low
phases in ns:

==================================  ============  ============  ============  ============  ============  ============
Net                                 A, slow       switch, slow  B, slow       A, fast       switch, fast  B, fast
==================================  ============  ============  ============  ============  ============  ============
core_clk root                       4.535, 2.066  4.573, 2.066  5.416, 2.918  4.235, 2.405  4.251, 2.415  5.084, 3.238
register of shortest low phase      4.623, 1.978  4.661, 1.978  5.504, 2.830  4.286, 2.354  4.302, 2.364  5.135, 3.187
far register (link group 1)         4.499, 2.102  4.537, 2.102  5.380, 2.954  4.226, 2.414  4.242, 2.424  5.075, 3.247
near register (receive buffer)      4.583, 2.018  4.621, 2.018  5.464, 2.870  4.265, 2.375  4.281, 2.385  5.114, 3.208
up_tx_clk at the pad's input        6.154, 3.846  6.154, 3.846  6.154, 3.846  5.891, 4.109  5.891, 4.109  5.891, 4.109
up_tx_clk at the pin                no pulse      no pulse      no pulse      5.561, 4.439  5.561, 4.439  5.561, 4.439
==================================  ============  ============  ============  ============  ============  ============

The switch itself makes no phase shorter than steady operation. core_clk pauses for 28.4 ns
at fast and 23.8 ns at slow when it moves to clk_b. The far register at fast is
``g_link[2].frame_q[58]`` and at slow ``g_link[3].frame_q[33]``, the latest of each corner.

Forwarded clock
---------------

At slow up_tx_clk reaches its 16 mA output pad with a low phase of 3.846 ns, and the pad
takes 4.048 ns to pass a fall into 10 pF (4.258 ns for a rise). The pin stays high after reset,
so the arm controller's model receives no record in any cycle. At fast
the pad takes 1.488 ns and 1.819 ns and the pin has 5.561 ns high and 4.439 ns low.

The present RTL drives up_tx_clk and its data from 30 mA pads, which have the 16 mA pads'
outline and pins. With the six pads swapped to sg13g2_IOPadOut30mA in copies of R035's DEF and
netlist (``build/rate_h/pad30``), the check ran unchanged on that layout. The timer gives
the 30 mA pad 4.099 ns for a rise and 3.907 ns for a fall into 10 pF at slow, and the slow
simulation again saw no pulse at the pin, since 3.907 ns is still 0.06 ns over the 3.846 ns
low phase. A board edge of 0.5 ns on up_clk would give a low phase of 4.24 ns at the up_clk
pad's output (table above), about 4.2 ns at the output pad.

How the simulator treats a short pulse
--------------------------------------

The simulator's help lists no option for transport delay or for pulse limits. A testbench
with two sg13g2_IOPadOut16mA, annotated with the slow IOPATH of up_tx_clk's pad (4.258 ns
rise, 4.048 ns fall), showed the delay to be inertial with the limit at the delay of the
pending edge:

===================  =================================================
Low pulse at c2p     At the pad
===================  =================================================
3.844 ns             nothing, the fall is dropped
4.15 ns              low for 4.36 ns (the fall matured before the rise)
4.5 ns               low for 4.71 ns
===================  =================================================

A pulse shorter than a cell's delay therefore disappears in the simulation, which is how
up_tx_clk loses its pulses. What was measured is the pad's Liberty arcs and the simulator's
inertial delay. What the pad's transistors make of a low pulse 7 ps shorter than their fall
delay was not simulated, since no transistor-level model of the pad was run, and this record
makes no claim about the waveform at a real pin.

A register write lost at slow
-----------------------------

At slow the first write of CTRL.clk_sel did not move the select: STATUS read
``0000000021000201`` 20 us later (idle, clk_b_active clear). The select moved at 535.1 us,
with the later write of CTRL that pulses rtt_clear and carries the same clk_sel. This fits
the register port's setup miss of R035: the timer of this run, without derate or
uncertainty, gives -0.373 ns from ``u_regs.word_q[7]`` to ``u_regs.clk_sel`` at slow, so the
new value reaches the flop after the edge that should take it. The timing checks report no
violation at that flop. The testbench now keeps such phases in the switch window and reports
the miss (``STATUS ... never showed clk_b active``). The same run also reports 538 setup
violations (486 of them in the link groups, 7 in the register port), and no record returns
at slow, so the lost write is one of several reasons for the slow failure.

Changes to the checks
---------------------

- The testbench measures the shortest high and low phase of 13 clock nets in each window and
  prints one line for each. The core_clk registers' short phases count as misses like the
  root's, and only the first five short pulses are printed, so that other misses stay in
  view. Without a layout, in CI on the synthesized netlist, no register is watched.
- ``scripts/clock_phase.tcl`` reports each stage from pad to root and to the picked
  registers, the spread over every register, each tree cell type and the forwarded clock,
  and writes the registers' names for the testbench. It finds the tree by walking the
  netlist, so it runs on any layout given by CHECK_DEF, whatever its outline or pads.
- The SDF script now matches the extraction to the layout by its nets: the count of nets in
  the SPEF must equal the DEF's routed nets, besides no routed net without parasitics. This
  replaces a test of the files' age, which refused R035's sign-off extraction because the
  layout had been rebuilt unchanged after it. Given the route stage's own extraction
  (``4_route.spef``, 74,751 nets) against ``5_final.def`` (74,677 routed nets), it failed as
  it must.

Not checked
-----------

The typical corner was not simulated. Mode B was simulated only after a switch, and at slow
its window opens only after the second write took effect (61 us after the halt, against
14 us at fast).
The near register in the phase table is the receive buffer's core_clk port, the earliest
register that no gate stops. The 30 mA pads were tried on a copy of the R035 layout at slow
only, without a new extraction, which their unchanged outline and pins allow.

R061 Clock power and core_clk latency of release 1.1
====================================================

Release 1.1 (R059) draws 150.2 mW at the typical corner on the mode A workload
(``test=workload_a``), 60.3 mW of it in the clock network, and its core_clk register clock
pins lie 2.847 to 3.432 ns after the clk_a pad at slow. The next layout must bring the clock
network to at most 48 mW, the total to at most 138 mW and core_clk insertion to at most
3.2 ns with at most 0.45 ns of skew. This run measures where the power and the insertion
delay go on R059's layout, with two new reports, and changes no design file.

The measurement
---------------

``make clock-power`` reads a final layout's DEF, the typical extraction and the activity
of a sign-off run (a zero-delay simulation of ``test=workload_a``), with the func_a
constraints, and prints the total, the clock network by part, by clock and by unit, each
clock gate's open share and the power behind it, and the tree buffers by cell and level.
The registers' and macros' share that the clock alone causes is taken from a second
evaluation in which every other pin of those cells keeps its duty cycle but does not
toggle. The report runs on OpenROAD, as sign-off's power check does, because the layout
tool puts the registers' internal power of this layout at 38.0 mW against the 70.0 mW of
both OpenROAD and sign-off. Which model is closer to the cells was not traced.

``make clock-stages`` runs on the layout tool at slow in func_a with the sign-off
extraction. It walks core_clk and up_clk from their pads, groups the register clock pins
by tap (the net ``core_clk_tap_N`` on their path) and by clock gate, and prints the
earliest and the latest pin of each group with every stage from the pad. A stage's delay
includes the wire out of it, and its wire column gives the routed length of that net.

Both ran on the build of release 1.1 (``6_eco.def`` and the sign-off run of
``petrolina_vbi_eco``), with ``POWER_DEF`` and ``POWER_SIGNOFF_DIR`` pointing there. By
default they read ``build/pnr/5_final.def`` and ``build/signoff/petrolina_vbi``.

Power by part
-------------

==========================================  ==========  =============================
Part, typical, func_a, workload_a           R061 (mW)   Sign-off of R059 (mW)
==========================================  ==========  =============================
tree buffers, internal                      37.79       37.8
switching, wire                             8.47
switching, register clock pins              7.51
switching, SRAM clock pins                  0.01
switching, clock gate pins                  0.02
switching, buffer inputs                    6.49
switching, other pins                       0.01
clock network (buffers and nets)            60.29       60.26 (timer's group: 60.34)
clock gates, internal                       0.04
select, test muxes and restore, internal    0.02
clock input pads, internal                  0.02
register clock pins, internal               69.78       registers 70.03 in all
SRAM clock pins, internal                   0.49        macros 0.51 in all
all that the clocks draw                    130.65
total                                       150.42      150.21
==========================================  ==========  =============================

The total is 0.21 mW over sign-off's. This run reads the func_a constraints, with clocks
and case analysis, where sign-off's power check reads only the port loads, and 3,194 pins
then take their activity from the timer rather than from the file (338 clock pins and
ports, 2,786 pins of repair buffers and the like). The timer's groups show where it lands:
registers +0.13 mW and clock network +0.08 mW. The report also reads the kit's SRAM
Liberty, where sign-off reads its own copies, which differ in timing arcs only.

Of the registers' 70.06 mW of internal power, 69.78 mW remains when no data, reset, scan
or output pin toggles, so the register figure is almost entirely the clock. The clocks
draw 130.7 mW of the 150.4 mW, and the pads 19.0 mW.

By clock and by unit
--------------------

=========  =======  =====  =========  ====  =======  =====  =====  =========  ====  ======
Clock      Buffers  Gates  Registers  SRAM  Buffers  Nets   Gates  Registers  SRAM  Total
           (count)                          (mW)     (mW)   (mW)   (mW)       (mW)  (mW)
=========  =======  =====  =========  ====  =======  =====  =====  =========  ====  ======
core_clk   2,222    12     11,665     14    37.34    22.17  0.03   68.96      0.38  128.89
clk_a      1        1      8          0     0.01     0.02   0.00   0.05       0.00  0.09
clk_b      1        1      7          0     0.00     0.01   0.00   0.04       0.00  0.07
up_clk     71       1      304        2     0.32     0.23   0.00   0.55       0.11  1.22
spi_clk    59       0      189        0     0.11     0.08   0.00   0.18       0.00  0.38
=========  =======  =====  =========  ====  =======  =====  =====  =========  ====  ======

The clk_a and clk_b rows are the sides of the select up to its OR gate. The total column
also holds the muxes, the OR, the restore and the clock pads (0.05 mW in all). A buffer or
net that drives more than one unit is split among them by the clock pins under it.

=======================  ===========  ========  ===============  ==========  ==========
Unit                     Buffers      Nets      Registers' pins  SRAM pins   Total
                         (mW)         (mW)      (mW)             (mW)        (mW)
=======================  ===========  ========  ===============  ==========  ==========
link group 0             8.78         4.77      15.63            0           29.19
link group 1             9.03         4.84      15.61            0           29.49
link group 2             8.89         4.94      15.55            0           29.40
gather                   3.65         2.54      8.65             0.21        15.04
scheduler                1.25         0.88      2.78             0.07        4.98
recorder                 2.20         1.64      3.56             0.00        7.42
uplink                   1.96         1.44      3.70             0.21        7.33
SPI and register file    1.75         1.35      4.08             0           7.19
clock and reset          0.06         0.06      0.21             0           0.34
=======================  ===========  ========  ===============  ==========  ==========

The three link groups take 88.1 mW, two thirds of what the clocks draw. 0.22 mW sits on
tree buffers with no clock pin under them, among them 13 with no load at all, which were
not traced.

Clock gates
-----------

The open share is the toggle rate of a gate's GCLK against its CLK on the workload, and
the power behind a gate counts its own, the buffers and nets under it and the clock-pin
share of the registers and macros that it gates.

==============================  ==========  =============  =========  =======  ===========
Gate                            Open        Enable duty    Registers  SRAM     Behind (mW)
==============================  ==========  =============  =========  =======  ===========
select ``u_gate_a`` (lgcp)      100 %       1.000          11,665     14       128.90
select ``u_gate_b`` (lgcp)      0 %         0.000          0          0        0.00
link group 0                    100 %       1.000          2,328      0        24.87
link group 1                    100 %       1.000          2,328      0        24.81
link group 2                    100 %       1.000          2,328      0        24.82
multiplier                      0.3 %       0.003          128        0        0.01
upstream transmitter (up_clk)   4.8 %       0.048          165        0        0.06
recorders 0 to 7, each          0 to 0.1 %  at most 0.001  0          1        0.00
==============================  ==========  =============  =========  =======  ===========

The three link-group gates never close on this workload, so their 74.5 mW is spent as if
they were not there. The multiplier, transmitter and recorder gates are almost always
closed, but they gate 293 registers and 8 macros, too few to matter. The other
4,553 core_clk registers and 6 macros hang on the nine taps, which have no gate.

Tree buffers
------------

==============  =======  ============  ===========  ==============
Cell            Count    Internal mW   Mean fanout  Mean load (fF)
==============  =======  ============  ===========  ==============
sg13g2_buf_16   1,270    27.06         7.00         58.4
sg13g2_buf_8    1,082    10.71         5.21         31.6
sg13g2_buf_4    2        0.01          7.50         38.6
==============  =======  ============  ===========  ==============

Of the 2,354 tree buffers, 1,152 drive exactly 8 loads, the kit's default fanout limit,
177 drive one and 13 none. core_clk's buffers by level, counted from the pad, where levels
1 to 10 are the root, trunk, branches and balancing buffers and the trees start below:

=======  =====  ======  =====  ===========  ===========  ==============
Level    Count  buf_16  buf_8  Internal mW  Mean fanout  Mean load (fF)
=======  =====  ======  =====  ===========  ===========  ==============
1 to 10  213    210     3      4.49         0.9 to 8     15 to 208
11       653    633     20     13.94        7.67         44.9
12       349    314     35     7.20         7.40         45.0
13       251    54      197    3.33         4.69         44.5
14       492    17      475    5.55         5.24         29.9
15       120    17      103    1.42         5.68         38.6
16       144    10      134    1.40         6.95         31.9
=======  =====  ======  =====  ===========  ===========  ==============

A sg13g2_buf_16 draws 21 uW of internal power at 150 MHz and a sg13g2_buf_8 10 uW. The
link groups' own trees are built of sg13g2_buf_16 alone (about 1,000 of the 1,270), and
the buffers of levels 11 and 12 drive about 45 fF each. Whether a sg13g2_buf_8 keeps the
clock-pin slew at those loads was not checked. The 22.5 mW of net switching is 8.5 mW of
wire, 7.5 mW of register clock pins and 6.5 mW of the buffers' own inputs.

core_clk stages
---------------

Earliest and latest register clock pin of each root at slow, func_a, rising edge, from
the clk_a pad. Levels are the buffers below the last trunk, branch or balancing buffer
on the earliest and the latest path (the same on both in every root), against ``ceil(log8(N))`` for the N clock pins under the root.

=====================  ===========  =====  ===========  ========  ========  ========
Root                   Clock pins   Least  Levels       Earliest  Latest    Spread
                                           built        (ns)      (ns)      (ns)
=====================  ===========  =====  ===========  ========  ========  ========
link group 0 gate      2,328        4      4            3.055     3.119     0.064
link group 1 gate      2,328        4      4            3.036     3.141     0.105
link group 2 gate      2,328        4      4            2.932     3.035     0.103
multiplier gate        128          3      4            3.046     3.088     0.042
transmitter (up_clk)   165          3      4            2.954     2.983     0.030
tap 0                  288          3      4            2.992     3.195     0.203
tap 1                  297          3      6            2.961     3.230     0.268
tap 2                  387          3      5            2.847     3.044     0.198
tap 3                  539          4      5            3.083     3.172     0.090
tap 4                  497          3      6            3.085     3.432     0.347
tap 5                  622          4      5            3.001     3.151     0.150
tap 6                  873          4      4            3.026     3.121     0.095
tap 7                  683          4      5            3.111     3.215     0.105
tap 8                  373          3      5            3.071     3.242     0.172
=====================  ===========  =====  ===========  ========  ========  ========

The transmitter's figures are up_clk's, from the up_clk pad. Each recorder gate drives its
macro's clock pin alone, 2.269 to 2.550 ns after the pad.

The latest pin, ``u_core.u_spi.u_regs.launch_delay[0]`` under tap 4, takes the same stages
as the latency table of the specification (section "Clock tree latency") for R058, since the
ECO left core_clk as it was (abridged)::

    u_pad_clk_a                             sg13g2_IOPadIn      1     207    0.138    0.138
    u_core.u_clkrst.u_core_tmux.u_mux       sg13g2_mux2_2       1       9    0.209    0.895
    core_clk_root15148                      sg13g2_buf_16       8     710    0.218    1.113
    core_clk_trunk_015149                   sg13g2_buf_16       7     799    0.234    1.347
    core_clk_tap_4_115186                   sg13g2_buf_16       1       4    0.135    1.831
    core_clk_delay15248                     sg13g2_buf_16       1      32    0.103    2.206
    clkbuf_0_core_clk_tap_4_net14893        sg13g2_buf_16       3    1960    0.305    2.511
    clkbuf_5_2__f_core_clk_tap_4_net14893   sg13g2_buf_16       3    1017    0.227    3.249
    clkbuf_leaf_16_core_clk_tap_4_net14893  sg13g2_buf_8        2      27    0.183    3.432
    balancing buffers 3 (0.375 ns), tree levels below the last branch buffer 6

Every core_clk path spends 0.895 ns in the pad, the select and the test muxes before the
root buffer, and about 1.3 ns in the root, trunk, branch and balancing buffers on the
earliest and the latest path. Every tap's tree but tap 6's has one or more levels over the least,
three in taps 1 and 4, and taps 1, 4 and 8 end latest. The link groups' trees have the least depth
and end within 0.11 ns of each other. The balancing buffers (51 in all) add 0.21 to
0.42 ns to the early branches on the paths printed, so that they end near the late taps.

What was not measured
---------------------

- Glitch power. The activity is from a simulation without delays.
- func_b and the mode B workload, and the power at other corners.
- The 0.21 mW by which the total exceeds sign-off's was not split between the constraints,
  the timer-set pins and the SRAM Liberty.
- Which power model of the registers, the layout tool's or OpenROAD's, is closer to the
  cells. Sign-off's limit is read on OpenROAD's.
- Stage tables of spi_clk and of up_clk's registers outside the transmitter's gate, and
  the falling edges.
- The unit split of shared buffers and nets follows the clock-pin count under them, not
  each pin's own power.
- The 13 tree buffers without a load.

Self-tests
----------

Both reports stop with a non-zero exit on a missing or empty input, and their self-tests
feed them a bad one::

    clock-power: FAIL build/none/activity.tcl is missing
    clock_power: FAIL activity file sets no activity
    clock-power-selftest: the check failed on its bad input, as it must
    clock_stages: FAIL slow extraction .../selftest/missing.spef is missing or empty
    clock-stages-selftest: the check failed on its bad input, as it must

R008 Setup at placement
=======================

The placement of R004 missed setup in func_a by 3.69 ns (TNS -272 ns) at the slow
corner with 5 % OCV and the full uncertainty. The stage's aim is a miss of no more than
5 % of the period (-0.33 ns in func_a, -0.42 ns in func_b), with ideal clocks, which
leaves the rest to the clock tree stage. This run found three causes and fixed each.

Causes
------

The worst path ran from the multiplier's product register to ``vcal7_q``, and its
cells stood on both sides of the status-bank row::

  u_core.u_gather._07483_/Y (sg13g2_nand2_1)   at (1465,  881)  0.113 pF  1.10 ns
  u_core.u_gather._08645_/X (sg13g2_or2_1)     at (1458, 1040)
  u_core.u_gather._08663_/X (sg13g2_a21o_1)    at (1444,  881)  0.103 pF
  u_core.u_gather._08717_/Y (sg13g2_nand2_1)   at (1440, 1032)  0.099 pF  1.17 ns

The gather filled the channel between the banks and the calibration macro and then
spilled under the bank row, so its datapath crossed the 140 um of macro and halos
several times, each time through a cell of the smallest size. The recorder's write path
from ``frozen_q`` (-3.52 ns) and the scheduler's ``launch_en`` (-3.26 ns) were chains
of the same small cells on long wires. Placement ran no setup repair at all.

Once the gather was held together, the worst paths were the macro reads: the read
flops had drifted towards their loads, up to several hundred micrometres from the
macro pins, where the plan leaves about 0.6 ns after the macros' 5.5 ns of
clock-to-data::

  u_core.u_gather.u_bank1.u_macro/A_DOUT[0]    5.508 ns
  max_cap13334/X (sg13g2_buf_1)                0.109 pF  0.612 ns
  rebuffer2832/X (sg13g2_buf_1)                0.127 pF  0.885 ns
  u_core.u_gather.bank_q[1][0]/D               slack -1.181 ns

Fixes
-----

* Synthesis builds for speed (``synthesize -goal speed``). Its own estimate of the
  period went from 6.81 ns to 5.97 ns, for 0.8 % more logic area.
* The gather is held in the channel where the banks' pins face the calibration
  macro's, by a placement region (``flow/regions.tcl``), and the channel is 220 um
  deep, where it was 150 um. The gather fills 55 % of it.
* Every flop that a macro output drives alone (352 of them: banks, calibration,
  queue and both upstream buffers) is fixed at its pin on the first rows outside the
  halo before global placement (``place_capture_flops``).
* Placement repairs setup after legalization. The repair keeps the buffers of the
  fanout trees: the first try took 2,795 of them out and full timing rejected the
  result (WNS -5.44 ns), so the repair was taken back.

Results
-------

Timing at the slow corner with 5 % OCV, ideal clocks, scan flops and clock gates in,
``make timing-place``:

====================================  =============  ============  ==============
Placement                             R004           gather held   R008
====================================  =============  ============  ==============
worst setup slack, func_a             -3.689 ns      -1.181 ns     -0.023 ns
total negative slack, func_a          -271.7 ns      -23.3 ns      -0.25 ns
worst setup slack, func_b             not run        not run       +0.471 ns
worst hold slack (not repaired)       -0.649 ns      -0.654 ns     -0.663 ns
start utilization                     64.6 %         60.9 %        60.9 %
placed utilization                    67.7 %         63.6 %        64.1 %
die over routing capacity             7 %            4 %           9 %
tracks over 115 %                     21,262         11,034        33,757
====================================  =============  ============  ==============

The middle column had the speed goal, the new core (R007) and the gather region, but
not the fixed read flops, and its repair was taken back. The remaining func_a misses
are the recovery of the gather's flops from its reset release (-0.023 ns), which the
clock tree stage meets with real latencies.

Open
----

Routing demand rose with the repair (4,002 buffers, 9,767 cells resized), and 9 % of
the die asks for more than detailed routing can fill; R009 follows it. Hold is not
repaired at placement.

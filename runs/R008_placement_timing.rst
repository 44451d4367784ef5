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

Once the gather was held together, the worst paths were the macro reads. The read
flops had drifted towards their loads, and a bank output drove 0.24 pF of wire through
two small buffers, where the plan leaves about 0.6 ns after the macros' 5.5 ns of
clock-to-data::

  u_core.u_gather.u_bank1.u_macro/A_DOUT[0]    5.508 ns
  max_cap13334/X (sg13g2_buf_1)                0.109 pF  0.612 ns
  rebuffer2832/X (sg13g2_buf_1)                0.127 pF  0.885 ns
  u_core.u_gather.bank_q[1][0]/D               slack -1.181 ns

Fixes
-----

* Synthesis builds for speed instead of its balanced default (see the tool notes).
  Its own estimate of the period went from 6.81 ns to 5.97 ns, for 0.8 % more logic
  area. At the default the multiplier's and the offset's adders came out as ripple
  chains.
* The gather is held in the channel where the banks' pins face the calibration
  macro's, by a placement region (``flow/regions.tcl``), and the channel is 200 um
  deep, where it was 150 um. The gather fills 56 % of it.
* Every flop that a macro output drives alone (352 of them: banks, calibration,
  queue and both upstream buffers) is fixed at its pin on the first rows outside the
  halo before global placement (``place_capture_flops``).
* Placement repairs setup after legalization. Full timing took the whole repair back
  twice. The first try took 2,795 fanout-tree buffers out and was rejected at WNS
  -5.44 ns, and the next run, which kept them, held its repair. On the floorplan of
  R009 it was rejected again, at -1.60 ns. The repair alone on a copy of that
  placement, saved just before it, was rejected in the same way with the downsizing of
  its first pass (6,171 cells) and held at +0.29 ns without it. The repair now keeps
  the trees' buffers and makes no cell smaller.

Results
-------

Timing at the slow corner with 5 % OCV, ideal clocks, scan flops and clock gates in,
``make timing-place``:

====================================  =============  ============  ==============
Placement                             R004           gather held   R008
====================================  =============  ============  ==============
worst setup slack, func_a             -3.689 ns      -1.181 ns     +0.215 ns
total negative slack, func_a          -271.7 ns      -23.3 ns      0
worst setup slack, func_b             not run        not run       +0.446 ns
worst hold slack (not repaired)       -0.649 ns      -0.654 ns     -0.663 ns
start utilization                     64.6 %         60.9 %        60.9 %
placed utilization                    67.7 %         63.6 %        64.2 %
die over routing capacity             7 %            4 %           7 %
tracks over 115 %                     21,262         11,034        18,269
====================================  =============  ============  ==============

The middle column had the speed goal, the new core (R007) and the gather region, but
not the fixed read flops, and its repair was taken back. In R008 the repair added
1,575 buffers and sized 1,568 cells (0.7 % of the cell area). The worst func_a
endpoints are now in the link front ends' CRC registers (+0.215 ns), and the SPI
register read into ``ack_rdata``, which started the repair at -1.11 ns, is met. The
routing figures of R008 include the floorplan changes of R009.

Open
----

Hold is not repaired at placement (ideal clocks). The figures are at the placement
stage with ideal clocks, so they do not yet hold for the clock tree's real latencies
and skew.

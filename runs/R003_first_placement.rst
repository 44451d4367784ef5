R003 First placement of the chip
================================

This was the first floorplan and placement of the whole chip at LINKS = 24, with the
flow mode of the constraints at the slow corner. It decided the link pad sides, the
high-fanout trees and the TopMetal1 line width, and it showed that the chip does not
route at this utilization.

Cause
-----

The first placement started at 66.4 % utilization (target 62 %) and ended at 69.5 %.
A global route with the layer adjustments of ``flow/place.tcl`` (Metal2 0.65, Metal3
0.5, Metal4 and Metal5 0.15) found 27 % of the die asking for more tracks than detailed
routing can fill, 152,414 tracks over 115 % and up to 11 times the capacity at
(1915, 2074) um. The router's message is kept with the tool notes.

The worst spot was the north-east corner, where link group 0 was split between the two
link pads at the east end of the north side and the east side, beside the transmit
buffer. The slowest paths were not logic but nets of thousands of loads: scan_en, the
core reset and the gather's select reached their loads through buffer chains up to 30
deep that timing-driven placement and repair had built (reset recovery -5 ns, select
-5.8 ns).

Fixes
-----

* The links now use the east, south and west sides only (``link_sides`` in
  ``flow/settings.tcl``). Group 0 lies along the east side, and the north side holds
  the 15 clock, upstream and fault pads and 10 supply pads.
* Nets of more than 64 loads are held untouched through the first global placement,
  then rebuilt as balanced trees of ``sg13g2_buf_4`` split by place into groups of at
  most eight (``flow/fanout_trees.tcl``). scan_en now reaches its 10,749 pins through
  4 levels of 1,536 buffers (10 levels and 1,663 buffers after repair of long wires),
  where it had 30 levels.
* TopMetal1 lines are 4 um wide every 50.4 um, where they were 10 um every 75.6 um,
  because the via stacks under them close Metal2 and Metal4 across their width. The
  grid solver gave 8.1 mV (99.9th percentile) and 5.8 mV (median) of VDD drop at
  163 mW, against 15.7 mV and 7.6 mV before.
* Signals may use Metal1 as the requirements allow.

Experiments, each judged at global route on the same netlist:

=====================================  ========  =====================  ============
Run                                    LINKS     die over capacity      worst spot
=====================================  ========  =====================  ============
first placement                        24        27 %                   1113 %
links off the north side               24        27 %                   642 %
  routability-driven placement         24        27 %                   509 %
  placement density 0.60               24        26 %                   573 %
  layer adjustments 0.2 everywhere     24        28 %                   640 %
links off the north side               20        18 %                   331 %
  column gap 100 um                    20        19 %                   385 %
  Metal1 for signals                   20        15 %                   301 %
  mesh pitch 100.8 um                  20        18 %                   327 %
  almost no mesh (403.2 um)            20        17 %                   277 %
=====================================  ========  =====================  ============

The mesh, the density and the column gap change little. The utilization does: at
LINKS = 20 the start is 61.3 % and the overflow falls by a third.

Scan
----

Both chains hold 5,368 flops. Chain 0 stays on the core clock tree, and chain 1 passes
four lockup latches on its way through the up_clk, spi_clk, clk_a and clk_b trees. The
36 synchronizers were kept whole, first stage first, and the chains end on
``u_core.g_grp[2].u_grp.sel_data_q[25]`` and on the last stage of the clk_b reset
synchronizer. ``scripts/check_floorplan.tcl`` traced both chains from their scan output
gates back to the scan input pads.

Open
----

At LINKS = 24 with today's RTL the start utilization is 65.0 % and 24 % of the die is
over capacity. The flow mode's worst setup paths at placement are RTL structure, not
placement: the soft link reset from the register file and the core reset release reach
every link flop in one cycle (recovery -5.2 ns), and the gather's select reaches the
8:1 stages of all groups unregistered (-4.9 ns). Detailed routing was not tried.

R041 Freeze outline
===================

The locked limits now hold the die area to at most 6,900,000 um2, and the 2645 um die of
R035 (6.996 mm2) fails that goal. The frozen netlist needs 1.127 mm2 of cells after the
scan swap and 1.268 mm2 of macros, which at 62 % is a core of 3.863 mm2, 1965.5 um
square. With 330 um from the die edge to the core the die is 2625.5 um square
(6.893 mm2), and its pad rows of 1985.5 um hold 24 sites of 80 um a side.

The flow settings take ``die_size 2625.5`` and ``sites_per_side 24``, and everything else
follows from them: the pad ring, the macro column and its channels, the regions and the
grid. The stages ran from the frozen netlist of R035 on 8 threads, floorplan and placement
in about two minutes.

Netlist
-------

96 sites less 26 fixed signal pads and 48 link pads leave 22 supply sites, where the chip
top still counts ``100 - 26 - 2 x LINKS`` and instantiates 26 supply pads. The pad script
stops on such a netlist. This run therefore used the frozen netlist with the four supply
pads of the highest index removed (``u_pad_vdd[7]``, ``u_pad_vss[7]``,
``u_pad_iovdd[4]`` and ``u_pad_iovss[4]``), which is the netlist that the chip top gives
once its free sites count 96. Supply pads have no signal pins, so nothing else differs.
The chip top's count must change before the next synthesis.

Changes
-------

- rst_n moved to the north end of the west side, beside the clock select and the reset
  synchronizers. In R035 it stood at the south end of the test pads, and its release
  reached the core_clk synchronizer 0.395 ns after its one-period bound in func_b, through
  the rst_n fanout tree, which starts at the middle of its loads, and four hold buffers.
- The six reset synchronizer flops of clk_a, clk_b and core_clk now hang on a buffer of
  their own, ``reset_sync_root``, placed on the core edge beside the rst_n pad and fed
  straight from it after the fanout trees are built. The up_clk synchronizer takes its
  reset through the up_reset logic and stays on the tree.
- The region script holds the reset release hops that the RTL now has (see Resets in the
  specification) in their regions. The frozen netlist has none, and the script says so.
- The floorplan check counts the pads on each side against ``sites_per_side``. Run on the
  R035 layout it fails, as it must::

      check_floorplan: FAIL die: 2645.00 x 2645.00 um, planned 2625.5
      check_floorplan: FAIL pad_sites: north/east/south/west 25/25/25/25 pads on 24 sites a side

Results
-------

=========================================  ===================  ===================
Figure                                     R035 (2645 um die)   R041
=========================================  ===================  ===================
die                                        6.996 mm2            6.893 mm2
core                                       1984.32 x 1980.72    1965.12 x 1961.82
starting utilization                       60.9 %               62.1 %
supply pads (VDD, VSS, IOVDD, IOVSS)       8, 8, 5, 5           7, 7, 4, 4
supply pads north, east, south, west       10, 5, 5, 6          9, 4, 4, 5
channels (um)                              70 to 108            66 to 104
east strip (um)                            700                  680
gap, receive to transmit buffer (um)       88                   69
utilization after placement                63.7 %               64.5 %
setup at placement, func_a, slow           +0.203 ns            +0.211 ns
hold at placement (ideal clocks)           -0.644 ns            -0.663 ns
gcell edges over capacity at placement     6,309 (18,037)       5,153 (15,763)
worst horizontal cut                       0.57 (bank 1)        0.56 (bank 0)
worst vertical cut                         0.51                 0.49
=========================================  ===================  ===================

The setup figure is ``make timing-place`` in func_a at the slow corner with ideal clocks;
its worst path runs from the calibration read register to the multiplier's first stage.
The gcell figures are the edges of the placement's global route over their adjusted
capacity, with the tracks over in brackets, summed from its congestion report. The floorplan
check passes every item, the start utilization at 62.1 % against 62 % within 2 points. The
pictures of the floorplan and the placement are ``1_floorplan.png`` and ``2_place.png``
in the run's folder.

Not checked
-----------

The outline has not been through the clock tree or routing here, so the IR drop with 22
supply pads, the router's violations and the sign-off DRC are not measured. The rst_n
path's bound is judged after the clock tree, in R043.

R030 Floorplan three, one macro column
======================================

Floorplan two put two 784 um macros side by side in every row, which leaves at most
415 um of the core's width for north-south wiring at every row, and about 1,700 nets had
to pass there (R011, R023). Floorplan three keeps every horizontal line across the core
to at most one macro, except the south row, below which only pads lie. Twelve macros stand
in one column, paired across channels that open at both ends. The two south corners hold
recorders 6 and 7, pins up. The transmit buffer takes the north-east corner. The stages
below ran on the same netlist (LINKS = 24, 56,149 cells) with 8 threads. Each line was
judged at placement by the global route that placement runs, and the congestion report's
gcell edges were summed by hand for the figures of R030e.

Runs
----

R030a. Column at x = 500 um from the core edge (die x 830 to 1615), channels of 66 um
each, regions for the link groups only. Setup at placement -2.284 ns: the scheduler spread
across the column, and a ``nor4_1`` in its launch decode drove 0.18 pF with a 4.6 ns slew.
Global route: 3 % of the die over capacity, 6,917 tracks over 115 %, worst 209 % at the
east end of the recorder 0 and 1 channel.

R030b. The gather and the scheduler held in the east strip between link groups 0 and 1.
Setup +0.034 ns. The overflow stayed at the east ends of the channels, since every bank,
calibration and queue pin now left by the east end.

R030c. The gather moved to the west strip above link group 2, the scheduler kept east, so
that the bank and calibration wires leave west and the queue's east. Setup +0.230 ns,
2 % of the die, 3,210 tracks over 115 %, 288 gcell edges short of tracks, worst 182 % at
the west end of the bank channel.

R030d. Column at x = 580 um and channel heights in proportion to the signal nets on each
pair's pins (recorder pairs 205, the others 278). Setup -0.222 ns, 2 %, 3,331 tracks over
115 %, worst 170 % at the corner where the receive buffer's top met the transmit buffer's
bottom: their x ranges touched, so the line between them was a wall from x = 820 um to the
east edge.

R030e. A 40 um lane under the corner macro and a density cap of 50 % for 40 um outside
each channel end. The router no longer reported the die as unlikely to close. Horizontal
overflow inside the channels, summed over gcell edges: recorder 4 and 5 none, recorder
2 and 3 none, recorder 0 and 1 2,666 tracks, bank channel 4,018, calibration and queue
1,527, south strip 958.

R030f. The receive buffer stands beside the corner macro instead of below it, with the
column moved to x = 490 um so that the two are 88 um apart, and a north strip of 70 um
above it for the upstream receiver. That gives the channels the 117 um that the lane and
the stacked corner had taken. Channel weights 205, 205, 250, 330 and 290 nets give 70, 70,
82, 108 and 98 um. Setup +0.068 ns at placement with ideal clocks.

.. list-table:: Placement of each line (flow mode, slow corner, ideal clocks)
   :header-rows: 1
   :widths: 12 48 12 28

   * - Run
     - Change
     - Setup (ns)
     - Global route at placement
   * - R030a
     - one column, equal channels
     - -2.284
     - 3 %, 6,917 tracks over 115 %
   * - R030b
     - gather and scheduler held east
     - +0.034
     - hot spots at the channels' east ends
   * - R030c
     - gather west, scheduler east
     - +0.230
     - 2 %, 3,210 tracks over 115 %
   * - R030d
     - channel heights by pin nets
     - -0.222
     - 2 %, 3,331 tracks over 115 %
   * - R030e
     - lane under the corner, caps at the channel ends
     - -0.203
     - channels 2 to 4 over, 9,169 tracks in all
   * - R030f
     - receive buffer beside the corner macro, channels 70 to 108 um
     - +0.068
     - carried on to R031

Cut table
---------

The project's connectivity script (``make connectivity``) measured R030f's placement. The
worst horizontal line runs through status bank 1 (y = 1760 um) with 1,728 nets over 2,949
Metal2 and Metal4 tracks (ratio 0.59), and the worst vertical line at x = 826 um with
1,905 nets over 3,702 Metal3 and Metal5 tracks (0.51). The same script gives the line at
y = 1015 um of R011 1,740 nets over 939 tracks (1.85). Inside the channels the lines of the
script say nothing, and R030e's overflow there is what set their heights.

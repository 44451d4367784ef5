===============================
Petrolina-VBI integration notes
===============================

Petrolina-VBI is a bare die in IHP SG13G2 with its own pad ring and seal
ring. It serves 24 submodule fibers (LINKS = 24) and one 4-bit upstream link
to the arm controller, so you place one die for every 24 submodules of the
arm. On the line card the die needs a 1.2 V core supply, a 3.3 V pad supply,
two oscillators, the forwarded upstream clock of the arm controller and an
SPI master. The function is described in the Petrolina-VBI specification, and
every pin and register in the Petrolina-VBI interface.

The die is 2625.5 um square (6.893 mm2) with 24 pad sites on each side, 96 in
all: 74 signal pads and 22 supply pads. The chip is routed on this outline
in R058, with the floorplan, pad ring and placement of R056 and the same pad
ring as R046, which replaced the 2645 um die of 25 sites per side (R035).
Release 1.0 is the layout of R058, which passes every sign-off check.
Release 1.1 is release 1.0 with one change made as an ECO on its routed
layout (R059): a duty-cycle restore on up_clk ahead of its tree, so that the
forwarded clock up_tx_clk keeps both phases above 4.5 ns at the pin.
Release 1.2 (R063) is a new layout of release 1.1's design, with the restore
in the RTL, new clock trees and the same outline, pad ring and pin order as
release 1.1, which its sign-off run holds. Its core_clk tree ends at most
2.96 ns after the clock pad instead of 3.43 ns, and the clock network takes
about 38 mW at typical instead of 60 mW.

Release 1.3 (R081) is the 180 MHz grade of mode A, for 60 Mbaud submodules.
It is a new layout on release 1.2's outline, pad ring and pin order, which
sign-off's frozen check holds against release 1.2's final DEF. Its clock
tree gives the six SRAMs that are read at the next edge new clock feeds, a
root and branches of their own that clock them about 1 ns ahead of their
capture flops. After the routed ECO, a clock balance stage reads the ECO's
database and extraction in a process of its own and adds delay buffers at
the root of each branch whose earliest register is more than 0.40 ns ahead
of the latest register (two at tap 7 on R081). The 150 MHz grade is release
1.2, which ``make release-1.2`` builds from commit c31bf03. The layout of
release 1.3 is timed at 5.555 ns and serves 150 MHz as well (see the
Petrolina-VBI specification, section Speed grades), so a die of release 1.3
can also run mode A from a 150 MHz clk_a.

Releases 1.0 to 1.3 share one pad ring, in which supply pads abut other
pads. The kit's VDD and IOVDD pads draw contacts 0.085 um from an edge, so
such a pair breaks the kit's contact space (Cnt.b, 0.18 um). Sign-off's DRC takes the kit's pads as black boxes and does
not see these faults; ``make check-pad-ring-drc`` runs the kit's decks on
the pad ring cut out of the GDS (see Figures from the layout). Do not make a
die from the GDS of release 1.0, 1.1, 1.2 or 1.3. The layout of this
revision, R083, is release 1.3's design with a 1 um I/O filler beside every
supply pad, as R082 was, and a bond pad layout of the project's own that
meets the kit's pad rules. The order of the pads is that of the releases,
and each bond pad lies up to 8 um from its place in them (see Pad ring and
pin order). R083 is not a release; what it meets and misses is under Layout
R083.

The RTL of release 1.3 is release 1.2's with four mends, after which the die
keeps these rules of the Petrolina-VBI interface:

* An SPI access to the command queue through the memory window waits until
  the scheduler has finished both the copy of a block's commands and the
  fetch, so a window write never reaches the command frames of the running
  cycle.
* A read frame whose request the core has not answered returns ready 0, also
  while core_clk is stopped.
* A status frame ends on a quiet line only after 15 samples with no
  transition at all. Transitions at bit boundaries restart the count, so a
  code error does not end a frame that is still on the line.
* A flywheel cycle reports the seq of the block whose commands it sends, the
  last block whose copy finished.

The timed rate-switch and upstream-clock runs also judge every timing-check
violation of the simulation. Each must lie at the first flop of a
synchronizer that the specification's crossing table names, or within
rst_n's low time. On R081 one violation remains, at the slow corner (see Rate
switch).

A figure that depends on the layout names the run that made it. Release
1.3's figures come from R081, or from R076 where R081 has no report. R076 is
release 1.3's first layout, built before the four mends. Release 1.2's
figures come from R063 where release 1.2 moves them, and otherwise from R058
and R059, except the low phase against the transition at the pin of the
clk_a pad, for which the figures of R042 (on the 2645 um layout of R035)
stand. The figures are collected under Figures from the layout, and what you
must still allow for is listed under Open items.


Supplies
========

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Net
     - Voltage at the die
     - Use
   * - VDD
     - 1.2 V (1.08 V to 1.32 V)
     - core logic and SRAMs
   * - VSS
     - 0 V
     - core ground
   * - IOVDD
     - 3.3 V (3.0 V to 3.6 V)
     - pad drivers and receivers
   * - IOVSS
     - 0 V
     - pad ground

The ranges are those of the two timing corners, slow (1.08 V, 3.0 V, 125 C)
and fast (1.32 V, 3.6 V, -40 C), and the die is timed only inside them. The
22 supply pads are shared between the four supplies so that every side has at
least one VDD and one VSS pad and each supply has at least two pads. No
supply pad abuts another pad: a 1 um I/O filler stands beside each one. The
table gives the split of the routed layout of R082, the same as that of R056
and R058, and the site of every pad is given under Pad ring and pin order. You must
connect every supply pad, because the core grid and the IR-drop figure assume
all of them, and decouple each supply pair close to the die. The static IR
drop inside the die is allowed 3 % of each rail.

.. list-table:: Supply pads of the 2625.5 um die, layouts of R056, R058 and R082
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Side
     - VDD
     - VSS
     - IOVDD
     - IOVSS
     - Run
   * - north
     - 3
     - 4
     - 1
     - 1
     - R056, R058, R082
   * - east
     - 1
     - 1
     - 1
     - 1
     - R056, R058, R082
   * - south
     - 1
     - 1
     - 1
     - 1
     - R056, R058, R082
   * - west
     - 2
     - 1
     - 1
     - 1
     - R056, R058, R082
   * - all sides
     - 7
     - 7
     - 4
     - 4
     - R056, R058, R082

The die has no power-on reset. Hold rst_n low until both supplies are stable
and clk_a is running (see Reset).


Pad ring and pin order
======================

Each side has 24 pad sites between the corner cells, each pad 80 um wide,
with a 1 um I/O filler beside every supply pad. The
26 signal pads that are not links and the 48 link pads are placed in a fixed
order, and the 22 sites left over carry the supply pads, spread between the
signal pads of each side.

.. list-table::
   :header-rows: 1
   :widths: 10 16 74

   * - Side
     - Direction
     - Signal pads in order
   * - north
     - west to east
     - clk_a, clk_b, up_clk, up_rx_v, up_rx_d[3:0], fault_n, up_tx_clk,
       up_tx_v, up_tx_d[3:0]
   * - east
     - north to south
     - the first links
   * - south
     - east to west
     - the next links
   * - west
     - south to north
     - the last links, then scan_out[1], scan_in[1], scan_out[0],
       scan_in[0], scan_en, test_mode, spi_miso, spi_mosi, spi_cs_n,
       spi_clk, rst_n

The links run clockwise from the north end of the east side, each receive
pad followed by its transmit pad. Link m of the die is module m of the
command block and of the status record. Route each fiber transceiver to its
own pair of pads. In R082, as in R056 and R058, the east side holds links 0 to 9, the
south side links 10 to 19 and the west side links 20 to 23.

The table below gives every site clockwise within its side, with the centre
of its 70 um bond pad in um from the lower left corner of the die. It is the
pin order that ``make pin-order`` wrote from the placed layout of R082; R083
has the same ring and passes the same comparison. Each
site holds the same signal and pad cell as in R046, R056 and R058, whose bond
pads lay on an 80 um pitch with no filler beside the supply pads, up to 8 um
from where they lie in R082. ``make pin-order`` also compares the placed
layout with this table, site by site, and checks that no supply pad abuts
another pad.

.. csv-table:: Pad sites at LINKS = 24, layouts of R082 and R083 (2625.5 um die)
   :header: "Side", "Site", "Signal", "Pad cell", "x (um)", "y (um)"
   :widths: 12, 8, 20, 28, 16, 16

   north, 1, clk_a, sg13g2_IOPadIn, 384.0, 2520.0
   north, 2, VDD, sg13g2_IOPadVdd, 465.0, 2520.0
   north, 3, clk_b, sg13g2_IOPadIn, 546.0, 2520.0
   north, 4, up_clk, sg13g2_IOPadIn, 626.0, 2520.0
   north, 5, VSS, sg13g2_IOPadVss, 707.0, 2520.0
   north, 6, up_rx_v, sg13g2_IOPadIn, 788.0, 2520.0
   north, 7, up_rx_d[3], sg13g2_IOPadIn, 868.0, 2520.0
   north, 8, IOVDD, sg13g2_IOPadIOVdd, 949.0, 2520.0
   north, 9, up_rx_d[2], sg13g2_IOPadIn, 1030.0, 2520.0
   north, 10, up_rx_d[1], sg13g2_IOPadIn, 1110.0, 2520.0
   north, 11, IOVSS, sg13g2_IOPadIOVss, 1191.0, 2520.0
   north, 12, up_rx_d[0], sg13g2_IOPadIn, 1272.0, 2520.0
   north, 13, VDD, sg13g2_IOPadVdd, 1353.0, 2520.0
   north, 14, fault_n, sg13g2_IOPadOut4mA, 1434.0, 2520.0
   north, 15, up_tx_clk, sg13g2_IOPadOut30mA, 1514.0, 2520.0
   north, 16, VSS, sg13g2_IOPadVss, 1595.0, 2520.0
   north, 17, up_tx_v, sg13g2_IOPadOut30mA, 1676.0, 2520.0
   north, 18, up_tx_d[3], sg13g2_IOPadOut30mA, 1756.0, 2520.0
   north, 19, VSS, sg13g2_IOPadVss, 1837.0, 2520.0
   north, 20, up_tx_d[2], sg13g2_IOPadOut30mA, 1918.0, 2520.0
   north, 21, up_tx_d[1], sg13g2_IOPadOut30mA, 1998.0, 2520.0
   north, 22, VDD, sg13g2_IOPadVdd, 2079.0, 2520.0
   north, 23, up_tx_d[0], sg13g2_IOPadOut30mA, 2160.0, 2520.0
   north, 24, VSS, sg13g2_IOPadVss, 2241.0, 2520.0
   east, 1, lnk_rx[0], sg13g2_IOPadIn, 2520.0, 2236.0
   east, 2, lnk_tx[0], sg13g2_IOPadOut16mA, 2520.0, 2156.0
   east, 3, lnk_rx[1], sg13g2_IOPadIn, 2520.0, 2076.0
   east, 4, lnk_tx[1], sg13g2_IOPadOut16mA, 2520.0, 1996.0
   east, 5, VSS, sg13g2_IOPadVss, 2520.0, 1915.0
   east, 6, lnk_rx[2], sg13g2_IOPadIn, 2520.0, 1834.0
   east, 7, lnk_tx[2], sg13g2_IOPadOut16mA, 2520.0, 1754.0
   east, 8, lnk_rx[3], sg13g2_IOPadIn, 2520.0, 1674.0
   east, 9, lnk_tx[3], sg13g2_IOPadOut16mA, 2520.0, 1594.0
   east, 10, lnk_rx[4], sg13g2_IOPadIn, 2520.0, 1514.0
   east, 11, lnk_tx[4], sg13g2_IOPadOut16mA, 2520.0, 1434.0
   east, 12, VDD, sg13g2_IOPadVdd, 2520.0, 1353.0
   east, 13, lnk_rx[5], sg13g2_IOPadIn, 2520.0, 1272.0
   east, 14, lnk_tx[5], sg13g2_IOPadOut16mA, 2520.0, 1192.0
   east, 15, lnk_rx[6], sg13g2_IOPadIn, 2520.0, 1112.0
   east, 16, lnk_tx[6], sg13g2_IOPadOut16mA, 2520.0, 1032.0
   east, 17, lnk_rx[7], sg13g2_IOPadIn, 2520.0, 952.0
   east, 18, lnk_tx[7], sg13g2_IOPadOut16mA, 2520.0, 872.0
   east, 19, IOVSS, sg13g2_IOPadIOVss, 2520.0, 791.0
   east, 20, lnk_rx[8], sg13g2_IOPadIn, 2520.0, 710.0
   east, 21, lnk_tx[8], sg13g2_IOPadOut16mA, 2520.0, 630.0
   east, 22, lnk_rx[9], sg13g2_IOPadIn, 2520.0, 550.0
   east, 23, lnk_tx[9], sg13g2_IOPadOut16mA, 2520.0, 470.0
   east, 24, IOVDD, sg13g2_IOPadIOVdd, 2520.0, 389.0
   south, 1, lnk_rx[10], sg13g2_IOPadIn, 2236.0, 105.0
   south, 2, lnk_tx[10], sg13g2_IOPadOut16mA, 2156.0, 105.0
   south, 3, lnk_rx[11], sg13g2_IOPadIn, 2076.0, 105.0
   south, 4, lnk_tx[11], sg13g2_IOPadOut16mA, 1996.0, 105.0
   south, 5, IOVDD, sg13g2_IOPadIOVdd, 1915.0, 105.0
   south, 6, lnk_rx[12], sg13g2_IOPadIn, 1834.0, 105.0
   south, 7, lnk_tx[12], sg13g2_IOPadOut16mA, 1754.0, 105.0
   south, 8, lnk_rx[13], sg13g2_IOPadIn, 1674.0, 105.0
   south, 9, lnk_tx[13], sg13g2_IOPadOut16mA, 1594.0, 105.0
   south, 10, lnk_rx[14], sg13g2_IOPadIn, 1514.0, 105.0
   south, 11, lnk_tx[14], sg13g2_IOPadOut16mA, 1434.0, 105.0
   south, 12, VSS, sg13g2_IOPadVss, 1353.0, 105.0
   south, 13, lnk_rx[15], sg13g2_IOPadIn, 1272.0, 105.0
   south, 14, lnk_tx[15], sg13g2_IOPadOut16mA, 1192.0, 105.0
   south, 15, lnk_rx[16], sg13g2_IOPadIn, 1112.0, 105.0
   south, 16, lnk_tx[16], sg13g2_IOPadOut16mA, 1032.0, 105.0
   south, 17, lnk_rx[17], sg13g2_IOPadIn, 952.0, 105.0
   south, 18, lnk_tx[17], sg13g2_IOPadOut16mA, 872.0, 105.0
   south, 19, VDD, sg13g2_IOPadVdd, 791.0, 105.0
   south, 20, lnk_rx[18], sg13g2_IOPadIn, 710.0, 105.0
   south, 21, lnk_tx[18], sg13g2_IOPadOut16mA, 630.0, 105.0
   south, 22, lnk_rx[19], sg13g2_IOPadIn, 550.0, 105.0
   south, 23, lnk_tx[19], sg13g2_IOPadOut16mA, 470.0, 105.0
   south, 24, IOVSS, sg13g2_IOPadIOVss, 389.0, 105.0
   west, 1, lnk_rx[20], sg13g2_IOPadIn, 105.0, 388.0
   west, 2, lnk_tx[20], sg13g2_IOPadOut16mA, 105.0, 468.0
   west, 3, lnk_rx[21], sg13g2_IOPadIn, 105.0, 548.0
   west, 4, lnk_tx[21], sg13g2_IOPadOut16mA, 105.0, 628.0
   west, 5, lnk_rx[22], sg13g2_IOPadIn, 105.0, 708.0
   west, 6, lnk_tx[22], sg13g2_IOPadOut16mA, 105.0, 788.0
   west, 7, VDD, sg13g2_IOPadVdd, 105.0, 869.0
   west, 8, lnk_rx[23], sg13g2_IOPadIn, 105.0, 950.0
   west, 9, lnk_tx[23], sg13g2_IOPadOut16mA, 105.0, 1030.0
   west, 10, scan_out[1], sg13g2_IOPadOut4mA, 105.0, 1110.0
   west, 11, scan_in[1], sg13g2_IOPadIn, 105.0, 1190.0
   west, 12, IOVSS, sg13g2_IOPadIOVss, 105.0, 1271.0
   west, 13, scan_out[0], sg13g2_IOPadOut4mA, 105.0, 1352.0
   west, 14, scan_in[0], sg13g2_IOPadIn, 105.0, 1432.0
   west, 15, scan_en, sg13g2_IOPadIn, 105.0, 1512.0
   west, 16, IOVDD, sg13g2_IOPadIOVdd, 105.0, 1593.0
   west, 17, test_mode, sg13g2_IOPadIn, 105.0, 1674.0
   west, 18, spi_miso, sg13g2_IOPadOut4mA, 105.0, 1754.0
   west, 19, spi_mosi, sg13g2_IOPadIn, 105.0, 1834.0
   west, 20, VSS, sg13g2_IOPadVss, 105.0, 1915.0
   west, 21, spi_cs_n, sg13g2_IOPadIn, 105.0, 1996.0
   west, 22, spi_clk, sg13g2_IOPadIn, 105.0, 2076.0
   west, 23, rst_n, sg13g2_IOPadIn, 105.0, 2156.0
   west, 24, VDD, sg13g2_IOPadVdd, 105.0, 2237.0


Pad cells
=========

Every pad is a cell of the kit's I/O library (sg13g2_io).

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - Pad cell
     - Pins
     - Reason
   * - sg13g2_IOPadIn
     - every input: clk_a, clk_b, up_clk, up_rx_d, up_rx_v, lnk_rx, rst_n,
       spi_clk, spi_cs_n, spi_mosi, test_mode, scan_en, scan_in
     - the kit's only input pad. Its bidirectional pads have the same
       receiver and the same timing
   * - sg13g2_IOPadOut16mA
     - lnk_tx
     - lnk_tx must change within 12 ns of the clock pad's edge into 10 pF.
       The 16 mA driver takes about 4.3 ns into that load at the slow corner,
       where the 4 mA driver takes 8.6 ns
   * - sg13g2_IOPadOut30mA
     - up_tx_clk, up_tx_d, up_tx_v
     - the forwarded clock needs a short edge into 10 pF within its 5 ns
       half period (about 2.5 ns at the slow corner, against 3.7 ns for the
       16 mA driver). Its data use the same cell, so that their delays track
       at every corner
   * - sg13g2_IOPadOut4mA
     - spi_miso, fault_n, scan_out
     - slow outputs: spi_miso has half of a 40 ns period, fault_n is a level
       and scan_out shifts at 25 MHz

The layout of R058 has the 30 mA pads on up_tx_clk, up_tx_v and up_tx_d,
and with them the transmit data meet their budget against the forwarded
clock at both corners (see Upstream link).


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Pin
     - Frequency
     - What the board must provide
   * - clk_a
     - 180 MHz (release 1.3)
     - Oscillator, within 100 ppm. It must run whenever rst_n is released,
       because core_clk starts from it. The 150 MHz grade takes a 150 MHz
       oscillator, with a die of release 1.2 or of release 1.3.
   * - clk_b
     - 120 MHz
     - Oscillator, within 100 ppm, for mode B. It may be absent while mode
       A is used, but it must run before CTRL.clk_sel is set, or core_clk
       stops until clk_b runs.
   * - up_clk
     - 100 MHz
     - Forwarded by the arm controller with up_rx_d and up_rx_v. The die
       passes it back out on up_tx_clk with the transmit data.
   * - spi_clk
     - up to 25 MHz
     - From the SPI master. It may stop between frames, and it must be low
       and stopped around the release of rst_n.

With a 180 MHz clk_a, the timing registers take the values of the 180 MHz
column under Rate switch. All chips of one arm must run at one rate, because
the acceptance of a block and the launch delay count core cycles.

The clock pads sit at the west end of the north side, and spi_clk near the
north end of the west side. clk_a, clk_b and up_clk are asynchronous to each
other, and the die assumes at most 100 ppm between any two oscillators of
the arm, the arm controller's included. Every clock is timed with a 50 %
duty cycle and every input with a transition of 1.0 ns at the pad, so the
board must give edges at least that fast. Every output is timed into a board
load of 10 pF.

core_clk is selected from clk_a or clk_b inside the die and reaches the
registers through one tree for both modes, with at most 3.5 ns of insertion
delay from the clock pad and 0.6 ns of skew. The up_clk tree has at most
0.5 ns of skew. The routed figures of both trees are listed under Figures
from the layout.

Duty cycle inside the die
-------------------------

The input pad delays a falling edge far more than a rising one. At the
board's 1.0 ns transition the clk_a pad passes a fall in 1.25 ns and a rise
in 0.13 ns at the slow corner, and in 0.92 ns and 0.05 ns at the fast corner,
so every clock loses 1.12 ns (slow) or 0.87 ns (fast) of its low phase at the
pad. The clock select (test mux, gate, OR and the test mux at the root) takes
another 0.12 ns at slow and 0.04 ns at fast, and the tree behind the root
moves each register's low phase by -0.09 ns to +0.05 ns at slow and by
-0.04 ns to +0.01 ns at fast. These figures come from the timer on the
layout of R058, and the table gives the shortest phases that the netlist
simulation with the same layout's delays measured over steady mode A, the
two switches and steady mode B (R058).

.. list-table:: Shortest phases with a 50 % clock at 1.0 ns transition (R058)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Net
     - High, slow
     - Low, slow
     - High, fast
     - Low, fast
   * - clk_a at the pad's output
     - 4.455 ns
     - 2.211 ns
     - 4.205 ns
     - 2.461 ns
   * - clk_b at the pad's output
     - 5.291 ns
     - 3.043 ns
     - 5.041 ns
     - 3.293 ns
   * - clock select output, mode A
     - 4.471 ns
     - 2.110 ns
     - 4.214 ns
     - 2.423 ns
   * - core_clk at the root, mode A
     - 4.516 ns
     - 2.065 ns
     - 4.234 ns
     - 2.403 ns
   * - core_clk at the root, during the switches
     - 4.568 ns
     - 2.098 ns
     - 4.251 ns
     - 2.403 ns
   * - core_clk at the root, mode B
     - 5.423 ns
     - 2.911 ns
     - 5.095 ns
     - 3.239 ns
   * - core_clk at its register of the shortest low phase, mode A
     - 4.602 ns
     - 1.979 ns
     - 4.276 ns
     - 2.361 ns
   * - core_clk at the same register, mode B
     - 5.509 ns
     - 2.825 ns
     - 5.137 ns
     - 3.197 ns
   * - up_clk at the pad's output
     - 6.115 ns
     - 3.885 ns
     - 5.870 ns
     - 4.130 ns
   * - up_tx_clk at the output pad's input
     - 6.104 ns
     - 3.896 ns
     - 5.874 ns
     - 4.126 ns
   * - up_tx_clk at the pin, 30 mA pad into 10 pF
     - no pulse
     - no pulse
     - 5.513 ns
     - 4.487 ns

The register of the shortest low phase is in the status gather at both
corners, a bit of the arbiter's grant spacing counter
(``u_core.u_gather.u_arb.space_q[1]``). The specification asks that core_clk
have no pulse shorter than half a clk_a period (3.333 ns at 150 MHz, 2.777 ns
at 180 MHz). With a 50 % clock at the pads this is not met at either corner,
and the rate switch adds no shorter pulse than steady operation. With the
layout of release 1.3 and clk_a at 180 MHz, the clk_a pad's output is low for
1.656 ns at slow and 1.905 ns at fast, and core_clk for 1.507 ns and
1.835 ns at the sinks (R081). Every input pad of the kit has the same
receiver, so the die cannot take the pad's share out, and a faster edge only
reduces it.

None of R046, R056 and R058 has a report of the low phase against the
transition at the pin, so the table below is still the timer's sweep of R042
on the layout of R035. The pads are the same cells, and at 1.0 ns the timer
of R058 gives low phases within 10 ps of the sweep (2.211 ns for clk_a at
slow, 2.460 ns at fast and 3.885 ns for up_clk at slow).

.. list-table:: Low phase at the input pad's output against the transition at the pin (R042)
   :header-rows: 1
   :widths: 28 12 12 12 12 12

   * - Transition at the pin
     - 0.12 ns
     - 0.25 ns
     - 0.5 ns
     - 1.0 ns
     - 1.5 ns
   * - clk_a, slow corner
     - 2.787 ns
     - 2.728 ns
     - 2.581 ns
     - 2.221 ns
     - 1.866 ns
   * - clk_a, fast corner
     - 3.072 ns
     - 2.988 ns
     - 2.816 ns
     - 2.463 ns
     - 2.107 ns
   * - up_clk, slow corner
     - 4.448 ns
     - 4.390 ns
     - 4.243 ns
     - 3.884 ns
     - 3.528 ns

At the slow corner the 30 mA output pad of up_tx_clk takes 3.91 ns to pass a
falling edge into 10 pF, longer than the 3.90 ns low phase that reaches it
(R058). The simulator drops a pulse shorter than a cell's delay, so up_tx_clk
stays high at the slow corner and the arm controller receives no status record
in that run. This rests on the pad's Liberty arcs and the simulator's inertial
delay. No transistor-level run of the pad was made, so what a real pad passes
for such a pulse is not known. At the fast corner every frame is
right (see Open items).

Release 1.1 gives up_clk's low phase back ahead of its tree (see the
specification, Clocks and modes). With the layout's delays of R059 the
simulation measures up_tx_clk at the pin into 10 pF at 5.022 ns high and
4.978 ns low at slow and 5.111 ns high and 4.889 ns low at fast, and every
status record returns at both corners. The timer gives both phases at least
4.5 ns for up_clk edges of 0.4 to 1.5 ns at the pin at both corners:

.. list-table:: up_tx_clk at the pin against the up_clk transition at the pin, release 1.1 (R059, timer: the pad's sweep, the stages after it as at 1.0 ns)
   :header-rows: 1
   :widths: 28 12 12 12 12 12

   * - Transition at the pin
     - 0.2 ns
     - 0.4 ns
     - 1.0 ns
     - 1.4 ns
     - 1.8 ns
   * - slow corner, high / low
     - 4.400 / 5.600 ns
     - 4.514 / 5.486 ns
     - 4.936 / 5.064 ns
     - 5.220 / 4.780 ns
     - 5.504 / 4.496 ns
   * - fast corner, high / low
     - 4.519 / 5.481 ns
     - 4.655 / 5.345 ns
     - 5.078 / 4.922 ns
     - 5.363 / 4.637 ns
     - 5.648 / 4.352 ns

The restore moves every up_clk register and up_tx_clk by its rising delay
(1.015 ns at slow and 0.440 ns at fast), so the up_clk registers lie 1.139 to
1.221 ns after the pad at fast. Upstream receive hold keeps +1.369 ns at fast
and receive setup +1.881 ns at slow, and the transmit outputs keep their
margins against up_tx_clk, since the data and the forwarded clock move
together (R059).


Reset
=====

rst_n is asserted asynchronously and released through a synchronizer in
each clock domain, except in the SPI slave, whose flops are reset straight
from the pin. Follow this order:

#. Hold rst_n low for at least 20 ns, and until the supplies are stable and
   clk_a runs. While rst_n is low, core_clk is stopped.
#. Keep spi_cs_n high and spi_clk low and stopped from 40 ns before to 40 ns
   after the rise of rst_n, so that no SPI flop sees a clock edge near its
   release.
#. Start the first SPI frame no sooner than 40 ns after rst_n rises. The
   core takes its first request within 54 ns of the rise, and every unit is
   out of reset within 67 ns.
#. Load the calibration memory, TRIP_MASK, LINK_EN and the timing registers
   over SPI, then set CTRL.run.

The 20 ns are more than twice the time that the open gate of the clock
select takes to close (at most half a clk_b period) plus the reset net's
transition inside the die. The arm controller may send command blocks at
any time. Blocks that arrive before CTRL.run is set are dropped without a
count, and a block already running on up_rx_v when the upstream receiver
leaves reset is ignored.

The two soft resets, CTRL.link_reset and CTRL.up_reset, must be held for at
least 1 us. TIMING0.turnaround, TIMING1.arrive and CTRL.rtt_clear must be
written at least 3 core cycles before a launch strobe, which the rate switch
below ensures by halting traffic first.


Rate switch
===========

The die runs in mode A after reset, with core_clk from clk_a at 180 MHz for
60 Mbaud submodules in release 1.3, or at 150 MHz for 50 Mbaud submodules in
the 150 MHz grade. It runs in mode B (core_clk from clk_b at 120 MHz, 40 Mbaud
submodules) once software selects clk_b. The rate is changed with traffic
halted, and the round trips are measured again afterwards, because they
count core cycles. Software performs these steps over SPI:

#. Clear CTRL.run and wait until STATUS.idle reads 1. Blocks that arrive
   before STATUS.idle reads 1 are dropped and counted in COUNT0, later ones
   without a count.
#. Write CTRL.clk_sel (1 for clk_b) with run still 0, and wait until
   STATUS.clk_b_active shows the new source. The source to be selected must
   be running.
#. Write TIMING0 and TIMING1 for the new rate (table below) and pulse
   CTRL.rtt_clear.
#. Set CTRL.run. The next good block starts a cycle. The first cycle
   launches at offset 0 on every link and measures the round trips, and
   compensated launches resume in the cycle after it.

Every write to CTRL sets all of its fields, so each of these writes must
carry the wanted values of clk_sel, trip_en and the soft resets.

.. list-table::
   :header-rows: 1
   :widths: 31 23 23 23

   * - Field
     - Mode A, 150 MHz
     - Mode A, 180 MHz
     - Mode B
   * - TIMING0.flywheel_len
     - 7500
     - 9000
     - 6000
   * - TIMING0.flywheel_margin
     - 75
     - 90
     - 60
   * - TIMING0.launch_delay
     - 135
     - 135
     - 135
   * - TIMING0.turnaround
     - 150
     - 180
     - 120
   * - TIMING1.timeout
     - 600
     - 720
     - 480
   * - TIMING1.arrive
     - 150
     - 180
     - 120
   * - TIMING0 word
     - 0x0096_0087_004B_1D4C
     - 0x00B4_0087_005A_2328
     - 0x0078_0087_003C_1770
   * - TIMING1 word, with health_up 15 and health_down 5
     - 0x0000_050F_0096_0258
     - 0x0000_050F_00B4_02D0
     - 0x0000_050F_0078_01E0

The values of mode A at 150 MHz are the reset values. With a 180 MHz clk_a,
software writes the 180 MHz column before it first sets CTRL.run, and again
after every switch back to clk_a. On the board the switch needs only that
clk_b runs before the switch to mode B and clk_a before the switch back.
core_clk pauses for up to about four periods of the new source (its longest
phase in the switch from A to B is 26.9 ns at slow and 28.4 ns at fast in
R058). The select closes the old gate and opens the new one each in a low
phase, so the switch itself makes no pulse shorter than those
of steady operation, which are given under Duty cycle inside the die.

The netlist simulation of the hand-off halts traffic, switches A to B and
back, and resumes traffic. For release 1.3 it runs clk_a at 5.555 ns and
writes the 180 MHz values on every switch to clk_a, so no core_clk phase may
be shorter than 2.777 ns, half a clk_a period on the simulator's 1 ps grid.
On the routed netlist of R081 without delays it passes with 288 frames, and
the shortest core_clk phase is 2.777 ns. With the layout's delays every
status record is right at both corners, but the run fails on the short low
phases: core_clk is low for 1.507 ns at the sinks and 1.506 ns at the root at
slow, and for 1.835 ns and 1.850 ns at fast (R081). up_tx_clk is 4.969 ns
high and 5.031 ns low at the pin at slow, and 5.111 ns high and 4.889 ns low
at fast.

The run with the layout's delays also judges every violation in the
simulator's timing-check report, and so do the upstream-clock runs on the
same simulation. A violation passes only at the first flop of a synchronizer
that the specification's crossing table names, or within rst_n's low time.
On R081 the slow corner has 573 violations: 571 within rst_n's low time, 1
at the first flop of the SPI request's synchronizer, and 1 other. That one
is a setup check on the scan data pin of ``u_clkrst.u_rst_a.sync_q[0]`` at
283.549 us. Scan chain 1's lockup latch drives the pin and follows a
core_clk flop, while with scan_en at 0 the flop takes D. It fails
check-rate-switch-slow and upstream-clock-slow. At the fast corner all 485
violations lie at the first flop of the lnk_rx synchronizer of link 0 in link
group 0.

Release 1.0 was simulated at 150 MHz. On the routed netlist of R058 without
delays the run passed with 288 frames and no core_clk phase under 3.333 ns.
With the layout's delays it failed at both corners because of the short low
phases (R058). At the fast corner all six status records returned with 24
frames each and no wrong word, but the core_clk sinks saw low phases down to
2.361 ns. At the slow corner none of the six status records returned within
80 us, because up_tx_clk carried no pulse, and the core_clk sinks saw low
phases down to 1.979 ns. The simulation's timing checks flagged 456 setup
violations on 131 instances at slow and 3 at fast. 343 of those at slow and
all 3 at fast lay on synchronizer flops, and the other 113 fell within the
first 9 ns of the run, while rst_n was still low. See Open items.


Upstream link
=============

The upstream link carries one nibble per up_clk cycle with a valid line, in
each direction. All budgets are at the pins of the die, and every output
drives up to 10 pF.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Pins
     - Reference
     - Budget
   * - up_rx_d[3:0], up_rx_v
     - up_clk rising
     - Sampled on the rising edge. They must change no sooner than 1.0 ns
       and settle no later than 4.5 ns after that edge.
   * - up_tx_d[3:0], up_tx_v
     - up_tx_clk rising
     - Launched on up_clk and sent with the forwarded clock. Against the
       rising edge of up_tx_clk the output delay is at most 4.0 ns and at
       least -1.0 ns, so they change between 1.0 ns and 5.7 ns after that
       edge, which leaves the arm controller 4.3 ns of setup before the next
       rising edge and 1.0 ns of hold after it.
   * - up_tx_clk
     - up_clk
     - up_clk passed to its pad with the same polarity.

In R058 the receive side meets setup with 0.97 ns to spare at the slow
corner and hold with 1.83 ns at the fast corner. The transmit side meets its
late limit with 0.49 ns to spare at the slow corner and its early limit with
0.12 ns at the fast corner. Note that the timer assumes every edge of
up_tx_clk leaves its pad, whereas the simulation at the slow corner finds no
pulse at the pin (see Open items). When up_clk stops, the transmit buffer
fills and later status records are dropped without a count, while the
control cycles go on.


SPI
===

The chip samples spi_mosi on rising edges of spi_clk and changes spi_miso on
rising edges, so the master samples spi_miso on the next rising edge.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Pins
     - Budget against spi_clk rising at the pins
   * - spi_mosi, spi_cs_n
     - input delay from 0 to 40 % of the period (16 ns at 25 MHz)
   * - spi_miso
     - changes after the edge and is valid within 50 % of the period
       (20 ns at 25 MHz), into at most 10 pF

A write frame is 88 clocks and a read frame 160 clocks. spi_cs_n must stay
high for at least 2 us between frames, because the core serves a request
after the frame that carried it. The frames are given bit by bit in the
Petrolina-VBI interface, section SPI.


Fiber links
===========

Each link drives its transmitter from lnk_tx and receives on lnk_rx, with
Manchester coding at 3 core cycles per chip (20 ns in mode A at 150 MHz,
16.665 ns at 180 MHz and 25 ns in mode B). lnk_tx comes from one flop on
core_clk. It changes 2.0 ns to 12 ns after the rising edge at the active
clock pad (clk_a or clk_b), into 10 pF, and stays 0 while the link is
disabled or in reset. lnk_rx is asynchronous and passes a two-flop
synchronizer. The receiver tolerates an error of one sample (a third of a
chip) on every interval between transitions, which must cover the distortion
of the transceiver and the fiber. The line must idle at 0 between frames.

The die times the command launches so that every submodule of the arm
receives the end of its command at the same instant. Each link measures its
round trip, the transceivers' delays included, and waits the difference
from TIMING1.arrive before it sends. You must set ``arrive`` to at least the
longest one-way delay of the arm in core cycles. The values under Rate
switch are for the 1.0 us of one-way delay that the design assumes. A link
whose one-way delay exceeds ``arrive`` launches at once and arrives late.

fault_n is a level output that is low while STATUS.tripped is set. It
follows the trip flop within 20 ns and is asynchronous to every board clock.


Test mode and scan
==================

On the line card, tie test_mode, scan_en and scan_in[1:0] low and leave
scan_out[1:0] open. scan_out is 0 while test_mode is 0.

For production test, test_mode set to 1 hands every clock root to spi_clk
through the test muxes and bypasses the reset synchronizers, so every flop
runs on spi_clk at up to 25 MHz. scan_en set to 1 shifts the two scan chains
and opens every clock gate, and scan_en at 0 captures. scan_in[1:0] are
sampled on the rising edge of spi_clk with the SPI input budget, and
scan_out[1:0] change with the SPI output budget. test_mode is a strap, set
before any clock runs and held through a test. The memories are tested
through the SPI memory window, not through the chains.

The chains are stitched by location after placement, with lockup latches
where a chain passes from one clock tree to another. The placement stage
prints the lengths (``scan: chain N has M flops``), and the lengths of the
layout are listed under Figures from the layout.


Hand-off views
==============

The views are written from the final routed layout by ``make views`` into
``build/views/``, which is never committed. Each view is read back once by
the tool that uses it, and the command fails when a view is missing, empty
or does not read cleanly. ``make signoff`` runs it after the sign-off
checks.

.. list-table::
   :header-rows: 1
   :widths: 34 38 28

   * - File
     - Contents
     - Read back by
   * - petrolina_vbi.gds
     - the die with pad ring, seal ring and fill, for mask making. It is a
       copy of the flow's final GDS.
     - KLayout: one top cell of the die's size, the seal ring, a bond pad
       for every site, fill on every layer of the fill rules
   * - petrolina_vbi.lef
     - abstract of the die: outline, the 70 um bond pads as pins on
       TopMetal2, and every layer blocked over the die
     - OpenROAD: size and pins
   * - petrolina_vbi.v, petrolina_vbi_pg.v
     - routed netlist, without and with supply connections
     - OpenROAD: linked with the kit's cells, every supply pin joined
   * - petrolina_vbi_slow_1p08V_125C.spef, petrolina_vbi_fast_1p32V_m40C.spef
     - parasitics of the routed wires, with maximum and minimum capacitance
     - OpenROAD: every driver annotated
   * - petrolina_vbi_func_a_slow_1p08V_125C.lib and the three other
       combinations of func_a, func_b, slow and fast
     - timing model of the die at its pins, one mode at one corner
     - OpenROAD: the same pins as the abstract
   * - petrolina_vbi_func_a.sdc, petrolina_vbi_func_b.sdc,
       petrolina_vbi_shift.sdc
     - constraints of each mode as the timer reads them on the final
       layout, clocks propagated
     - OpenROAD: read with the netlist at a corner, without a warning
   * - pin_order.csv
     - side, site, signal, pad cell and bond pad centre of every site
     - compared with the table under Pad ring and pin order

To rebuild the views, run ``make signoff``, which rebuilds the layout from a
clean checkout, or run ``make views`` once ``build/pnr`` holds the final
layout, which is release 1.3's. The views of releases 1.0, 1.1 and 1.2 are
built from their own commits (see Releases). ``make pin-order`` writes and
checks the pin order alone from the placed layout.

Note these properties of the views:

* Each timing model is written in a session with only its own corner's
  libraries loaded, because with both corners loaded the fast model would
  take the slow corner's clock-to-output delays. The constraints that the
  models are made from set no driving cell, whose delay would otherwise be
  counted into every arc.
* The models leave out path exceptions with ``-through`` or ``-to``, such
  as the bounds on the clock-domain crossings, so they can be tighter than
  the die. Use them for the board paths (upstream, SPI, link outputs and
  fault_n), and the netlist with its SPEF for anything else.
* The extraction rules of the platform are nominal only. The slow SPEF
  states the capacitance times 1.12 and the fast SPEF times 0.88 (in its
  ``*C_UNIT`` line), the spread with which the die is signed off.
* The written constraints name the kit's cells in any library, so the same
  file reads at both corners.
* The models are written in mode func_a and func_b. Mode shift has
  constraints but no model.
* The constraints time every clock with a 50 % duty cycle at the pins. The
  phases inside the die are given under Duty cycle inside the die.


Releases
========

Each release before release 1.3 is built from its own commit, in a tree of
its own under ``build/releases``, so later changes to the sources leave it as
it was released. ``make release-1.0``, ``make release-1.1`` and
``make release-1.2`` extract the commit with ``git archive``, run its flow
there on 8 threads and compare the MD5 checksum of the final DEF with the one
below. The target fails on any difference, and it does nothing when the DEF
is already built and matches. The build log is ``build.log`` at the top of
the release's tree. For the sign-off run of R081, ``make release-1.2``
rebuilt the DEF of R063 in 9 min 52 s. None of these targets runs in CI.
Release 1.3 is the layout of R081, which the flow of commit 78793f3 builds
with ``make gds`` in this checkout.

.. list-table::
   :header-rows: 1
   :widths: 9 7 13 15 34 22

   * - Release
     - Run
     - Commit
     - Target
     - Final DEF and GDS
     - MD5 of the DEF
   * - 1.0
     - R058
     - 68ef098
     - ``make release-1.0``
     - ``build/releases/1.0/build/pnr/5_final.def``, ``5_final.gds``
     - be347b8f2c40387dd9b1ba75af74e16f
   * - 1.1
     - R059
     - 4147526
     - ``make release-1.1``
     - ``build/releases/1.1/build/eco/pnr/6_eco.def``, ``6_eco.gds``
     - 80b57326efc1387f3c1196441d6a6064
   * - 1.2
     - R063
     - c31bf03
     - ``make release-1.2``
     - ``build/releases/1.2/build/pnr/5_final.def``, ``5_final.gds``
     - fba22eef1ba9c3f1e6d25d0474a4ffa0
   * - 1.3
     - R081
     - this checkout (the flow of 78793f3)
     - ``make gds``
     - ``build/pnr/5_final.def``, ``5_final.gds``
     - 9a99ec127e4aeeb0ed0684cf0e1f8cf1

Commit 4147526 holds release 1.0's flow and the up_clk restore as an ECO, so
its build (``make eco-gds``) lays out release 1.0 under ``build/pnr`` of its
tree and then adds the restore on that routed layout. Each tree is a full
copy of its commit, so you can run that commit's own targets inside it.

The present sources hold release 1.2's design with the restore as ordinary
RTL and the four interface mends, and the constraints and flow of the
180 MHz grade, and their flow lays it out afresh into ``build/pnr``. ``make
signoff`` builds release 1.2 first, because the sign-off command holds the
new layout to the ports, pins, pin order and outline of release 1.2's final
DEF. It then builds release 1.1, and release 1.0, whose up_tx_clk low phase
at the pin at the fast corner (4.487 ns, R058) must fail the upstream clock
check (``make upstream-clock-selftest``).


Figures from the layout
=======================

Each figure names its run. Release 1.3's figures come from R081 and release
1.2's from R063, or from R058 where R063 has no report, and a figure with no
report on either layout is marked with its older run (R076 for release 1.3).
Every layout is the routed 2625.5 um die with the sign-off extraction at
each corner, and the simulations use the delays of that extraction. Release 1.3 is timed with
clk_a and core_clk at 5.555 ns in func_a, and release 1.2 at 6.666 ns.

Sign-off's power check runs the testbench's mode A workload, which programs
the 150 MHz grade and runs clk_a at 6.666 ns, so on R081 it gives the power
of release 1.3's die at 150 MHz. The power of the 180 MHz grade comes from
the project's own run, ``make power-grade``, which simulates the routed
netlist with the 180 MHz grade's test and reads its activity at the typical
corner on the sign-off extraction. Mode B's comes from ``make
power-mode-b``, which runs sign-off's power check in func_b on the
testbench's mode B workload. Every power figure takes its activity from a
simulation without cell delays, so glitch power is left out.

.. list-table::
   :header-rows: 1
   :widths: 22 15 27 8 28

   * - Figure
     - Limit
     - Release 1.2
     - Run
     - Release 1.3 (R081)
   * - core_clk insertion delay from its pad at the register clock pins,
       func_a and func_b
     - at most 3.5 ns (releases 1.2 and 1.3: 3.2 ns)
     - 2.568 to 2.953 ns in func_a and 2.508 to 2.893 ns in func_b at slow,
       1.104 to 1.330 ns in func_a at fast
     - R063
     - 2.688 to 3.025 ns in func_a and func_b at slow (3.041 and 3.038 ns
       at the latest on the flow's extraction), 1.110 to 1.397 ns in func_a
       at fast (R076). The SRAM clock pins lie 1.577 to 2.473 ns after the
       pad at slow, ahead of the registers on purpose
   * - core_clk skew over the register clock pins
     - at most 0.6 ns (releases 1.2 and 1.3: 0.45 ns)
     - 0.385 ns at slow, 0.289 ns typical, 0.226 ns fast
     - R063
     - 0.337 ns at slow, 0.263 ns typical, 0.227 ns fast
   * - up_clk skew, and the tree below the duty-cycle restore at the fast
       corner
     - at most 0.5 ns, under 0.7 ns
     - 0.187 ns at slow (insertion 2.385 to 2.571 ns from the pad), 0.479 to
       0.563 ns at fast (0.998 to 1.082 ns from the pad)
     - R063
     - 0.103 ns at slow, 0.539 to 0.582 ns at fast
   * - clock pin slew at the typical corner
     - at most 150 ps
     - 76 ps at the worst of 12,173 clock pins
     - R063
     - 104 ps at the worst register, 118 ps at the worst clock gate (the
       up_tx gate) and 65 ps at the worst macro, in the project's
       clock-tree check
   * - setup and hold slack in func_a, func_b and shift at every corner,
       extracted parasitics
     - at least 0
     - setup is met in every mode at every corner, by 0.468 ns in func_a
       and 2.085 ns in func_b at slow, and recovery by 0.978 ns at slow.
       Hold is met in every mode at every corner, by 0.096 ns on registers
       in func_a and func_b at fast and by 0.093 ns in shift at fast (a scan
       hop within link group 1). Removal is met
     - R063
     - setup +0.048 ns in func_a, +0.377 ns in func_b (the up_tx_d[0]
       output) and +5.097 ns in shift at slow. The worst hold is
       +0.095 ns (shift, fast; func_a and func_b +0.104 ns at fast)
   * - lnk_tx after the rising edge at the clock pad, func_a and func_b
     - 2.0 ns to 12 ns, and at most 10.889 ns in func_a at 5.555 ns
     - 2.77 ns at the earliest (fast), 10.06 ns at the latest (slow)
     - R058
     - the late limit is met with 0.724 ns to spare at slow in func_a, on
       the flow's timer with sign-off's extraction. The earliest change was
       not taken
   * - up_tx_d and up_tx_v after the rising edge of up_tx_clk, func_a and
       func_b
     - 1.0 ns to 5.7 ns
     - the late limit is met with 0.687 ns to spare at slow (up_tx_d[3]) and
       the early limit with 0.071 ns at fast (up_tx_d[2])
     - R063
     - the late limit is met with 0.356 ns to spare at slow in func_a. The
       early limit was met with 0.065 ns at fast on R076 (up_tx_d[2],
       sign-off)
   * - up_rx_d and up_rx_v against up_clk
     - 1.0 ns to 4.5 ns after the edge
     - setup met with 0.974 ns to spare at slow, hold with 1.832 ns at
       fast, in func_a and func_b
     - R058
     - setup met with 2.359 ns to spare at slow in func_a. The hold figure
       was not taken
   * - power at the typical corner, the testbench's mode A workload
       (``test=workload_a``) at 150 MHz, sign-off's power check
     -
     - 126.6 mW, of which 37.0 mW in the clock network, 69.7 mW in the
       registers, 0.5 mW in the SRAMs, 0.4 mW in the other logic and
       19.0 mW in the pad cells
     - R063
     - 129.4 mW, of which 39.2 mW in the clock network
   * - power at the typical corner, the 180 MHz grade's workload, ``make
       power-grade``
     - release 1.3: at most 160 mW, of which at most 48 mW in the clock
       network
     - not recorded
     -
     - 158.20 mW, of which 46.98 mW in the clock network, 82.08 mW in the
       registers, 1.01 mW in the SRAMs, 1.25 mW in the other logic and
       26.89 mW in the pad cells
   * - power at the typical corner, mode B workload (``test=workload_b``),
       ``make power-mode-b``
     -
     - not recorded
     -
     - 94.341 mW, of which 27.402 mW in the clock network
   * - static IR drop, VDD and VSS
     - at most 3 % of each rail
     - VDD 0.41 % (4.98 mV), VSS 0.37 % (4.46 mV), without the pads' own
       current
     - R063
     - 0.45 % (5.44 mV) on the worse rail, at the power of sign-off's power check.
       The drop at the 180 MHz grade's power was not taken
   * - hold buffers, share of the standard-cell area
     - under 2 %
     - 1.763 % (1,947 cells, 23,950 um2)
     - R063
     - 1.392 %
   * - scan chain lengths
     -
     - 6,085 and 6,084 flops, 4 lockup latches. The shift simulation of the
       routed netlist passes
     - R058
     - the shift simulation of the routed netlist passes. The chain lengths
       were not taken
   * - rate switch, routed netlist without delays
     - no core_clk pulse under half a clk_a period (3.333 ns at 150 MHz,
       2.777 ns at 180 MHz), no frame lost
     - passes, 288 frames, shortest phase 3.333 ns
     - R063
     - passes, 288 frames, shortest phase 2.777 ns
   * - rate switch with the layout's delays
     - as above
     - fails: core_clk low phase 2.031 ns at the root at slow and 2.391 ns
       at fast (1.996 ns and 2.366 ns at the registers). All six status
       records are right at both corners, with up_tx_clk 4.918 ns high and
       5.082 ns low at the pin at slow, 5.097 and 4.903 ns at fast
     - R063
     - fails: core_clk low phase 1.506 ns at the root at slow and 1.850 ns
       at fast (1.507 ns and 1.835 ns at the sinks), and at slow one
       timing-check violation on a scan data pin (see Rate switch). Every
       status record is right at both corners, with up_tx_clk 4.969 ns high
       and 5.031 ns low at the pin at slow, 5.111 and 4.889 ns at fast
   * - low phase at the input pad's output against the transition at the pin
     -
     - the table under Duty cycle inside the die
     - R042
     - not taken
   * - DRC and LVS of the GDS with its fill
     - no violation, no waiver
     - DRC finds 0 violations in 863 rules and the density rules, and LVS
       passes. Both take the SRAM and pad cells as black boxes
     - R063
     - DRC: the kit's deck, its extra rules and the density rules pass on the filled GDS (0 violations); LVS passes, 26 of 26.
       Inside and between the pad cells, which sign-off does not read, the
       kit's main deck finds 82 Cnt.b markers where a VDD or IOVDD pad abuts
       another pad (``make check-pad-ring-drc`` on R081); on R083 see
       Layout R083
   * - supply pads of each side, and bond pad centres
     -
     - the 2625.5 um ring under Pad ring and pin order
     - R056, R058, R063
     - release 1.2's ring, held against release 1.2's final DEF by
       sign-off's frozen check. R082 and R083 keep the order of every site and move
       bond pads by up to 8 um (the table under Pad ring and pin order)


Layout R083
-----------

R083 is release 1.3's design on the pad ring with a 1 um I/O filler beside
every supply pad, built by the flow of this revision (final DEF MD5
13f08dc20c6c7f8949a150a22361a24d). It is not a release. Its full sign-off run
ends::

    SIGNOFF OPEN petrolina_vbi (not signed off): 29 passed; open: frozen; not applicable: rebuilt, levels, faults, record

These items fail, each listed with its figure:

* Pin shapes against release 1.2's final DEF (sign-off's frozen check): the
  bond pads of 58 signal ports lie up to 8 um from their places in release
  1.2, as the fillers need. The pin order, the ports and the outline are
  kept.
* The kit's decks on the pad ring: no Cnt.b marker (82 on R081) and no marker of the bond pad rules (Pad.fR, Pad.kR and Pad.d1R, 1,985 on R082), since the bond pad's layout is now the project's (see the Petrolina-VBI specification, Pad ring, Output pad types). Twelve markers of one rule remain, inside the kit's own 30 mA output pad: Metal1 pin shapes off the 5 nm grid in its clamp cells (metal1_pin_Offgrid). The kit's cells are used as drawn.
* The rate switch with the layout's delays at slow and at fast (see Open
  items).

Everything else that sign-off judges passes on R083. Setup in func_a at
5.555 ns at slow, release 1.3's goal, has +0.086 ns on sign-off's extraction
(-0.002 ns on the flow's own), and hold +0.090 ns (shift, fast). Every
register clock pin is within 150 ps at typical (132.9 ps at the worst): the
routed ECO moved the one register that R082 left at 162.38 ps to a leaf
33.5 um away. DRC finds 0 violations, reading the bond pads inside, and LVS
passes 26 of 26. The project's scripts pass on R083 except the two rate-switch
runs with delays; the timing-check judge excuses every violation of the timed
runs, and upstream-clock-slow passes. The 180 MHz grade takes 158.155 mW
(limit 160 mW), 46.956 mW of it in the clock network (limit 48 mW). The
other figures of this section are release 1.3's (R081) and were not measured
again on R083.


Open items
==========

These items are open or leave little margin on the routed layout of release
1.3 (R081), and each of them can change what the board sees. Where release
1.2 differs, its figure from R063 is given beside.

* Duty cycle. With a 50 % clock at the pads and clk_a at 180 MHz, the
  core_clk low phase is 1.506 ns at slow and 1.850 ns at fast at the root,
  and 1.507 ns and 1.835 ns at the sinks, against the 2.777 ns that the
  specification asks at 180 MHz (R081). Release 1.2 at 150 MHz gives
  2.031 ns and 2.391 ns at the root and 1.996 ns and 2.366 ns at the
  registers, against 3.333 ns (R063). The requirement is unmet in both
  grades, and the rate-switch simulation with the layout's delays stays a
  listed miss. The input pad's 1.12 ns (slow) and 0.87 ns (fast) cannot be
  removed inside the die. The two phases add up to the period, so a clock
  that loses any of its duty cycle cannot give both of them half a period,
  and no duty cycle of the board's clock meets the requirement. A faster
  board edge reduces the loss, as the table of R042 under Duty cycle inside
  the die shows. The die's own share after the pad is under 0.2 ns.
* Timing checks at the slow corner. In the timed runs at slow one violation
  lies neither at a synchronizer's first flop nor in rst_n's low time. It is
  a setup check on the scan data pin of the clk_a side's reset synchronizer,
  whose flop takes D in func_a (see Rate switch), and check-rate-switch-slow
  and upstream-clock-slow stay listed misses for it (R081).
* Margins at 180 MHz. Setup in func_a at 5.555 ns has +0.048 ns of
  slack at slow, and the worst hold is +0.095 ns (shift, fast; func_a and func_b +0.104 ns at fast) (R081). In the
  project's report of path classes the tightest path is an lnk_rx bound into
  its synchronizer (+0.043 ns), then the upstream paths (+0.154 ns), the
  scheduler queue (+0.173 ns), the CRC (+0.181 ns) and the SRAM reads
  (+0.254 ns, the transmit buffer into the record reader), on the flow's
  timer with sign-off's slow extraction (R081).
* Figures not taken on R081. The static IR drop at the 180 MHz grade's
  power, upstream receive hold, the earliest lnk_tx change, the scan chain
  lengths and the low phase against the transition at the pin have no report
  on R081 or R076. core_clk's insertion at fast and the upstream transmit
  output hold are given from R076. Figures from the layout gives the older
  run's figure where one exists.
* Forwarded clock at the slow corner, release 1.0. up_tx_clk loses its
  pulses in its 30 mA output pad into 10 pF at the slow corner, so the
  upstream transmit link of release 1.0 does not work there. The pad's fall
  of 3.91 ns is longer than the 3.90 ns low phase at its input, and the
  simulation with the slow corner's delays saw no pulse at the pin and no
  status record (R058). Releases 1.1, 1.2 and 1.3 close this item (R059,
  R063, R081). Both phases stay above 4.5 ns at the pin (4.889 ns at the
  least on R081 and 4.903 ns on R063) for up_clk edges of 0.4 to 1.5 ns
  (R059). Drive up_clk with an edge in that range. The output delays of the
  table under Upstream link are unchanged.
* Sign-off. The sign-off run of R081 took release 1.2's final DEF, rebuilt
  by ``make release-1.2``, as the reference of the frozen check, and ended::

      SIGNOFF PASS petrolina_vbi: 30 passed; not applicable: rebuilt, levels, faults, record

  R058, R059 and R063 passed their own sign-off runs with their own goals.
  The project's scripts pass on R081 except check-rate-switch-slow,
  check-rate-switch-fast and upstream-clock-slow, which are listed misses.
  Sign-off's power check takes the 150 MHz workload, so ``make power-grade``
  holds the power of the 180 MHz grade, and it passes with 158.2 mW against
  160 mW and 47.0 mW in the clock network against 48 mW (R081). The 34 pad
  pins that face the board are held to the range of their delay tables, and
  their slew is not judged. No release is signed off by the requirements'
  rule, one ``make signoff`` run with SIGNOFF PASS and the project's scripts
  passing. The rate-switch simulation with the layout's delays fails in
  every release (see Duty cycle above), and ``make signoff`` has not been
  run as one run for release 1.3. DRC and LVS treat the SRAM and the kit's
  pad cells as black boxes. On R063 to R082 the 1,151 markers where the flow
  platform's bond pad meets its I/O cell lay inside those cells and were not
  counted; on R083 the bond pad is the project's and is read inside. The fill keeps at least
  1 um clear of the SRAM and pad cells, so none of it lies inside their
  outlines.

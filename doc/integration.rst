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
all: 74 signal pads and 22 supply pads. This outline replaces the 2645 um die
of 25 sites per side on which the chip was last routed (R035). The design is
not signed off. A figure that depends on the layout names the run that made
it. Figures of R035 and R042 come from the routed 2645 um layout, and the pad
ring of R041 from the first placement on the 2625.5 um outline. Each is
replaced by the final layout's figure when that run exists. The figures are
collected under Figures from the layout, and what you must still allow for
is listed under Open items.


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

The ranges are those of the two timing corners, slow (1.08 V, 3.0 V,
125 C) and fast (1.32 V, 3.6 V, -40 C), and the die is timed only inside
them. The 22 supply pads are shared between the four supplies so that every
side has at least one VDD and one VSS pad and each supply has at least two
pads. Two supply pads never abut without an I/O filler between them. The
table gives the split of the placement of R041, and the site of every pad is
given under Pad ring and pin order. You
must connect every supply pad, because the core grid and the IR-drop figure
assume all of them, and decouple each supply pair close to the die. The
static IR drop inside the die is allowed 3 % of each rail.

.. list-table:: Supply pads of the 2625.5 um die, placement of R041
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
     - R041
   * - east
     - 1
     - 1
     - 1
     - 1
     - R041
   * - south
     - 1
     - 1
     - 1
     - 1
     - R041
   * - west
     - 2
     - 1
     - 1
     - 1
     - R041
   * - all sides
     - 7
     - 7
     - 4
     - 4
     - R041

The die has no power-on reset. Hold rst_n low until both supplies are stable
and clk_a is running (see Reset).


Pad ring and pin order
======================

Each side has 24 pad sites at an 80 um pitch between the corner cells. The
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
own pair of pads. In the placement of R041 the east side holds links 0 to
9, the south side links 10 to 19 and the west side links 20 to 23.

The table below gives every site clockwise within its side, with the centre
of its 70 um bond pad in um from the lower left corner of the die. It is the
pin order that ``make pin-order`` wrote from the placement of R041, the
first on the 2625.5 um outline, and the same command compares the placed
layout with this table, site by site. In R041 the upstream transmit pads are
still the 16 mA cells of the frozen netlist. The table is replaced from the
final layout's ``pin_order.csv``.

.. csv-table:: Pad sites at LINKS = 24, placement of R041 (2625.5 um die)
   :header: "Side", "Site", "Signal", "Pad cell", "x (um)", "y (um)"
   :widths: 12, 8, 20, 28, 16, 16

   north, 1, clk_a, sg13g2_IOPadIn, 392.0, 2520.0
   north, 2, VDD, sg13g2_IOPadVdd, 472.0, 2520.0
   north, 3, clk_b, sg13g2_IOPadIn, 552.0, 2520.0
   north, 4, up_clk, sg13g2_IOPadIn, 632.0, 2520.0
   north, 5, VSS, sg13g2_IOPadVss, 712.0, 2520.0
   north, 6, up_rx_v, sg13g2_IOPadIn, 792.0, 2520.0
   north, 7, up_rx_d[3], sg13g2_IOPadIn, 872.0, 2520.0
   north, 8, IOVDD, sg13g2_IOPadIOVdd, 952.0, 2520.0
   north, 9, up_rx_d[2], sg13g2_IOPadIn, 1032.0, 2520.0
   north, 10, up_rx_d[1], sg13g2_IOPadIn, 1112.0, 2520.0
   north, 11, IOVSS, sg13g2_IOPadIOVss, 1192.0, 2520.0
   north, 12, up_rx_d[0], sg13g2_IOPadIn, 1272.0, 2520.0
   north, 13, VDD, sg13g2_IOPadVdd, 1352.0, 2520.0
   north, 14, fault_n, sg13g2_IOPadOut4mA, 1432.0, 2520.0
   north, 15, up_tx_clk, sg13g2_IOPadOut30mA, 1512.0, 2520.0
   north, 16, VSS, sg13g2_IOPadVss, 1592.0, 2520.0
   north, 17, up_tx_v, sg13g2_IOPadOut30mA, 1672.0, 2520.0
   north, 18, up_tx_d[3], sg13g2_IOPadOut30mA, 1752.0, 2520.0
   north, 19, VSS, sg13g2_IOPadVss, 1832.0, 2520.0
   north, 20, up_tx_d[2], sg13g2_IOPadOut30mA, 1912.0, 2520.0
   north, 21, up_tx_d[1], sg13g2_IOPadOut30mA, 1992.0, 2520.0
   north, 22, VDD, sg13g2_IOPadVdd, 2072.0, 2520.0
   north, 23, up_tx_d[0], sg13g2_IOPadOut30mA, 2152.0, 2520.0
   north, 24, VSS, sg13g2_IOPadVss, 2232.0, 2520.0
   east, 1, lnk_rx[0], sg13g2_IOPadIn, 2520.0, 2232.0
   east, 2, lnk_tx[0], sg13g2_IOPadOut16mA, 2520.0, 2152.0
   east, 3, lnk_rx[1], sg13g2_IOPadIn, 2520.0, 2072.0
   east, 4, lnk_tx[1], sg13g2_IOPadOut16mA, 2520.0, 1992.0
   east, 5, VSS, sg13g2_IOPadVss, 2520.0, 1912.0
   east, 6, lnk_rx[2], sg13g2_IOPadIn, 2520.0, 1832.0
   east, 7, lnk_tx[2], sg13g2_IOPadOut16mA, 2520.0, 1752.0
   east, 8, lnk_rx[3], sg13g2_IOPadIn, 2520.0, 1672.0
   east, 9, lnk_tx[3], sg13g2_IOPadOut16mA, 2520.0, 1592.0
   east, 10, lnk_rx[4], sg13g2_IOPadIn, 2520.0, 1512.0
   east, 11, lnk_tx[4], sg13g2_IOPadOut16mA, 2520.0, 1432.0
   east, 12, VDD, sg13g2_IOPadVdd, 2520.0, 1352.0
   east, 13, lnk_rx[5], sg13g2_IOPadIn, 2520.0, 1272.0
   east, 14, lnk_tx[5], sg13g2_IOPadOut16mA, 2520.0, 1192.0
   east, 15, lnk_rx[6], sg13g2_IOPadIn, 2520.0, 1112.0
   east, 16, lnk_tx[6], sg13g2_IOPadOut16mA, 2520.0, 1032.0
   east, 17, lnk_rx[7], sg13g2_IOPadIn, 2520.0, 952.0
   east, 18, lnk_tx[7], sg13g2_IOPadOut16mA, 2520.0, 872.0
   east, 19, IOVSS, sg13g2_IOPadIOVss, 2520.0, 792.0
   east, 20, lnk_rx[8], sg13g2_IOPadIn, 2520.0, 712.0
   east, 21, lnk_tx[8], sg13g2_IOPadOut16mA, 2520.0, 632.0
   east, 22, lnk_rx[9], sg13g2_IOPadIn, 2520.0, 552.0
   east, 23, lnk_tx[9], sg13g2_IOPadOut16mA, 2520.0, 472.0
   east, 24, IOVDD, sg13g2_IOPadIOVdd, 2520.0, 392.0
   south, 1, lnk_rx[10], sg13g2_IOPadIn, 2232.0, 105.0
   south, 2, lnk_tx[10], sg13g2_IOPadOut16mA, 2152.0, 105.0
   south, 3, lnk_rx[11], sg13g2_IOPadIn, 2072.0, 105.0
   south, 4, lnk_tx[11], sg13g2_IOPadOut16mA, 1992.0, 105.0
   south, 5, IOVDD, sg13g2_IOPadIOVdd, 1912.0, 105.0
   south, 6, lnk_rx[12], sg13g2_IOPadIn, 1832.0, 105.0
   south, 7, lnk_tx[12], sg13g2_IOPadOut16mA, 1752.0, 105.0
   south, 8, lnk_rx[13], sg13g2_IOPadIn, 1672.0, 105.0
   south, 9, lnk_tx[13], sg13g2_IOPadOut16mA, 1592.0, 105.0
   south, 10, lnk_rx[14], sg13g2_IOPadIn, 1512.0, 105.0
   south, 11, lnk_tx[14], sg13g2_IOPadOut16mA, 1432.0, 105.0
   south, 12, VSS, sg13g2_IOPadVss, 1352.0, 105.0
   south, 13, lnk_rx[15], sg13g2_IOPadIn, 1272.0, 105.0
   south, 14, lnk_tx[15], sg13g2_IOPadOut16mA, 1192.0, 105.0
   south, 15, lnk_rx[16], sg13g2_IOPadIn, 1112.0, 105.0
   south, 16, lnk_tx[16], sg13g2_IOPadOut16mA, 1032.0, 105.0
   south, 17, lnk_rx[17], sg13g2_IOPadIn, 952.0, 105.0
   south, 18, lnk_tx[17], sg13g2_IOPadOut16mA, 872.0, 105.0
   south, 19, VDD, sg13g2_IOPadVdd, 792.0, 105.0
   south, 20, lnk_rx[18], sg13g2_IOPadIn, 712.0, 105.0
   south, 21, lnk_tx[18], sg13g2_IOPadOut16mA, 632.0, 105.0
   south, 22, lnk_rx[19], sg13g2_IOPadIn, 552.0, 105.0
   south, 23, lnk_tx[19], sg13g2_IOPadOut16mA, 472.0, 105.0
   south, 24, IOVSS, sg13g2_IOPadIOVss, 392.0, 105.0
   west, 1, lnk_rx[20], sg13g2_IOPadIn, 105.0, 392.0
   west, 2, lnk_tx[20], sg13g2_IOPadOut16mA, 105.0, 472.0
   west, 3, lnk_rx[21], sg13g2_IOPadIn, 105.0, 552.0
   west, 4, lnk_tx[21], sg13g2_IOPadOut16mA, 105.0, 632.0
   west, 5, lnk_rx[22], sg13g2_IOPadIn, 105.0, 712.0
   west, 6, lnk_tx[22], sg13g2_IOPadOut16mA, 105.0, 792.0
   west, 7, VDD, sg13g2_IOPadVdd, 105.0, 872.0
   west, 8, lnk_rx[23], sg13g2_IOPadIn, 105.0, 952.0
   west, 9, lnk_tx[23], sg13g2_IOPadOut16mA, 105.0, 1032.0
   west, 10, scan_out[1], sg13g2_IOPadOut4mA, 105.0, 1112.0
   west, 11, scan_in[1], sg13g2_IOPadIn, 105.0, 1192.0
   west, 12, IOVSS, sg13g2_IOPadIOVss, 105.0, 1272.0
   west, 13, scan_out[0], sg13g2_IOPadOut4mA, 105.0, 1352.0
   west, 14, scan_in[0], sg13g2_IOPadIn, 105.0, 1432.0
   west, 15, scan_en, sg13g2_IOPadIn, 105.0, 1512.0
   west, 16, IOVDD, sg13g2_IOPadIOVdd, 105.0, 1592.0
   west, 17, test_mode, sg13g2_IOPadIn, 105.0, 1672.0
   west, 18, spi_miso, sg13g2_IOPadOut4mA, 105.0, 1752.0
   west, 19, spi_mosi, sg13g2_IOPadIn, 105.0, 1832.0
   west, 20, VSS, sg13g2_IOPadVss, 105.0, 1912.0
   west, 21, spi_cs_n, sg13g2_IOPadIn, 105.0, 1992.0
   west, 22, spi_clk, sg13g2_IOPadIn, 105.0, 2072.0
   west, 23, rst_n, sg13g2_IOPadIn, 105.0, 2152.0
   west, 24, VDD, sg13g2_IOPadVdd, 105.0, 2232.0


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

The layout of R035 still has 16 mA pads on up_tx_clk and its data. The 30 mA
pads take their place in the final layout, in the same sites and outline.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Pin
     - Frequency
     - What the board must provide
   * - clk_a
     - 150 MHz
     - Oscillator, within 100 ppm. It must run whenever rst_n is released,
       because core_clk starts from it.
   * - clk_b
     - 120 MHz
     - Oscillator, within 100 ppm, for mode B. It may be absent while mode
       A is used, but it must run before CTRL.clk_sel is set, or core_clk
       stops until the next rst_n.
   * - up_clk
     - 100 MHz
     - Forwarded by the arm controller with up_rx_d and up_rx_v. The die
       passes it back out on up_tx_clk with the transmit data.
   * - spi_clk
     - up to 25 MHz
     - From the SPI master. It may stop between frames, and it must be low
       and stopped around the release of rst_n.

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
board's 1.0 ns transition the clk_a pad passes a fall in 1.22 ns and a rise
in 0.11 ns at the slow corner, and in 0.91 ns and 0.04 ns at the fast corner,
so every clock loses 1.11 ns (slow) or 0.87 ns (fast) of its low phase at the
pad. The clock select (test mux, gate, OR and the test mux at the root) takes
another 0.14 ns at slow and 0.05 ns at fast, and at slow the tree behind the
root moves each register's low phase by -0.09 ns to +0.08 ns. These figures
come from the timer, and the table gives the shortest phases that the netlist
simulation with the layout's delays measured (both R042, on the layout of
R035).

.. list-table:: Shortest phases with a 50 % clock at 1.0 ns transition (R042, layout of R035)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Net
     - High, slow
     - Low, slow
     - High, fast
     - Low, fast
   * - clk_a at the pad's output
     - 4.444 ns
     - 2.222 ns
     - 4.203 ns
     - 2.463 ns
   * - core_clk at the root, mode A
     - 4.535 ns
     - 2.066 ns
     - 4.235 ns
     - 2.405 ns
   * - core_clk at the root, mode B
     - 5.416 ns
     - 2.918 ns
     - 5.084 ns
     - 3.238 ns
   * - core_clk at its register of the shortest low phase, mode A
     - 4.623 ns
     - 1.978 ns
     - 4.286 ns
     - 2.354 ns
   * - up_clk at the pad's output
     - 6.116 ns
     - 3.884 ns
     - 5.871 ns
     - 4.129 ns
   * - up_tx_clk at the output pad's input
     - 6.154 ns
     - 3.846 ns
     - 5.891 ns
     - 4.109 ns
   * - up_tx_clk at the pin, 16 mA pad into 10 pF
     - no pulse
     - no pulse
     - 5.561 ns
     - 4.439 ns

The specification asks that core_clk have no pulse shorter than half a
clk_a period (3.333 ns). With a 50 % clock at the pads this is not met at
either corner, and the rate switch adds no shorter pulse than steady
operation. Every input pad of the kit has the same receiver, so the die
cannot take the pad's share out, and a faster edge only reduces it. The
timer gives these low phases at the pads' outputs for other transitions at
the pin (R042):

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

At the slow corner the 16 mA output pad of up_tx_clk takes 4.05 ns to pass a
falling edge into 10 pF, longer than the 3.85 ns low phase that reaches it.
The simulator drops a pulse shorter than a cell's delay, and the pad could at
best pass a runt, so up_tx_clk stays high at the slow corner and the arm
controller receives no status record. At the fast corner every frame is
right. The 30 mA pad passes a fall in 3.91 ns, still longer than that low
phase (see Open items).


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

The die runs in mode A (core_clk from clk_a at 150 MHz, 50 Mbaud submodules)
after reset, and in mode B (core_clk from clk_b at 120 MHz, 40 Mbaud
submodules) once software selects clk_b. The rate is changed with traffic
halted, and the round trips are measured again afterwards, because they
count core cycles. Software performs these steps over SPI:

#. Clear CTRL.run and wait until STATUS.idle reads 1. The arm controller may
   go on sending blocks, which are dropped without a count.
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
   :widths: 40 30 30

   * - Field
     - Mode A
     - Mode B
   * - TIMING0.flywheel_len
     - 7500
     - 6000
   * - TIMING0.flywheel_margin
     - 75
     - 60
   * - TIMING0.launch_delay
     - 135
     - 135
   * - TIMING0.turnaround
     - 150
     - 120
   * - TIMING1.timeout
     - 600
     - 480
   * - TIMING1.arrive
     - 150
     - 120
   * - TIMING0 word
     - 0x0096_0087_004B_1D4C
     - 0x0078_0087_003C_1770
   * - TIMING1 word, with health_up 15 and health_down 5
     - 0x0000_050F_0096_0258
     - 0x0000_050F_0078_01E0

The mode A values are the reset values. On the board the switch needs only
that clk_b runs before the switch to mode B and clk_a before the switch
back. core_clk pauses for up to about four periods of the new source (28 ns
from A to B in R042). The select closes the old gate and opens the new one
each in a low phase, so the switch itself makes no pulse shorter than those
of steady operation, which are given under Duty cycle inside the die.

The netlist simulation of the hand-off halts traffic, switches A to B and
back, and resumes traffic. On the routed netlist of R035 without delays it
passes with 288 frames and no core_clk phase under 3.333 ns (R042). With the
layout's delays it fails, as described under Open items.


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

The receive side is tight on hold, which is why the up_clk tree is kept
short. When up_clk stops, the transmit buffer fills and later status records
are dropped without a count, while the control cycles go on.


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
Manchester coding at 3 core cycles per chip (20 ns in mode A, 25 ns in mode
B). lnk_tx comes from one flop on core_clk. It changes 2.0 ns to 12 ns after
the rising edge at the active clock pad (clk_a or clk_b), into 10 pF, and
stays 0 while the link is disabled or in reset. lnk_rx is asynchronous and
passes a two-flop synchronizer. The receiver tolerates an error of one sample
(a third of a chip) on every interval between transitions, which must cover
the distortion of the transceiver and the fiber. The line must idle at 0
between frames.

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
layout. ``make pin-order`` writes and checks the pin order alone from the
placed layout.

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


Figures from the layout
=======================

Each figure names its run. Rows of R035 and R042 come from the routed
2645 um layout with the sign-off extraction at each corner, and the row of
R041 from the placement of the 2625.5 um die. Each is replaced by the final
layout's run.

.. list-table::
   :header-rows: 1
   :widths: 30 16 42 12

   * - Figure
     - Limit
     - Result
     - Run
   * - core_clk insertion delay from its pad
     - at most 3.5 ns
     - 3.17 to 3.96 ns at slow, 1.38 to 1.87 ns at fast (misses at slow)
     - R035
   * - core_clk skew
     - at most 0.6 ns
     - 0.788 ns at slow, 0.606 ns typical, 0.489 ns fast (misses)
     - R035
   * - up_clk skew, and insertion delay at the fast corner
     - at most 0.5 ns, under 0.8 ns
     - 0.28 ns at slow; 0.67 to 0.81 ns at fast
     - R035
   * - setup and hold slack in func_a, func_b and shift, both corners,
       extracted parasitics
     - at least 0
     - setup misses by 0.894 ns in func_a at slow; hold misses by 0.077 ns
       at fast in func_a and func_b and by 0.427 ns in shift; reset
       recovery misses by 0.577 ns. The rest is met
     - R035
   * - lnk_tx after the rising edge at the clock pad, slow and fast
       corners
     - 2.0 ns to 12 ns
     - met in func_a and func_b at every corner
     - R035
   * - up_tx_d and up_tx_v after the rising edge of up_tx_clk, slow and
       fast corners
     - 1.0 ns to 5.7 ns
     - met at every corner
     - R035
   * - static IR drop, VDD and VSS
     - at most 3 % of each rail
     - VDD 0.70 %, VSS 0.48 % at 139.7 mW
     - R035
   * - scan chain lengths
     -
     - 5,683 and 5,683 flops, 4 lockup latches
     - R035
   * - rate switch, routed netlist without delays
     - no core_clk pulse under 3.333 ns, no frame lost
     - passes, 288 frames, shortest phase 3.333 ns
     - R042
   * - rate switch with the layout's delays
     - as above
     - fails: core_clk low phase 2.066 ns at slow and 2.405 ns at fast;
       at slow no status record returns
     - R042
   * - supply pads of each side, and bond pad centres
     -
     - the 2625.5 um ring under Pad ring and pin order
     - R041


Open items
==========

These items are open on the last routed layout, and each of them can change
what the board sees.

* Duty cycle. With a 50 % clock at the pads the core_clk low phase is
  2.07 ns at slow and 2.41 ns at fast, against the 3.333 ns that the
  specification asks. The requirement is unmet, and the rate-switch
  simulation with the layout's delays stays a listed miss. The input pad's
  1.11 ns (slow) and 0.87 ns (fast) cannot be removed inside the die, and
  no duty cycle of the board's clock meets 3.333 ns at both corners. A faster
  board edge reduces the loss, as the table under Duty cycle inside the die
  shows, and the clock select and tree, which take up to 0.23 ns more at
  slow, are to be balanced.
* Forwarded clock at the slow corner. up_tx_clk loses its pulses in its
  output pad into 10 pF at the slow corner, so the upstream transmit link
  does not work there on the last layout. The 30 mA pads that replace the
  16 mA pads shorten the fall to 3.91 ns, against a low phase of 3.85 ns at
  the pad's input, and the simulation with 30 mA pads on the layout of R035
  still saw no pulse at the pin (R042). A board edge of 0.5 ns or faster on
  up_clk gives the output pad a low phase of about 4.2 ns (R042). Plan for
  the output delays of the table under Upstream link, which any fix keeps.
* Timing. On the last layout setup misses by 0.894 ns in the register port
  at the slow corner in mode A, so a register write can be missed there. In
  the simulation with the slow corner's delays the first write of
  CTRL.clk_sel did not take effect, and the select followed a later write of
  CTRL. Read STATUS.clk_b_active back, as the rate switch asks, and repeat
  the write of CTRL when it does not show the new source.
* Outline. The die moves from 2645 um to 2625.5 um with 24 sites per side.
  The pad ring given here is that of the placement of R041, and the final
  layout confirms or replaces the supply pads of each side and every bond
  pad centre. Every other layout figure here comes from the 2645 um die.
* Sign-off. The die is not signed off. The sign-off run of R035 fails on
  timing, clock skew and insertion delay, slew and capacitance, and density,
  and the GDS has not been through the sign-off DRC with its fill.

===============================
Petrolina-VBI integration notes
===============================

Petrolina-VBI is a bare die of 2645 um square in IHP SG13G2 with its own pad
ring and seal ring. It serves 24 submodule fibers (LINKS = 24) and one 4-bit
upstream link to the arm controller, so you place one die for every 24
submodules of the arm. On the line card the die needs a 1.2 V core supply, a
3.3 V pad supply, two oscillators, the forwarded upstream clock of the arm
controller and an SPI master. These notes give what the line card and its
software must provide, and how the views for your own layout and timing are
built. The function is described in the Petrolina-VBI specification, and
every pin and register in the Petrolina-VBI interface.

The design is not signed off yet. The chip is routed and has been through
the full sign-off run (R035), and the figures that depend on the layout are
listed under Figures from the final run, with the items that still miss.


Supplies
========

.. list-table::
   :header-rows: 1
   :widths: 12 16 12 60

   * - Net
     - Voltage at the die
     - Pads
     - Use
   * - VDD
     - 1.2 V (1.08 V to 1.32 V)
     - 8
     - core logic and SRAMs, at least one pad on every side
   * - VSS
     - 0 V
     - 8
     - core ground, at least one pad on every side
   * - IOVDD
     - 3.3 V (3.0 V to 3.6 V)
     - 5
     - pad drivers and receivers
   * - IOVSS
     - 0 V
     - 5
     - pad ground

The ranges are those of the two timing corners, slow (1.08 V, 3.0 V,
125 C) and fast (1.32 V, 3.6 V, -40 C), and the die is timed only inside
them. The static IR drop inside the die is allowed 3 % of each rail. You
must connect every supply pad, because the core grid and the drop figure
assume all of them, and decouple each supply pair close to the die. The
site of every supply pad is given in the pad table below.

The die has no power-on reset. Hold rst_n low until both supplies are stable
and clk_a is running (see Reset).


Pad ring and pin order
======================

Each side has 25 pad sites at an 80 um pitch between corner cells, 100 sites
in all, and every site is used. The 26 pads that are not links and the 48
link pads are placed in a fixed order, and the 26 sites left over carry the
supply pads, spread evenly between the signal pads of each side. Two supply
pads never abut without an I/O filler between them.

.. list-table::
   :header-rows: 1
   :widths: 10 16 50 24

   * - Side
     - Direction
     - Signal pads in order
     - Supply pads
   * - north
     - west to east
     - clk_a, clk_b, up_clk, up_rx_v, up_rx_d[3:0], fault_n, up_tx_clk,
       up_tx_v, up_tx_d[3:0]
     - 3 VDD, 3 VSS, 2 IOVDD, 2 IOVSS
   * - east
     - north to south
     - links 0 to 9
     - 1 VDD, 2 VSS, 1 IOVDD, 1 IOVSS
   * - south
     - east to west
     - links 10 to 19
     - 2 VDD, 1 VSS, 1 IOVDD, 1 IOVSS
   * - west
     - south to north
     - links 20 to 23, rst_n, scan_out[1], scan_in[1], scan_out[0],
       scan_in[0], scan_en, test_mode, spi_miso, spi_mosi, spi_cs_n, spi_clk
     - 2 VDD, 2 VSS, 1 IOVDD, 1 IOVSS

The links run clockwise from the north end of the east side, each receive
pad followed by its transmit pad. Link m of the die is module m of the
command block and of the status record. Route each fiber transceiver to its
own pair of pads.

The table below gives every site clockwise within its side, with the centre
of its 70 um bond pad in um from the lower left corner of the die. It is the
pin order that ``make pin-order`` wrote from the placed layout with the pad
ring of commit fbde83b, and the same command fails when the layout and this
table differ.

.. csv-table:: Pad sites at LINKS = 24
   :header: "Side", "Site", "Signal", "Pad cell", "x (um)", "y (um)"
   :widths: 12, 8, 20, 28, 16, 16

   north, 1, clk_a, sg13g2_IOPadIn, 362.0, 2540.0
   north, 2, VDD, sg13g2_IOPadVdd, 442.0, 2540.0
   north, 3, clk_b, sg13g2_IOPadIn, 522.0, 2540.0
   north, 4, up_clk, sg13g2_IOPadIn, 602.0, 2540.0
   north, 5, VSS, sg13g2_IOPadVss, 682.0, 2540.0
   north, 6, up_rx_v, sg13g2_IOPadIn, 762.0, 2540.0
   north, 7, IOVDD, sg13g2_IOPadIOVdd, 842.0, 2540.0
   north, 8, up_rx_d[3], sg13g2_IOPadIn, 922.0, 2540.0
   north, 9, up_rx_d[2], sg13g2_IOPadIn, 1002.0, 2540.0
   north, 10, IOVSS, sg13g2_IOPadIOVss, 1082.0, 2540.0
   north, 11, up_rx_d[1], sg13g2_IOPadIn, 1162.0, 2540.0
   north, 12, VDD, sg13g2_IOPadVdd, 1242.0, 2540.0
   north, 13, up_rx_d[0], sg13g2_IOPadIn, 1322.0, 2540.0
   north, 14, fault_n, sg13g2_IOPadOut4mA, 1402.0, 2540.0
   north, 15, VSS, sg13g2_IOPadVss, 1482.0, 2540.0
   north, 16, up_tx_clk, sg13g2_IOPadOut16mA, 1562.0, 2540.0
   north, 17, up_tx_v, sg13g2_IOPadOut16mA, 1642.0, 2540.0
   north, 18, IOVDD, sg13g2_IOPadIOVdd, 1722.0, 2540.0
   north, 19, up_tx_d[3], sg13g2_IOPadOut16mA, 1802.0, 2540.0
   north, 20, IOVSS, sg13g2_IOPadIOVss, 1882.0, 2540.0
   north, 21, up_tx_d[2], sg13g2_IOPadOut16mA, 1962.0, 2540.0
   north, 22, up_tx_d[1], sg13g2_IOPadOut16mA, 2042.0, 2540.0
   north, 23, VDD, sg13g2_IOPadVdd, 2122.0, 2540.0
   north, 24, up_tx_d[0], sg13g2_IOPadOut16mA, 2202.0, 2540.0
   north, 25, VSS, sg13g2_IOPadVss, 2282.0, 2540.0
   east, 1, lnk_rx[0], sg13g2_IOPadIn, 2540.0, 2282.0
   east, 2, lnk_tx[0], sg13g2_IOPadOut16mA, 2540.0, 2202.0
   east, 3, lnk_rx[1], sg13g2_IOPadIn, 2540.0, 2122.0
   east, 4, lnk_tx[1], sg13g2_IOPadOut16mA, 2540.0, 2042.0
   east, 5, VSS, sg13g2_IOPadVss, 2540.0, 1962.0
   east, 6, lnk_rx[2], sg13g2_IOPadIn, 2540.0, 1882.0
   east, 7, lnk_tx[2], sg13g2_IOPadOut16mA, 2540.0, 1802.0
   east, 8, lnk_rx[3], sg13g2_IOPadIn, 2540.0, 1722.0
   east, 9, lnk_tx[3], sg13g2_IOPadOut16mA, 2540.0, 1642.0
   east, 10, VDD, sg13g2_IOPadVdd, 2540.0, 1562.0
   east, 11, lnk_rx[4], sg13g2_IOPadIn, 2540.0, 1482.0
   east, 12, lnk_tx[4], sg13g2_IOPadOut16mA, 2540.0, 1402.0
   east, 13, lnk_rx[5], sg13g2_IOPadIn, 2540.0, 1322.0
   east, 14, lnk_tx[5], sg13g2_IOPadOut16mA, 2540.0, 1242.0
   east, 15, IOVSS, sg13g2_IOPadIOVss, 2540.0, 1162.0
   east, 16, lnk_rx[6], sg13g2_IOPadIn, 2540.0, 1082.0
   east, 17, lnk_tx[6], sg13g2_IOPadOut16mA, 2540.0, 1002.0
   east, 18, lnk_rx[7], sg13g2_IOPadIn, 2540.0, 922.0
   east, 19, lnk_tx[7], sg13g2_IOPadOut16mA, 2540.0, 842.0
   east, 20, IOVDD, sg13g2_IOPadIOVdd, 2540.0, 762.0
   east, 21, lnk_rx[8], sg13g2_IOPadIn, 2540.0, 682.0
   east, 22, lnk_tx[8], sg13g2_IOPadOut16mA, 2540.0, 602.0
   east, 23, lnk_rx[9], sg13g2_IOPadIn, 2540.0, 522.0
   east, 24, lnk_tx[9], sg13g2_IOPadOut16mA, 2540.0, 442.0
   east, 25, VSS, sg13g2_IOPadVss, 2540.0, 362.0
   south, 1, lnk_rx[10], sg13g2_IOPadIn, 2282.0, 105.0
   south, 2, lnk_tx[10], sg13g2_IOPadOut16mA, 2202.0, 105.0
   south, 3, lnk_rx[11], sg13g2_IOPadIn, 2122.0, 105.0
   south, 4, lnk_tx[11], sg13g2_IOPadOut16mA, 2042.0, 105.0
   south, 5, IOVDD, sg13g2_IOPadIOVdd, 1962.0, 105.0
   south, 6, lnk_rx[12], sg13g2_IOPadIn, 1882.0, 105.0
   south, 7, lnk_tx[12], sg13g2_IOPadOut16mA, 1802.0, 105.0
   south, 8, lnk_rx[13], sg13g2_IOPadIn, 1722.0, 105.0
   south, 9, lnk_tx[13], sg13g2_IOPadOut16mA, 1642.0, 105.0
   south, 10, VSS, sg13g2_IOPadVss, 1562.0, 105.0
   south, 11, lnk_rx[14], sg13g2_IOPadIn, 1482.0, 105.0
   south, 12, lnk_tx[14], sg13g2_IOPadOut16mA, 1402.0, 105.0
   south, 13, lnk_rx[15], sg13g2_IOPadIn, 1322.0, 105.0
   south, 14, lnk_tx[15], sg13g2_IOPadOut16mA, 1242.0, 105.0
   south, 15, VDD, sg13g2_IOPadVdd, 1162.0, 105.0
   south, 16, lnk_rx[16], sg13g2_IOPadIn, 1082.0, 105.0
   south, 17, lnk_tx[16], sg13g2_IOPadOut16mA, 1002.0, 105.0
   south, 18, lnk_rx[17], sg13g2_IOPadIn, 922.0, 105.0
   south, 19, lnk_tx[17], sg13g2_IOPadOut16mA, 842.0, 105.0
   south, 20, IOVSS, sg13g2_IOPadIOVss, 762.0, 105.0
   south, 21, lnk_rx[18], sg13g2_IOPadIn, 682.0, 105.0
   south, 22, lnk_tx[18], sg13g2_IOPadOut16mA, 602.0, 105.0
   south, 23, lnk_rx[19], sg13g2_IOPadIn, 522.0, 105.0
   south, 24, lnk_tx[19], sg13g2_IOPadOut16mA, 442.0, 105.0
   south, 25, VDD, sg13g2_IOPadVdd, 362.0, 105.0
   west, 1, lnk_rx[20], sg13g2_IOPadIn, 105.0, 362.0
   west, 2, lnk_tx[20], sg13g2_IOPadOut16mA, 105.0, 442.0
   west, 3, lnk_rx[21], sg13g2_IOPadIn, 105.0, 522.0
   west, 4, lnk_tx[21], sg13g2_IOPadOut16mA, 105.0, 602.0
   west, 5, VDD, sg13g2_IOPadVdd, 105.0, 682.0
   west, 6, lnk_rx[22], sg13g2_IOPadIn, 105.0, 762.0
   west, 7, lnk_tx[22], sg13g2_IOPadOut16mA, 105.0, 842.0
   west, 8, lnk_rx[23], sg13g2_IOPadIn, 105.0, 922.0
   west, 9, lnk_tx[23], sg13g2_IOPadOut16mA, 105.0, 1002.0
   west, 10, rst_n, sg13g2_IOPadIn, 105.0, 1082.0
   west, 11, IOVSS, sg13g2_IOPadIOVss, 105.0, 1162.0
   west, 12, scan_out[1], sg13g2_IOPadOut4mA, 105.0, 1242.0
   west, 13, scan_in[1], sg13g2_IOPadIn, 105.0, 1322.0
   west, 14, IOVDD, sg13g2_IOPadIOVdd, 105.0, 1402.0
   west, 15, scan_out[0], sg13g2_IOPadOut4mA, 105.0, 1482.0
   west, 16, scan_in[0], sg13g2_IOPadIn, 105.0, 1562.0
   west, 17, scan_en, sg13g2_IOPadIn, 105.0, 1642.0
   west, 18, VSS, sg13g2_IOPadVss, 105.0, 1722.0
   west, 19, test_mode, sg13g2_IOPadIn, 105.0, 1802.0
   west, 20, spi_miso, sg13g2_IOPadOut4mA, 105.0, 1882.0
   west, 21, spi_mosi, sg13g2_IOPadIn, 105.0, 1962.0
   west, 22, VDD, sg13g2_IOPadVdd, 105.0, 2042.0
   west, 23, spi_cs_n, sg13g2_IOPadIn, 105.0, 2122.0
   west, 24, spi_clk, sg13g2_IOPadIn, 105.0, 2202.0
   west, 25, VSS, sg13g2_IOPadVss, 105.0, 2282.0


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

The clock pads sit at the west end of the north side, next to the SPI pads
at the north end of the west side. clk_a, clk_b and up_clk are asynchronous
to each other, and the die assumes at most 100 ppm between any two
oscillators of the arm, the arm controller's included. Every input is timed
with a transition of 1.0 ns at the pad, so the board must give edges at
least that fast. Every clock is timed with a 50 % duty cycle, and every
output with a board load of 10 pF. Note that at the board's 1.0 ns input
transition the input pads delay a falling edge by 1.217 ns and a rising edge
by 0.105 ns at the slow corner (0.912 ns and 0.042 ns at fast), so every clock
loses about 1.1 ns of its low phase inside the die. The rate-switch simulation
with the layout's delays shows core_clk low phases of 2.07 ns at slow and
2.41 ns at fast, and is open.

core_clk is selected from clk_a or clk_b inside the die and reaches the
registers through one tree for both modes, with at most 3.5 ns of insertion
delay from the clock pad and 0.6 ns of skew. The up_clk tree has at most
0.5 ns of skew. The routed figures of both trees are listed under Figures
from the final run.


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
   core takes its first request within 54 ns of the rise.
#. Load the calibration memory, TRIP_MASK, LINK_EN and the timing registers
   over SPI, then set CTRL.run.

The arm controller may send command blocks at any time. Blocks that arrive
before CTRL.run is set are dropped without a count.

The two soft resets, CTRL.link_reset and CTRL.up_reset, must be held for at
least 1 us. TIMING0.turnaround, TIMING1.arrive and CTRL.rtt_clear must be
written at least 3 core cycles before a launch strobe, which the rate switch
below ensures by halting traffic first.


Upstream link
=============

The upstream link carries one nibble per up_clk cycle with a valid line, in
each direction. All budgets are at the pins of the die.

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
     - Launched on up_clk and sent with the forwarded clock. They change
       between 1.0 ns and 5.7 ns after the rising edge of up_tx_clk, which
       leaves the arm controller 4.3 ns of setup before the next rising
       edge and 1.0 ns of hold after it.
   * - up_tx_clk
     - up_clk
     - up_clk passed to its pad with the same polarity, a 16 mA driver like
       the data.

The receive side is tight on hold, which is why the up_clk tree is kept
short. A block that is already running on up_rx_v when the upstream receiver
leaves reset is ignored, because its start was not seen. When up_clk stops,
the transmit buffer fills and later status records are dropped without a
count, while the control cycles go on.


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
       (20 ns at 25 MHz), a 4 mA driver into at most 10 pF

A write frame is 88 clocks and a read frame 160 clocks. spi_cs_n must stay
high for at least 2 us between frames, because the core serves a request
after the frame that carried it. The frames are given bit by bit in the
Petrolina-VBI interface, section SPI.


Fiber links
===========

Each link drives its transmitter from lnk_tx and receives on lnk_rx, with
Manchester coding at 3 core cycles per chip (20 ns in mode A, 25 ns in mode
B). lnk_tx comes from one flop on core_clk through a 16 mA pad. It changes
2.0 ns to 12 ns after the rising edge at the active clock pad (clk_a or
clk_b), into 10 pF, and stays 0 while the link is disabled or in reset.
lnk_rx is asynchronous and passes a two-flop synchronizer. The receiver
tolerates an error of one sample (a third of a chip) on every interval
between transitions, which must cover the distortion of the transceiver and
the fiber. The line must idle at 0 between frames.

The die times the command launches so that every submodule of the arm
receives the end of its command at the same instant. Each link measures its
round trip, the transceivers' delays included, and waits the difference
from TIMING1.arrive before it sends. You must set ``arrive`` to at least the
longest one-way delay of the arm in core cycles. The values under Rate
switch are for the 1.0 us of one-way delay that the design assumes. A link
whose one-way delay exceeds ``arrive`` launches at once and arrives late.

fault_n is a level output (4 mA) that is low while STATUS.tripped is set.
It follows the trip flop within 20 ns and is asynchronous to every board
clock.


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
back. core_clk pauses for up to about four periods of the new source, and no
pulse on core_clk is shorter than half a clk_a period (3.333 ns).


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
where a chain passes from one clock tree to another. On the placement of
R035 both chains hold 5,683 flops, and chain 1 has four lockup latches.
The placement stage prints the lengths (``scan: chain N has M flops``).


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
     - the die with pad ring, seal ring and metal fill, for mask making. It
       is a copy of the flow's final GDS.
     - KLayout: one top cell of the die's size, the seal ring, a bond pad
       for every site, fill on every metal layer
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


Figures from the final run
==========================

These figures come from the routed layout of R035, with the sign-off
extraction at each corner.

.. list-table::
   :header-rows: 1
   :widths: 36 20 44

   * - Figure
     - Limit
     - Result
   * - core_clk insertion delay from its pad
     - at most 3.5 ns
     - 3.17 to 3.96 ns at slow, 1.38 to 1.87 ns at fast (misses at slow)
   * - core_clk skew
     - at most 0.6 ns
     - 0.788 ns at slow, 0.606 ns typical, 0.489 ns fast (misses)
   * - up_clk skew, and insertion delay at the fast corner
     - at most 0.5 ns, under 0.8 ns
     - 0.28 ns at slow; 0.67 to 0.81 ns at fast
   * - setup and hold slack in func_a, func_b and shift, both corners,
       extracted parasitics
     - at least 0
     - setup misses by 0.894 ns in func_a at slow; hold misses by 0.077 ns
       at fast in func_a and func_b and by 0.427 ns in shift; reset
       recovery misses by 0.577 ns. The rest is met (the pending list)
   * - lnk_tx after the rising edge at the clock pad, slow and fast
       corners, from the timing models
     - 2.0 ns to 12 ns
     - met in func_a and func_b at every corner (sign-off port budgets)
   * - up_tx_d and up_tx_v after the rising edge of up_tx_clk, slow and
       fast corners, from the timing models
     - 1.0 ns to 5.7 ns
     - met at every corner (sign-off port budgets)
   * - static IR drop, VDD and VSS
     - at most 3 % of each rail
     - VDD 0.70 %, VSS 0.48 % at 139.7 mW
   * - scan chain lengths
     -
     - 5,683 and 5,683 flops, 4 lockup latches

===============================
Petrolina-VBI integration notes
===============================

Petrolina-VBI is a bare die of 2645 um square in IHP SG13G2 with its own
pad ring. You place one die for every 24 submodule fibers of the line card
(LINKS = 24). The die needs a 1.2 V core supply, a 3.3 V pad supply, two
oscillators, the forwarded upstream clock of the arm controller and an SPI
master. This note gives what the line card must provide. The function is
described in the `Petrolina-VBI specification <spec.rst>`_ and the pins and
registers in `Petrolina-VBI interface <interface.rst>`_.


Pad ring and pin order
======================

Each side has 25 pad sites of 80 um between corner cells of 180 um, 100 sites
in all. The 26 pads that are not links and the 2 x LINKS link pads are
placed in the order below, and every site left over carries a supply pad.
The links use the east, south and west sides only. The supply pads are
spread evenly between the signal pads of each side, and two supply pads
never abut without an I/O filler between them.

.. list-table::
   :header-rows: 1
   :widths: 12 24 64

   * - Side
     - Direction
     - Signal pads in order
   * - north
     - west to east
     - clk_a, clk_b, up_clk, up_rx_v, up_rx_d[3], up_rx_d[2], up_rx_d[1],
       up_rx_d[0], fault_n, up_tx_clk, up_tx_v, up_tx_d[3], up_tx_d[2],
       up_tx_d[1], up_tx_d[0]
   * - east
     - north to south
     - the first links (0 to 9 at LINKS = 24)
   * - south
     - east to west
     - the next links (10 to 19)
   * - west
     - south to north
     - the last links (20 to 23), then rst_n, scan_out[1], scan_in[1],
       scan_out[0], scan_in[0], scan_en, test_mode, spi_miso, spi_mosi,
       spi_cs_n, spi_clk

The links run clockwise from the north end of the east side, link 0 first,
with the receive pad of a link followed by its transmit pad. The layout
shares them between the three sides so that each keeps about the same number
of free sites. At LINKS = 24 the north side carries 10 supply pads, east and
south 5 each and west 6. The clock pads
sit at the north-west corner, as on the previous card. Route each fiber
transceiver to its own pair of pads. Link m of the die is module m of the
command block and of the status record.

.. list-table:: Supply pads (from the free sites F = 100 - 26 - 2 x LINKS)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - LINKS
     - VDD
     - VSS
     - IOVDD
     - IOVSS
   * - 16 (F = 42)
     - 13
     - 13
     - 8
     - 8
   * - 24 (F = 26)
     - 8
     - 8
     - 5
     - 5
   * - 26 (F = 22)
     - 7
     - 7
     - 4
     - 4

IOVDD and IOVSS take a fifth of the free sites each (at least 2), and VDD and
VSS share the rest. Every side must carry at least one VDD and one VSS pad.
East, south and west have 75 sites, of which the west side's fixed pads take
11 and one VDD and one VSS pad on each of the three sides take 6, which leaves
58 sites, so the ring holds at most 29 links. The layout scripts check only
that 8 sites are free in all, so they do not enforce this limit. The site of every pad is listed in the floorplan report of the layout
run.


Supplies
========

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Net
     - Voltage
     - Use
   * - VDD
     - 1.2 V
     - core logic and SRAMs, at least one pad on every side
   * - VSS
     - 0 V
     - core ground, at least one pad on every side
   * - IOVDD
     - 3.3 V
     - pad drivers and receivers
   * - IOVSS
     - 0 V
     - pad ground

Timing is signed off at 1.08 V and 125 C (slow) and 1.32 V and -40 C (fast),
so VDD must stay within 1.08 V to 1.32 V at the die. The static IR drop
inside the die is at most 3 % on each rail at the workload power. Connect
every supply pad, because the grid count and the IR figure assume all of
them. Decouple each supply pair close to the die.

The die has no power-on reset. Hold rst_n low until both supplies are
stable and clk_a is running.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Pin
     - Frequency
     - Source and requirements
   * - clk_a
     - 150 MHz
     - Oscillator at the north-west corner, within 100 ppm. Must run
       whenever rst_n is released, because core_clk starts from it.
   * - clk_b
     - 120 MHz
     - Oscillator at the north-west corner, within 100 ppm, for mode B. May
       be absent while mode A is used, but must run before CTRL.clk_sel is
       set, or core_clk stops until the next rst_n.
   * - up_clk
     - 100 MHz
     - Forwarded by the arm controller with up_rx_d and up_rx_v. It is
       passed back out on up_tx_clk with the transmit data.
   * - spi_clk
     - up to 25 MHz
     - From the SPI master. It may stop between frames. Keep it low and
       stopped around the release of rst_n (see Reset sequencing).

clk_a and clk_b are asynchronous to each other and to up_clk. The chip
assumes at most 100 ppm between any two oscillators of the arm, including
the arm controller's.


Rate change
===========

The rate is changed by software with traffic halted, as set out in the
specification under Rate change. On the board this needs only that clk_b is
running before the switch to mode B and clk_a before the switch back. The
switch stops core_clk for a few source periods, and no pulse on core_clk is
shorter than half a clk_a period.


Reset sequencing
================

rst_n is asserted asynchronously. Its release is synchronized in each clock
domain, except in the SPI slave, whose flops are reset straight from rst_n.
Follow this order:

#. Hold rst_n low while the supplies ramp and until clk_a runs. The minimum
   low time is given in the interface document under Reset timing.
#. Keep spi_cs_n high and spi_clk stopped over the release of rst_n, for
   the time given there, so that no SPI flop sees a clock edge near its
   reset release.
#. After the release, wait the start-up time given there before the first
   SPI frame.
#. Set up the registers and memories over SPI, then set CTRL.run.

The arm controller may send blocks at any time. Blocks that arrive before
CTRL.run is set are ignored.


SPI access timing
=================

The chip samples spi_mosi on rising edges of spi_clk and changes spi_miso on
rising edges, so the master samples spi_miso on the next rising edge. Both
data and chip select are referred to the spi_clk pin. The chip allows 40 % of
the period (16 ns at 25 MHz) of input delay before a rising edge and drives
spi_miso within 50 % of the period (20 ns) after one. spi_miso is a 4 mA
output into at most 10 pF.

A write frame is 88 clocks and a read frame 160 clocks. spi_cs_n must stay
high for at least 2 us between frames, because the access of one frame
completes after its spi_cs_n rises. The frames are given bit by bit in the
interface document under SPI.


Hand-off views
==============

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - View
     - Use
   * - GDS
     - The die with pad ring, seal ring and fill, for mask making. It is
       the one view that you may merge into a reticle.
   * - LEF
     - The abstract of the die (outline, pads and blockages), to place it in
       a package or multi-die layout.
   * - Liberty
     - Timing of the die at its pins at the slow, typical and fast corners,
       for timing the board paths (upstream, SPI, link outputs).
   * - netlist
     - The routed gate-level Verilog, for gate-level simulation with the
       kit's cell models and for equivalence checks.
   * - SPEF
     - Parasitics of the routed die at each corner, to time the netlist
       again with your own timing tool.
   * - SDC
     - The constraints of the three modes (func_a, func_b, shift), with
       the clocks, port budgets and every timing exception with its
       reason.

The Makefile of the repository builds every view from a clean checkout. The
layout has been placed and given a clock tree, but not routed, so none of
these views exists yet, and the die is not signed off. The global route after
the clock tree still finds 4 % of the die over routing capacity (R021c), so
the floorplan may change before the views are made.

=============
Design review
=============

The plan of Petrolina-VBI was reviewed against the requirements before design
work started, by working concrete cases through it. The first table holds
the eleven findings of that review and how each was closed. The second holds
six further cases found in a second review of the corrected plan. The
testbench runs are named as ``test=NAME``, and sign-off checks by their check
name.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - At 62 % utilization the core holds 1.03 mm2 of cells beside the
       macros. 32 links of about 340 scan flops need 0.69 mm2 of flops
       alone, so only 24 to 26 links fit.
     - high
     - LINKS is set from the first synthesis count within 16 to 32, after
       the flop count and pad ring are reworked, and the limiting figure is
       recorded.
     - size check, and ``make check-floorplan`` (placed utilization) in
       CI. Neither has judged the full chip yet
   * - R2
     - Upstream transmit hold fails at the fast corner. The pads' rise and
       fall differ by 0.5 ns into 10 pF, and data trails the forwarded edge
       by 1.16 ns where 1.61 ns is needed.
     - high
     - A delay element in the transmit data path puts the change near
       3.3 ns inside the 1.0 ns to 5.7 ns window. The up_clk tree stays
       under 0.8 ns at the fast corner.
     - slack check, output setup and hold of up_tx_d and up_tx_v in func_a
       and func_b at slow and fast (not run yet)
   * - R3
     - The plan allowed 5 % static IR drop where 3 % per rail is required.
     - medium
     - The limit is 3 % and free pad sites become supply pads.
     - ir check (not run yet). Run R002 gave 0.9 % on a trial netlist
   * - R4
     - Setup uncertainty was 0.25 ns on every clock, under 3 % of the up_clk
       and spi_clk periods, and hold uncertainty 0.10 ns instead of 50 ps.
     - medium
     - 3 % of each period (1.20 ns for every clock in shift) and 50 ps.
     - sdc check (not run yet)
   * - R5
     - A cell ceiling of 200,000 lets synthesis reach 300,000 cells before
       the size check fails.
     - low
     - Not adopted. The 100,000 cells are an estimate, and the ceiling is
       twice that. Die area, 62 % utilization and macro area bound the real
       size.
     - size check and goals
   * - R6
     - A free-running timebase against the asynchronous upstream makes a
       block just after the strobe wait 49.9 us, and at 100 ppm the phase
       drifts through the whole cycle every second.
     - high
     - A cycle starts a fixed delay after the block's CRC-good. The length
       register drives only a flywheel for missing blocks.
     - ``test=block_errors``, with blocks at random phase, up_clk 100 ppm
       off and blocks missing (passes on the RTL, not yet run on a netlist)
   * - R7
     - SPI relied on spi_clk edges outside a frame, and read data was due one
       bit after the address while a status bank can be busy for 128 core
       cycles.
     - high
     - SPI frame logic reset while spi_cs_n is high, requests cross as a
       toggle with address and data held, and the read frame has a 64-clock
       gap.
     - ``test=spi`` and ``test=resets`` (pass on the RTL, not yet run on a
       netlist)
   * - R8
     - Turnarounds of 0.2 us and 1.0 us on equal fibers give round trips
       0.8 us apart, so compensation misplaces a launch by 0.4 us.
     - high
     - The submodule turnaround is fixed at 1.0 us within one chip, so the
       round trip gives the fiber delay.
     - ``test=alignment``, and ``test=rate_switch`` for mode B (pass
       on the RTL, not yet run on a netlist)
   * - R9
     - A reply just after the timeout and the retry's reply were both
       gathered, adding the module twice. A module without a good frame kept
       a two-cycle-old value.
     - high
     - One frame per link and attempt inside a window, cycle and attempt
       echoed, other frames dropped and counted, each module summed once,
       and a no-reply word after the retry.
     - ``test=reply_errors`` and ``test=protocol`` with the protocol
       model's counterexamples (pass on the RTL, not yet run on a netlist)
   * - R10
     - A command block with a bad CRC-32 was in the queue before the check,
       so a corrupted command reached a submodule with a fresh CRC-16.
     - high
     - The receive buffer is committed only at CRC-good and rewound
       otherwise. A cycle without a good block sends the last good commands
       flagged stale.
     - ``test=block_errors`` (passes on the RTL, not yet run on a netlist)
   * - R11
     - In shift core_clk passed the glitch-free select, so a 1 shifted into
       the select stopped core_clk for two pulses, and sign-off saw a live
       clock mux.
     - high
     - A test mux at the core_clk root after the select, case analysis on
       the gate enable pins, and the select flops kept in the chains.
     - scan shift simulation through every chain (not built yet), and the
       crossings and slack checks in shift (not run yet)


Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 4 36 14 26 20

   * - No.
     - Case
     - Outcome
     - How
     - Covered by
   * - 1
     - The receive write pointer jumps a whole block when the CRC passes, so
       several bits of its Gray code change at once and the synchronized
       value can be one that was never written.
     - fixed
     - A 3-bit Gray count of good blocks crosses instead, advancing by one per
       block, and each block has a fixed 128-word slot.
     - crossings check (not run yet), ``test=block_errors`` (passes on the
       RTL)
   * - 2
     - A flywheel start and a block-timed start can fall close together, and
       the chip may then keep starting on the flywheel and never realign.
     - fixed
     - The flywheel fires at length plus margin. A block during a running
       cycle is dropped, counted and restarts the flywheel count.
     - ``test=block_errors``, ``test=protocol`` (pass on the RTL, not yet
       run on a netlist)
   * - 3
     - Launch offsets align the submodules of one chip, not those of the 13
       chips of the arm.
     - fixed
     - A common arrival delay (TIMING1.arrive). Each link launches at that
       delay minus its one-way delay.
     - ``test=alignment``, which checks that the arrival stays fixed after
       the block (passes on the RTL, not yet run on a netlist)
   * - 4
     - The fault recorder shows 32-cycle-old frames as current for modules
       that did not reply.
     - fixed
     - The no-reply pattern is written for every module below LINKS that has
       no frame, disabled ones included, and the freeze follows the trip
       cycle's last write.
     - ``test=trip`` (passes on the RTL, not yet run on a netlist)
   * - 5
     - Scan capture between the former clock domains, all on spi_clk in
       test, is never timed.
     - fixed
     - The shift mode sets only test_mode. scan_en is left free, so the
       capture paths between the former domains are timed at 25 MHz with the
       shift paths, and no crossing exception applies in that mode.
     - slack check in shift (not run yet)
   * - 6
     - The SPI reset synchronizer consumes the first clock edges of the
       first frame after reset.
     - fixed
     - The SPI flops reset straight from rst_n. spi_cs_n stays high and
       spi_clk stopped from 40 ns before to 40 ns after the release.
     - ``test=resets`` (passes on the RTL, not yet run on a netlist)

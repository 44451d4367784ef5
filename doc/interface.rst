=======================
Petrolina-VBI interface
=======================

This document gives what you see at the pins and registers of Petrolina-VBI,
fully enough to build a testbench or a board against it. The frame formats
on the fibers and on the upstream link are given in the `Petrolina-VBI
specification <spec.rst>`_ under Frame formats, and the control cycle under
Normal operation.


Pins
====

``LINKS`` is the number of link front ends (16 to 32) and m a link index.
"Value in reset" is the level while rst_n is low.

.. list-table::
   :header-rows: 1
   :widths: 16 6 20 42 16

   * - Pin
     - Dir
     - Pad cell
     - Timing
     - Value in reset
   * - clk_a
     - in
     - sg13g2_IOPadIn
     - 180 MHz (5.555 ns) in release 1.3, 150 MHz (6.666 ns) in the 150 MHz
       grade, within 100 ppm. The reset values of TIMING0 and TIMING1 are the
       150 MHz ones, so at 180 MHz write the values of the specification's
       Rate change table before you set CTRL.run
     -
   * - clk_b
     - in
     - sg13g2_IOPadIn
     - 120 MHz (8.333 ns), within 100 ppm, asynchronous to clk_a
     -
   * - rst_n
     - in
     - sg13g2_IOPadIn
     - low active, asserted asynchronously, see Reset timing
     -
   * - lnk_rx[m]
     - in
     - sg13g2_IOPadIn
     - asynchronous Manchester line, see Fiber receive
     -
   * - lnk_tx[m]
     - out
     - sg13g2_IOPadOut16mA
     - driven from one flop on core_clk. Changes 2.0 ns to 12 ns after the
       rising edge at the active clock pad (clk_a or clk_b), into 10 pF
     - 0
   * - up_clk
     - in
     - sg13g2_IOPadIn
     - 100 MHz (10 ns), asynchronous to core_clk
     -
   * - up_rx_d[3:0], up_rx_v
     - in
     - sg13g2_IOPadIn
     - sampled on the up_clk rising edge. They change no sooner than 1.0 ns
       and settle no later than 4.5 ns after that edge at the pins
     -
   * - up_tx_clk
     - out
     - sg13g2_IOPadOut30mA
     - up_clk passed to its pad, same polarity
     - follows up_clk
   * - up_tx_d[3:0], up_tx_v
     - out
     - sg13g2_IOPadOut30mA
     - launched on the up_clk rising edge. Against the up_tx_clk rising edge
       at the pins the output delay is at most 4.0 ns and at least -1.0 ns,
       into 10 pF
     - 0
   * - spi_clk
     - in
     - sg13g2_IOPadIn
     - at most 25 MHz (40 ns), may stop between frames
     -
   * - spi_cs_n
     - in
     - sg13g2_IOPadIn
     - low during a frame. Input delay at most 40 % of the period against
       spi_clk rising
     -
   * - spi_mosi
     - in
     - sg13g2_IOPadIn
     - sampled on spi_clk rising. Input delay at most 40 % of the period
     -
   * - spi_miso
     - out
     - sg13g2_IOPadOut4mA
     - changes after spi_clk rising, within 50 % of the period into 10 pF.
       The master samples it on the next rising edge
     - 0
   * - fault_n
     - out
     - sg13g2_IOPadOut4mA
     - level, low while STATUS.tripped is set, at most 20 ns from the trip
       flop to the pin, asynchronous to the board
     - 1
   * - test_mode
     - in
     - sg13g2_IOPadIn
     - 0 in functional modes, static
     -
   * - scan_en
     - in
     - sg13g2_IOPadIn
     - 0 in functional modes, static
     -
   * - scan_in[1:0]
     - in
     - sg13g2_IOPadIn
     - scan chain inputs, sampled on spi_clk rising in shift with the SPI
       input budget
     -
   * - scan_out[1:0]
     - out
     - sg13g2_IOPadOut4mA
     - scan chain outputs in test_mode with the SPI output budget, 0
       while test_mode is 0
     - 0

Fiber receive
-------------

lnk_rx passes a two-flop synchronizer and is sampled once per core cycle,
three times per chip. Transitions are timed from the last mid-bit
transition. A transition 5 to 8 samples later is the next mid-bit transition
and gives the bit, one 1 to 4 samples later is a bit boundary and is
ignored, and 9 samples without a mid-bit transition are a code error inside
a frame. Every interval between transitions may therefore be off its nominal
length by one sample (a third of a chip), and no more. A frame ends after
its 144th bit after sync, or when the line has had no transition at all for
15 samples. The receiver then hunts for sync at once, so the rest of a frame
that stopped for 15 samples can close a retry window, as a late attempt-0
frame can. The line must idle at 0 between frames.


Reset timing
============

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Rule
     - Value
   * - rst_n low time
     - at least 20 ns
   * - first SPI frame after rst_n rises
     - spi_cs_n may fall 40 ns after rst_n rises
   * - spi_cs_n and spi_clk around the rise of rst_n
     - spi_cs_n high and spi_clk low and stopped from 40 ns before to 40 ns
       after rst_n rises
   * - CTRL.link_reset and CTRL.up_reset
     - set for at least 1 us
   * - link front ends after CTRL.link_reset clears
     - out of reset 2 core cycles after the bit clears. They hunt for sync at
       once, so the rest of a frame already on the line can close the first
       window, and that link is retried
   * - TIMING0.turnaround, TIMING1.arrive and CTRL.rtt_clear
     - written at least 3 core cycles before a launch strobe

The specification derives these figures under Resets and Launch alignment.
While rst_n is low core_clk is stopped. The core takes its first request
within 54 ns after rst_n rises, and every unit is out of reset within
67 ns. A frame that starts 40 ns after the rise issues its first request on
edge 24, long after that. The upstream receiver takes a block whose first
nibble is sampled on the fourth up_clk edge after rst_n rises or the clear of
CTRL.up_reset lands, or later. A block that starts earlier is ignored.


SPI
===

A frame starts when spi_cs_n falls and ends when it rises. The chip samples
spi_mosi on every rising edge of spi_clk. Edge k is the k-th rising edge
after spi_cs_n falls. Every field is sent most significant bit first. The
address is ``{region[3:0], word[11:0]}``. An opcode other than 0x02 and 0x03
does nothing, and spi_miso stays 0.

Write frame
-----------

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Edges
     - spi_mosi
     - spi_miso
   * - 1 to 8
     - opcode 0x02
     - 0
   * - 9 to 24
     - address
     - 0
   * - 25 to 88
     - data bits 63 to 0
     - 0

The request is issued on edge 88, and the core serves it after that edge,
usually after spi_cs_n has risen. A frame with fewer than 88 edges writes
nothing, and edges after the 88th are ignored.

Read frame
----------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Edges
     - spi_mosi
     - spi_miso, sampled by the master on these edges
   * - 1 to 8
     - opcode 0x03
     - 0
   * - 9 to 24
     - address
     - 0
   * - 25 to 88
     - ignored
     - 0 (gap)
   * - 89 to 96
     - ignored
     - status ``{7'b0, ready}``
   * - 97 to 160
     - ignored
     - data bits 63 to 0

The chip drives the bit that the master samples on edge k right after edge
k - 1. The request is issued on edge 24 and the answer is taken on edge 88.
``ready`` is 1 when the core answered in time, and the data is then the
addressed word. When ``ready`` is 0 the data bits are 0. The core answers a
register within about 8 core cycles and a memory word within about 140 core
cycles (1.17 us in mode B), which includes the longest wait at a status bank.
The answer has 62 spi_clk periods from edge 24 to reach the SPI side (2.48 us
at 25 MHz), so ``ready`` is 1 whenever the frame rules are kept.

spi_cs_n must be high for at least 2 us between frames, because the core may
still serve the previous request. The master may raise spi_cs_n before edge
160 if it needs no more data. spi_miso is 0 whenever spi_cs_n is high.


Registers
=========

Registers sit in region 0 at words 0x000 to 0x00A. Other words of region 0
read 0 and ignore writes. All registers are 64 bits. "W1P" fields are
pulses: writing 1 acts once and they read 0. Every write to CTRL sets all its
fields, so you must write run, clk_sel, trip_en and the resets with their
wanted values when you pulse a W1P field.

.. list-table::
   :header-rows: 1
   :widths: 8 12 10 24 10 36

   * - Word
     - Name
     - Bits
     - Field
     - Reset
     - Access and side effects
   * - 0x00
     - ID
     - 63:48
     - chip code
     - 0x5642
     - RO
   * -
     -
     - 15:8
     - version
     - 0x01
     - RO
   * -
     -
     - 5:0
     - LINKS
     - LINKS
     - RO
   * - 0x01
     - CTRL
     - 0
     - run
     - 0
     - RW. 1 lets cycles start. Clearing it lets the running cycle finish
   * -
     -
     - 1
     - clk_sel
     - 0
     - RW. 1 selects clk_b. Write only while STATUS.idle is 1
   * -
     -
     - 2
     - trip_en
     - 0
     - RW. 1 lets a masked fault trip the chip
   * -
     -
     - 3
     - link_reset
     - 0
     - RW. Holds links, scheduler and gather in reset while 1
   * -
     -
     - 4
     - up_reset
     - 0
     - RW. Holds the upstream unit in reset while 1
   * -
     -
     - 8
     - rtt_clear
     - 0
     - W1P. Clears every round trip and rtt_valid
   * -
     -
     - 9
     - fault_clear
     - 0
     - W1P. Clears the trip and unfreezes the recorder
   * -
     -
     - 10
     - lat_clear
     - 0
     - W1P. Clears LAT_MAX
   * - 0x02
     - STATUS
     - 0
     - idle
     - 1
     - RO. 1 while no cycle runs
   * -
     -
     - 1
     - clk_b_active
     - 0
     - RO. 1 while core_clk comes from clk_b
   * -
     -
     - 2
     - tripped
     - 0
     - RO. fault_n is its inverse
   * -
     -
     - 3
     - frozen
     - 0
     - RO. 1 while the recorder is frozen
   * -
     -
     - 15:8
     - cycle
     - 0
     - RO. number of the current or last cycle
   * -
     -
     - 23:16
     - frozen cycle
     - 0
     - RO. the trip cycle of the last freeze
   * -
     -
     - 31:24
     - last seq
     - 0
     - RO. seq of the block whose commands the current cycle uses
   * - 0x03
     - TIMING0
     - 15:0
     - flywheel_len
     - 7500
     - RW. core cycles. A write acts on the running count at once. When the
       count has passed the new sum, the flywheel starts within 4 core cycles
   * -
     -
     - 31:16
     - flywheel_margin
     - 75
     - RW. core cycles. A write acts on the running count at once. When the
       count has passed the new sum, the flywheel starts within 4 core cycles
   * -
     -
     - 47:32
     - launch_delay
     - 135
     - RW. core cycles from acceptance to the launch strobe
   * -
     -
     - 63:48
     - turnaround
     - 150
     - RW. submodule turnaround in core cycles
   * - 0x04
     - TIMING1
     - 15:0
     - timeout
     - 600
     - RW. receive window in core cycles
   * -
     -
     - 31:16
     - arrive
     - 150
     - RW. common arrival delay in core cycles
   * -
     -
     - 39:32
     - health_up
     - 15
     - RW. good attempts to set link_up. 0 acts as 1
   * -
     -
     - 47:40
     - health_down
     - 5
     - RW. failed attempts to clear link_up. 0 acts as 1
   * - 0x05
     - LINK_EN
     - LINKS-1:0
     - link enable
     - all ones
     - RW. Bits at and above LINKS read 0
   * - 0x06
     - LINK_STATE
     - 31:0
     - link_up
     - 0
     - RO
   * -
     -
     - 63:32
     - rtt_valid
     - 0
     - RO
   * - 0x07
     - COUNT0
     - 15:0
     - cycles started
     - 0
     - RO, wraps
   * -
     -
     - 31:16
     - blocks accepted
     - 0
     - RO, wraps
   * -
     -
     - 47:32
     - blocks dropped while a cycle runs
     - 0
     - RO, wraps
   * -
     -
     - 63:48
     - flywheel starts
     - 0
     - RO, wraps
   * - 0x08
     - COUNT1
     - 15:0
     - bad blocks
     - 0
     - RO, wraps, cleared by up_reset
   * -
     -
     - 31:16
     - records sent
     - 0
     - RO, wraps, cleared by up_reset
   * -
     -
     - 39:32
     - LAT_MAX
     - 0
     - RO, largest uncontended status latency in core cycles
   * - 0x09
     - ARM
     - 23:0
     - arm sum
     - 0
     - RO, of the last finished cycle
   * -
     -
     - 31:24
     - count
     - 0
     - RO, modules summed in that cycle
   * -
     -
     - 63:32
     - fault_mask
     - 0
     - RO, of that cycle
   * - 0x0A
     - TRIP_MASK
     - 31:0
     - trip mask
     - 0
     - RW. Bit m lets a fault of module m trip the chip

A register write takes effect about 5 core cycles after edge 88 of its
frame. Bits not listed read 0.


Memory window
=============

Regions 1 to 15 reach every word of every macro. Words whose bits 11:8 are not
0 read 0 and ignore writes, as do the regions marked unused. Every owner
serves its own traffic first, so a window access waits for a free port cycle.

.. list-table::
   :header-rows: 1
   :widths: 10 24 14 52

   * - Region
     - Memory
     - Words
     - Notes
   * - 1
     - status bank 0
     - 0x00 to 0xFF
     - gather writes first, then the record reader, then the window
   * - 2
     - status bank 1
     - 0x00 to 0xFF
     - as bank 0
   * - 3
     - command queue
     - 0x00 to 0xFF
     - the scheduler first
   * - 4
     - calibration
     - 0x00 to 0x3F
     - 0x40 to 0xFF read 0 and ignore writes. The gather's two reads of a
       module come first
   * - 5
     - receive buffer
     - 0x00 to 0xFF
     - 32-bit words in bits 31:0, read zero-extended. Bit 7 of the word
       is the slot. The copier's reads come first
   * - 6
     - transmit buffer
     - 0x00 to 0xFF
     - as region 5, core port. The record writer comes first
   * - 7
     - unused
     -
     -
   * - 8 to 15
     - recorder macro 0 to 7
     - 0x00 to 0xFF
     - the gather's writes first. Window writes are taken even while the
       recorder is frozen

Status bank words
-----------------

The layout of a bank is given in the specification under Memories. The link
record and the two summary words are packed as follows.

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - Word
     - Bits
     - Field
   * - 0x80 + m
     - 59:48
     - rtt, core cycles, 0xFFF when it saturates
   * -
     - 39
     - retried in this cycle
   * -
     - 36:32
     - CRC and code errors in this cycle, saturating at 31
   * -
     - 28:24
     - frames dropped in this cycle, saturating at 31
   * -
     - 1
     - link_up
   * -
     - 0
     - rtt_valid
   * - 0xA0
     - 63:56
     - cycle
   * -
     - 55:48
     - flags ``{5'b0, tripped, flywheel, stale}``. tripped is STATUS.tripped
       when the summary is written
   * -
     - 47:40
     - count of modules summed
   * -
     - 39:32
     - seq of the block that supplied the commands
   * -
     - 23:0
     - arm voltage sum
   * - 0xA1
     - 63:32
     - noreply_mask, bit m for a module below LINKS without a good frame,
       enabled or not
   * -
     - 31:0
     - fault_mask

Other bits read 0. For a module that has no frame in a cycle, the gather
writes zero to its raw words and to processed word 1 and the no-reply word to
processed word 0. Words of modules at or above LINKS are never written by the
gather, so a read there returns whatever the macro holds, which after power-up
is undefined.


Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - SPI access to the active status bank during a gather burst
     - The gather's writes win. A burst of 32 frames keeps the port busy for
       up to 134 core cycles, and the access is served in the first free
       cycle. A read returns the word as it stands at that cycle. The read
       gap covers the wait, so ready is 1.
   * - SPI access to the finished bank while the record is read
     - The record reader wins, the access waits for a free cycle.
   * - SPI write to the calibration memory while the gather reads it
     - The gather reads words 2m and 2m + 1 in the two cycles after the
       grant, and the window is served only in a cycle with neither read.
       A frame therefore uses each word entirely old or entirely new. When
       you write both words of a module in two frames, a frame granted
       between them uses the new word 2m with the old word 2m + 1. Write
       calibration with CTRL.run clear if this matters.
   * - Two frames of one module in one cycle
     - The second is taken from the link and dropped by the gather, so each
       module is summed once.
   * - A block arriving while a cycle runs
     - The block is dropped, counted in COUNT0 and restarts the flywheel
       count. The running cycle is not affected.
   * - A block arriving while CTRL.run is 0 and no cycle runs
     - The block is dropped without counting.
   * - A block arriving while CTRL.link_reset is set
     - The block waits, and is accepted when the bit is cleared, if CTRL.run
       is set.
   * - Flywheel start and block start in the same cycle
     - The block start wins, the cycle is not stale and no flywheel start is
       counted.
   * - LINK_EN write during a cycle
     - The scheduler launches with the enables latched at the cycle start
       until the cycle ends. A link disabled mid-cycle stops at once, reads
       done and drops its frame, and the gather writes its no-reply word.
   * - CTRL.clk_sel written while traffic runs
     - Nothing holds the write off, and the switch happens at once.
       core_clk pauses for up to about four periods of the new source.
       Frames on the fibers change rate mid-frame and fail at both ends, so
       that cycle's replies are retried or lost, and the round trips give
       wrong offsets until rtt_clear. The cycle still ends, because every
       timeout counts core cycles. Halt traffic first, as the specification
       describes under Rate change.
   * - CTRL.clk_sel set while the other source is not running
     - core_clk stops until the selected source runs, and then runs from it.
       rst_n restarts it from clk_a.
   * - fault_clear in the trip cycle
     - fault_clear clears STATUS.tripped, fault_n rises, and the freeze that
       was pending for the end of the cycle is cancelled. A masked fault
       gathered later in the same cycle trips the chip again and the freeze
       is pending again.
   * - fault_clear in the cycle the freeze is issued
     - fault_clear wins, and the recorder does not freeze.
   * - Window write to a recorder macro while frozen
     - The write is taken. Only the gather's writes are held off by the
       freeze.
   * - Two SPI frames less than 2 us apart
     - The core serves one request at a time. A request that arrives while
       the previous one is still served is served after it. A third toggle
       before the core has taken the second is lost, and a read frame whose
       answer comes after edge 88 returns ready 0.
   * - up_reset while a record is being copied or sent
     - The copy is abandoned and the cycle ends normally. The record on the
       line is cut short with valid low, and the arm controller sees a
       short frame.
   * - up_reset while the commands of an accepted block are copied
     - The copy stops and the scheduler abandons the cycle. No command frame
       is sent and no record is returned for it, although the cycle number
       and COUNT0 have advanced. A later flywheel cycle uses the last slot
       whose copy finished.
   * - rst_n while CTRL.link_reset or CTRL.up_reset is set
     - rst_n clears both bits, and the chip starts as after rst_n alone.
   * - CTRL.link_reset and CTRL.up_reset set together
     - Each holds its own units, and they may be cleared in either order. A
       block committed while link_reset is still set waits for it, as above.
   * - SPI memory access while CTRL.link_reset is set
     - The memory window is not reset by link_reset, and the access is
       served.
   * - rtt_clear during a cycle
     - rtt_valid clears two core cycles after the write lands. A link
       launched 3 or more core cycles after the clear uses offset 0, and its
       next good attempt 0 measures the round trip again. A good attempt-0
       frame that ends after the clear measures the round trip again, also
       on a link launched before the clear.
   * - TIMING0.turnaround, TIMING1.arrive or CTRL.rtt_clear less than 3
       core cycles before a launch strobe
     - The offset of that launch may be formed from old and new values
       together, so that link's command can arrive off the common instant
       in that attempt. Every later launch uses the new values. Make these
       writes with traffic halted.
   * - lat_clear in the cycle that LAT_MAX would rise
     - The clear wins.
   * - SPI write to the command queue while the scheduler fetches
     - The window waits until the fetch and the copier's writes are done. A
       write to the slot of the running cycle changes only a later flywheel
       cycle that reuses that slot.
   * - SPI write to the receive or transmit buffer
     - The copier's reads and the record writer's writes come first. A
       window write to a slot that is offered to the scheduler, or to a
       record waiting to be sent, changes what the chip sends, with no CRC
       check on the way in and a fresh CRC-32 on the way out. Write the
       buffers only for memory test, with CTRL.run clear.
   * - Two good blocks committed before the scheduler takes the first
     - The newest block is offered. The older one is lost without a count.
   * - A status record while both transmit slots still wait (up_clk
       stopped)
     - The record is dropped without a count and the cycle ends normally.
       COUNT1 counts only records whose last nibble has left the chip.
   * - A status record while up_reset is set
     - The record is dropped without a count and the cycle ends normally.

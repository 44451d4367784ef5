===========================
Petrolina-VBI specification
===========================

Petrolina-VBI is the submodule link controller of an HVDC valve-base line
card. One chip serves up to 32 submodules of a modular multilevel converter
over Manchester-coded fibers and talks to the arm controller over a 4-bit
upstream link, so a 400-submodule arm uses thirteen chips. In every control
cycle of 50 us the chip takes one block of commands from the arm controller,
sends each submodule its command so that all of them receive it at the same
instant, gathers and calibrates their status frames, reissues what was lost,
and returns one status record.

The chip is built in IHP SG13G2 as one flat level, ``petrolina_vbi``, which
holds the pad ring and ``vbi_core``. The core runs at 150 MHz in mode A (50
Mbaud submodules) and at 120 MHz in mode B (40 Mbaud legacy submodules). The
number of link front ends is the parameter ``LINKS`` (16 to 32), while every
memory map keeps room for 32 modules.

The ports, the SPI frames and the exact register fields are given in
`Petrolina-VBI interface <interface.rst>`_. The notes for the line card are in
`Petrolina-VBI integration notes <integration.rst>`_.


Units
=====

.. code-block:: text

                 up_clk                          core_clk
   up_rx_d/v --> uplink rx --> receive buffer --> copier --> command queue
                                                                 |
                                                               sched
                                                                 |
                                                 command, launch, window
                                                                 v
   lnk_rx, lnk_tx <------------------------> lnk_fe x LINKS, 8 per lnk_grp
                                                                 |
                                                       frame, 128 bits
                                                                 v
                                    calibration -------------> gather
                                                                 |
                                          status bank 0 and 1 <--+--> frec
                                                  |
   up_tx_d/v <-- uplink tx <-- transmit buffer <--+ record copy

   spi_* <--> spi_regs --> registers, memory window to every macro

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Unit
     - Module
     - Contents
   * - Clock and reset
     - ``vbi_clkrst``
     - Glitch-free select of clk_a and clk_b, test muxes on the roots,
       reset synchronizers for each domain, reset bypass in test_mode.
       A two-flop release pipeline (``vbi_rst_pipe``) in the core for each
       unit and each link group
   * - Link front end
     - ``lnk_fe``
     - Manchester receiver at 3 samples per chip, frame sync, CRC-16,
       128-bit frame register, receive window, 64-bit command transmitter,
       round-trip counter, launch-offset counter, link health
   * - Link group
     - ``lnk_grp``
     - Up to 8 link front ends behind one clock gate, the select register
       and the registered 8:1 gather stage, the registered command and
       launch broadcast, and the turnaround terms of the launch offset
   * - Command scheduler
     - ``sched``
     - Cycle start from a command block or the flywheel, command copy and
       fetch, launch strobes, retry decision, command queue
   * - Status gather
     - ``gather``
     - Round-robin arbiter, 4:1 stage, calibration read, two-stage 16x16
       multiplier, limit checks, arm voltage sum, fault summary, no-reply
       pass, status banks, calibration memory
   * - Fault recorder
     - ``frec``
     - 8 recorder macros behind their own clock gates, freeze on a trip
   * - Upstream link
     - ``uplink``
     - Nibble receiver and transmitter on up_clk, framing, CRC-32, commit and
       rewind of the receive buffer, forwarded clock, command copy source,
       status record reader
   * - Register port
     - ``spi_regs``
     - SPI slave on spi_clk, register file and memory window on core_clk

SRAMs, clock gates, synchronizers, the test muxes and the transmit delay
element are kept behind wrappers (``sram_sp_256x64``, ``sram_sp_64x64``,
``sram_tp_256x32``, ``cg_cell``, ``vbi_sync``, ``vbi_rst_sync``, ``clk_mux``,
``dly_elem``), and from release 1.1 the up_clk duty-cycle restore as well
(``clk_duty_restore``, see Clocks and modes).


Normal operation
================

Software sets up the chip through SPI: the calibration memory, TRIP_MASK,
LINK_EN and the timing registers for the rate in use. It then sets CTRL.run.
From then on every control cycle runs without software.

#. The arm controller sends a command block upstream. The receiver writes it
   into the free slot of the receive buffer and checks length, header type
   and CRC-32. Only a good block advances the good-block count that crosses
   to core_clk.
#. The upstream unit sees the new count and offers the block to the
   scheduler. If no cycle is running the scheduler accepts it. The upstream
   unit copies its commands into the command queue slot (accepted blocks
   mod 8), and the scheduler loads each enabled link's transmitter with its
   command.
#. Exactly TIMING0.launch_delay core cycles after the acceptance the
   scheduler raises the launch strobe for attempt 0 and the cycle number
   advances. Every link waits its own launch offset and then sends its
   command frame. The link with the longest fiber has the shortest offset,
   so every submodule receives the end of its command at the same instant.
#. When a link has sent the last chip of its frame it opens its receive
   window for TIMING1.timeout cycles. The submodule replies 1.0 us after the
   end of the command frame. The link accepts one status frame per attempt.
   A good frame waits in the link's frame register until the gather takes
   it.
#. The gather takes one ready frame every four core cycles in round-robin
   order. It reads the module's calibration words, calibrates the voltage,
   checks the limits, adds the module once to the arm voltage sum, and
   writes the raw and processed words to the active status bank and the raw
   words to the fault recorder.
#. When every launched link has reported done, the scheduler launches
   attempt 1 for every enabled link without a good reply. The retry is
   skipped if there is none.
#. When attempt 1 is done the gather writes a no-reply word for every
   module below LINKS still without a good frame, enabled or not, then the
   link records and the cycle summary. The upstream link copies the status
   record from the finished bank into the transmit buffer and sends it.

The active status bank is ``cycle[0]``, so the bank of the previous cycle
stays readable over SPI while the next one fills. Clearing CTRL.run lets the
running cycle finish, and STATUS.idle then reads 1.

Launch alignment
----------------

Each link measures its round trip in every attempt 0 that brings a good
reply. The round trip ``rtt`` counts core cycles from the window opening,
just after the last chip of the command frame leaves the transmit flop, to
the receiver's sync on the status frame. It stays valid until CTRL.rtt_clear,
link_reset or a reset. The link derives its one-way delay and its launch
offset from it:

.. code-block:: text

   oneway = max(0, rtt - turnaround - 96 - RX_FIXED) / 2
   offset = max(0, arrive - oneway)          while rtt is valid
   offset = 0                                while rtt is not valid

``turnaround`` and ``arrive`` are TIMING0.turnaround and TIMING1.arrive. The
96 cycles are the 16 bits of preamble and delimiter, and ``RX_FIXED`` is the
receiver's further delay to its sync, which is 0 in this design. Every command
frame therefore reaches its submodule ``arrive`` cycles after the launch
strobe, plus the fixed latency of 5 cycles that all links share, to within one
chip. Because ``arrive`` is common to all chips of the arm and the launch
strobe follows the command block by a fixed delay, the submodules of the whole
arm are aligned, not only those of one chip. You must set ``arrive`` to at
least the longest one-way delay of the arm in core cycles (150 in mode A and
120 in mode B for the 1.0 us that the design assumes). A link whose one-way
delay exceeds ``arrive`` launches at offset 0 and arrives late.

The division rounds down. The link group precomputes the two terms that its
links share, ``span_base = turnaround + 96 + RX_FIXED`` and ``offset_limit =
2 x arrive + span_base + 1``, and each link registers its offset as
``arrive`` below ``span_base`` and as ``max(0, offset_limit - rtt) / 2``
from there on, which is the formula above for every turnaround. The offset
follows a new round trip one edge later and a write of TIMING0.turnaround or
TIMING1.arrive three edges later. Such writes and CTRL.rtt_clear must
therefore land at least 3 core cycles before a launch strobe. They are made
with traffic halted, as under Rate change, which keeps them far from any
launch.


Frame formats
=============

Fiber line code
---------------

Both fiber frames are Manchester coded with the IEEE 802.3 convention. A 0
is sent as the chips (1, 0) and a 1 as (0, 1), so the bit value is the
second chip. The line idles at 0. A chip lasts 3 core cycles and a bit 6
core cycles in both modes (20 ns and 40 ns in mode A, 25 ns and 50 ns in
mode B). Fields are sent in the order of the tables, each most significant
bit first. The receiver takes sync when the last 12 decoded bits are
``1010_1010_1011``.

Both frames carry a CRC-16 with polynomial 0x1021, initial value 0xFFFF, no
reflection and no final inversion (CRC-16/CCITT-FALSE), computed over the
payload only.

Command frame, chip to submodule (96 bits, 576 core cycles)
-----------------------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 16 12 58

   * - Line bits
     - Field
     - Payload bits
     - Content
   * - 0-7
     - preamble
     -
     - 0xAA
   * - 8-15
     - delimiter
     -
     - 0xAB
   * - 16-23
     - cycle
     - 63:56
     - cycle number of the control cycle
   * - 24
     - attempt
     - 55
     - 0 for the first attempt, 1 for the retry
   * - 25
     - stale
     - 54
     - 1 when no good command block started this cycle. The data then
       repeats the command of the last good block
   * - 26
     - reserved
     - 53
     - 0
   * - 27-31
     - link
     - 52:48
     - link index
   * - 32-79
     - data
     - 47:0
     - bits 47:0 of the module's command word from the command block
   * - 80-95
     - CRC-16
     -
     - over payload bits 63:0

Status frame, submodule to chip (160 bits, 960 core cycles)
-----------------------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 18 12 56

   * - Line bits
     - Field
     - Payload bits
     - Content
   * - 0-7
     - preamble
     -
     - 0xAA
   * - 8-15
     - delimiter
     -
     - 0xAB
   * - 16-23
     - cycle echo
     - 127:120
     - must equal the current cycle number
   * - 24
     - attempt echo
     - 119
     - must equal the current attempt
   * - 25-31
     - fault flags
     - 118:112
     - seven submodule fault flags
   * - 32-47
     - voltage
     - 111:96
     - raw capacitor voltage, unsigned
   * - 48-63
     - temperature
     - 95:80
     - raw temperature, unsigned
   * - 64-143
     - other status
     - 79:0
     - carried raw to the status bank and the recorder
   * - 144-159
     - CRC-16
     -
     - over payload bits 127:0

The submodule starts the first chip of its status frame 1.0 us after the last
chip of the command frame reaches it, to within one chip. TIMING0.turnaround
holds this figure in core cycles.

Upstream words
--------------

The upstream carries 32-bit words as 8 nibbles, most significant nibble
first, one nibble per up_clk cycle with valid high. A frame is one unbroken
run of valid cycles, and valid stays low for at least 2 cycles between
frames. Both frames end with a CRC-32 with polynomial 0x04C11DB7, initial
value 0xFFFFFFFF, no reflection and no final inversion (CRC-32/MPEG-2),
computed over every word before it, header included.

Command block, arm controller to chip (66 words, 2112 bits, 5.28 us):

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Word
     - Content
   * - 0
     - header: [31:24] type 0xC3, [23:16] seq, [15:0] 0
   * - 1 + 2m
     - command of module m, bits 63:32 (m = 0 to 31)
   * - 2 + 2m
     - command of module m, bits 31:0
   * - 65
     - CRC-32

Only bits 47:0 of a command are sent on the fiber. The chip replaces bits
63:48 with its own cycle, attempt, stale and link fields. Commands for
modules at or above LINKS are ignored. A block is good when it has exactly
66 words, type 0xC3 and a good CRC-32.

Status record, chip to arm controller (68 words, 2176 bits, 5.44 us):

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Word
     - Content
   * - 0
     - header: [31:24] type 0x5A, [23:16] cycle, [15:8] seq, [7:0] flags
   * - 1
     - [31:24] count of modules summed, [23:0] arm voltage sum
   * - 2
     - fault_mask, bit m for module m
   * - 3 + 2m
     - processed word 0 of module m, bits 63:32 (m = 0 to 31)
   * - 4 + 2m
     - processed word 0 of module m, bits 31:0
   * - 67
     - CRC-32

The flags are ``{5'b0, tripped, flywheel, stale}``. ``flywheel`` is set when
the cycle was started by the flywheel and ``stale`` when no good block
supplied its commands. ``tripped`` is STATUS.tripped when the summary is
written. The processed words of modules at or above LINKS are
zero.


Control-cycle timeline
======================

All link timing counts core cycles. The figures below use LINKS = 32, at most
1.0 us of one-way fiber and transceiver delay, and the register values of
each rate given under Rate change (turnaround, arrive and timeout are 150,
150 and 600 in mode A, 120, 120 and 480 in mode B, and 180, 180 and 720 in
mode A of the 180 MHz grade).

Attempt
-------

Every launched link waits its offset ``arrive - d``, where ``d`` is its
one-way delay in cycles, and then sends its command frame. The submodule
receives the end of the frame ``arrive + 576`` cycles after the launch, plus 5
cycles of fixed latency that every link shares (the group register and the
link's offset steps, from the launch strobe to the first chip). The receive
window opens when the last chip has been sent and stays open for ``timeout``
cycles or until a frame syncs. A frame that syncs in the window is received to
its end. A link is done when its window has closed and its frame, if any, has
ended. The attempt ends when every launched link is done.

.. code-block:: text

   one link, cycles after the first chip could leave (5 cycles after the
   launch strobe at the group)

                               mode A           mode B           mode A, 180 MHz
                               (6.666 ns)       (8.333 ns)       (5.555 ns)
   offset, d = 1.0 us          0                0                0
   command frame sent          0 to 576         0 to 576         0 to 576
   end reaches submodule       726              696              756
   status frame starts         876              816              936
   status frame at the pin     1026 to 1986     936 to 1896      1116 to 2076
   sync at the receiver        1122             1032             1212
   window open                 576 to 1176      576 to 1056      576 to 1296
   done, good reply            1986             1896             2076
   done, no reply              1176             1056             1296
   done, sync at window end    2040 + offset    1920 + offset    2160 + offset

The latest sync of a conforming reply comes ``2d + turnaround + 96`` cycles
after the window opens (546 in mode A, 456 in mode B and 636 at 180 MHz). The
timeouts leave 54, 24 and 84 cycles beyond that, several chips of margin for
the turnaround tolerance of one chip. The receiver's own sync delay is folded
into the 96 cycles of preamble and delimiter (``RX_FIXED`` is 0).

An attempt therefore lasts

.. code-block:: text

   conforming replies:   arrive + d + 576 + turnaround + 960
   late replies:         arrive + 576 + timeout + 864

because a frame that syncs in the last cycle of its window still takes its
remaining 144 bits (864 cycles). The first line is 1986 cycles in mode A and
1896 in mode B, and the second 2190 and 2040. At 180 MHz they are 2076 and
2340 cycles.

Budget
------

The table corrects the budget of the architecture plan (Control-cycle budget)
for the design's timeouts and its retry rule, under which attempt 1 starts
only when every link of attempt 0 is done.
Column "conforming" is the longest case with replies on time: every fiber
1.0 us, every first reply corrupted and every link retried once. Column
"late" has every frame of both attempts sync in the last cycle of its window.
The cycle counts after the attempts are derived from the RTL at LINKS = 32,
not measured.

.. list-table::
   :header-rows: 1
   :widths: 28 12 10 10 10 10 10 10

   * - Step
     - Cycles
     - A conforming (us)
     - A late (us)
     - B conforming (us)
     - B late (us)
     - A 180 MHz conforming (us)
     - A 180 MHz late (us)
   * - command block on the upstream
     - 528 up_clk
     - 5.28
     - 5.28
     - 5.28
     - 5.28
     - 5.28
     - 5.28
   * - CRC check, commit, count crossing, header read
     - about 10
     - 0.07
     - 0.07
     - 0.08
     - 0.08
     - 0.06
     - 0.06
   * - command copy and fetch, within launch_delay
     - 135
     - 0.90
     - 0.90
     - 1.12
     - 1.12
     - 0.75
     - 0.75
   * - attempt 0
     - see Attempt
     - 13.24
     - 14.60
     - 15.80
     - 17.00
     - 11.53
     - 13.00
   * - retry decision
     - about 4
     - 0.03
     - 0.03
     - 0.03
     - 0.03
     - 0.02
     - 0.02
   * - attempt 1
     - see Attempt
     - 13.24
     - 14.60
     - 15.80
     - 17.00
     - 11.53
     - 13.00
   * - gather of the last 32 frames
     - 4 per frame
     - 0.85
     - 0.85
     - 1.07
     - 1.07
     - 0.71
     - 0.71
   * - no-reply pass, link records, summary
     - 5 per link, plus 2
     - 1.08
     - 1.08
     - 1.35
     - 1.35
     - 0.90
     - 0.90
   * - record copy into the transmit buffer
     - 4 x (2 + LINKS) + 2 x (32 - LINKS) + 6
     - 0.95
     - 0.95
     - 1.18
     - 1.18
     - 0.79
     - 0.79
   * - count crossing and first read
     - about 5 up_clk
     - 0.05
     - 0.05
     - 0.05
     - 0.05
     - 0.05
     - 0.05
   * - status record on the upstream
     - 544 up_clk
     - 5.44
     - 5.44
     - 5.44
     - 5.44
     - 5.44
     - 5.44
   * - total
     -
     - 41.12
     - 43.84
     - 47.21
     - 49.61
     - 37.06
     - 40.00

Both cases fit 50 us in both modes and at 180 MHz. The tightest is the late
case in mode B, with 0.39 us to spare at LINKS = 32. It needs submodules that
reply more than 24 cycles later than the turnaround allows, in both attempts.
At 180 MHz the late case leaves 10.0 us, and at LINKS = 24 the two cases take
36.57 us and 39.51 us.

The testbench runs ``test=workload_a`` and ``test=workload_b`` print
``FIGURE cycle_a_ns`` and ``FIGURE cycle_b_ns``. They leave attempt 0
unanswered, so that attempt ends at the timeout (1176 cycles in mode A, 1056
in mode B). The same derivation gives 35.72 us and 40.21 us for them at
LINKS = 32, and 35.13 us and 39.48 us at LINKS = 24. The locked limit on both
figures is 50,000 ns. The project's own test of the 180 MHz grade (``make
grade-rtl`` and ``make grade-netlist``) runs the same workload with its own
register values, where attempt 0 ends after 1296 cycles, and the derivation
gives 32.73 us at LINKS = 32 and 32.24 us at LINKS = 24.

The scheduler is busy from the cycle start (acceptance or flywheel) until the
status record is in the transmit buffer, at most 33.0 us in mode A, 38.8 us in
mode B and 29.2 us at 180 MHz in the late case. A block sent on time, 50 us
after the last, therefore never meets a running cycle.


Units and latencies
===================

Link front end
--------------

The receive pin passes a two-flop synchronizer and is sampled 3 times per
chip. The receiver decodes each bit from its mid-bit transition, keeps the
last 12 bits for sync, and checks code errors and the CRC-16. A good frame
raises ``frame_ready`` and holds the 128 payload bits until the gather takes
them. The transmitter drives ``lnk_tx`` straight from a flop.

A link accepts a status frame only if it syncs while the window is open (at
most ``timeout`` cycles after the window opens), its CRC-16 is good, it has no
code error, and its cycle and attempt echoes match. The window closes at the
first sync, whatever that frame turns out to be, so an attempt keeps at most
one frame. Without a sync the link is done ``timeout`` cycles after the window
opens. A frame with a CRC or code error, truncated frames included, counts as
a CRC error in the link record. Every other frame that the link does not keep
counts as dropped: a sync outside the window, after the one frame, or while
the link is disabled, and a good frame with a wrong echo. A frame that syncs
outside the window counts as dropped, whatever its CRC. Both counts saturate
at 31 and restart at every attempt-0 launch. The round trip is taken only from
a good frame of attempt 0, and it saturates at 4095 cycles. ``RX_FIXED`` is 0
because the receiver's sync comes 96 cycles after the first chip of the frame
reaches the pin.

link_up is set after TIMING1.health_up consecutive attempts with a good reply
and cleared after TIMING1.health_down consecutive attempts without one. It is
for information only and changes nothing in the scheduling. An attempt that
a LINK_EN write cuts short is not counted.

A disabled link (LINK_EN bit 0) is not launched, reads as done, never
requests the gather, and its lnk_tx stays 0. A link disabled during a cycle
stops at once, drops its frame, and gets a no-reply word at the end of the
cycle.

Scheduler
---------

A cycle starts at the edge that registers the acceptance of a block or the
flywheel start. At that edge the cycle number advances, the cycle's stale,
flywheel and seq values are set, and LINK_EN is latched for the whole cycle,
so a LINK_EN write during a cycle acts from the next cycle. The block's
commands go to queue slot (accepted blocks mod 8), the first block to slot 0.
The launch strobe of attempt 0 is registered exactly TIMING0.launch_delay
edges after the cycle start, provided the copy and the fetch are done, and
right after the fetch otherwise. The fetch reads one command per cycle for
links 0 to LINKS - 1 and takes about LINKS + 3 cycles after the copy, which
takes about 70, so 135 cycles cover LINKS = 32.

The scheduler registers done and good from the links and trusts them 6
cycles after each launch strobe. When every link is done it launches attempt
1 for the links of the cycle without a good reply, or starts the no-reply
pass if there are none. The cycle ends when the gather reports the record in
the transmit buffer.

A block that is offered while a cycle runs is dropped, counted in COUNT0, and
restarts the flywheel count. A block offered while CTRL.run is 0 is dropped
without counting, and a block offered while CTRL.link_reset is set waits until
the bit is cleared. The flywheel counts from the last cycle start or counted
drop and starts a cycle ``flywheel_len + flywheel_margin + 1`` edges later, if
a block has been accepted and copied since CTRL.run last changed from 0 to 1.
It uses the commands of the last slot whose copy finished, reports the seq of
the block whose commands it uses and sets stale and flywheel. A block and a flywheel start in the same cycle give a
block start.

Status gather
-------------

The arbiter grants one ready link every four core cycles at most, in
round-robin order, and grants an uncontended frame at the edge after its
``frame_ready`` rises. The select goes to every group as one shared bus, and
each group registers it beside its own 8:1 mux, so that the wire from the
gather to a far group and the mux fall in different cycles. The frame then passes the registered 8:1 stage of its link
group and the registered 4:1 stage of the gather. The two calibration words
of the module are read in the two cycles after the grant, in parallel with
the mux stages.

.. code-block:: text

   v_cal   = saturate_u16(((v_raw * gain) >> 14) + offset)
   over    = v_cal > v_max          under = v_cal < v_min
   hot     = t_raw > t_max          smf   = OR of the 7 fault flags
   fault   = over | under | hot | smf

The product is 32 bits unsigned and is formed in two pipeline stages. Gain is
unsigned with 1.0 = 0x4000, and offset is signed. Every module is added to the
24-bit arm voltage sum at most once per cycle, and ``count`` is the number of
modules summed. A second frame of a module in one cycle is taken from its
link and dropped.

.. list-table:: Gather pipeline of an uncontended frame
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Action
   * - 0
     - ``frame_ready`` rises in the link
   * - 1
     - grant registered, ``frame_take_p`` and the select to the groups
   * - 2
     - select registered in the group, calibration address 2m
   * - 3
     - 8:1 stage in the group, calibration address 2m + 1
   * - 4
     - 4:1 stage, calibration word 2m captured at the macro pins
   * - 5
     - multiplier stage 1 (each multiplier byte's product as a sum and a
       carry word), word 2m + 1 captured
   * - 6
     - multiplier stage 2, temperature compare, raw word 2m written
   * - 7
     - offset and saturation, raw word 2m + 1 written
   * - 8
     - limits, fault, arm sum and trip, processed word 1 written
   * - 9
     - processed word 0 written

The status latency is 9 cycles for an isolated frame and up to 12 when the
frame has to wait out the four-cycle spacing of the previous grant, against
the limit of 12, so no cycle is left in hand. The four bank writes of a frame
fall in cycles that differ modulo 4, so frames granted four cycles apart never
meet at the bank port. The LAT_MAX register holds the largest figure over
frames that were the only request from their rise to their grant, and the
testbench prints it as ``FIGURE status_latency_cycles``. Run
``test=workload_a`` gives 9. The grant is formed from ``frame_ready``
directly. A registered ``frame_ready`` would add a cycle and break the limit,
so the grant path must close as it is.

At the end of the cycle the gather waits until no frame is ready and the
pipeline is empty, then runs the no-reply pass over modules 0 to LINKS - 1 in
5 cycles each, and writes the two summary words. Every module without a
gathered frame, enabled or not, gets zero in its raw words and processed
word 1, the no-reply word, the recorder's no-reply pattern and its
noreply_mask bit.

Trip
----

The chip trips when a gathered module has a fault, its TRIP_MASK bit is set
and CTRL.trip_en is set. STATUS.tripped is set at edge 8 of that frame, and
``fault_n`` goes low. The fault recorder freezes when the trip cycle's
summary words are written, at the end of its no-reply pass, and STATUS holds
the trip cycle's number. The control cycles go on running, because the arm
controller, not this chip, acts on a trip. CTRL.fault_clear clears the trip,
unfreezes the recorder and cancels a freeze still pending in the current
cycle. The first freeze holds until it is cleared.


Memories
========

All 14 macros keep their full size whatever LINKS is. Every read port but
those of the recorder feeds a capture flop beside its pins with no logic in
between, because the macros' clock-to-data of up to 5.3 ns leaves no room for
it. The recorder macros are read only through the SPI window. Their eight
outputs share one capture register (``window_rdata_q``) behind an AND-OR,
read two cycles after the read edge under a two-cycle multicycle path from
the macro pins and from the read select (``read_select_q``), which is
loaded at the read edge and held until the capture. The register loads on
every edge, and the word that it takes one edge before the capture is never
read, because ``mem_rdata`` passes the register only with a read's
acknowledge. Two assertions in the recorder show that no other read of that
macro comes in between (``read_holds``) and that the select stands still
over both cycles (``select_holds``). A_DLY and B_DLY are
tied to 1, the BIST inputs are inactive and the byte masks are all ones.

.. list-table::
   :header-rows: 1
   :widths: 20 8 34 38

   * - Use
     - Count
     - Macro
     - Clocks
   * - status banks (ping-pong)
     - 2
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - core_clk
   * - command queue
     - 1
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - core_clk
   * - fault recorder
     - 8
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - core_clk, each behind a clock gate
   * - calibration and limits
     - 1
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - core_clk
   * - upstream receive and transmit buffers
     - 2
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - up_clk on one port, core_clk on the other

Status bank (bank = cycle[0])
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Address
     - Content
   * - 2m
     - raw payload bits 127:64 of module m
   * - 2m + 1
     - raw payload bits 63:0 of module m
   * - 0x40 + 2m
     - processed word 0 (below)
   * - 0x41 + 2m
     - processed word 1: [63:48] 0, [47:32] v_raw, [31:0] product (zero for
       a no-reply)
   * - 0x80 + m
     - link record of link m (below)
   * - 0xA0
     - cycle summary 0 (below)
   * - 0xA1
     - [63:32] noreply_mask, [31:0] fault_mask

Processed word 0 is ``{valid, retry, over, under, hot, smf, 2'b00,
cycle[7:0], v_cal[15:0], t_raw[15:0], 9'h0, flags[6:0]}``. ``retry`` is set
when the frame came from attempt 1. A no-reply word is ``{1'b0, 7'h0,
cycle[7:0], 48'h0}``. For a module without a frame the gather writes the
no-reply word, and zero to the raw words and to processed word 1.

The link record and summary 0 packings are set by the gather's RTL and are
given in the interface document under Status bank.

Command queue
-------------

The queue holds eight cycles of commands. The command of module m from the
block accepted in slot s is at ``32s + m``, where s is the count of accepted
blocks mod 8. Each word is the 64-bit command as received.

Fault recorder
--------------

Recorder macro k holds the cycles whose number is k mod 8, four of them, so
only one macro is written in a cycle and the other seven are clock-gated. The
two raw words of module m in cycle c are at address ``((c >> 3) & 3) * 64 + 2m
+ w`` of macro ``c & 7`` (w = 0 for payload bits 127:64). Together the macros
hold the last 32 cycles. For every module below LINKS without a frame the
no-reply pattern ``{~c[7:0], 1'b1, 55'h0}`` and ``64'h0`` is written, so an
old frame is never mistaken for a current one.

Writes and window accesses are arbitrated once in the recorder, and the chosen
access is registered twice: once in the recorder's access register
(``pend_en_q``, ``pend_we_q``, ``pend_addr_q``, ``pend_wdata_q``), and then
in one of five write register sets, each beside its macros, so that no macro
pin is driven by a bus along the whole column and the choice between record
and window ends before the column. A write reaches its macro two edges after
it is issued, and a window read is tracked one stage longer (``read0_q``), so
the order of writes and reads, the trip freeze after the trip cycle's last
write and the two-cycle read are as before. The placement should keep each
set beside its macros:

.. list-table::
   :header-rows: 1
   :widths: 38 18 44

   * - Registers
     - Macros
     - Region
   * - ``u_core.u_frec.g_write[0].*``
     - 0 and 1
     - the channel of the pair g_rec[0] and g_rec[1]
   * - ``u_core.u_frec.g_write[1].*``
     - 2 and 3
     - the channel of the pair g_rec[2] and g_rec[3]
   * - ``u_core.u_frec.g_write[2].*``
     - 4 and 5
     - the channel of the pair g_rec[4] and g_rec[5]
   * - ``u_core.u_frec.g_write[3].*``
     - 6
     - beside g_rec[6] in the south-west corner
   * - ``u_core.u_frec.g_write[4].*``
     - 7
     - beside g_rec[7] in the south-east corner

Each set holds ``en_q`` (one bit per macro), ``we_q``, ``addr_q`` and
``wdata_q``. The placement script puts sets 0 to 2 into the channel of their
pair after the first global placement and lets detailed placement legalize
them, with no region. Sets 3 and 4 are left to placement, because in the
link groups' regions in front of recorders 6 and 7 they broke setup (R052),
so they do not stand beside their macros.

Calibration
-----------

Word 2m is ``{gain[15:0], offset[15:0], v_max[15:0], v_min[15:0]}`` and word
2m + 1 is ``{t_max[15:0], 48'h0}``. Words of modules at or above LINKS are
unused.

Upstream buffers
----------------

Each two-port buffer holds two slots of 128 words of 32 bits. The receive
slot is the good-block count mod 2 and the transmit slot the record count mod
2. A receive slot holds the 66 words of a command block, CRC included. A
transmit slot holds words 0 to 66 of the status record, and the transmitter
computes and appends the CRC-32 itself.


Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 14 30 16 40

   * - Clock
     - Source
     - Period
     - Loads
   * - clk_a
     - pad, north-west corner
     - 5.555 ns (6.666 ns in the 150 MHz grade)
     - the select flops on its side
   * - clk_b
     - pad, north-west corner
     - 8.333 ns
     - the select flops on its side
   * - core_clk
     - clock select, then the test mux
     - 5.555 (or 6.666) or 8.333 ns
     - links, scheduler, gather, recorder, register file, 12 single-port
       macros and one port of each two-port macro
   * - up_clk
     - pad, north
     - 10 ns
     - nibble interfaces and the other port of each two-port macro
   * - up_tx_clk
     - up_clk passed to its output pad
     - 10 ns
     - reference of the upstream transmit outputs
   * - spi_clk
     - pad, west
     - 40 ns
     - SPI slave, and every flop in shift

The chip has three modes:

* ``func_a``: core_clk from clk_a at 180 MHz (150 MHz in the slower grade), test_mode and
  scan_en at 0.
* ``func_b``: core_clk from clk_b at 120 MHz, test_mode and scan_en at 0.
* ``shift``: test_mode at 1, spi_clk reaches every flop through the test
  muxes at 25 MHz and the resets are bypassed. scan_en opens every clock gate
  while it is 1. For timing, scan_en is left free in this mode, so both the
  shift paths and the capture paths between the former clock domains are
  timed at 25 MHz, and no crossing exception applies.

The glitch-free select has one side for each source. Each side has a
two-flop synchronizer that receives CTRL.clk_sel and the other side's state,
and a latch-based gate (``u_gate_a``, ``u_gate_b``). The two gated clocks are
ORed into core_clk. A side enables its gate only after the other side's gate
is off, so core_clk never has a pulse shorter than the shorter half period of
its sources. The timing modes put their case analysis on the gate enable
pins, because a constant on CTRL.clk_sel does not pass the synchronizers in
timing. After reset the select chooses clk_a.

The core_clk tree is one tree for both modes, with at most 3.5 ns of
insertion delay from the clk_a or clk_b pad and 0.6 ns of skew at the slow
corner after routing. Releases 1.2 and 1.3 hold it to 3.2 ns and 0.45 ns,
on the flow's extraction and on sign-off's, over the register clock pins. The
SRAM clock pins are clocked ahead of them on purpose (see Tree structure). The up_clk tree has at most 0.5 ns of skew, and it is
kept under 0.8 ns at the fast corner because upstream receive hold is the
tight side. From release 1.1 the tree is counted from the output of the
up_clk duty-cycle restore (below), which adds its own delay ahead of the tree
on purpose, and release 1.2 holds it under 0.7 ns at fast.

up_clk duty-cycle restore
-------------------------

The up_clk input pad (sg13g2_IOPadIn) passes a falling edge about 1.1 ns
later than a rising one at the slow corner and 0.9 ns later at the fast one,
at the 1.0 ns pin transition of the constraints. Up to release 1.0 up_clk
therefore reached its tree with a low phase of 3.885 ns at slow, and the
forwarded clock reached the 30 mA up_tx_clk pad with 3.90 ns of low phase,
less than that pad's 3.907 ns fall into 10 pF. With the layout's delays the
simulator dropped every such pulse at slow, and no status record returned
(R042, R058).

Release 1.1 gives the low phase back ahead of the up_clk test mux, in
``clk_duty_restore`` (instance ``u_clkrst.u_upclk_restore``). The pad output
and a copy of it delayed by a ``sg13g2_dlygate4sd3_1`` and a
``sg13g2_dlygate4sd2_1`` meet in a ``sg13g2_and2_1``, with the pad output on
input A and the delayed copy on input B. The output rises when the delayed
copy rises and falls when the pad output falls, so the rising edge is
delayed by the chain and the falling edge is not. Logically the stage is a
buffer. It stands ahead of the test mux, so shift, where the mux takes
spi_clk, is unchanged. The chain was chosen from the kit's Liberty so that
the phase given back lies near the middle of the window in which both
phases of up_tx_clk at the pin stay at least 4.5 ns at slow and at fast
(0.42 to 1.41 ns at slow, 0.02 to 1.01 ns at fast). From Liberty, one sd3
cell would leave 0.22 ns of margin to that window at slow and two sd3 cells
0.15 ns, while an sd3 and an sd2 leave at least 0.44 ns at both corners.

.. list-table:: up_clk restore, R059 layout, func_a, sign-off extraction, 1.0 ns pin transition
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - slow
     - typical
     - fast
   * - low phase after the input pad
     - 3.885 ns
     - 4.024 ns
     - 4.129 ns
   * - restore, rising edge delay
     - 1.015 ns
     - 0.643 ns
     - 0.440 ns
   * - restore, falling edge delay
     - 0.100 ns
     - 0.059 ns
     - 0.033 ns
   * - low phase given back
     - 0.915 ns
     - 0.583 ns
     - 0.407 ns
   * - low phase at the up_clk root
     - 4.831 ns
     - 4.635 ns
     - 4.547 ns
   * - up_tx_clk at the pin, high and low (timer)
     - 4.936, 5.064 ns
     - 5.006, 4.994 ns
     - 5.078, 4.922 ns
   * - up_tx_clk at the pin, high and low (simulation with SDF)
     - 5.022, 4.978 ns
     -
     - 5.111, 4.889 ns

The pad's fall delay grows with the transition at the pin while its rise
delay stays flat, so the phases at the pin follow the board's edge. On the
timer, both phases of up_tx_clk stay at least 4.5 ns for up_clk edges from
0.4 ns to 1.5 ns at the pin at both corners. At slow a 0.2 ns edge leaves a
high phase of 4.40 ns, and at fast a 1.8 ns edge a low phase of 4.35 ns. The
arm controller's edge rate and the phase it needs are not given in the
requirements, so the 4.5 ns goal and the 1.0 ns edge of the constraints are
the design's assumptions.

Timing sees the stage through the delay chain alone. Both AND inputs carry
up_clk, and with both arcs the timer would take the early rising edge
through A, which never makes the output rise, and the late one through B,
and charge every up_clk register pair with the chain delay as pessimism. The
constraints therefore disable the arc from A to X, with that reason.
The rising edge, which every up_clk register, macro port and the forwarded
clock use, is then exact. The falling edge reads about 1.0 ns late at slow
in timing, and no up_clk register or clock gate uses it. The phases above
come from the SDF simulation and from the phase report of the rate-switch
check, which takes the falling edge through A. The SDF keeps both arcs.

The stage restores the duty cycle only. A high pulse shorter than the
chain's rising delay (about 0.94 ns at slow and 0.44 ns at fast) does not
pass, a longer one comes out shortened by that delay, and a low glitch
passes through input A at once. Glitches on up_clk are left to the pad and
to the CRC-32 of the upstream frames. The three cells are not on any scan
path, since the test mux takes spi_clk in shift, so no production pattern
tests them. A stuck-at-1 fault on input B would bring back release 1.0's
waveform, 4.088 ns of low phase at the pin at slow, and only a functional
check of up_tx_clk's duty cycle would find it.

The stage moves every up_clk sink and up_tx_clk by its rising delay, so
up_clk skew is unchanged by it (0.159 ns at slow on R059). At fast the up_clk
registers lie 1.139 to 1.221 ns after the pad on R059, of which 0.507 ns is
pad and restore, so the tree from the restore's output takes 0.632 to
0.714 ns, under the 0.8 ns of the plan. Release 1.2's tree takes 0.479 to
0.563 ns from the restore's output at fast (R063), with 0.187 ns of skew at
slow. Upstream receive hold at fast then keeps
+1.369 ns through the six hold delay cells on each input, against +1.820 ns
on release 1.0, and receive setup at slow goes from +0.954 ns to +1.881 ns
(sign-off extraction, 5 % OCV, R059).
The transmit outputs and up_tx_clk move together, so their checks keep
their slack. The crossings between up_clk and core_clk are bounded without
clock latency and do not move.

Clock tree latency
------------------

The table follows the latest and the earliest core_clk register clock pin of
the routed chip of R063 in func_a at the slow corner, on the sign-off
extraction (``make clock-stages``). Arrivals are in ns from the clk_a pad, on
the rising edge, which every register uses. A stage's delay includes the wire
out of it to the next stage, and its wire column gives the routed length of
that net. func_b differs only in the clk_b side of the select and ends 60 ps
earlier.

.. list-table:: core_clk stages of R063, func_a, slow corner, latest sink
   ``u_core.g_grp[0].u_grp.g_link[5].u_link.frame_q[116]`` (2.953 ns)
   :header-rows: 1
   :widths: 46 14 14 14

   * - Stage (cell)
     - Wire (um)
     - Delay (ns)
     - Arrival (ns)
   * - clk_a pad (IOPadIn)
     - 189
     - 0.138
     - 0.138
   * - test mux ``u_clka_tmux`` (mux2_2)
     - 129
     - 0.256
     - 0.394
   * - select gate ``u_gate_a`` (lgcp_1)
     - 14
     - 0.176
     - 0.570
   * - OR ``u_clk_or`` (or2_1)
     - 26
     - 0.131
     - 0.701
   * - core test mux ``u_core_tmux`` (mux2_2), with the root buffer and link
       group 1's branch on its output
     - 21
     - 0.265
     - 0.966
   * - root buffer (buf_16), 8 loads
     - 921
     - 0.221
     - 1.187
   * - link group 0's branch, four buffers (buf_16)
     - 715, 233, 826, 325
     - 0.657
     - 1.844
   * - clock gate (slgcp_1)
     - 12
     - 0.223
     - 2.068
   * - buffer beside the gate (buf_16), 6 loads
     - 1,170
     - 0.250
     - 2.317
   * - tree level 3 (buf_16), 7 loads
     - 568
     - 0.224
     - 2.541
   * - tree level 2 (buf_8), 7 loads
     - 195
     - 0.200
     - 2.741
   * - leaf (buf_4), 8 registers
     - 78
     - 0.212
     - 2.953

The earliest register, ``u_core.u_gather.vmin5_q[2]`` in tap 7 at 2.568 ns,
shares the path up to the root buffer. Its branch leaves through the first
trunk buffer and takes two buffers to the tap (0.586 ns in all with the
trunk buffer), two balancing buffers (0.229 ns) and tap 7's tree of three
levels (0.521 ns). The link groups end at 2.899 to 2.953 ns without any
balancing buffer, and every tap after its balancing buffers ends within
0.10 ns of them.

.. list-table:: core_clk insertion budget, slow corner
   :header-rows: 1
   :widths: 46 18 18 18

   * - Stage
     - R058, latest (ns)
     - R063, latest (ns)
     - Budget (ns)
   * - clk_a or clk_b pad
     - 0.138
     - 0.138
     - 0.12
   * - clock select and core test mux
     - 0.757
     - 0.828
     - 0.83
   * - root buffer
     - 0.218
     - 0.221
     - 0.22
   * - trunk and branch to the tap or the group's gate, balancing included
     - 1.093
     - 0.657
     - 1.05
   * - clock gate
     - none
     - 0.223
     - 0.22
   * - tree below the tap or the gate, and the wire to the register
     - 1.226
     - 0.886
     - 0.90
   * - reserve for routing
     -
     -
     - 0.05
   * - total
     - 3.432
     - 2.953
     - 3.20

The latest sink meets release 1.2's goal of 3.2 ns with 0.25 ns to spare, and
the requirement of 3.5 ns with 0.55 ns. The select and test mux take 0.07 ns
more than in R058, because the core test mux drives link group 1's branch as
well as the root buffer and the clk_a test mux is larger, which the shorter
branches (no balancing buffer on the latest path) and the shallower trees pay
back.

.. list-table:: Clock figures of R063 on the two extractions (``make clock-agreement``), register clock pins, ns
   :header-rows: 1
   :widths: 30 35 35

   * - Clock, mode, corner
     - Flow extraction
     - Sign-off extraction
   * - core_clk, func_a, slow
     - 2.585 to 2.980, skew 0.395
     - 2.568 to 2.953, skew 0.385
   * - core_clk, func_a, typical
     - 1.646 to 1.929, skew 0.283
     - 1.637 to 1.926, skew 0.289
   * - core_clk, func_a, fast
     - 1.109 to 1.329, skew 0.221
     - 1.104 to 1.330, skew 0.226
   * - core_clk, func_b, slow
     - 2.523 to 2.918, skew 0.395
     - 2.508 to 2.893, skew 0.385
   * - up_clk, slow
     - 2.401 to 2.596, skew 0.195
     - 2.385 to 2.571, skew 0.187
   * - up_clk, fast
     - 1.003 to 1.092, skew 0.089
     - 0.998 to 1.082, skew 0.084
   * - up_clk tree below the restore, fast
     - 0.482 to 0.571
     - 0.479 to 0.563

The two extractions agree within 1.0 % on every latest insertion and within
10 ps on every skew. Before release 1.2 they did not: the flow's databases
held the platform's 2 ohm vias against the LEF's 20 ohm, and its SPEF held
the 74 port nets that sign-off leaves out (R059). The flow now keeps the
LEF's via resistance in every database and leaves the port nets out. A port
net is a bond pad (70 x 70 um on Metal2 to TopMetal2, with the port's Metal5
shape on top of it) abutting its pad cell's pin (70 x 3 um on the same
layers), with no routed wire between them. The extractor gave clk_a's net
1.62 pF, of which 0.93 pF on the pad cell's pin, 0.31 pF on the bond pad's
shapes and 0.38 pF on the port shape. The pad cell's Liberty already holds
its pad pin (0.22 pF for the input pad), the port shape and the bond pad's
Metal5 are one piece of metal counted twice, and the constraints give the
board's 1.0 ns transition and 10 pF load at the pin, which is the bond pad.
The flow therefore counted a load that sign-off rightly leaves out. What
neither side counts is the bond pad's own metal to the substrate, a few
tenths of a pF at most beside the board's 10 pF on an output, which moves
up_tx_clk's phases at the pin by less than 0.01 ns.

Tree structure
--------------

The clock tree stage builds every clock tree of the chip itself. The select,
its synchronizers and the test muxes are moved beside the clock pads, and the
clk_a, clk_b, core and up_clk test muxes are sized up to ``sg13g2_mux2_2``.
The core test mux drives a ``sg13g2_buf_16`` root buffer. A trunk of
``sg13g2_buf_16`` runs from the root down the west strip to the channel
nearest the middle of the free registers and east along it to the east strip.
The other registers and the macros are split by place into nine taps. Every
link group's gate, the multiplier's gate and every tap gets a branch from the
trunk buffer, or the root, that gives it the shortest way from the select.
Branch and trunk buffers stand at most 900 um apart and never on a macro's
keep-out. A branch has no buffer at its last point, since one there would
drive only the gate's pin. The link group furthest from the select (link
group 1, in the south-east) takes its branch from the core test mux output
ahead of the root buffer. The branch's first buffer stands beside the mux, so
the mux drives two buffer inputs over a short wire, and the latest branch
saves the root buffer's stage. North-south legs stay in the strips, because
the column blocks Metal2 and Metal4, while east-west legs cross the column on
Metal5. Buffers that stand in a placement region join its group, and all of
them are fixed once placed.

Below every tap, every clock gate of more than eight loads (after a buffer
beside the gate), the up_clk root and the SPI slave's root, the stage builds
a balanced tree, split by place, with at most eight loads on a leaf buffer and
seven on a buffer above the leaves. The free place above the leaves takes an
SRAM clock pin or a recorder gate that is moved up the tree later, within the
Liberty fanout limit of eight. A leaf's registers lie within 200 um of width
plus height, as the open tree builder's did within 100 um of their middle: on
R062 a leaf of tap 4 drove registers on both sides of the macro column, and
three of them saw 217 ps of slew at typical. Each buffer is then sized from the leaves up as
the smallest of ``sg13g2_buf_4``, ``sg13g2_buf_8`` and ``sg13g2_buf_16``
whose output slew at the slow corner stays at or below 0.12 ns for its load
on the placement estimate (buf_4 up to 60 fF, buf_8 up to 130 fF, from the
kit's transition tables at a 0.1 ns input slew). The link groups' trees end
last, so they are sized for 0.08 ns (buf_4 up to 34 fF, buf_8 up to 75 fF).
Sizing is repeated after the moves below, since they change the loads. The
stage places every tree buffer, from the leaves up, on the free site nearest
the middle of its loads and holds it there, and legalizes the logic around it.

.. list-table:: Tree levels below each root (clock tree stage of R063)
   :header-rows: 1
   :widths: 40 14 16 16

   * - Root
     - Clock pins
     - Least levels
     - Levels built
   * - each link group's gate, after its buffer
     - 2,328
     - 4
     - 4 (the buffer and three levels)
   * - multiplier's gate, after its buffer
     - 128
     - 3
     - 3
   * - upstream transmitter's gate, after its buffer
     - 165
     - 3
     - 3
   * - taps 0 to 8, from the branch's last buffer
     - 291 to 871
     - 3 or 4
     - 3 or 4; taps 1, 2, 4 and 8 (291 to 446 pins) one over, since a buffer
       above the leaves takes seven and a leaf's span is bounded
   * - up_clk root buffer
     - 143
     - 3
     - 3
   * - SPI slave's root buffer
     - 189
     - 3
     - 3

Branches and taps that end early then get a ``sg13g2_buf_16`` at their own
root, on propagated clocks at the slow corner, until each ends within 0.15 ns
of the latest. Nothing is added on the latest branch.

The six SRAMs that are read into flops at the next core_clk edge (the two
status banks, the calibration table, the command queue, the core port of the
upstream receive buffer and the transmit buffer's core port) take their clock
from a ``sg13g2_buf_16`` of their own beside the core test mux
(``macro_clock_root``), each over a branch of ``sg13g2_buf_16`` that starts
beside that root and is laid like the trunk's branches to the macro's clock
pin. Their clock-to-data leaves none of the 5.555 ns period, so each is asked
to lead its earliest capture flop by 1.0 ns on the placement estimate: 0.55 ns
that the read needs and 0.45 ns that the routed ECO may take off the capture
flops' tap when it removes balancing buffers. The root lies above every tap and
its balancing buffers. Fed from the taps' own nets, the SRAMs lost their lead
to that balancing (R072), and hung on the trunk or the core test mux's output
they slowed every sink (R069, R073).

Each recorder gate clocks one recorder alone, which is read over two cycles.
It stands 15 um outside its macro's edge nearest the clock pin, joins the
placement region it stands in, and takes its clock over a branch of its own
from the latest net up its tap's tree that is expected to bring it by 2.4 ns.
Moved up the tree instead, two gates of R063 drove their macros' pins with 0.21
and 0.27 ns of slew at typical from buffers 369 and 477 um away. A branch's
delay is expected as 0.2 ns and 0.33 ns for each millimetre from the source
net's driver to the pin, from R071's six SRAM branches. The forwarded clock
up_tx_clk leaves the up_clk tree one level above its leaf, since behind the
up_clk balancing buffers its pad's clock came 0.064 ns later than on R063 and
upstream transmit output hold missed at fast (R074).

The placement estimate misjudges the long nets of the taps' branches and the
short ones of the link groups' trees in opposite directions. On R062, the first
layout of release 1.2, the routed taps read up to 0.17 ns later than the
estimate that balanced them, and the link groups up to 0.19 ns earlier. The routed ECO therefore balances the branches again on its
own extraction, at the slow corner in func_a, before it repairs. The latest
arrival that a branch could reach without its own delay buffers is the
target. A branch that ends after it loses delay buffers, and one that ends
more than 0.15 ns before it gets more. On R063 this took 14 delay buffers
out in two rounds and added none. The same step sizes up a tree buffer whose
clock pins see more than 0.19 ns of slew at slow (about 0.14 ns at
typical, against the 150 ps of the sign-off clocks check), one step a round.

Within the ECO's process, tap 7 read about 0.2 ns later on R080 than the same
extraction read in a process of its own (the cause was not traced), so the
balance took out delay buffers that tap 7 needed and core_clk's skew ended at
0.545 ns. A stage after the ECO therefore reads the
ECO's database and extraction in a process of its own and adds delay buffers
at the root of each branch whose earliest register is more than 0.40 ns ahead
of the latest register, as long as the branch's latest register stays ahead of
it. It leaves every other cell in place and routes only the nets on the new
buffers' pins. On R081 it added two at tap 7, and the skew at slow is 0.337 ns
on sign-off's extraction.

The up_clk test mux drives a ``sg13g2_buf_16`` root buffer. The upstream
transmitter's gate hangs on that root, since its gate and the buffer beside
it are two stages ahead of its registers, and the other up_clk registers get
``sg13g2_buf_16`` delay buffers ahead of their tree until both end within
0.075 ns.

In shift, spi_clk reaches every register through a test mux. The SPI slave's
registers, which spi_clk clocks in every mode, get a root buffer of their own
off the pad's net, and the test muxes stay on the pad's net. The slave's root
and the test inputs of the clk_a, clk_b and up_clk muxes are delayed (by a
``sg13g2_dlygate4sd3_1`` while the gap is over 0.5 ns, then by
``sg13g2_buf_16``) until the mean arrival of their registers in shift lies
within 0.15 ns of the core registers'. A core register's arrival in shift is
its core_clk arrival, less the arrival at the core test mux's functional
input, plus the arrival at its test input, because the tree below the mux is
shared. The core test mux itself takes spi_clk straight from the pad.

Crossings
---------

.. list-table::
   :header-rows: 1
   :widths: 28 24 48

   * - Crossing
     - From, to
     - Scheme
   * - lnk_rx pins
     - asynchronous, core_clk
     - two-flop synchronizer before the oversampler, the line code tolerates
       one sample of uncertainty
   * - rst_n
     - asynchronous, each domain
     - asynchronous assertion, release through a two-flop reset synchronizer
       (clk_a side, clk_b side, core_clk, up_clk). In core_clk the release
       then passes a two-flop pipeline for each unit and link group. SPI
       flops reset straight from rst_n. In test_mode a kit mux at the end of
       each synchronizer and pipeline hands the pin to scan
   * - CTRL.clk_sel
     - core_clk, clk_a and clk_b sides
     - the select's own two-flop synchronizers with the feedback of the
       other side
   * - command block commit
     - up_clk, core_clk
     - 3-bit Gray count of good blocks, advanced by one per block, through a
       two-flop synchronizer. Block data sits in fixed 128-word slots that
       are written before the count advances
   * - bad block count
     - up_clk, core_clk
     - toggle per bad block through a two-flop synchronizer
   * - status record hand-over
     - core_clk, up_clk
     - 3-bit Gray count of records, the same scheme in the other direction
   * - sent record count
     - up_clk, core_clk
     - 3-bit Gray count of records sent, frees the transmit slot
   * - CTRL.up_reset
     - core_clk, up_clk
     - reset synchronizer in up_clk
   * - SPI request
     - spi_clk, core_clk
     - toggle through a two-flop synchronizer, with address, opcode and data
       held until the next frame
   * - SPI response
     - core_clk, spi_clk
     - answer toggle through a two-flop synchronizer, with the data held in
       core_clk flops until the next answer, sampled on edge 88 of the frame
   * - fault_n
     - core_clk, board
     - level output from the trip flop
   * - test_mode, scan_en
     - static in func_a and func_b
     - case analysis

Every crossing is bounded by a maximum delay of one clk_a period in func_a
and func_b, lnk_rx by one core_clk period and fault_n by three clk_a periods.
In release 1.3 these are 5.555 ns and 16.665 ns, in the 150 MHz grade
6.666 ns and 20 ns. In
shift every flop runs on spi_clk and these paths are timed as ordinary paths.
The Gray count of the receive buffer advances by one per good
block, not by the block length, so only one bit changes per step and the
synchronized count is always a value that the writer has held.


Register map
============

Registers are 64 bits wide and sit in region 0 of the SPI address space.
Their fields, reset values and side effects are listed in the interface
document under Registers.

The registers lie beside the units that they control, so the register port
reaches them through registered stages, and no path from the address decode
to a register or from a register to the answer crosses the die in one cycle.
A request is served in these steps, one core_clk edge each:

.. list-table::
   :header-rows: 1
   :widths: 8 20 72

   * - Edge
     - State
     - Action
   * - 1
     - idle
     - the crossed request toggle loads the held opcode, address and data
   * - 2
     - decode
     - a memory word raises mem_req and waits for its unit. A register
       write sets one write strobe per register (``write_ctrl_q``,
       ``write_timing0_q``, ``write_timing1_q``, ``write_link_en_q``,
       ``write_trip_mask_q``), a register read sets one bit of
       ``read_select_q``
   * - 3
     - select
     - the written register loads from the held data. Each unit group
       registers its field of the selected register (``read_config_q``,
       ``read_sched_q``, ``read_gather_q``, ``read_uplink_q``,
       ``read_link_up_q`` and ``read_rtt_valid_q``)
   * - 4
     - collect
     - ``ack_rdata`` loads the OR of the group registers, or 0 for a write
       and an unmapped word
   * - 5
     - answer
     - the answer toggle flips and crosses to spi_clk

A register access is answered 5 edges after the request toggle is seen, 2 more
than with a single decode stage. A memory word is answered in the edge after
its unit's acknowledge, at most about 140 core cycles after the request (see
Resets). Each unit that owns memory in the window registers ``mem_req`` with
its own region hit (``window_req_q``) and decodes only that copy, so a window
access takes one core cycle more than a direct decode. The copy falls one
edge after ``mem_req``, and every owner waits for it to fall before it takes
another request; assertion ``one_answer`` in each owner shows that one
request gets one acknowledge. The read frame allows 62 spi_clk periods (2.48 us) from
edge 24 to edge 88, so the gap still covers both. No multicycle path is used.

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 62

   * - Index
     - Name
     - Access
     - Purpose
   * - 0x00
     - ID
     - RO
     - chip code, version and LINKS
   * - 0x01
     - CTRL
     - RW
     - run, clock select, trip enable, soft resets, command pulses
   * - 0x02
     - STATUS
     - RO
     - idle, active clock, trip and freeze state, cycle numbers
   * - 0x03
     - TIMING0
     - RW
     - flywheel length and margin, launch delay, turnaround
   * - 0x04
     - TIMING1
     - RW
     - reply timeout, arrival delay, health thresholds
   * - 0x05
     - LINK_EN
     - RW
     - link enables
   * - 0x06
     - LINK_STATE
     - RO
     - link_up and rtt_valid of each link
   * - 0x07
     - COUNT0
     - RO
     - cycles started, blocks accepted, blocks dropped, flywheel starts
   * - 0x08
     - COUNT1
     - RO
     - bad blocks, records sent, LAT_MAX
   * - 0x09
     - ARM
     - RO
     - last arm sum, count and fault mask
   * - 0x0A
     - TRIP_MASK
     - RW
     - modules whose fault trips the chip


Resets
======

Each reset below acts alone. No port accepts a transfer while the logic
behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - What it clears
     - What it leaves
   * - rst_n
     - every flop of every domain, through the reset synchronizers of clk_a
       side, clk_b side, core_clk and up_clk and the release pipelines of
       the core, and directly in the SPI slave.
       The select returns to clk_a, all registers take their reset values,
       the recorder unfreezes and the trip clears
     - memory contents
   * - CTRL.link_reset
     - link groups and front ends (frames, windows, round trips, health),
       the scheduler's cycle, fetch and flywheel, and the gather's
       arbiter, pipeline, pass and cycle sums. A frame being sent is cut
       short and ``lnk_tx`` returns to 0 after the next core_clk edge. The
       running cycle is abandoned, and the flywheel is disarmed until a
       block has been accepted and copied. No block is accepted, no launch
       or grant happens while it is set
     - registers, counters, cycle number, LAT_MAX, the trip, the recorder
       freeze, the upstream unit and every memory
   * - CTRL.up_reset
     - the upstream unit on both sides: nibble receiver and transmitter,
       CRC state, slot counts and the Gray counts. A block being received
       is lost and a record being sent is cut short with valid low
     - buffer contents, the scheduler, registers
   * - spi_cs_n high
     - the SPI frame logic (bit counter and shift registers)
     - the held request, the register file and an access already crossing
       to core_clk

Release distribution
--------------------

The core_clk reset synchronizer sits at the north-west corner beside the
clock select, and the units it releases lie up to 2 mm away. The
synchronized release therefore travels to each region through release hops,
single core_clk flops that are asserted asynchronously by the stage before
them and released one edge after it. Each unit and link group then has its
own two-flop release pipeline (``vbi_rst_pipe``) inside its region. No release
net has to cross more than about a third of the die in one cycle. In
test_mode every hop and pipeline passes the rst_n pin through its bypass mux,
as the synchronizers do.

CTRL.link_reset enters at the link groups' pipelines as a synchronous clear,
so the register never gates an asynchronous reset net. The hops have the
instance names below, and the placement must keep each one in its region.

.. list-table::
   :header-rows: 1
   :widths: 30 24 34 12

   * - Instance
     - Reset from
     - Region
     - Released at core_clk edge
   * - ``u_core.u_clkrst.u_rst_core``
     - rst_n
     - north-west corner, beside the clock select
     - 2
   * - ``u_core.u_rst_hop_north``
     - the synchronizer
     - north strip, middle, under the upstream pads
     - 3
   * - ``u_core.u_rst_hop_north_east``
     - ``u_rst_hop_north``
     - link group 0's region, top of the east strip
     - 4
   * - ``u_core.u_rst_hop_east``
     - ``u_rst_hop_north_east``
     - the scheduler's region, middle of the east strip
     - 5
   * - ``u_core.u_rst_hop_west``
     - the synchronizer
     - west strip, halfway between the corner and link group 2, below the
       gather
     - 3

The unit pipelines take their reset as follows, and each unit leaves reset
two edges after its source.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Pipeline
     - Reset from
     - Unit leaves reset after core_clk edge
   * - ``u_core.u_rst_regs``
     - the synchronizer
     - 4
   * - ``u_core.u_rst_uplink``
     - ``u_rst_hop_north``
     - 5
   * - ``u_core.u_rst_gather``, ``u_core.u_rst_frec``
     - ``u_rst_hop_west``
     - 5
   * - ``u_core.g_grp[2].u_rst_group``
     - ``u_rst_hop_west``
     - 5
   * - ``u_core.g_grp[0].u_rst_group``
     - ``u_rst_hop_north_east``
     - 6
   * - ``u_core.u_rst_sched``, ``u_core.g_grp[1].u_rst_group``
     - ``u_rst_hop_east``
     - 7

The units leave reset on different edges. That is safe, because no unit
starts work without an SPI write or a command block, and neither can arrive
within a microsecond of the release.

Minimum lengths
---------------

The interface document lists the resulting rules under Reset timing. They are
derived as follows.

rst_n
   Every flop is reset asynchronously, so assertion needs no clock edge.
   While rst_n is low both gates of the clock select are closed and core_clk
   stops. The gate that was open closes at the next falling edge of its
   source, at most half a clk_b period (4.2 ns) after assertion, and the reset
   net has a transition of up to 2.5 ns at the slow corner. The minimum of
   20 ns leaves more than twice that. Each release hop and pipeline stage is
   cleared by the stage before it through its own reset pin and holds the
   reset until core_clk runs again, so only the core_clk synchronizer must
   see the pin low. After rst_n rises, the clk_a side of the
   select leaves reset on the second clk_a edge and opens its gate on the
   third, so core_clk starts on the fourth clk_a edge. The core_clk
   synchronizer releases on the second core_clk edge. The release then
   travels through the hops of the table under Release distribution, one
   core_clk edge each, and through each unit's two-flop pipeline, so the
   register port leaves reset after the fourth core_clk edge and the
   scheduler and link group 1, the last units, after the seventh. The core
   takes its first request from the eighth clk_a edge, within 54 ns of the
   rise, and the whole core is out of reset from the tenth, within 67 ns.
   The up_clk domain leaves reset on the second up_clk edge.

SPI release
   The SPI flops are reset straight from rst_n, with no release synchronizer,
   so that the first frame after reset loses no spi_clk edge. Their release
   is therefore asynchronous to spi_clk. spi_cs_n must be high and spi_clk
   stopped from 40 ns (one spi_clk period) before to 40 ns after the rise of
   rst_n, so that no SPI flop sees a clock edge near its release. spi_cs_n
   high also holds the frame logic in reset. The first frame may then start,
   because its first request comes 24 edges later, long after the core has
   left reset.

CTRL.up_reset
   The up_clk side is reset asynchronously at once. Its good-block, bad-block
   and sent-record counts then take two core_clk edges to reach the core
   side, which reloads its copies while up_reset is set. The logic therefore
   needs at least 3 core cycles. Software holds the bit for at least 1 us,
   and a set and clear over SPI can never be closer than one write frame
   and its gap (about 5.5 us at 25 MHz). After the clear, the up_clk side
   leaves reset on the second up_clk edge.

CTRL.link_reset
   The bit clears each link group's release pipeline at the next core_clk
   edge, which resets the group asynchronously, and the scheduler and the
   gather clear their state at the same edge. The link groups leave reset
   two core_clk edges after the bit clears, through their release
   pipelines, while the scheduler and the gather see the level at once. That is safe, because no fetch or launch comes within 60
   cycles of a release. The release is a core_clk flop output, so it is
   timed like any other path. The logic therefore needs 1 core cycle.
   Software holds the bit for at least 1 us, which the SPI frames ensure as
   for up_reset.

spi_cs_n
   spi_cs_n resets the frame logic asynchronously, so any high time resets
   it. It must stay high for at least 2 us between frames, because a write is
   served after its last edge. The core needs the request synchronizer
   (3 core cycles), up to 128 core cycles of waiting at a status bank during
   a gather burst, and about 9 cycles to decode, access and answer, 140
   core cycles in all (1.17 us in mode B). After 2 us the core is idle when
   the next frame issues its request.


Rate change
===========

The rate is changed with traffic halted. The round trips count core cycles,
so they are measured again before compensated launches resume.

#. Clear CTRL.run and wait until STATUS.idle reads 1. Blocks that arrive
   before STATUS.idle reads 1 are dropped and counted in COUNT0, later ones
   without a count.
#. Write CTRL.clk_sel (1 for clk_b) with run still 0. Wait until
   STATUS.clk_b_active shows the new source. The source to be selected must
   be running.
#. Write TIMING0 and TIMING1 for the new rate (table below) and pulse
   CTRL.rtt_clear.
#. Set CTRL.run. The next good block starts a cycle, and the flywheel stays
   off until one has been accepted. The first cycle launches at offset 0 on
   every link and measures the round trips, and compensated launches resume
   in the next cycle.

.. list-table::
   :header-rows: 1
   :widths: 24 11 11 14 40

   * - Field
     - Mode A
     - Mode B
     - Mode A, 180 MHz
     - Time that the count holds
   * - TIMING0.flywheel_len
     - 7500
     - 6000
     - 9000
     - the control cycle of 50 us
   * - TIMING0.flywheel_margin
     - 75
     - 60
     - 90
     - 0.5 us, 1 % of the control cycle
   * - TIMING0.launch_delay
     - 135
     - 135
     - 135
     - none, 135 core cycles for the command copy and fetch
   * - TIMING0.turnaround
     - 150
     - 120
     - 180
     - the submodule turnaround of 1.0 us
   * - TIMING1.timeout
     - 600
     - 480
     - 720
     - a receive window of 4.0 us
   * - TIMING1.arrive
     - 150
     - 120
     - 180
     - the longest one-way fiber delay of 1.0 us

Every field but launch_delay holds a time that the fibers, the submodules or
the control cycle fix, so its count follows the clock. The counts are those
times at the nominal 150, 120 and 180 MHz. The receive window of 4.0 us holds
the latest conforming sync, which is two fiber delays, the turnaround and the
96 cycles of preamble and delimiter, with the margins given under Attempt.
launch_delay counts the command copy and the fetch, which take core cycles,
so it stays 135 and its time scales with the period (0.90 us, 1.12 us and
0.75 us). Every value fits its 16-bit field. At 180 MHz the longest
conforming round trip of 636 cycles stays far below the round-trip count's
saturation at 4095, and the flywheel limit of 9090 below that of its 17-bit
counter. The rules under Minimum lengths count core_clk edges inside fixed
times, so they hold at 180 MHz with more time to spare.

A chip of the 180 MHz grade runs mode A from a 180 MHz clk_a and mode B as
before. TIMING0 and TIMING1 reset to the mode A values at 150 MHz, so software
writes the 180 MHz column before it first sets CTRL.run, and again after
every switch back to clk_a. The acceptance and the launch delay count core
cycles, so commands reach the submodules at one common instant only among
chips that run at the same rate, and the chips of one arm must run one rate.

The select closes the old gate at a falling edge of the old source and opens
the new one at a falling edge of the new source, so core_clk has no pulse
shorter than half a clk_a period. It pauses for up to about four periods of
the new source, because the new side needs two synchronizer edges to see the
old gate closed, one edge to set its gate flop and one for its first pulse.
The testbench run ``test=rate_switch`` halts traffic, switches A to B and
back, resumes traffic, and checks the shortest pulse and that no frame is lost
or corrupted. It passes on the RTL at the 150 MHz grade. The project's own
rate-switch check runs the same sequence at the 180 MHz grade (clk_a at
5.555 ns, each rate's TIMING values written on its switch) on the routed
netlist. Without delays it passes on R081 with 288 frames, none lost, and a
shortest core_clk phase of 2.777 ns, half a clk_a period on the simulator's
1 ps grid; that run is the rate-switch result of the hand-off. With the
layout's delays the same sequence fails at both corners, because the clock
input pad shortens every low phase (R042, R046): on R081, core_clk's low phase
is 1.507 ns at its sinks at slow and 1.835 ns at fast (1.656 and 1.905 ns
already at the clk_a pad's output), against 2.777 ns. Every status record
returns with the layout's delays, with both phases of up_tx_clk above 4.5 ns
at the pin (4.889 ns at the least), since release 1.1 restores up_clk's duty
cycle. Every register's and SRAM's minimum pulse width is met with at least
1.0 ns to spare at slow. A restore on core_clk would add about 1.0 ns to an
insertion of 3.025 ns against release 1.3's goal of 3.2 ns, so that part of
the run stays a listed miss. The run also fails on every timing-check
violation that is neither at the first flop of a synchronizer in the
Crossings table nor in rst_n's low time. On R081 one remains at slow, a setup
check on the scan data pin of the clk_a side's reset synchronizer, which a
scan lockup latch drives while scan_en is 0.


Error cases
===========

Bad command block
   A block with the wrong length (not 66 whole words), type or CRC-32 is
   rewound in the receive buffer and counted in COUNT1.bad_blocks. None of
   its commands reaches the queue or a fiber. A block already running when
   the upstream receiver leaves reset is ignored without a count.

Missing command block
   The flywheel starts the cycle with the commands of the last slot whose copy
   finished, as set out under Scheduler. Every command frame of that cycle has
   stale = 1, and the record has the flywheel and stale flags set.

Block during a running cycle
   The block is dropped and counted, and the flywheel count restarts from
   it, so a flywheel start and a block start never compete. When blocks
   return at another phase, the first one may fall inside a flywheel cycle
   and is dropped. The next one, a period later, finds the chip idle and is
   accepted, so at most one block in a row is dropped.

Late or extra status frame
   A frame that syncs outside its link's window, or after the one frame of
   the attempt, is dropped and counted in the link record. A frame with a
   wrong cycle or attempt echo is dropped and counted the same way.

CRC or code error
   The frame is counted in the link record and the attempt has no good
   reply, so the link is retried.

Both attempts failing
   The gather writes zero to the raw words and to processed word 1, the
   no-reply word (valid clear) to processed word 0 and the no-reply pattern
   to the recorder, sets the module's noreply_mask bit, and leaves it out of
   the arm sum and count. A disabled module is treated the same way.

Upstream transmitter stalled
   When both slots of the transmit buffer still wait to be sent, as when
   up_clk stops, a new status record is dropped without a count and the
   cycle ends normally. COUNT1.records_sent counts the records whose last
   nibble has left the chip.

Trip and freeze
   See Trip under Units and latencies. A fault_clear during a trip cycle is
   handled as stated in the interface document.


Protocol model
==============

The command, reply and retry rules, the upstream receive buffer and the
gather's no-reply pass were model-checked in Murphi before the scheduler and
the receive window were written. The models, what they leave out and their
counterexamples are described in `Protocol models <protocol_model.rst>`_. The
rules that they settled, each of which fails in the model when it is taken
out, are these:

* The scheduler is busy from the cycle start, acceptance or flywheel
  expiry, including the launch delay, until the record is in the transmit
  buffer. A block seen while busy is dropped, counted and restarts the
  flywheel count. Without the launch delay in the busy time a second cycle
  could start on top of the first.
* A flywheel expiry is a cycle start like an acceptance. A block and an
  expiry in the same cycle give a block start.
* flywheel_margin must exceed the drift of one period. A block is accepted
  when it starts at most flywheel_len + flywheel_margin + 1 core cycles after
  the last cycle start or counted drop, because the flywheel compare is
  registered and a block wins the tie. With no margin, a period longer than
  flywheel_len + 1 core cycles (a drift above one cycle a period, 133 ppm at
  7500) lets the flywheel expire first, so the block is dropped, and this
  repeats every period. At 100 ppm the period is 7500.75 cycles and every
  block still wins. With the margin, a block that follows an accepted block
  is never dropped, and two blocks are never dropped in a row.
* The flywheel can only expire while idle if launch delay, busy time, margin
  and drift together stay below flywheel_len. The busy time of about 30 us
  in mode A and 35 us in mode B leaves ample room.
* LINK_EN is latched at the cycle start.
* The copier takes the newest good block, from slot ``(g - 1) mod 2`` where
  g is the synchronized good-block count. Slot ``g mod 2`` would send the
  commands of a rewound bad block.
* The no-reply pass writes the no-reply word for every module below LINKS
  without a gathered frame, enabled or not. Otherwise a disabled module keeps
  a two-cycle-old valid word in the record. A disabled module also gets the
  recorder's no-reply pattern and its noreply_mask bit, and LINK_EN tells
  it apart from a silent one.
* The 8-bit cycle echo rejects frames up to 255 cycles old (12.75 ms). One
  bit would do while a frame outlives at most one cycle start.
* A frame that syncs in an open window closes it, even when its echo or CRC
  is wrong. A stale frame of attempt 0 that lands in the retry window then
  costs the module its retry, but no frame of another attempt or cycle is
  ever gathered and no module is summed twice.

The pipeline model adds four rules of the gather: the no-reply pass starts
only when no link is ready and the pipeline is empty, a link reports done no
earlier than frame_ready of its good frame, a frame dropped outside the
window never changes a held frame, and the freeze follows the trip cycle's
last recorder write.


Floorplan
=========

The die is the freeze outline, 2625.5 um square (6.893 mm2). It follows from
the frozen netlist and the 62 % starting utilization. After the scan swap the
cells take 1.127 mm2 and the 14 macros 1.268 mm2, so a core of 3.863 mm2 is
needed, 1965.5 um square. From the die edge inwards, the seal ring takes
70 um, the bond pads 70 um, the pad cells 180 um and the margin to the core
10 um, 330 um on each side, so the die is 1965.5 + 2 x 330 = 2625.5 um
square. The locked limits hold the die area to at most 6,900,000 um2.

The pad cells end 320 um from the edge, so each pad row spans
2625.5 - 2 x 320 = 1985.5 um between the corner cells. That holds 24 sites of
80 um (1920 um) with 65.5 um to spare, 96 sites in all.

The core reaches to 10 um from the pad cells. Its lower corner is rounded up
to the site grid (0.48 um) and the row grid (3.78 um) and its size down, so it
starts at (330.24, 332.64) um and is 1965.12 um wide (4094 sites) and
1961.82 um high (519 rows), 3.855 mm2, with 10.1 um to 12.6 um left to the
pads. The frozen netlist then starts placement at 62.1 % (R041). The pads'
core-side signal pins (``p2c`` and ``c2p``) are Metal2 and Metal3 stubs on
their inner edge, which the router reaches across that margin and over the
outer rows. The core ring lies over the outer rows, because TopMetal1 and
TopMetal2 carry no signals (R007).

The first routed floorplans used a 2645 um die (6.996 mm2) with 25 sites a
side, which started placement at 60.9 % and carried 26 supply pads (R007 to
R035). R041 moved to the freeze outline.

Pad ring
--------

The links use the east, south and west sides only. Run R003 moved them off
the north side, because link group 0, split between the east end of the north
side and the east side, made the worst routing spot of the die. North holds
clk_a and clk_b at its west end, then the 12 upstream pads and fault_n, and
supply pads. The links run clockwise from the north end of the east side, each
receive pad beside its transmit pad. West holds the last links, then the test
pads and the SPI pads, and rst_n at its north end. rst_n stands there because
the clock select and the reset synchronizers sit in the north-west corner,
and its bound to them is one clk_a period (see Clocks and modes). R035 had
rst_n at the south end of the test pads, and the release reached the core_clk
synchronizer 0.395 ns late in func_b.

The 26 other signal pads and the 2 x LINKS link pads leave
``96 - 26 - 2 x LINKS`` sites for supply pads, 22 at LINKS = 24: 7 VDD,
7 VSS, 4 IOVDD and 4 IOVSS. The pad script shares the links between the three
sides so that each keeps about the same number of free sites, and deals the
supply pads so that every side gets a VDD and a VSS pad before any side gets a
second one. Supply pads are spread between the signal pads, and the script
puts a 1 um I/O filler beside every supply pad, so that none abuts another
pad. The kit's VDD and IOVDD pads draw contacts 0.085 um from an edge and
every pad draws them 0.09 um or more from its edges, so an abutting pair can
break the contact space of 0.18 um (Cnt.b). The fillers come out of the slack
at the ends of each side, and every side still holds 24 pads.

.. list-table:: Pad ring at LINKS = 24 (floorplan of R041)
   :header-rows: 1
   :widths: 14 46 14 26

   * - Side
     - Signal pads
     - Links
     - Supply pads
   * - north
     - clk_a, clk_b, up_clk, up_rx_v, up_rx_d[3:0], fault_n, up_tx_clk,
       up_tx_v, up_tx_d[3:0]
     - none
     - 9 (3 VDD, 4 VSS, 1 IOVDD, 1 IOVSS)
   * - east
     - links only
     - 0 to 9
     - 4 (one of each)
   * - south
     - links only
     - 10 to 19
     - 4 (one of each)
   * - west
     - links, scan_out[1], scan_in[1], scan_out[0], scan_in[0], scan_en,
       test_mode, spi_miso, spi_mosi, spi_cs_n, spi_clk, rst_n
     - 20 to 23
     - 5 (2 VDD, 1 VSS, 1 IOVDD, 1 IOVSS)

Every side holds exactly 24 pads. The supply pad count is set in the chip top
from the free sites, so a netlist whose count does not match the outline
stops the pad script.

The exact order is given in the integration notes under Pad ring and pin
order.

Output pad types
~~~~~~~~~~~~~~~~

Every output drives the board's 10 pF. The links' lnk_tx use the 16 mA pad,
and spi_miso and fault_n the 4 mA pad. The forwarded clock up_tx_clk and its
five data pins (up_tx_d[3:0] and up_tx_v) use the 30 mA pad, all six of one
type so that the clock and its data see the same pad delay. The pad Liberty
gives, at 10 pF and a 0.2 ns input transition:

.. list-table:: Output pads into 10 pF (pad Liberty, slow is 1.08 V, 3.0 V, 125 C)
   :header-rows: 1
   :widths: 16 12 18 18 18 18

   * - Pad
     - Corner
     - Delay rise / fall (ns)
     - Transition rise / fall (ns)
     - Rise minus fall (ns)
     - Share of the 5 ns half period
   * - 16 mA
     - slow
     - 4.31 / 4.05
     - 3.75 / 3.55
     - 0.26
     - 75 %
   * - 30 mA
     - slow
     - 4.15 / 3.91
     - 2.44 / 2.54
     - 0.24
     - 51 %
   * - 16 mA
     - fast
     - 1.88 / 1.51
     - 1.73 / 1.61
     - 0.37
     - 35 %
   * - 30 mA
     - fast
     - 1.87 / 1.47
     - 1.18 / 1.22
     - 0.40
     - 24 %

At the slow corner the 16 mA pad's edge takes about 3.7 ns of the 5 ns half
period of up_tx_clk. The up_clk input pad delays a falling edge about 1.1 ns
more than a rising one, so the forwarded clock's low phase reaches the output
pad at about 3.9 ns, and with the layout's delays (R035) up_tx_clk lost its
pulses at the slow corner. The 30 mA pad's edge takes about 2.5 ns, which
leaves the pin at full swing for part of every phase. Note that the input
pad's duty-cycle loss itself is unchanged, and that a simulation that rejects
pulses shorter than a cell's delay still sees a low phase below the 30 mA
pad's 4.15 ns delay. Release 1.1 gives the input pad's loss back ahead of the
up_clk tree (see Clocks and modes).

The two pads have nearly the same delay, and their rise minus fall differs by
at most 0.03 ns at either corner. The transmit data and the forwarded clock
change pad together, so the data's change against the clock edge at the pins
moves by at most 0.03 ns, against about 0.8 ns of margin at both ends. The
transmit data delay element therefore keeps its 6 cells (see Timing budgets).
The 30 mA pad has the 16 mA pad's 80 x 180 um outline and pins, so the pad
ring is unchanged.

Each signal port is declared on its bond pad's Metal5 shape. The bond pad cell
carries the stack up to TopMetal2 for the bond wire, and no signal of the chip
is routed above Metal5.

The bond pad is placed from the flow platform's 70 x 70 um abstract
(bondpad_70x70, Metal2 to TopMetal2), and its layout is the project's: the
kit's bondpad cell, square and stacked from Metal2 to TopMetal2, 70 um wide
and 63 um deep on the die's side, with Metal2 to TopMetal1 drawn over the
whole cell (the kit's cell draws them as a frame round the opening, which
left the die's global Metal2 density at 33.2 % against at least 35 %), and
the same metals, Metal2 to TopMetal2, over the 7 um towards the pad cell with
no via. Each metal therefore leaves the pad (dfpad) over its full width for
7 um before
it meets the pad cell's metal (the kit's recommended exit length, Pad.fR),
the passivation opening ends 9.1 um from the pad cell's outer edge and more
than 11.2 um from the pad cell's Activ, which starts 6 um inside that edge
(Pad.d1R), and TopVia2 stands only where the kit's cell puts it, never under
the opening (Pad.kR). The cell fills the abstract on every layer that the
abstract names. ``make check-bondpad-drc`` runs the kit's decks on a row of
every pad kind that the chip uses with its bond pad and judges the pad
rules (Pad.*); with the flow platform's own bond pad layout, which puts
TopVia2 under the opening and ends its metals at the pad cell's edge, the
same row fails (its self-test).

Connectivity
------------

The floorplan follows from the nets between blocks, which the project's
connectivity script measures on the placed netlist (``make connectivity``).
The full table is in the Block connectivity document. Its largest entries:

.. list-table:: Nets between blocks (placement of R041)
   :header-rows: 1
   :widths: 50 15 35

   * - Blocks
     - Nets
     - Where they meet
   * - scheduler and register port
     - 299
     - over the column, west strip to east strip
   * - gather and status banks
     - 276
     - bank channel, west end
   * - gather and register port
     - 260
     - west strip
   * - uplink and upstream buffers
     - 230
     - north strip and under the corner macro
   * - recorder control and each recorder pair
     - 203
     - in the pair's channel
   * - scheduler and queue with calibration
     - 202
     - top channel, east end
   * - gather and each link group
     - 157
     - link groups 0 and 1 over the column
   * - link groups, shared by all three
     - 135
     - broadcast

Each link group has 343 nets to other blocks, 135 of them broadcast to all
three groups. A 256x64 macro has 139 signal nets on its pins (64 data in, 64
data out, 8 address and 3 control) and 206 tied test pins, whose tie cells
stand at the pins. The recorder pairs share their 73 write nets, so a recorder
channel carries 205 nets and the other channels 278.

Macros
------

Metal2 and Metal4 are the only layers that run north-south, and the macros
block Metal1 to Metal4 over their whole area, so every macro that a horizontal
line crosses takes its width from that line's capacity. Floorplan two had two
784 um macros in every row and left at most 415 um, which about 1,700 nets had
to cross (R011, R023). Floorplan three lets no two macros share a horizontal
line except at the south edge, below which only pads lie, and in the top band
beside the corner macro, above which only the north strip lies. Every line
through the column keeps 1,965 - 784 - 20 = 1,161 um, or 2,901 tracks at the
global route's adjustments.

The macros stay in R0 or MX. Their pins lie along one long edge on Metal2, and
a quarter turn would put those Metal2 pins across their own layer's direction,
so each macro is only mirrored to face its channel.

.. list-table:: Macros (floorplan of R041, die coordinates, um)
   :header-rows: 1
   :widths: 34 10 14 14 28

   * - Macros, lower then upper
     - x
     - Bottom
     - Top
     - Pins face
   * - recorder 6 (west), recorder 7 (east)
     - 330, 1511
     - 332.6
     - 451.4
     - up, south strip
   * - recorder 4, recorder 5
     - 820
     - 533.0
     - 837.0
     - channel of 66.4 um
   * - recorder 2, recorder 3
     - 820
     - 839.2
     - 1143.2
     - channel of 66.4 um
   * - recorder 0, recorder 1
     - 820
     - 1145.3
     - 1464.5
     - channel of 81.6 um
   * - status bank 0, status bank 1
     - 820
     - 1466.6
     - 1808.4
     - channel of 104.2 um
   * - calibration, command queue
     - 820
     - 1810.6
     - 2084.4
     - channel of 90.6 um
   * - receive buffer
     - 820
     - 2086.6
     - 2223.5
     - up, north strip
   * - transmit buffer
     - 1592
     - 2154.6
     - 2291.6
     - down, east strip

In each pair the lower macro is MX and the upper R0, so both face their
channel, and the pairs stand back to back. The column starts 80 um above the
south row and ends 70 um below the north edge, and the channels share what is
left in proportion to their nets (weights 205, 205, 250, 330 and 290). Every
channel opens at both ends, the west one into the west strip (x 330 to
810 um) and the east one into the east strip (x 1615 to 2295 um). The receive
buffer stands 69 um west of the transmit buffer, so the top band leaves
480 + 69 = 549 um for the few nets of the north strip. On the 2645 um die the
channels were 70 to 108 um and the gap 88 um. The smaller core takes 19 um
from the channels, about 4 um each, and 19 um from the east strip. Every
macro has a 10 um
halo, the 351 read capture flops are fixed at their pins, and the cell density
is held to 50 % for 40 um outside each channel end.

.. code-block:: text

    +------------------------------------------------------------+
    | north strip: upstream receiver, clock select | tx buffer   |  2224 to 2294
    |             +--------------------+           +-------------+  2155
    |   gather    | rx buffer          |   east    |             |  2087
    |             | queue / cal        |   strip   | link group 0|  1811
    |             | bank 1 / bank 0    |           |             |  1467
    |  west strip | recorder 1 / 0     | scheduler |             |  1145
    |             | recorder 3 / 2     |           | link group 1|   839
    | link grp 2  | recorder 5 / 4     |           |             |   533
    |------------ +--------------------+ ---------------------------|   461
    | south strip: link groups 2 and 1                            |
    | recorder 6     |                       |        recorder 7 |   333
    +------------------------------------------------------------+
    330           810 820           1605 1615                  2295

Cuts
----

The connectivity script also counts the nets across lines through each macro
and at the quarters of the core, against the tracks that cross each line at
the global route's adjustments (Metal2 0.65, Metal3 0.5, Metal4 and Metal5
0.15, Metal5 over the macros less the share of the macro straps). The full
table is in the Cut lines document.

.. list-table:: Worst cuts (placement of R041)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Line
     - Nets
     - Tracks
     - Ratio
     - R034, 2645 um die
   * - y = 1526 um, through status bank 0
     - 1,629
     - 2,901
     - 0.56
     - 0.55
   * - y = 1749 um, through status bank 1
     - 1,585
     - 2,901
     - 0.55
     - 0.57
   * - x = 822 um, along the column's west edge
     - 1,781
     - 3,641
     - 0.49
     - 0.51
   * - y = 392 um, through the south row
     - 21
     - 940
     - 0.02
     - 0.02

The lines run across the whole core, so they do not see the channels, whose
cross-section carries every net of its pair that leaves by that end. A
channel of h um offers about 2.8 h tracks to the global router, so the
channel heights were set from the overflow that R030e showed in each channel.

Placement regions
-----------------

Link group 0, whose pads lie on the upper east side, takes the top of the east
strip. Link groups 1 and 2, whose pads lie around the south-east and
south-west corners, each take their half of the south strip and the foot of
the strip on their side, as high as their cells need at 65 %. The scheduler
takes the east strip between groups 0 and 1, and the gather the top of the
west strip at 50 %, each with its reset pipeline. The register port, the
recorder control and the uplink are placed freely.

.. list-table:: Placement regions (floorplan of R041)
   :header-rows: 1
   :widths: 28 36 18

   * - Region
     - Boxes, die coordinates (um)
     - Fill
   * - link group 0 (links 0 to 7)
     - (1615, 1464) to (2295, 2065)
     - 65 %
   * - link group 1 (links 8 to 15)
     - (1313, 461) to (2295, 523), (1615, 523) to (2295, 1034)
     - 65 %
   * - link group 2 (links 16 to 23)
     - (330, 461) to (1313, 523), (330, 523) to (810, 1248)
     - 65 %
   * - scheduler
     - (1615, 1034) to (2295, 1464)
     - 13 %
   * - gather
     - (330, 1595) to (810, 2145)
     - 50 %

The reset release hops (see Resets) are held by the region script, which
finds each one by its instance name, ``u_core.<hop>.*``. ``u_rst_hop_north_east``
joins link group 0's region and ``u_rst_hop_east`` the scheduler's.
``u_rst_hop_north`` gets a region of its own, 80 um wide, from the top of the
receive buffer's halo to the core edge, centered under the middle of the
upstream pads. ``u_rst_hop_west`` gets an 80 um square in the middle of the
west strip, halfway between the top of link group 2's region and the foot of
the gather's. At 40 um the repair buffers that joined these regions did not
fit. The unit pipelines ``u_rst_sched``, ``u_rst_gather`` and
``u_core.g_grp[N].u_rst_group`` stand in their units' regions. The frozen
netlist of R041 has no hops, and the script says so for each.

The recorder write sets (see Fault recorder) are found the same way,
``u_core.u_frec.g_write[N].*``, with the macros that each one writes. When
the setting ``write_set_regions`` is on, ``g_write[0]`` to ``g_write[2]`` take
the channel of their pair, between the two macros' halos, and ``g_write[3]``
and ``g_write[4]`` a band of the south strip over recorder 6 and recorder 7,
as wide as the macro and as high as the set needs at 25 % fill (7 rows). The
band is cut out of link group 2's or 1's region, which grows at its foot by
the area it lost. The setting is off, so the sets are placed freely and the
requirement that each set stands in its region is not met. With the regions
the global route after the clock tree overflowed by 84,737 tracks, and
placement missed setup by 2.7 ns in the recorder's read path (R043).

The buffers of the fanout trees and of timing repair, and the cells that the
clock tree stage adds, belong to no unit's region. Before each legalization,
every such cell whose loads all lie in one group joins that group, level by
level up a tree. The trunk, branch and tap buffers of the clock tree stay
outside the groups.

Holding the register port and the uplink in regions of their own, and the
channels' middles to 25 % density, was tried in R033. The global route then
overflowed and the recorder control's read path missed by 0.9 ns, so that
change was taken back.

Routing demand
--------------

On the 2645 um die this floorplan's global route after the clock tree had no
overflow, and the detailed route ended with no violation, in 11 minutes on 6
threads in R031 and in 15 minutes in R034. On the freeze outline the global
route that placement runs leaves 5,153 gcell edges over their adjusted
capacity, by 15,763 tracks in all, where the placement of R035 left 6,309 and
18,037 (R041). The outline has not yet been routed. The routed figures of the
present flow are in Results so far.

Power grid
----------

Signals route on Metal1 to Metal5, and clocks on Metal3 to Metal5. The core
ring is on TopMetal1 and TopMetal2, 10 um lines 5 um apart, 12 um from the
pads and so over the outer rows. The layout tool ties the ring to the pads'
supply rails on the east and west sides. The grid script adds a TopMetal2
strap from the VDD ring line and a TopMetal1 strap from the VSS ring line at
every signal pad of the north and south sides, which gives 15, 24, 20 and 23
VDD straps and 15, 24, 20 and 24 VSS straps on the north, east, south and
west sides (R007, and the same on the freeze outline in R041). These straps
have not been through the kit's DRC.

The core mesh has 4 um lines on TopMetal1 and 10 um lines on TopMetal2, each
net every 50.4 um, with VDD and VSS half a pitch apart. The mesh starts 5 um
inside the ring, so that every TopMetal2 line wider than 5 um keeps 5 um to
its neighbours, as the kit's rule TM2.bR asks. TopMetal1 lines stay narrow
because the via stacks under them close the Metal2 and Metal4 tracks across
their width (R003). Metal1 follows the rows. Over the macros, Metal5 straps of
3 um at a 20 um pitch cross the macros' Metal4 supply pins and connect up to
TopMetal1.

The static IR drop allowed is 3 % per rail (32.4 mV at 1.08 V). Run R002
showed that the drop is set by the via stacks from Metal1 up and the rail
length between them, not by the mesh lines (17.1 mV at a 151.2 um pitch and
9.5 mV at 75.6 um, 128 mW), so the supply pad count follows the free sites,
not the drop. With the present mesh the grid solver gave 8.1 mV of VDD drop
at the 99.9th percentile and 5.8 mV at the median, at 163 mW (R003). On the
routed chip of R035, with 8 VDD and 8 VSS pads, the sign-off ir check, fed at
the supply pads, gives a worst drop of 8.4 mV (0.70 %) on VDD and 5.7 mV
(0.48 %) on VSS. The freeze outline has 7 of each and a 19 um smaller core.
Its drop has not yet been measured, and it needs a routed layout.

The chip is one level. The die is pad-limited at its area target, and a
hardened partition would need its own ring and channels.


Area budget
===========

At 62 % starting utilization the 3.855 mm2 core of the freeze outline holds
2.390 mm2 of cells and macros. The macros take 1.268 mm2:

.. list-table::
   :header-rows: 1
   :widths: 40 10 25 25

   * - Macro
     - Count
     - Size (um)
     - Area (um2)
   * - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 11
     - 784.48 x 118.78
     - 1,024,980
   * - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 1
     - 784.48 x 64.36
     - 50,489
   * - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 2
     - 702.83 x 136.97
     - 192,535
   * - total
     - 14
     -
     - 1,268,004

That leaves 1.122 mm2 for standard cells after scan insertion. A flop is
49.0 um2 and its scan version 63.5 um2. The table gives the first synthesis
of the whole chip at LINKS = 24 (the first RTL of every unit, slow corner,
before scan) and the synthesis whose netlist R008 to R010 place. Logic area
leaves out pads and macros.

.. list-table:: Cells, flops and logic area by unit at LINKS = 24
   :header-rows: 2
   :widths: 22 13 13 13 13 13 13

   * - Unit
     - First synthesis
     -
     -
     - Synthesis of R008
     -
     -
   * -
     - Cells
     - Flops
     - Area (um2)
     - Cells
     - Flops
     - Area (um2)
   * - chip top, outside the core
     - 141
     - 0
     - 1,450
     - 139
     - 0
     - 1,452
   * - core top and release pipelines
     -
     -
     -
     - 24
     - 16
     - 928
   * - vbi_clkrst
     - 43
     - 20
     - 1,290
     - 39
     - 20
     - 1,268
   * - lnk_grp (3 groups, without their links)
     - 10,201
     - 825
     - 120,132
     - 4,746
     - 942
     - 84,412
   * - lnk_fe (24 links)
     - 35,814
     - 6,552
     - 584,481
     - 35,656
     - 6,984
     - 596,565
   * - frec
     - 1,821
     - 693
     - 44,168
     - 1,303
     - 181
     - 19,281
   * - gather
     - 7,040
     - 1,358
     - 117,297
     - 7,385
     - 1,423
     - 123,242
   * - sched
     - 1,613
     - 468
     - 33,370
     - 1,654
     - 468
     - 33,834
   * - uplink
     - 3,073
     - 816
     - 60,327
     - 3,038
     - 816
     - 60,022
   * - spi_regs
     - 2,162
     - 516
     - 40,296
     - 2,165
     - 516
     - 40,225
   * - total
     - 61,908
     - 11,248
     - 1,002,810
     - 56,149
     - 11,366
     - 961,231

Between the two, the recorder's eight capture registers became one, the
link groups register the gather's select beside their 8:1 muxes in place of
a die-wide unregistered select, the link timer takes precomputed terms, the
reset release gained its pipelines, and synthesis builds for speed (0.8 %
more logic area). After the scan swap the cells take 1.127 mm2, so placement
starts at 62.1 % on the freeze outline (R041), and started at 60.9 % on the
2645 um die (R007).

LINKS is 24, three full groups of 8. A link costs 291 flops and 24,860 um2
before scan, about 29,100 um2 with it, and a group's own logic 314 flops and
about 32,700 um2 with scan. A 25th link needs a fourth group and would start
placement at about 62.5 %. The figure that limits LINKS, however, is the
routing demand, since the global route after the clock tree already leaves
4 % of the die over capacity at LINKS = 24 (R021c). The requirements' estimate of 100,000 cells is far beyond what this
die holds at 62 %, and the design is neither padded nor cut to meet it.


Timing budgets
==============

All figures are for the slow corner (1.08 V, 125 C) with 5 % OCV unless
stated. Setup uncertainty is 3 % of each period and never less than 0.20 ns
(0.20 ns on clk_a and core_clk in both grades, 0.25 ns, 0.30 ns and 1.20 ns)
and hold uncertainty 50 ps.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Path
     - Budget
   * - SRAM read
     - Clock-to-data of 5.47 to 5.57 ns with the late derate and 0.32 ns of
       setup at the capture flop leave nothing of the 5.555 ns period, and
       about 0.6 ns of 6.666 ns. The capture flop sits at the pins. The six
       SRAMs read at the next edge are clocked about 1 ns ahead of their
       capture flops from a root of their own (see Tree structure), which
       their input paths afford. The recorder's shared read register has two
       cycles.
   * - gather bus
     - Two registered stages, the 8:1 in the link group near its pads and
       the 4:1 at the gather, so no path crosses more than half the die in
       one cycle.
   * - multiplier
     - Two pipeline stages and no multicycle path.
   * - link transmit
     - The last flop drives a 16 mA pad directly. About 3.5 ns of tree and
       4.3 ns of pad into 10 pF use about 8 ns of the 12 ns. On the hold side
       lnk_tx must not change sooner than 2.0 ns after the clock pad's edge.
   * - upstream receive
     - Rising-edge capture with hold the tight side. Data changes no sooner
       than 1.0 ns after up_clk at the pins, so the up_clk tree stays under
       0.8 ns at the fast corner. From release 1.1 the duty-cycle restore
       adds 0.44 ns at fast ahead of the tree, and hold keeps +1.37 ns
       through the hold delay cells on each input (R059).
   * - upstream transmit
     - Data must change between 1.0 ns and 5.7 ns after the forwarded edge
       at the pins, and the pads' rise and fall differ by 0.5 ns at the fast
       corner. A chain of 6 delay cells (about 3.5, 2.3 and 1.6 ns at the
       slow, typical and fast corners, from Liberty) puts the change near
       4.0 to 4.4 ns, 2.7 ns and 1.8 to 2.0 ns, with about 0.8 ns of margin
       at both ends. A passive chain cannot hold one delay at every corner,
       so 6 cells balance the margins. The routed output setup and hold
       checks decide the count.
   * - SPI
     - MOSI is launched by the master on a rising edge and sampled on the
       next one. MISO is launched on a rising edge and sampled by the master
       on the next one, because a 50 % output delay leaves no room for a
       falling-edge launch.
   * - status latency
     - At most 12 core cycles from CRC-good to the last status-bank write.
       The pipeline takes 9 for an isolated frame and 12 for one that waits
       for the grant spacing, so no cycle is spare (see Status gather).

Hold buffers stay under 2 % of the cell area.

The constraints hold these exceptions, each with its reason:

* A maximum delay of one clk_a period on every clock-domain crossing, one
  core_clk period on lnk_rx and three clk_a periods on fault_n (16.665 ns
  at 180 MHz), in func_a and func_b.
  rst_n is held to one clk_a period to the functional clocks and one
  spi_clk period to the SPI slave, whose flops it resets directly.
* A two-cycle multicycle path from the recorder macros to the recorder's
  read register, in func_a and func_b. The assertion ``read_holds`` shows
  that no other read of that macro comes in between. It runs in every
  testbench run, and it fired in test=spi on a copy of the recorder that
  captured one cycle early.
* The scan data pins of the scan flops are not timed in func_a and func_b,
  where scan_en is 0, because their checks would time a chain hop between
  clock trees as an unbounded crossing. The shift mode times them.
* Case analysis on the gate enable pins of the clock select, and on
  test_mode and scan_en, in func_a and func_b. In shift only test_mode is
  set.

Speed grades
------------

Release 1.3 adds a 180 MHz grade of mode A for 60 Mbaud submodules, with
clk_a and core_clk at 5.555 ns, and keeps the 150 MHz grade. One layout
serves both. It is signed off with clk_a at 5.555 ns, and every constraint
either keeps its value on both grades or scales with the clk_a period, so
each check at 6.666 ns is at least as loose as the same check at 5.555 ns.
The table goes through the constraints in their order.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - Constraint
     - 150 MHz grade
     - 180 MHz grade
     - Kind
   * - clk_a and core_clk period, func_a
     - 6.666 ns
     - 5.555 ns
     - scales, and with it every setup and clock-gating check of these
       clocks
   * - clk_b, up_clk, up_tx_clk and spi_clk periods, and core_clk in func_b
       and shift
     - 8.333, 10, 10 and 40 ns
     - the same
     - absolute
   * - case analysis, disabled arcs, the generated clocks
     - the same
     - the same
     - no time
   * - setup uncertainty of clk_a and core_clk
     - 0.20 ns
     - 0.20 ns
     - absolute (3 % of 5.555 ns is below the 0.2 ns floor)
   * - hold uncertainty, derates, input transition, load, fanout
     - the same
     - the same
     - absolute. Hold checks compare one edge with itself, so the period
       does not enter them
   * - upstream and SPI input and output delays
     - the same
     - the same
     - absolute
   * - lnk_tx output delay, func_a
     - -5.334 ns max (12 ns from the clock pad), -2.0 ns min
     - -5.334 ns max (10.889 ns), -2.0 ns min
     - absolute delay, so the setup budget shrinks with the period
   * - lnk_tx output delay, func_b
     - 8.333 ns less 12 ns
     - the same
     - absolute
   * - maximum delay on every crossing, and on rst_n into the reset
       synchronizers, func_a and func_b
     - 6.666 ns
     - 5.555 ns
     - scales with the clk_a period in both modes
   * - maximum delay on lnk_rx
     - 6.666 ns (func_a)
     - 5.555 ns (func_a)
     - scales with the core_clk period
   * - maximum delay on rst_n into the SPI slave
     - 40 ns
     - 40 ns
     - absolute
   * - maximum delay on fault_n, three clk_a periods
     - 19.998 ns
     - 16.665 ns
     - scales
   * - hold cuts on crossings, lnk_rx, rst_n and fault_n, scan data pins
       disabled
     - the same
     - the same
     - no time
   * - two-cycle path from the recorder macros
     - 13.332 ns
     - 11.110 ns
     - scales

Every path between core_clk or clk_a and another clock is held by one of the
maximum delays above or cut, so no check depends on how the edges of two
different periods line up, which a change of period could move either way.
A layout that meets these constraints therefore also meets those of the
150 MHz grade in func_a, func_b and shift, at every corner. Note that the
converse does not hold: release 1.2 was signed off at 6.666 ns and says
nothing about 5.555 ns. Power and IR drop rise with the clock, so a figure
measured at 180 MHz also bounds the 150 MHz grade.

Pulse widths at 180 MHz
-----------------------

At the 180 MHz grade each core_clk phase is 2.7775 ns at the clk_a pin, and
the clock input pad leaves a low phase of about 1.5 ns at the sinks at slow
(see Rate change). The kit's Liberty gives a minimum pulse width for every
sequential cell and macro on core_clk and no minimum period. The SRAMs limit
only their high phase. The flops' and gates' limits grow with the transition
at their clock pin, so the check reads each pin at its own transition.

.. list-table:: Minimum pulse width from the kit's Liberty at the least transition, ns
   :header-rows: 1
   :widths: 46 12 14 14 14

   * - Cell (pin)
     - Phase
     - slow
     - typical
     - fast
   * - SRAMs (A_CLK, B_CLK)
     - high
     - 0.400
     - 0.210
     - 0.120
   * - ``sg13g2_sdfrbpq_1`` (CLK)
     - high, low
     - 0.121, 0.208
     - 0.077, 0.131
     - 0.054, 0.086
   * - ``sg13g2_sdfrbpq_2`` (CLK)
     - high, low
     - 0.147, 0.208
     - 0.093, 0.128
     - 0.064, 0.083
   * - ``sg13g2_slgcp_1``, ``sg13g2_lgcp_1`` (CLK)
     - high, low
     - 0.362, 0.160
     - 0.230, 0.102
     - 0.150, 0.067
   * - ``sg13g2_dllrq_1`` lockup latch (GATE_N)
     - low
     - 0.166
     - 0.109
     - 0.070

On R081, with sign-off's extraction (``make check-pulse-width``), every pin
meets its limit. The tightest is a register's low phase, 1.369 ns against
0.345 ns at slow and 1.752 ns against 0.136 ns at fast
(``sel_data_q`` registers of link group 2).

Results so far
--------------

Release 1.0 is the routed chip of R058, which passes every check of the full
sign-off run. Release 1.1 (R059) adds the up_clk duty-cycle restore as an
ECO on that layout and passes its own sign-off run. Release 1.2 (R063) is a
new layout of release 1.1's design with the trees above, and passes the full
sign-off run with its goals. Release 1.3 (R081) is a new layout of release
1.2's design for the 180 MHz grade, with four mends of interface rules in the
RTL (R081; R076 was its first layout, before the mends). It keeps release
1.2's outline, pad ring and pin order, clocks the six SRAMs read at the next
edge from a root of their own, and is timed with clk_a and core_clk at
5.555 ns in func_a. Its full sign-off run passes every check with release
1.3's goals (setup at least 0 in func_a at 5.555 ns and hold at least 0
everywhere). Sign-off's power check runs the testbench's mode A workload at
150 MHz, so the 180 MHz grade's power comes from ``make power-grade``. Setup
is at the slow corner with 5 % OCV and hold at every corner, on the sign-off
extraction.

.. list-table::
   :header-rows: 1
   :widths: 27 17 19 19 18

   * - Figure
     - Target
     - Release 1.0 and 1.1 (R058, R059)
     - Release 1.2 (R063)
     - Release 1.3 (R081)
   * - router violations
     - 0
     - 0
     - 0
     - 0
   * - setup, func_a and func_b
     - >= 0 (1.2: +0.2 ns in func_a)
     - +0.395 ns and +0.974 ns
     - +0.468 ns and +2.085 ns
     - +0.048 ns (at 5.555 ns) and +0.377 ns
   * - hold, func_a and func_b; shift
     - >= 0
     - +0.103 ns; +0.038 ns at fast
     - +0.071 ns (an output); +0.093 ns at fast
     - +0.104 ns (a recorder write); +0.095 ns at fast
   * - core_clk insertion and skew, slow
     - 3.5 ns, 0.6 ns (1.2 and 1.3: 3.2 ns, 0.45 ns)
     - 2.847 to 3.432 ns, 0.585 ns
     - 2.568 to 2.953 ns, 0.385 ns
     - 2.688 to 3.025 ns, 0.337 ns
   * - up_clk skew, slow; tree at fast from the restore
     - 0.5 ns; 0.8 ns (1.2 and 1.3: 0.7 ns)
     - 0.159 ns; 0.632 to 0.714 ns
     - 0.187 ns; 0.479 to 0.563 ns
     - 0.103 ns; 0.539 to 0.582 ns
   * - up_tx_clk phases at the pin with delays, slow and fast
     - >= 4.5 ns
     - 4.978 ns and 4.889 ns at the least
     - 4.918 ns and 4.903 ns at the least
     - 4.969 ns and 4.889 ns at the least
   * - clock network and total power, typical, test=workload_a at 150 MHz
     - 1.2: 48 mW, 138 mW
     - 60.3 mW, 150.2 mW
     - 37.0 mW, 126.6 mW
     - 39.2 mW, 129.4 mW
   * - clock network and total power, typical, the 180 MHz grade's workload
       (``make power-grade``)
     - 1.3: 48 mW, 160 mW
     - not recorded
     - not recorded
     - 46.980 mW, 158.199 mW
   * - static IR drop, VDD and VSS
     - 3 %
     - 0.37 % and 0.44 %
     - 0.41 % and 0.37 %
     - 0.45 % (5.44 mV) on the worse rail at 129.4 mW. Not taken at the 180 MHz
       grade's power
   * - hold buffers
     - < 2 %
     - 1.479 %
     - 1.763 %
     - 1.392 %
   * - equivalence, routed netlist
     - equal
     - proved
     - proved
     - proved

Test
====

Scan is full, with two chains of about equal length stitched by location
after the first global placement, and lockup latches where a chain passes
from one clock tree to another. No chain ends on the first stage of a
synchronizer. The clock gates of the link groups, the recorder macros, the
multiplier and the upstream transmitter open on scan_en. The memories are
tested through the SPI memory window. The placement of R010 has two chains of
5,683 flops, and the shift simulation passes through both on the placed
netlist. On the placement of R008 the second chain passed four lockup latches
on its way through the up_clk, spi_clk, clk_a and clk_b trees.

=============
Design review
=============

The plan of Petrolina-VBI was reviewed against the requirements before design
work started, by working concrete cases through it. The first table holds
the eleven findings of that review and how each was closed. The second holds
six further cases found in a second review of the corrected plan, the third
the review of floorplan three, which changed the plan's floorplan, the
fourth the review of the plan of release 1.1's ECO, and the fifth the review
of release 1.2's clock plan.

The last column names the test or run that covers each case and its present
result. Testbench runs are named as ``test=NAME``, layout runs by their
number, and sign-off checks by their check name. All fifteen testbench runs
pass on the RTL, and the sign-off lock, design and bench checks pass (18 of
18). The sign-off command also runs the bench on the routed netlist (R032).

The bench reaches its mutant bars. The sign-off mutant check catches 26 of 30
mutants over all modules (the bar is 26) and 16 of 20 in the control logic
(the bar is 14).

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by, and result
   * - R1
     - At 62 % utilization the core holds 1.03 mm2 of cells beside the
       macros. 32 links of about 340 scan flops need 0.69 mm2 of flops
       alone, so only 24 to 26 links fit.
     - high
     - LINKS is set from the first synthesis count within 16 to 32, after
       the flop count and pad ring are reworked, and the limiting figure is
       recorded.
     - LINKS = 24 from the first whole-chip synthesis (61,908 cells). The
       core was grown to the pads (R007) and placement starts at 60.9 %.
       ``make check-floorplan`` passes on the placement of R010. The figure
       that limits LINKS is the routing demand. The global route after the
       clock tree leaves 4 % of the die over capacity (R021c). The sign-off
       size check has not run
   * - R2
     - Upstream transmit hold fails at the fast corner. The pads' rise and
       fall differ by 0.5 ns into 10 pF, and data trails the forwarded edge
       by 1.16 ns where 1.61 ns is needed.
     - high
     - A delay element in the transmit data path puts the change near
       3.3 ns inside the 1.0 ns to 5.7 ns window. The up_clk tree stays
       under 0.8 ns at the fast corner.
     - slack check, output setup and hold of up_tx_d and up_tx_v in func_a
       and func_b at slow and fast. Not run yet, since it needs the routed
       layout. On the placement estimate the up_clk tree is 0.84 to 1.00 ns
       at the fast corner, over the 0.8 ns planned (R020c)
   * - R3
     - The plan allowed 5 % static IR drop where 3 % per rail is required.
     - medium
     - The limit is 3 % and free pad sites become supply pads.
     - ir check, not run yet. The grid solver gave 8.1 mV (0.75 %) of VDD
       drop at 163 mW on a placed trial (R003), not measured since the core
       grew (R007)
   * - R4
     - Setup uncertainty was 0.25 ns on every clock, under 3 % of the up_clk
       and spi_clk periods, and hold uncertainty 0.10 ns instead of 50 ps.
     - medium
     - 3 % of each period (1.20 ns for every clock in shift) and 50 ps.
     - sdc check. Passes in all three modes in the early sign-off run on the
       synthesized netlist with the constraints of R022. Not run on the final
       layout
   * - R5
     - A cell ceiling of 200,000 lets synthesis reach 300,000 cells before
       the size check fails.
     - low
     - Not adopted. The 100,000 cells are an estimate, and the ceiling is
       twice that. Die area, 62 % utilization and macro area bound the real
       size.
     - size check and goals, not run yet. The synthesized netlist has
       56,149 cells, and the layout after the clock tree 70,217 (R020c)
   * - R6
     - A free-running timebase against the asynchronous upstream makes a
       block just after the strobe wait 49.9 us, and at 100 ppm the phase
       drifts through the whole cycle every second.
     - high
     - A cycle starts a fixed delay after the block's CRC-good. The length
       register drives only a flywheel for missing blocks.
     - ``test=block_errors``, with blocks at random phase, up_clk 100 ppm
       off and blocks missing. Passes on the RTL
   * - R7
     - SPI relied on spi_clk edges outside a frame, and read data was due one
       bit after the address while a status bank can be busy for 128 core
       cycles.
     - high
     - SPI frame logic reset while spi_cs_n is high, requests cross as a
       toggle with address and data held, and the read frame has a 64-clock
       gap.
     - ``test=spi`` and ``test=resets``. Pass on the RTL
   * - R8
     - Turnarounds of 0.2 us and 1.0 us on equal fibers give round trips
       0.8 us apart, so compensation misplaces a launch by 0.4 us.
     - high
     - The submodule turnaround is fixed at 1.0 us within one chip, so the
       round trip gives the fiber delay.
     - ``test=alignment``, and ``test=rate_switch`` for mode B. Pass on the
       RTL. The turnaround errors stay within a quarter chip, because with
       half a chip and the one-cycle resolution of the round trip the worst
       case reaches 7/6 chip, beyond the one-chip check
   * - R9
     - A reply just after the timeout and the retry's reply were both
       gathered, adding the module twice. A module without a good frame kept
       a two-cycle-old value.
     - high
     - One frame per link and attempt inside a window, cycle and attempt
       echoed, other frames dropped and counted, each module summed once,
       and a no-reply word after the retry.
     - ``test=reply_errors`` and ``test=protocol`` with the protocol
       model's counterexamples. Pass on the RTL
   * - R10
     - A command block with a bad CRC-32 was in the queue before the check,
       so a corrupted command reached a submodule with a fresh CRC-16.
     - high
     - The receive buffer is committed only at CRC-good and rewound
       otherwise. A cycle without a good block sends the last good commands
       flagged stale.
     - ``test=block_errors``. Passes on the RTL
   * - R11
     - In shift core_clk passed the glitch-free select, so a 1 shifted into
       the select stopped core_clk for two pulses, and sign-off saw a live
       clock mux.
     - high
     - A test mux at the core_clk root after the select, case analysis on
       the gate enable pins, and the select flops kept in the chains.
     - The scan shift check passes through both chains on a placed netlist.
       The crossings check passed in all three modes in a trial on the
       synthesized netlist. After the clock tree, hold in shift misses by
       0.484 ns at the upstream receive input flops (R022). On the routed
       layout of R046 the sign-off slack and crossings checks pass in shift,
       and the scan shift check passes through both chains


Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 27 30

   * - No.
     - Case
     - Outcome
     - How
     - Covered by, and result
   * - 1
     - The receive write pointer jumps a whole block when the CRC passes, so
       several bits of its Gray code change at once and the synchronized
       value can be one that was never written.
     - fixed
     - A 3-bit Gray count of good blocks crosses instead, advancing by one
       per block, and each block has a fixed 128-word slot. Assertions in
       the upstream unit hold the good-block, record and sent counts to one
       Gray step per edge.
     - The assertions fired in ``test=workload_a`` on a count published in
       binary on purpose, and hold on the design in ``test=workload_a`` and
       ``test=resets``. ``test=block_errors`` passes on the RTL. The
       crossings check passed in a trial on the synthesized netlist and has
       not run on the final layout
   * - 2
     - A flywheel start and a block-timed start can fall close together, and
       the chip may then keep starting on the flywheel and never realign.
     - fixed
     - The flywheel fires at length plus margin, the margin exceeds the
       drift of one period, and a block during a running cycle is dropped,
       counted and restarts the flywheel count.
     - ``test=block_errors`` passes on the RTL, and the protocol model holds
       the rule and fails without the margin. The cases of 20 periods at
       100 ppm and of a sweep of resume points are not run, for run time
   * - 3
     - Launch offsets align the submodules of one chip, not those of the 13
       chips of the arm.
     - fixed
     - A common arrival delay (TIMING1.arrive). Each link launches at that
       delay minus its one-way delay.
     - ``test=alignment``, which checks that the arrival stays fixed after
       the block. Passes on the RTL
   * - 4
     - The fault recorder shows 32-cycle-old frames as current for modules
       that did not reply.
     - fixed
     - The no-reply pattern is written for every module below LINKS that has
       no frame, disabled ones included, and the freeze follows the trip
       cycle's last write.
     - ``test=trip`` passes on the RTL. The pipeline model holds the freeze
       rule and the messages model the no-reply rule, and each fails
       without its rule
   * - 5
     - Scan capture between the former clock domains, all on spi_clk in
       test, is never timed.
     - fixed in the constraints
     - The shift mode sets only test_mode. scan_en is left free, so the
       capture paths between the former domains are timed at 25 MHz with the
       shift paths, and no crossing exception applies in that mode.
     - slack check in shift. The flow mode keeps hold on the synchronizer
       inputs, so that repair sees these paths (R022). After the clock tree,
       hold in shift misses by 0.484 ns at the upstream receive input flops
       and by 0.03 ns at the scheduler's reset removal (R022). Not yet timed
       on a routed layout
   * - 6
     - The SPI reset synchronizer consumes the first clock edges of the
       first frame after reset.
     - fixed
     - The SPI flops reset straight from rst_n. spi_cs_n stays high and
       spi_clk stopped from 40 ns before to 40 ns after the release.
     - ``test=resets`` and ``test=spi``. Pass on the RTL


Floorplan three
===============

Floorplan three (R030) was reviewed from the requirements, the plan, the
connectivity and cut tables, the floorplan and the clock-tree log by working
concrete cases through them. The review took place after the first route of
that floorplan (R031), not before its first run, and it also read that run's
reports.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 27 26

   * - No.
     - Case
     - Severity
     - Fix, or reason for none
     - Run
   * - 1
     - Cells of the uplink (567) and the register port (555) stood in the
       bank channel, which then had 673 nets leaving by its west end against
       346 tracks. The cut lines do not run along a channel and miss this.
     - high
     - Regions for the register port and the uplink and a 25 % density cap
       in the channels were tried and made the global route overflow (R033),
       so they were taken back. The channels route in detail with no
       violation (R031, R034). The cut table now states that it does not
       cover the channels.
     - R033, R034
   * - 2
     - core_clk skew 2.48 ns in the latency report, with the recorder clock
       gates pulled 8 stages up the tree although the recorder read is a
       two-cycle path.
     - medium
     - The project's clock-tree check measures skew over register clock pins
       and lists macro pins apart. The 8-stage lead is kept for hold into the
       recorder macros, and its cost to the write path is in the slack of
       each run.
     - check-clock-tree on R034
   * - 3
     - up_clk skew 1.33 ns at the slow corner, from the receive buffer's
       clock pin to a synchronizer under the transmit buffer 1.6 mm from the
       up_clk pad.
     - medium
     - Met. The up_clk tree is balanced by the clock tree stage, and the
       clock-tree check reads 0.159 ns of skew at slow on R058 against
       0.5 ns.
     - check-clock-tree on R058
   * - 4
     - The tree's balance loop read the latest arrival of any clock, which
       in the flow's mode is the scan clock.
     - low
     - Holding test_mode at 0 during the loop was tried in R033 and left
       hold in the flow's mode unrepairable, so it was taken back. The
       insertion delay is judged by the clock-tree check on the routed
       layout, not by the loop.
     - check-clock-tree on R034
   * - 5
     - Link group 1's gather bus runs up to 2,326 um, beyond the plan's half
       die, to the gather in the west strip.
     - low
     - None. The paths meet setup after routing, and the plan's half-die
       statement is replaced by the measured slack.
     - slack check on R034
   * - 6
     - Links 20 to 23 sit on the west side while the east and south sides
       keep five supply pads each.
     - low
     - Open. The supply pads of every side feed the core ring, and the pad
       order has not been changed in this pass.
     - pin order check
   * - 7
     - Recorders 6 and 7 face a south strip that is all link-group region,
       so their logic stands up to 933 um away, and eight link pads under
       each reach the core through 12.6 um.
     - low
     - None. The recorder read is a two-cycle path and the link pads route
       in detail with no violation.
     - R031, R034


Release 1.1: up_clk duty-cycle restore
======================================

The plan of release 1.1's ECO (a restore of up_clk's duty cycle ahead of its
test mux) was reviewed from the requirements, the specification's clocking and
upstream sections and the plan alone, before it was built. Each case below was
worked at the slow and fast corners. The make targets that this table names
are those of release 1.1's commit. From release 1.2 the restore is part of the
RTL, and the same runs are ``upstream-clock-slow``, ``upstream-clock-fast``
and ``check-rate-switch-slow`` and ``-fast`` on the main layout.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by, and result
   * - E1
     - The rate-switch run with the layout's delays fails on core_clk's low
       phase whatever the ECO does (1.984 ns at the latest sink at slow, against
       3.333 ns), so as planned it could never pass and the status records
       would not be judged.
     - medium
     - The testbench gives the upstream side a verdict of its own (every
       status record, and both phases of up_tx_clk at least 4.5 ns at the pin),
       and the core_clk part stays a listed miss. The upstream judgement is
       seen to fail on release 1.0's layout at fast (4.487 ns low).
     - eco-upstream-clock-slow and -fast pass on R059; eco-upstream-clock-selftest
       fails as it must on R058
   * - E2
     - The phase window rests on the 1.0 ns up_clk edge of the constraints. The
       pad's fall delay grows with the edge, so a 0.15 ns edge at slow leaves a
       4.39 ns high phase and a 2.0 ns edge at fast a 4.23 ns low phase.
     - medium
     - The phases were computed over edges of 0.2 to 2.2 ns. Both stay at least
       4.5 ns from 0.4 to 1.5 ns at both corners. The arm controller's edge rate
       and the phase it needs are not in the requirements, so the range is
       stated in the specification as the design's assumption.
     - phase report sweep on R059 (specification, Clocks and modes)
   * - E3
     - With the arc from A to X disabled, timing reads the falling edge 1.0 ns
       late at slow, and a swap of A and B would disable the real rising arc,
       making up_clk 0.94 ns early and receive hold optimistic.
     - medium
     - The phases come from the SDF simulation and from the phase report, which
       takes the falling edge through A. The SDF keeps both arcs and the check
       fails without the arc from A. The ECO script stops unless A is on the pad
       net and B on the chain.
     - eco-rate-switch-slow and -fast (arc present), ECO script on R059
   * - E4
     - The plan's "up_clk tree under 0.8 ns at fast" becomes 1.21 to 1.29 ns
       from the pad with the stage, and stating the stage apart hides that.
     - medium
     - Both figures are stated. From the pad the up_clk registers lie 1.139 to
       1.221 ns at fast, and from the restore's output 0.632 to 0.714 ns. The
       figure protects receive hold, which keeps +1.369 ns through the hold
       delay cells.
     - check-clock-tree and receive hold on R059
   * - E5
     - The plan claimed that a runt never reaches the tree. A high pulse longer
       than the chain's rise delay comes out shortened, a bounce after a fall
       passes while B is still high, and a low glitch passes through A.
     - medium
     - The claim is withdrawn. The specification states that the stage restores
       the duty cycle only and leaves glitches to the pad and the CRC-32.
     - none, a statement of behaviour
   * - E6
     - No scan pattern reaches the three cells, since the test mux takes spi_clk
       in shift. A stuck-at-1 on input B brings back release 1.0's waveform.
     - low
     - None in the layout. The cells are listed as not covered by production
       test in the specification and the README.
     - none


Release 1.2: clock tree, gating and extraction
==============================================

The plan of release 1.2 (trees of the least depth under every tap and gate,
sized by load, balancing by delay buffers at the roots of early branches, the
branch of the furthest link group taken ahead of the root buffer, spi_clk's
slave tree and test inputs delayed to the core tree in shift, no change of the
RTL's gating, and the flow's extraction with the LEF's via resistance and
without the port nets) was reviewed from the requirements, the
specification's clocking sections and the plan alone. The first trial trees
(R062's clock tree stage runs) came before the review, and the layouts of
R062 and R063 after it. Each case was worked at the slow and fast corners and in the
three modes.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by, and result
   * - C1
     - Link group 1's branch taken from the core test mux's output: a mux2_2
       driving the branch's first leg of 300 to 900 um would take 0.40 to
       0.66 ns with up to 0.44 ns of slew at typical, and slow every other
       sink.
     - high
     - None needed in the layout: the branch's first buffer stands beside the
       mux, so the mux drives two buffer inputs over 21 um. Its delay rose by
       0.059 ns for every sink, and link group 1 saved the root buffer's
       0.23 ns.
     - ``make clock-stages`` on R063: core test mux 0.265 ns, link groups end
       at 2.899 to 2.953 ns; sign-off clocks check (clock-pin slew)
   * - C2
     - The 3.137 ns of the latest branch at clock tree synthesis is a
       placement estimate with 63 ps to the 3.2 ns goal, and routing with
       20 ohm vias can add more.
     - medium
     - The routed ECO balances the branches on its own extraction, and the
       goal is checked on both extractions after routing.
     - ``check-clock-tree`` and ``clock-agreement`` on R063: 2.953 ns
       (sign-off) and 2.980 ns (flow) at slow in func_a, 2.893 and 2.918 ns
       in func_b
   * - C3
     - Balance done on placement estimates alone: on R058 routing moved two
       branches 0.37 ns apart, which would take the skew to about 0.63 ns.
     - high
     - The routed ECO takes delay buffers off branches that end after the
       latest branch could without its own, and adds them to branches that end
       more than 0.15 ns early. The first routed tree of release 1.2 read
       0.732 ns of skew before this step.
     - ``check-clock-tree`` on R063: core_clk skew 0.385 ns at slow, 0.289 ns
       at typical, 0.226 ns at fast
   * - C4
     - A buf_4 leaf sized for 60 fF on the estimate passes 150 ps of slew at
       typical if routing adds 38 % to its load.
     - high
     - The case held, from another cause than load: on R062 a buf_16 leaf
       whose registers lay on both sides of the macro column gave three of
       them 217 ps at typical, and the clocks check failed. A leaf's registers
       now lie within a span of 200 um, and the routed ECO sizes up a tree
       buffer whose clock pins see over 0.19 ns at slow.
     - sign-off clocks check: fails on R062 (3 pins over 150 ps), passes on
       R063 (worst 76 ps at typical, none over 150 ps)
   * - C5
     - Every tree was full at eight loads a buffer, so each SRAM clock pin or
       recorder gate moved up a level gave its new parent a ninth load.
     - medium
     - A buffer above the leaves takes seven loads, and a pin is moved up only
       onto a buffer with room. Taps 4 and 8 took one level more than the
       least for it.
     - sign-off electrical check on R062 and R063: no fanout over 8 (the
       first routed trial had 5)
   * - C6
     - core_clk's low phase stays about 2.0 ns at slow and 2.4 ns at fast at
       its sinks, from the clk_a and clk_b input pads, on every cycle.
     - medium
     - None in release 1.2: the tree's own share is under 0.2 ns and a restore
       like up_clk's would add about 1.0 ns of insertion. It stays a listed
       miss.
     - ``check-rate-switch-slow`` and ``-fast``: fail on core_clk, listed
   * - C7
     - With the test muxes on spi_clk's pad net, the select's flops would be
       clocked about 2.1 ns before the core registers in shift, and the two
       delay cells ahead of the up_clk test mux were sized for R043's tree.
     - medium
     - The test inputs of the clk_a, clk_b and up_clk muxes and the SPI
       slave's root are delayed until their registers' mean arrival in shift
       lies within 0.15 ns of the core registers'.
     - clock tree stage of R062 (select flops 2.534 and 2.544 ns against
       2.661 ns); sign-off clocks check (port registers in shift) and shift
       hold on R063 (port registers within 0.391 ns of their mean in shift
       against 1.2 ns; hold +0.093 ns at fast in shift)
   * - C8
     - The up_clk tree below the restore, through the transmitter's gate and
       the buffer beside it, uses 0.44 ns of its 0.7 ns at fast in cells
       alone.
     - medium
     - The gate hangs on the up_clk root, and the other up_clk registers are
       delayed to it. The check now gives the tree from the restore's output
       and fails it over 0.7 ns at fast.
     - ``check-clock-tree`` on R063: 0.479 to 0.563 ns at fast


Release 1.3: the 180 MHz grade
==============================

The plan of release 1.3 (mode A at 5.555 ns with release 1.2's uncertainty and link
transmit budget, the SRAMs read at the next edge clocked ahead of their capture flops over
branches of their own, the flow's slew limit and a second repair round for the long nets of
R064, no RTL change, the 180 MHz register values and a test of the project's own) was
reviewed from the requirements, the specification's clocking and timing sections, the run
record R064 and the plan alone, before the routed layouts R069 to R076. Each case was worked
at the slow and fast corners, in the three modes and across the switch between 180 and
120 MHz.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by, and result
   * - D1
     - A lead of 0.55 ns leaves the command queue and the receive buffer 0.10
       to 0.25 ns short at slow, since they need 0.65 to 0.80 ns.
     - high
     - The stage asks 1.0 ns of lead, 0.55 ns of need and 0.45 ns for the
       routed ECO's balancing, from a root of the SRAMs' own beside the core
       test mux.
     - R076: leads 0.995 to 1.282 ns at the clock tree stage. R081: SRAM
       clock pins 1.577 to 2.473 ns against registers from 2.688 ns at slow;
       SRAM reads +0.254 ns at the worst (the transmit buffer into the record
       reader) on the flow's timer with sign-off's slow extraction; sign-off
       setup in func_a +0.048 ns
   * - D2
     - The lead has no ceiling and costs the macros' input paths as much;
       bank 0's write data had 0.53 ns in R064. Hold from DOUT at fast is not
       quoted.
     - high
     - The one root bounds the lead (1.0 to 1.3 ns at the clock tree stage).
       Bank 0's 0.53 ns came from a 3.5 ns slew on its write-data net, which
       the slew limit mends.
     - R081: the SRAMs' input paths +0.506 ns at the worst at slow on the
       flow's timer with sign-off's extraction; sign-off's worst hold
       +0.095 ns (shift, fast; func_a and func_b +0.104 ns at fast)
   * - D3
     - A tap point 0.7 ns ahead of the flops lies on a tap's branch, above
       its balancing buffers, and the routed ECO moves the flops but not the
       macro.
     - high
     - Confirmed by R072 (tap 7 from 3.226 to 2.880 ns after the ECO, its
       SRAMs' lead with it). The SRAM root lies above every tap and its
       balancing buffers, and the lead allows 0.45 ns for them.
     - R070 to R074 run record; R081 after the ECO and the clock balance:
       SRAM pins 1.577 to 2.473 ns against registers from 2.688 ns, reads
       +0.254 ns or more
   * - D4
     - Minimum period and low pulse width are not checked; the pad leaves
       about 1.44 ns of low phase at slow.
     - medium
     - The kit's Liberty gives no minimum period. The SRAMs limit only the
       high phase (0.40 ns at slow), flops ask 0.21 ns low at most.
     - ``check-pulse-width`` on R081: worst a register's low pulse, 1.369 ns
       against 0.345 ns at slow and 1.752 ns against 0.136 ns at fast; its
       self-test fails on its three bad inputs
   * - D5
     - No rate-switch run at 180 MHz; the low phase of about 1.44 ns at slow
       against half a clk_a period (2.78 ns) is not listed.
     - high
     - The rate-switch testbench runs clk_a at 5.555 ns with the 180 MHz
       register values. Its runs with the layout's delays stay listed misses
       with this grade's figures.
     - ``check-rate-switch`` (zero delay) passes on R081;
       ``check-rate-switch-slow`` and ``-fast`` fail on core_clk's low phase
       (1.507 and 1.835 ns at the sinks), and ``-slow`` also on one
       timing-check violation at a scan data pin, listed
   * - D6
     - Sign-off's power check cannot run the 180 MHz workload, and static IR
       drop is missing from the plan.
     - high
     - Sign-off's power check runs test=workload_a at 6.666 ns and passes
       with a note, its figures the 150 MHz workload's; the project's own
       power run holds the 180 MHz grade to 160 mW and 48 mW, calibrated
       against sign-off's power check (``make power-calibrate`` on R081:
       129.26 against 129.38 mW, and 39.20 against 39.15 mW for the clock network). IR drop stays sign-off's, at that check's power.
     - ``make power-grade`` on R081: 158.2 mW, clock network 47.0 mW;
       ``make power-mode-b``: 94.3 mW; sign-off ir 0.45 % (5.44 mV) on the worse
       rail
   * - D7
     - The reset release has no passing trial and no fallback, and the second
       repair round ends with setup repair after hold repair.
     - high
     - Repair puts repeaters on wires over 1,500 um, which mended the reset
       release that a bypass mux drove 2 mm to its tree's root (R071). The
       routed ECO repairs hold after setup in each of its rounds.
     - R081: sign-off setup in func_a +0.048 ns and worst hold
       +0.095 ns (shift, fast; func_a and func_b +0.104 ns at fast); reset release +0.371 ns at slow on the flow's timer
       with sign-off's extraction; hold buffers 1.392 %
   * - D8
     - The TIMING0 write strobe (-0.89 ns) and the gather bus from link group 1
       (-0.80 ns) have no fix, and a pipeline stage on the gather bus would
       break the status latency.
     - high
     - Both are long wires with a late launch, which repair and the routed
       ECO mend. No RTL change.
     - path classes on the routed layouts (R074: 21 endpoints under +0.15 ns,
       R076: 5, neither of these); R081: the worst class an lnk_rx bound into
       its synchronizer, +0.043 ns on the flow's timer with sign-off's
       extraction; sign-off setup in func_a +0.048 ns
   * - D9
     - The plan's workload figures (32.35 and 36.18 us) differ from the
       derivation (32.73 and 32.24 us).
     - medium
     - The test runs at LINKS = 24, whose derivation is 32.24 us for the
       cycles after the first. The first cycle (36.18 us) is the one that
       measures the round trips and launches every link at offset 0, which
       the derivation leaves out. RTL and netlist give the same figures.
     - ``make grade-rtl`` and ``grade-netlist``: 36,177 / 32,347 ns, status
       latency 9, on both (the mended RTL and R081's netlist)
   * - D10
     - The skew basis is not stated; over the SRAM pins core_clk's skew would
       read about 1.1 ns.
     - low
     - Skew is taken over register clock pins. The SRAM pins are given in
       rows of their own with their leads.
     - ``check-clock-tree`` on R081: core_clk registers 2.688 to 3.025 ns,
       skew 0.337 ns; SRAM pins 1.577 to 2.473 ns, in rows of their own

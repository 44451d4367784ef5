R057 Surviving mutants of R056
==============================

The sign-off run on R056 (RTL of c5de2f5) caught 26 of 30 mutants over all modules and 16 of
20 in control logic, which meets both bars, and left eight survivors::

    note: survivor 0 (all): rtl/gather.sv:809: u_core.u_gather.window_q[0] stuck at 0 in 'window_q == WINDOW_IDLE', in the logic of u_core.u_gather.window_want_cal
    note: survivor 20 (all): rtl/vbi_rst_sync.sv:25: u_core.g_grp[0].u_rst_group.test_mode inverted at pin S of u_core.u_clkrst.u_rst_a.u_bypass
    note: survivor 106 (control): rtl/up_rx.sv:134: u_core.u_uplink.u_rx.good_count_q[1] stuck at 1 in 'if (good_q) begin', ...

Each survivor was followed through the RTL to what the chip does differently. None of the
eight changes a pin in a simulation without delays, in any mode that the testbench can
drive, so no testbench run can fail on them as the sign-off command runs its mutants.
Two of them are real faults on silicon. Two more draws of the same command (``--seed 2``
and ``--seed 3``) then showed where the testbench was weak, and the third missed both bars
(25 of 30 and 13 of 20). The RTL is unchanged. The testbench gains five checks, which take
the third draw to 28 of 30 and 16 of 20, and a proof stands in for survivor 97, whose test
is never decided.

Survivors of the sign-off draw
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Mutant
     - What the chip does differently
     - Why no run sees it
   * - 0
     - ``window_want_cal`` takes WINDOW_WRITE for idle, so a calibration write through
       the memory window is issued again in the next cycle, unless a frame reads the
       macro in that cycle.
     - The second write has the same address and data, because the register file holds
       both until two cycles after its request falls. The memory ends the same.
   * - 20
     - The clk_a side of the clock select is released straight from rst_n in func_a and
       func_b, asynchronously to clk_a, and core_clk starts on the second clk_a edge
       after the rise instead of the fourth. In test_mode that side takes the
       synchronized release instead of the pin. On silicon the release can break
       recovery and removal at the select flops.
     - The core only starts two clk_a periods earlier. Nothing in it runs until an SPI
       frame or a command block arrives, and neither can within a microsecond of the
       release. In test_mode the select no longer drives core_clk. Timing or crossing
       analysis of the mutated netlist would find it.
   * - 24
     - Every write of the record writer also loads port A's read register of the
       transmit buffer.
     - That register is read only by the window capture, on the edge after the window's
       own read. The port is busy with that read on its edge, so a write lands either
       before the read or after the capture.
   * - 27
     - Recorder macro 6 is clocked on every edge in func_a and func_b, as all gates are
       in shift.
     - The macro does nothing on an edge with A_MEN low. Only the power changes.
   * - 97
     - The CRC step of the link transmitter no longer tests ``tx_index < FRAME_BITS``.
     - A sending link reaches phase 5 only below bit 96, so the test never decides.
       The proof ``tb/formal/frame_bound.sby`` shows this on ``lnk_fe`` from reset.
   * - 102
     - The gather loads ``cycle_q`` on every edge, not only on ``cycle_start_p``.
     - The scheduler changes ``cycle`` only on the edge that raises ``cycle_start_p``,
       so ``cycle_q`` takes the same value on the same edge. Both units are reset from
       the core_clk synchronizer at once, and the gather leaves reset two edges before
       the scheduler, while ``cycle`` is still 0.
   * - 103
     - The gather loads ``stale_q`` on every edge except the cycle start, so it takes
       the new value one edge late.
     - ``stale_q`` is read only in the summary word, which the gather writes in its
       pass after ``nr_start_p``. The scheduler returns to idle, the only state that
       starts a cycle, after the pass has ended (``nr_done_p``), and link_reset clears
       both.
   * - 106
     - A bad block sets bit 1 of the good-block count. Bit 0 still gives the right
       slot, but the next good block after a rewind at count 1 or 5 moves the Gray
       count by three bits. On silicon the core's synchronizer can then take a count
       that the receiver never held and offer the wrong slot.
     - The synchronized count is right in a simulation without delays. The receiver's
       assertion of one Gray step per edge reports it once a good block follows a
       rewind at an odd count, which R056's ``test=block_errors`` did not send.

Checks added
------------

- ``test=block_errors`` ends with traffic halted (CTRL.run clear). After the five good
  blocks of the run, a block with a bad CRC-32 is sent, then a good block, and then eleven
  blocks of the header word alone. The run checks that no link sends a command, that
  COUNT0 is unchanged and that COUNT1 reads 17 bad blocks. Survivor 106 now fails this
  run on the receiver's assertion as soon as the good block commits. The eleven short
  blocks take the bad-block count past 16 for the read-back.
- ``test=reply_errors`` runs on all 24 links. Links 13 to 23 repeat the reply faults of
  links 0 to 12 that need no timing of their own, and every link's record is read back.
  link_up is set by one good attempt and cleared by two failed ones in this run, and
  LINK_STATE is compared after the faults.
- ``test=resets`` ends in test mode. With a status record on the upstream line,
  test_mode rises with spi_clk stopped, which must leave up_tx_v high, and a 20 ns rst_n
  pulse must then bring every pin to its reset level. The run leaves test mode and
  resets the chip again before it reads ID.
- Every run checks that each lnk_tx edge outside rst_n falls on a rising edge of clk_a
  or clk_b, since the pins are driven straight from core_clk flops.
- The proof ``tb/formal/frame_bound.sby`` binds a checker into ``lnk_fe``: from reset, a
  link in SEND keeps timer bits 10 to 15 at 0, never counts past bit 96, and reaches phase
  5 only below it. Run it from the project root (``sby -f tb/formal/frame_bound.sby -d
  FOLDER``). abc pdr proves it in about a second. ``make check-frame-bound`` runs it, and its self-test
  proves it false on a link that ends its frame one bit late.

The sign-off command simulates its mutants without the RTL's assertions, so it still counts
106 as a survivor, while the simulator of ``make bench`` fails on it.

Each new check was seen to fail on a bad input. The mutants were applied by hand to a copy
of the RTL outside the checkout, and the runs were made by the simulator of ``make bench``
(the testbench of c2e54fe is R056's):

=================================  =================================================  ============
Input                              Result                                             Run
=================================  =================================================  ============
RTL of c5de2f5                     passes, with every run of ``make bench``           all
mutant 106 (sign-off draw)         fails: concurrent assertion failed, ``up_rx.sv``,  block_errors
                                   at 299.1 us; passes with the testbench of c2e54fe
mutant 18 (second draw)            fails: ``COUNT1 0000000000060001, expected 17      block_errors
                                   bad blocks``; passes with c2e54fe
mutant 101 (second draw)           fails with the testbench of c2e54fe already:       spi
                                   ``one_answer`` in ``sched.sv``
mutant 27 (third draw)             fails: ``6683 lnk_tx edges away from a clock       workload_a
                                   edge, the first on lnk_tx[8]``; passes with
                                   c2e54fe
mutant 34 (third draw)             fails: ``link 13 ... dropped 1 expected``; passes  reply_errors
                                   with c2e54fe
mutant 107 (third draw)            fails: ``link 17 ... dropped 2 expected``; passes  reply_errors
                                   with c2e54fe
mutant 108 (third draw)            fails: ``link 22 ... dropped 0 expected``; passes  reply_errors
                                   with c2e54fe
mutant 93 (third draw)             fails: ``link_up 00fcf87f ..., expected            reply_errors
                                   00fc787f``; passes with c2e54fe
mutant 25 (third draw)             fails: ``up_tx_v fell when test_mode rose with     resets
                                   rst_n high``; passes with c2e54fe
survivor 20 (sign-off draw)        passes                                             resets
``lnk_fe`` ending SEND at bit 97   proof fails at step 586                            frame_bound
=================================  =================================================  ============

Other draws
-----------

The sign-off command draws its mutants from the RTL's text, so the new testbench meets the
same 50 mutants as R056, and the list and every verdict match. The second and third draws
left the survivors below, before the new checks. Mutants are drawn per instance, so a fault
in one link is a different mutant from the same fault in another, and the reply faults of
R056's testbench reached only links 0 to 12.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Mutant
     - What changes
     - Result
   * - 2: 9
     - ``lnk_rx.match_q`` of link 15 is not reset.
     - Out of reach. The count is cleared once the line misses a mid-bit transition,
       so a stale value matters only for a reply that straddles a reset. The decoder
       loses more than a bit there, so that reply can no longer complete its 12-bit
       pattern. A false sync on its payload counts one dropped frame, which restarts
       at the next launch, and its 144 bits end before the first reply of that launch
       can arrive.
   * - 2: 10
     - ``fetch1_link_q`` loads on every edge without a queue write.
     - Equivalent. It is read only with ``fetch1_q``, which is set on the same edge as
       the real load.
   * - 2: 18
     - Bit 4 of COUNT1's bad-block count reads as 0.
     - Caught by the read-back of 17 bad blocks.
   * - 2: 90
     - The calibration macro is read on every edge without a gather read or a window
       write.
     - Equivalent. The extra reads repeat the last address, and ``cal_q`` is used only
       in the cycles that follow the gather's and the window's own reads.
   * - 2: 94
     - Bit 3 of the CRC-error count of link 2 cannot rise.
     - Equivalent. The count restarts at each attempt-0 launch and rises at most once
       per attempt, so it never passes 2.
   * - 2: 96
     - ``launch_q`` of link group 2 is not reset.
     - Equivalent. It follows ``launch_p`` on every edge, and ``launch_p`` is 0 while
       the link group is in reset and for many edges after it leaves.
   * - 2: 101
     - The scheduler answers its memory window in every cycle of WINDOW_DROP.
     - The register file ignores the extra answers. The scheduler's ``one_answer``
       assertion reports them in ``test=spi``, but not in the sign-off command's
       mutant runs.
   * - 2: 110
     - Bit 11 of the transmitter's next bit position is held at 0.
     - Equivalent, shown by the frame-bound proof.
   * - 3: 3, 9
     - The receive synchronizer of link 13 and the sample register of link 3 are not
       reset.
     - Out of reach. A stale level gives one extra transition when the link's clock
       starts again, which the idle line then clears, as for 2: 9.
   * - 3: 25
     - In test mode the up_clk domain takes its reset from the inverted pin.
     - Caught by the test-mode reset of ``test=resets``.
   * - 3: 27
     - Link group 1 is clocked on the falling edge of core_clk.
     - Caught by the lnk_tx edge check. Its frames still decode, and their timing moves
       by half a core_clk period, well inside a chip.
   * - 3: 34, 107, 108
     - The dropped-frame count of link 13 never rises, that of link 17 starts at 2, and
       link 22 counts its accepted frames as dropped.
     - Caught by ``test=reply_errors`` on all links.
   * - 3: 91
     - Bit 4 of link 17's health count cannot rise.
     - Out of reach. Only a threshold of 16 or more shows it, which needs 16 good
       attempts in a row, about 0.5 ms of traffic or some 3 s more of bench time.
   * - 3: 93
     - Link 15 never ends an attempt at the close of an empty window.
     - Caught by the LINK_STATE read of ``test=reply_errors``.
   * - 3: 97
     - The register file loads its held address on every idle edge, but not on the
       edge that takes a new request.
     - Equivalent. The SPI side sets the address before it toggles the request, and
       the toggle takes two core_clk edges to cross, so the address is already loaded.
   * - 3: 99, 109
     - The gather arbiter marks frames as granted alone when they are not.
     - Open. They change only which frames LAT_MAX measures. A check of LAT_MAX
       against 12 cycles after the contended cycles of ``test=workload_a`` still
       passed with either mutant applied, so it was not kept.

Results
-------

=========================================  ========================  ========================
Figure                                     testbench of c2e54fe      testbench of cffbc0c
=========================================  ========================  ========================
mutants, sign-off draw, all                26 of 30 (86.7 %)         26 of 30 (86.7 %)
mutants, sign-off draw, control            16 of 20 (80 %)           16 of 20 (80 %)
mutants, second draw, all                  27 of 30 (90 %)           28 of 30 (93.3 %)
mutants, second draw, control              15 of 20 (75 %)           15 of 20 (75 %)
mutants, third draw, all                   25 of 30 (83.3 %), fail   28 of 30 (93.3 %)
mutants, third draw, control               13 of 20 (65 %), fail     16 of 20 (80 %)
sign-off bench, 12 runs                    18 of 18, 42.3 s          18 of 18, 39.7 s
simulation time of the 12 runs             31.7 s                    30.8 s
test=block_errors, simulated               294 us                    322 us
test=reply_errors, simulated               423 us                    631 us
test=resets, simulated                     504 us                    534 us
make bench                                 15 of 15 (R056)           15 of 15
=========================================  ========================  ========================

The mutant and bench figures come from ``signoff run signoff/petrolina_vbi.toml --only
mutants`` (``--seed 2`` and ``--seed 3`` for the other draws) and ``--only bench``, and the
last row from ``make -j3 bench``, all on 3 threads beside other work on the machine. The
bench totals therefore vary by a few seconds from run to run, and the simulated times show
the change better. The new checks add 266 us of simulated time, most of it in
``test=reply_errors``, which now calibrates and reads back eleven more links (about 1.2 s).
The twelve runs stay inside the 40 s budget.

Open
----

- Survivors 0, 24, 27, 97, 102 and 103 are equivalent at the pins, and 20 and 106 show
  only on silicon or under the RTL's assertions. They will stay survivors of the sign-off
  draw, because its runs have no delays and no assertions. The bars allow for them.
- Survivor 20 has no check of its own. Sign-off's timing and crossing checks see only
  the real netlist, and the rise of core_clk relative to rst_n is not visible at a pin.
- Mutants 3: 99 and 3: 109 of the third draw have no check yet, and the LAT_MAX figure
  that they touch is checked only against its limit in a full sign-off run.
- Mutants 24, 27 and 2: 90 change only a RAM's pins while idle or reads that no output
  uses, which the sign-off command's rule for kit RAMs sets aside, but it did not set
  them aside here.

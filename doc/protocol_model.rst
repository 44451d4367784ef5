Protocol models
===============

Petrolina-VBI runs one control cycle per command block. A good block starts a
cycle, each enabled link sends its command and opens a receive window, links
without a good reply are retried once, and the gather sums each module once,
writes a no-reply word for every module that stays silent, and hands the
record to the upstream link. Two Murphi models check these rules before the
scheduler, the receive window and the gather are written in RTL. The messages
model (``model/protocol.m``) covers blocks, command frames, replies and the
flywheel. The pipeline model (``model/pipeline.m``) covers the gather's
arbiter and pipeline cycle by cycle, because the no-reply pass reads the
"gathered" state that the pipeline writes later.

Running the models
------------------

You run both models with ``make model``. It needs the Debian package
``rumur`` and a C compiler, and it is not part of CI. The target generates
each checker, compiles it with ``-O2 -mcx16``, runs it on two threads with a
limit of five minutes, and fails on an error, a time-out or a missing result.
It then builds one variant of a model for each rule below with that rule
removed, and checks that the variant fails with its own counterexample. A
variant that passes makes ``make model`` fail, so the models are seen to
catch each fault they are meant to catch. Logs and error traces are left in
``build/model/``.

.. list-table:: Results of ``make model`` (rumur 2025.02.02, two threads)
   :header-rows: 1

   * - Model
     - States
     - Time
     - Result
   * - messages
     - 10,012,402
     - 107 to 130 s
     - no error, three covers hit
   * - pipeline
     - 10,137
     - 1 s
     - no error, four covers hit
   * - each of the thirteen variants (one thread)
     - 32 to 9,871
     - 1 s or less
     - fails with the expected message

The times of the messages model are from four runs with the same states on a
shared machine. The whole target took 3 minutes 23 seconds in the last run,
most of it compiling the generated checkers. The variants run on one thread, so that the
breadth-first search reports the shortest counterexample and always the same
message.

The cover lines show that the interesting states are reached: a block is
dropped after blocks return, a retry gathers a module, a module is disabled
for a cycle, a frame waits for another at the arbiter, the no-reply pass runs
after a frame was gathered, and the recorder freezes.

Messages model
--------------

The model has two links, the arm controller, the upstream receive buffer, the
scheduler with its flywheel, the submodules and both directions of each
fiber. Time advances in ticks. The flywheel length is 6 ticks, the margin 2
ticks, and the controller's block period is fixed for a run at 5 or 7 ticks,
which stands for a core clock slower or faster than the arm controller. A
cycle is busy for up to 4 ticks: the launch delay, attempt 0, the retry and the
no-reply pass with the record copy. The ticks are not to scale, but they keep
the order of events that the real values give, because the drift is smaller
than the margin and the busy time is shorter than the block period.

The controller may at each of its slots send a good block, send a block with
a bad CRC-32, skip the block, or stop. A stopped controller resumes with a
block at any tick, so blocks return at every phase of the chip's cycle,
including during the launch delay and during attempt 0 of a flywheel cycle.
A submodule may lose its command, reply once, or reply twice. A reply may be
lost, corrupted, or delivered in any later phase, and so arrive late, in the
retry window or in the next cycle. A frame on a fiber outlives at most one
cycle start. The cycle number is kept modulo 2 in the frames. Software may
change the enable of link 1 between cycles.

The model checks these properties:

* A module is gathered and summed at most once per cycle.
* A gathered frame belongs to the current cycle and attempt (a ghost age
  travels with every frame).
* At the end of every cycle each module has exactly one word of that cycle,
  a gathered frame or a no-reply word, and the word agrees with the gathered
  state.
* No command leaves the chip from a block that failed its CRC-32, or from
  buffer contents that no good block wrote.
* No cycle starts while another runs, and the flywheel never expires during a
  running cycle.
* A block that follows an accepted block is never dropped, and two blocks in
  a row are never dropped.
* A frame that arrives in any window state is handled.

Time always advances in this model, so rumur's deadlock check only shows that
no state is stuck. Progress of the gather is checked in the pipeline model.

Pipeline model
--------------

The pipeline model has two links, their frame registers and ready/take
handshake, the scheduler's attempts, the round-robin arbiter with one grant
every 4 core cycles, a 7-stage pipe, the two status banks with one port
each, the fault recorder entries of the current cycle, the no-reply pass, the
summary write and the record reader. Every rule firing is one core_clk edge.
The pipe has priority at a bank port, and the pass, the summary and the
reader wait for a free cycle. The reader reads at the upstream link's pace,
which the model leaves free, so a copy can take any number of cycles. A receive
window or a frame on the fiber lasts at most 2 cycles in the model, which is
short against the real 600-cycle timeout but lets any two frames meet at the
arbiter. Stray frames can arrive at any time outside a window. A good frame
may carry a fault that trips the chip.

The pipe follows the plan's stages: the grant in cycle G, the 8:1 register in
G+1, the 4:1 register and the calibration word in G+2, then the two
multiplier stages, the offset and the limits. The table gives the status-bank
write slots that the model uses. The macro takes each write at the end of the
cycle given.

.. list-table:: Status-bank write slots
   :header-rows: 1

   * - Cycle
     - Word written
   * - G+3
     - raw word 0 (2m)
   * - G+4
     - raw word 1 (2m+1)
   * - G+5
     - processed word 1 (0x41+2m)
   * - G+6
     - processed word 0 (0x40+2m), with the arm sum and the fault mask

The recorder's raw-word writes follow the raw words. Their exact cycle does
not matter to the models, as long as the last of them comes no later than
the freeze.

The four bank slots differ modulo 4, so frames granted 4 cycles apart never
meet at the port. An uncontended frame is granted in the cycle after its
frame_ready rises, so its last bank write is taken at the 8th edge after
CRC-good, against the limit of 12 in the requirements, Targets. A frame that
only waits for the grant gap of the frame before it lands by the 11th edge.
The model checks the limit of 12 for every frame that waited less than one
grant gap, and the variant ``latency_limit_ten`` shows that 11 is reached.

The gather has since moved every stage one cycle later, because each link
group now registers the select beside its 8:1 mux. Its bank writes fall in
G+4 to G+7 in the terms above, still distinct modulo 4, and its latency is 9
cycles for an isolated frame and 12 for one that waits for the grant gap,
which the specification gives under Status gather. The model keeps the
earlier slots and has not been run with the shifted ones.

The model checks these properties:

* No good frame is lost or written twice, and the frame register does not
  change between the grant and the capture at the 8:1 stage.
* A frame is written into the bank of its own cycle, and only one user has a
  bank port in a cycle.
* Nothing writes the bank that the record reader is reading, and a record
  copy never starts while the previous one runs.
* A no-reply word never overwrites a gathered frame, and a frame never
  overwrites a no-reply word.
* At the end of every cycle each module has exactly one word, no frame is
  left in a link and the pipe is empty.
* The recorder freezes only after the trip cycle's last recorder write, and
  at the freeze every module's entry is this cycle's frame or the no-reply
  pattern, never an entry from 32 cycles earlier.
* No state is left without progress (rumur's deadlock check with stuttering,
  which catches a gather that waits forever).

Rules the models settle
-----------------------

Each rule below holds in the models, and the variant named in the last
column removes it and fails. The testbench case of each counterexample is
listed in the protocol test cases.

.. list-table::
   :header-rows: 1

   * - Unit
     - Rule
     - Variant and counterexample
   * - scheduler
     - A cycle is busy from its start (block acceptance or flywheel expiry) to
       the record in the transmit buffer, launch delay included. A block seen
       while busy is dropped, counted, and restarts the flywheel count.
     - ``busy_from_launch``: the flywheel expires, a block arrives within the
       launch delay and starts a second cycle on top of the first.
   * - scheduler
     - The flywheel margin is larger than the drift over one period.
     - ``no_margin``: with the core clock fast, a 7500-cycle flywheel expires
       before the block, the block is dropped, the drop restarts the count
       and the same happens in every period.
   * - upstream link
     - The core copies the newest good block, slot (g - 1) mod 2 for a good
       block count g. The up side writes every block, good or bad, into slot
       g mod 2.
     - ``copy_write_slot``: the first block after reset is taken from the
       slot that no good block wrote.
   * - gather
     - The no-reply pass covers every module below LINKS without a gathered
       frame, enabled or not.
     - ``noreply_enabled_only``: a module disabled for a cycle keeps its word
       from two cycles earlier, valid bit set, in the record.
   * - link
     - A frame is accepted only with the current cycle echo. The echo must
       cover the longest life of a frame on a fiber.
     - ``no_cycle_echo``: a late reply from the previous cycle is gathered as
       current.
   * - link
     - done rises on the same edge as frame_ready and good of a good frame,
       never earlier.
     - ``done_before_ready``: the scheduler retries a link whose frame is
       about to become ready, and the retry brings a second good frame.
   * - gather
     - The no-reply pass starts when no link has frame_ready and the pipe is
       empty.
     - ``pass_without_drain``: a frame that waits for the grant gap at the
       end of the last attempt is written over its module's no-reply word.
   * - link
     - The frame register is written only by a frame that synced in an open
       window, and is held while frame_ready is set.
     - ``dropped_frame_shifts_in``: a duplicate frame outside the window
       changes a frame that waits for its grant.
   * - gather and recorder
     - The trip freeze comes after the trip cycle's last recorder write, that
       is after the no-reply pass.
     - ``freeze_at_frame``: the recorder freezes at the faulty frame while
       another module's entry still holds a frame 32 cycles old.
   * - gather
     - One grant every 4 cycles, with the four bank write slots distinct
       modulo 4.
     - ``grant_gap_three``: two frames write the status bank in one cycle.
   * - scheduler and upstream link
     - A cycle ends only when the record is in the transmit buffer
       (nr_done_p after rec_done_p), and rec_done_p follows every
       rec_start_p, also when the record is dropped.
     - ``cycle_ends_at_record_start``: the upstream link is slow, the next
       cycle finishes and starts a second copy while the first still runs.
   * - gather
     - The banks alternate with cycle[0].
     - ``one_bank_early_end``: with one bank and the cycle ending at the
       copy's start, the next cycle's frames are written into the bank being
       read out. Either rule alone keeps the reader safe.

Decisions
---------

The models needed these decisions where the plan leaves the rule open. Each
is the smallest rule that passes the models.

* The flywheel expiry is a cycle start like a block acceptance. The cycle
  number increments and the flywheel count restarts at the expiry, and
  attempt 0 launches launch_delay cycles later with stale set and the last
  good queue slot.
* When a block and the flywheel expiry fall in the same core cycle, the block
  is accepted and the flywheel does not start a cycle. The model explores
  both orders, and both are safe.
* An expiry that comes while a cycle runs is held until the cycle ends. With
  the plan's values it never happens (the model checks this), but a wrong
  TIMING0 can cause it.
* LINK_EN is sampled at the cycle start, and a write during a cycle takes
  effect at the next cycle.
* A module that is disabled gets the no-reply word, the recorder's no-reply
  pattern and its noreply_mask bit like a silent module. LINK_EN tells the
  two apart.
* A frame that syncs inside an open window closes it even when its echo or
  CRC turns out wrong. A stale attempt-0 frame that reaches the retry window
  therefore uses up the retry, and the module ends the cycle with a no-reply
  word. The models show that this is safe.
* gathered is set at the grant, and frame_take_p is high in the grant cycle.
  The link clears frame_ready on the next edge. In the model that is the
  edge at which the 8:1 stage captures the frame. In the gather the capture
  comes one edge later, which is safe because the frame register can only be
  written again after a new launch and window.

Timing condition for realignment
--------------------------------

A block that follows an accepted block is never dropped when the busy time
is shorter than the block period less the drift. Busy is about 30 us in mode
A and 35 us in mode B, against 50 us, so this holds in both modes.

While blocks are missing, the flywheel runs at flywheel_len + flywheel_margin,
7575 core cycles in mode A, so the chip's cycles slip by 75 cycles (0.5 us)
against the controller's period at every missing block. A block that returns
after about 40 missing blocks in mode A (or at another phase after any stop)
can fall inside a running flywheel cycle. It is then dropped and restarts the
flywheel count, and the next block, one period later, finds the chip idle and
is accepted. A block is therefore dropped at most once in a row, and a cycle
starts at most one period plus one busy time after the previous start.

The margin must be larger than the drift over one period. At 100 ppm the
drift is 0.75 core cycles per 7500, so the default margin of 75 cycles leaves
a factor of 100. The model counts time in whole periods and so drops every
block once the margin is 0. The chip accepts a block up to
flywheel_len + flywheel_margin + 1 core cycles after the last start, because
the block wins the tie with the registered expiry, so with margin 0 it drops
blocks only when the drift is over one core cycle a period (test=drift).

The 8-bit cycle echo rejects a frame up to 255 cycles (12.75 ms) old. A frame
cannot stay on a fiber for even one cycle, so the width leaves a wide margin,
and the model shows that one bit is enough once a frame outlives at most one
cycle start.

What the models leave out
-------------------------

* Real time. The messages model uses ticks that keep the order of events, not
  their length, and the pipeline model limits a window to 2 cycles. The
  timing condition above is derived by hand from the plan's cycle budget.
* Bit-level receive, CRC computation, Manchester coding and launch offsets.
  A frame arrives whole and is either good or corrupted.
* More than two links and more than one link group. A run of the pipeline
  model with three links and windows of up to 3 cycles found no error
  (703,279 states in 252 s on two threads), but it is not part of
  ``make model`` because of its time. The 8:1 and 4:1 stages
  are modeled as pipe stages, not as muxes.
* The upstream link's clock crossing, the transmit buffer and the record's
  transmission. The record copy is two bank reads at a free pace.
* SPI access to the status banks and the recorder, fault_clear, link_reset,
  a halt with CTRL.run cleared, and a rate change.
* Calibration values and limits. A good frame carries a fault bit chosen by
  the model.
* Link health, round-trip measurement and the counters' values. A dropped
  frame is checked to be harmless, not counted.

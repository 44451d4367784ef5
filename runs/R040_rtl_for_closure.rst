R040 RTL changes for timing closure
===================================

The full sign-off of R035 left four failures whose cause lies in the RTL, not in placement or
the clock tree. This run records the RTL change made for each, with its report lines, and the
checks of the new RTL. The layout has not been rebuilt on it.

Register port
-------------

``setup.rpt`` of func_a at slow (39 endpoints)::

    -0.894  u_core.u_spi.u_regs.word_q[5]/Q to u_core.u_spi.u_regs.clk_sel/D

The register file decoded the held address and wrote the selected register in the same
cycle, and returned the read word through one multiplexer from every register in the same
cycle. The registers sit beside the units they control, all over the die, so both paths
crossed it. The access now takes registered steps (Petrolina-VBI specification, Register
map): the decode sets one write strobe per register or one bit of a read select, the strobe
loads its register one edge later with only the load mux after the wire, and each unit group
(registers, scheduler, gather and recorder, uplink, links) registers its field of the read
word before ``ack_rdata`` takes their OR. The held write data already stands still from the
request to the answer, so it was not copied again. A register access is answered 2 edges
later than before. A memory word is answered as before, about 140 core cycles at worst,
against the 2.48 us that the read frame allows from edge 24 to edge 88. No multicycle path is
used.

Reset release
-------------

Recovery in func_a at slow, -0.577 ns::

    u_core.u_clkrst.u_rst_core.sync_q[1]  (north-west corner)
      -> u_rst_core.u_bypass -> u_clkrst._18_ (sg13g2_nor2b_2) -> u_clkrst._19_ (sg13g2_mux2_2)
      -> about 45 buffers -> u_core.g_grp[2].u_rst_group.release_q[0]/RESET_B

``_18_`` and ``_19_`` were the soft link reset, ``core_rst_n & ~link_reset`` and the test_mode
mux around it. They put a register output into the asynchronous reset net of every link
group, and a gate at the corner into a net that then ran 1.5 mm in one cycle. Both are gone.
CTRL.link_reset now clears each group's release pipeline as a plain data input, so the group
enters reset at the next core_clk edge and leaves it two edges after the bit clears, as
before. The synchronized release reaches the far regions through release hops, one
core_clk flop per region, each asserted asynchronously by the stage before it and released
one edge later, and each bypassed to the pin in test_mode:

==================================  ==================================  ===========
Hop                                 Region                              Released at
==================================  ==================================  ===========
``u_core.u_rst_hop_north``          north strip, middle                 edge 3
``u_core.u_rst_hop_north_east``     link group 0's region               edge 4
``u_core.u_rst_hop_east``           the scheduler's region              edge 5
``u_core.u_rst_hop_west``           west strip, below the gather        edge 3
==================================  ==================================  ===========

The register port is fed from the synchronizer, the uplink from the north hop, the gather,
the recorder and link group 2 from the west hop, link group 0 from the north-east hop, and
the scheduler and link group 1 from the east hop. The last units leave reset after the
seventh core_clk edge, within 67 ns of the rise of rst_n, and the register port still takes
its first request within 54 ns. The 20 ns minimum of rst_n still holds, because each hop
keeps its reset once cleared until core_clk runs again (Petrolina-VBI specification, Resets).

Recorder write bus and status bank data
---------------------------------------

Electrical at slow: slew up to 1.68 ns against 0.595 ns (135 pins) and capacitance up to
498 fF against 300 fF (109 pins), on the recorder macros' shared write bus and the status
banks' data. The recorder's single access register drove address, data and write enable of
all eight macros along the column and into both south corners. It is replaced by five
register sets, one for each column pair (macros 0 and 1, 2 and 3, 4 and 5) and one for each
corner macro (6 and 7), named ``u_core.u_frec.g_write[0]`` to ``g_write[4]``. The sets take
the old register's place in the pipeline, so the recorder gains no cycle: a write still
reaches its macro on the edge after it is issued, the freeze still follows the trip cycle's
last write, reads and writes stay in issue order, and the two-cycle read and its assertion
``read_holds`` are unchanged.

The status banks' write data passed from one register through a mux to both banks. Each bank
now has its own data register, loaded in the cycle that sets its enable, so a register at the
pins costs no cycle and the 12-cycle status latency is kept (9 cycles for a lone frame, as
before). The register sits in the gather's hierarchy, and the placement must put
``u_core.u_gather.bank_wdata_q`` beside the bank pins for it to help.

Upstream transmit pads
----------------------

From the pad Liberty at 10 pF and a 0.2 ns input transition, the 16 mA pad's edge takes
3.75 ns at slow against up_tx_clk's 5 ns half period and the 30 mA pad's 2.44 ns, with delays
within 0.16 ns of each other and rise minus fall within 0.03 ns at slow and fast. up_tx_clk,
up_tx_d[3:0] and up_tx_v now all use sg13g2_IOPadOut30mA, which has the same outline and pins.
The data and the forwarded clock keep matched pads, so the delay element keeps its 6 cells.
R042 showed that the slow SDF simulation still sees no pulse at the pin with this pad,
because its 3.907 ns fall delay exceeds the 3.846 ns low phase that the input pad leaves.
That loss comes from the input pad, and the rate-switch check at slow stays open.

Figures
-------

Before: the frozen RTL (R035 and its synthesis). After: this RTL, synthesized into
``build/rtl_h/synth`` on 3 threads.

=====================================  =================  =================
Figure                                 before             after
=====================================  =================  =================
testbench runs (``make bench``)        15 of 15           15 of 15
sign-off bench                         18 of 18           18 of 18
bench simulation time                  within 40 s        37.3 s
coverage, lines and branches           99.49 %, 98.02 %   99.39 %, 98.12 %
mutants, all and control               26/30, 16/20       26/30, 16/20
status latency (lone frame)            9 cycles           9 cycles
control cycle, mode A and mode B       35,258, 39,608 ns  35,258, 39,608 ns
synthesized cells                      56,149             58,067
logic area                             961,231 um2        1,002,527 um2
synthesis WNS estimate, flow SDC       -0.666 ns          -0.432 ns
equivalence, netlist against the RTL   equivalent         equivalent
sign-off rtl check                     pass               pass (unplaced)
=====================================  =================  =================

=================  ================  ================  ======================
Unit               cells             flops             logic um2
=================  ================  ================  ======================
u_spi              2,165 -> 2,737    516 -> 805        40,225 -> 56,490
u_frec             1,303 -> 2,363    181 -> 473        19,281 -> 40,275
u_gather           7,385 -> 7,490    1,423 -> 1,485    123,242 -> 126,715
reset pipelines    15 -> 23          10 -> 14          580 -> 848
u_clkrst           39 -> 37          20 -> 20          1,268 -> 1,241
u_sched            1,654 -> 1,663    468 -> 468        33,834 -> 33,838
u_uplink           3,038 -> 3,042    816 -> 816        60,022 -> 59,980
lnk_grp            4,746 -> 4,725    942 -> 942        84,412 -> 84,366
lnk_fe             35,656 -> 35,842  6,984 -> 6,984    596,565 -> 596,993
=================  ================  ================  ======================

The runs: ``signoff run signoff/petrolina_vbi.toml --only lock,design,bench,coverage`` into
``build/rtl_h/signoff-rtl`` (the 36.9 s run before the LINK_EN read-back was added to
test=spi, the 41.3 s run after it, with another check running beside it), ``--only
mutants`` into ``build/rtl_h/signoff-mutants``, ``make bench`` into ``build/rtl_h/bench``,
synthesis into ``build/rtl_h/synth`` and the equivalence check into ``build/rtl_h/eq``.
test=spi did not read LINK_EN back, which coverage showed once the read word came from a
select register. The read-back now does, and it failed on a copy of the register file that
returned one bit of LINK_EN inverted.

Open and unchecked
------------------

- The layout has not been rebuilt, so setup, recovery, slew and capacitance on the new RTL
  are not measured. The hops and the recorder's write sets need their regions in the
  placement (Petrolina-VBI specification, Release distribution and Fault recorder).
- The logic area grows by 41,300 um2 (4.3 %) and 647 flops, most of them in the register
  port's read stage and the recorder's write sets. With the scan swap that is about
  50,000 um2, so placement on the freeze outline will start about 1.3 points above the
  62.1 % of R041 (an estimate).
- The bench's simulation time is close to its 40 s budget and depends on the machine's load.
  It took 37.3 s in a bench run of its own (``build/rtl_h/signoff-bench``), 36.9 s before
  the LINK_EN read-back, and 41.3 s while the rtl check ran beside it, which the sign-off
  command notes without failing.
- The sign-off rtl check compares the layout's netlist, not files.synth, with the RTL. Run
  against the present layout it failed (10,561 of 11,078 registers differ), because that
  layout is older than this RTL. Run on an unplaced DEF written from this synthesis
  (``-D layout=build/rtl_h/synthdef/petrolina_vbi``, into ``build/rtl_h/signoff-rtlcheck``)
  it passes, 7 of 7 items, with 32 of 40,077 compare points in the multiplier resting on
  random cycles rather than a proof.
- Mutant survivors, all outside the changed logic: gather window state at the calibration
  window, a test_mode bypass select, the transmit buffer's read enable, a clock gate's test
  pin, the link transmitter's frame-end condition, the gather's cycle start (two), and a bit of
  the upstream good-block count. They await better tests.
- The testbench's sustained workload run was not changed to print further FIGURE lines. The
  sign-off command already reports ``cycle_a_ns`` and ``cycle_b_ns`` as ``bench_cycle_a_ns``
  and ``bench_cycle_b_ns``, and a line of that name would be reported again under a second
  prefix.

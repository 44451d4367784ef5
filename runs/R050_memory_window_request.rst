R050 Memory window request registered at each owner
===================================================

Every unit that owns a macro or a buffer in the SPI memory window now registers the
window request beside itself and decodes it there. The register port's ``mem_req`` and
``mem_region`` only feed these registers, so the region select no longer crosses the die
into a macro or buffer mux in the same cycle. The layout has not been rebuilt on this RTL.

Cause
-----

In R046, func_a at slow had 57 endpoints with negative setup slack (the sign-off run's
``sta.tsv``). 41 of them start at the register port's region register and end in the
receive buffer copier: 32 on ``buf_wdata``, 8 on ``buf_addr`` and one on ``buf_en``.
The worst, from ``setup.rpt``::

    Startpoint: u_core.u_spi.u_regs.region_q[3]$_DFFE_PN0P_
    Endpoint: u_core.u_uplink.u_copier.buf_addr[2]$_DFFE_PN0P_
         5  346.7307    0.9078    0.9992    4.1195 v u_core.u_spi.u_regs.region_q[3]$_DFFE_PN0P_/Q
         3  181.2681    2.4459    2.2394    7.8243 v u_core.u_uplink._3948_/Y (sg13g2_nand3_1)
         3  174.1612    1.0771    1.4306    9.2550 ^ u_core.u_uplink._4251_/Y (sg13g2_nand2b_2)
                                           10.2489   data arrival time
                                            9.1580   data required time

The copier formed ``window_issue`` from ``mem_req`` and a compare of ``mem_region`` and
used it at once as the select of its 40-bit port mux, with the wire from the register
port in the north-west to the uplink logic in the same cycle. The recorder, the gather,
the scheduler and the transmit buffer's record writer decoded the request in the same
way. Of the other 16 endpoints, 13 are in the multiplier, 2 are the upstream transmit
outputs and one runs from the command queue into a link.

Change
------

Each owner loads its own copy of the request one edge after ``mem_req`` rises, together
with the selects that it decodes from the region. All later window logic in the unit
reads only these registers.

==========  ==================================================  =====================================
Unit        Registers                                           Loaded with
==========  ==================================================  =====================================
frec        ``window_req_q``, ``window_macro_q[7:0]``           request for regions 8 to 15, and the
                                                                one-hot macro select
gather      ``window_req_q``, ``window_bank_req_q``,            request for a bank or the calibration,
            ``window_cal_req_q``, ``window_void_req_q``,        split into bank, calibration word 0x00
            ``window_bank_q``                                   to 0x3F and the unused words above,
                                                                and the bank number
sched       ``window_req_q``                                    request for region 3
up_copier   ``window_req_q``                                    request for region 5
up_record   ``window_req_q``                                    request for region 6
==========  ==================================================  =====================================

``mem_addr``, ``mem_we`` and ``mem_wdata`` are still read directly. The register file
loads them one edge before it raises ``mem_req``, and it can load the next request only
in its idle state, two edges after it drops ``mem_req`` on the acknowledge. They are
therefore stable for as long as any copy of the request is high.

The copy falls one cycle after ``mem_req``, so an owner must not take it for a new
request. The recorder, the gather and the scheduler already waited in their drop state
and now wait there for their copy to fall. The two buffer owners cleared
``window_busy_q`` on their own ``mem_ack``, which with the copy would issue the access
a second time one cycle after the answer. They now hold it from the issue until the
copy falls. Each of the five units asserts ``one_answer``: ``mem_ack`` only while its
copy is high and never in two cycles in a row. A second access answers after the copy
has fallen, so it fails this assertion.

A window access is answered one core cycle later than before. The unit ports, the
register file and the core's wiring are unchanged.

Checks of the assertion
-----------------------

On copies of the RTL, each with one owner broken, test=spi failed on that owner's
``one_answer`` and on nothing else:

=========  ==========================================================  ===============
Unit       Broken copy                                                 Assertion fails
=========  ==========================================================  ===============
frec       drop state returns to idle at once                          24
gather     drop state returns to idle at once                          23
sched      drop state returns to idle at once                          2
up_copier  ``window_busy_q`` cleared on ``mem_ack``, as before         4
up_record  ``window_busy_q`` cleared on ``mem_ack``, as before         2
=========  ==========================================================  ===============

The testbench's own checks passed in all five (``BENCH PASS``), and only the simulator's
exit status failed the runs. A second access repeats a write with the same data or
returns a read that the register file no longer waits for, so it is not seen at the
chip's pins. The assertion is the only check of it.

Figures
-------

Before: the RTL of commit a1878b5 (R046). After: the RTL of commit ba02272. Both were
synthesized on 3 threads, which reproduces R046's netlist of 58,039 cells. The testbench
and sign-off runs used exported copies of the two commits, because the working tree held
another change to the multiplier.

=====================================  =====================  =====================
Figure                                 before                 after
=====================================  =====================  =====================
testbench runs (``make bench``)        15 of 15               15 of 15
FIGURE cycle_a_ns                      35,257                 35,257
FIGURE cycle_b_ns                      39,607                 39,607
FIGURE status_latency_cycles           9                      9
FIGURE lone_latency_cycles             9                      9
window read, mem_req to mem_ack        5 cycles               6 cycles
window write, mem_req to mem_ack       2 to 5 cycles          3 to 6 cycles
longest window access in test=spi      66 cycles              66 cycles
sign-off bench                         18 of 18               18 of 18
coverage, lines and branches           99.39 %, 98.12 %       99.40 %, 98.15 %
mutants, all and control               26/30, 16/20 (R040)    26/30, 16/20
synthesized cells                      58,039                 57,960
flops in frec, gather, sched, uplink   3,242                  3,259
logic area                             1,002,515 um2          1,001,615 um2
synthesis WNS estimate, flow SDC       -0.179 ns              -0.208 ns
equivalence, netlist against the RTL   equivalent (R046)      equivalent
sign-off rtl check                     pass (R046 layout)     pass (unplaced)
=====================================  =====================  =====================

=========  ================  ==============  ======================
Unit       cells             flops           logic um2
=========  ================  ==============  ======================
u_frec     2,368 -> 2,396    473 -> 482      40,243 -> 40,678
u_gather   7,491 -> 7,304    1,485 -> 1,490  126,877 -> 125,266
u_sched    1,666 -> 1,637    468 -> 469      33,921 -> 33,744
u_uplink   3,051 -> 3,052    816 -> 818      60,084 -> 60,205
u_spi      2,733 -> 2,731    805 -> 805      56,383 -> 56,470
lnk_grp    4,768 -> 4,707    942 -> 942      84,706 -> 84,201
lnk_fe     35,754 -> 35,922  6,984 -> 6,984  596,410 -> 597,140
=========  ================  ==============  ======================

The window figures count core cycles from the rise of ``mem_req`` to ``mem_ack``,
inclusive, over the 57 accesses of test=spi. A monitor bound to the register file in a
scratch copy of the bench printed them (it is not part of the project). Every access took
exactly one cycle more. The longest is a read of bank 1 during a gather burst.

The link units' RTL did not change. Their counts move because synthesis sizes the whole
netlist against the same clock. The synthesis WNS estimate lies in the multiplier in both
netlists (``u_mult.partial_high_q[23]``), since synthesis sees no wire delay.

The runs, all in ``build/hA``: ``make bench`` into ``bench`` (after) and ``bench_before``,
synthesis into ``synth`` and ``base/synth``, the equivalence check of ``make
equivalence`` beside them (exit 0), ``signoff ... --only mutants`` into ``mutants``, ``--only lock`` into ``lock``
(pass), ``--only design,bench,coverage,rtl`` into ``rtl`` and ``--only
design,bench,coverage`` on the older commit into ``base_cov``. The rtl check ran on an
unplaced DEF written from this synthesis (``-D layout=build/hA/synthdef/petrolina_vbi``),
as in R040, and 32 of 40,128 compare points in the multiplier rest on 20,000 random
cycles rather than a proof.

Open and unchecked
------------------

- Setup on a layout. The change removes the region decode from the 41 paths above, but
  no placement or route has been run on it, so the func_a slack at slow is not measured.
  The copies must sit beside the logic that they steer. Those of the scheduler and the
  gather fall into their units' placement regions, while those of the recorder and the
  uplink are left to the placer. The held address and write data still reach the
  buffer and macro port registers directly in one cycle, through their port muxes. In R046
  the tightest of them ran from ``u_spi.u_regs.wdata_q[39]`` to the recorder's
  ``g_write[3].wdata_q[39]`` with +0.242 ns. If the new layout fails there, the held data
  needs a copy of its own at the recorder.
- The gather's answer to calibration words 0x40 to 0xFF (``window_void_req_q``) is not
  covered, as before this change, because the register file answers those words itself
  and never raises ``mem_req`` for them.
- The mutant survivors are the eight of R040. One lies in the changed logic: in the
  gather, bit 0 of ``window_q`` stuck at 0 in ``window_want_cal`` lets the write state
  count as idle, so a calibration write is issued once more in the next cycle with the
  same address and data. That is not visible at the pins and no testbench run can kill
  it. The other seven lie outside this change and still await better tests.

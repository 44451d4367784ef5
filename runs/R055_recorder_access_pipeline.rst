R055 Recorder access staged before the write sets, window read captured on its edge
===================================================================================

The first global routes of the RTL after R050 (commit 8955b4e and before, on 4 and 8
threads, judged after the route stage's repair) showed two new worst paths in the fault
recorder, both from its control logic in the middle of the die to registers along the
macro column. The write sets of R040 now stand beside their macros (R052), so the
record/window choice runs the length of the column in one cycle.

Cause
-----

Write side, after the route stage's repair::

    Startpoint: u_core.u_frec.frozen_q$_DFFE_PN0P_
    Endpoint: u_core.u_frec.g_write[4].wdata_q[35]$_DFFE_PN0P_
         3    0.230    1.007    2.047    8.190 ^ u_core.u_frec._2499_/Y (sg13g2_inv_2)
                                          -0.853   slack (VIOLATED)

``record_write`` (the gather's write strobe and not frozen) selected between record and
window data for all 360 address and data flops of the five sets in the same cycle.

Read side, once the write side was staged::

    Startpoint: u_core.u_frec.window_q[1]$_DFFE_PN0P_
    Endpoint: u_core.u_frec.mem_rdata[48]$_DFF_PN0_
         5    0.258    1.629    1.455    7.689 ^ rebuffer6311/X (sg13g2_buf_1)
                                          -0.879   slack (VIOLATED)

The capture of ``mem_rdata`` was enabled by the window state and ``read3_q`` in a single
cycle, and synthesis folds that enable into the 512 AND-OR gates of the read multiplexer,
which now stand at the macros' read buffers along the column.

Change
------

- Each access is registered once more before the write sets (``pend_en_q``,
  ``pend_we_q``, ``pend_addr_q``, ``pend_wdata_q``). The choice between record and window
  ends at these registers, and the sets load their copy with no select of their own. A
  recorder write reaches its macro one cycle later, which no status path sees.
- The window read gains a stage (``read0_q``) to match. The read select
  ``read_select_q`` is loaded at the macro's read edge and held for the two cycles up to
  the capture. The capture register ``window_rdata_q`` is clocked by its own clock gate
  (``u_capture_cg``), enabled only in the capture cycle, so the enable is no longer part
  of the read multiplexer. Both the macro data and the select are two-cycle paths into
  it (constraints, functional modes). Assertion ``select_holds`` shows that the select
  equals the read in both cycles, beside ``read_holds``, which shows that no other read
  comes between.
- ``mem_rdata`` drives the held word only in the cycle of a read's acknowledge, as the
  window answers of all owners are ORed.

A register set per macro pair for the read (five 64-bit registers beside the macros)
was tried first (commit b2c4249). It met the same aim, but its 320 flops took the
starting utilization to 64.5 %, past the 62 % target's two points, and it was replaced.

Results
-------

==================================  =====================  =====================
Figure                              RTL of f48b576         this RTL (82c8466)
==================================  =====================  =====================
Bench runs                          15 of 15               15 of 15
cycle_a_ns / cycle_b_ns             35,257 / 39,607        35,257 / 39,607
status_latency_cycles               9                      9
Synthesized cells (8 threads)       58,433                 57,836
Logic area, um2                     1,009,392              1,007,328
Starting utilization                63.6 %                 63.6 %
Equivalence                         equivalent (R050)      equivalent (exit 0)
==================================  =====================  =====================

The RTL of f48b576 is R050's with the carry-save multiplier. The per-pair read registers
gave 59,557 cells, 1,035,837 um2 and 64.5 %.

The select_holds assertion was seen to fail on a copy with the select loaded one cycle
late (``read2_q | read3_q``): test=spi exits 1 on the assertion, while the testbench's
own checks still pass, because the word is read correctly in that case.

The mutants of this RTL and its layout figures are given in the run that routes it.

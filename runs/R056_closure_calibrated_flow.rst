R056 Routed chip on the RTL of R050 and R055 with the flow timed at sign-off's wire corners
===========================================================================================

The flow of commit c5de2f5 ran from synthesis to GDS on 8 threads with this round's changes:
the memory window request registered at each owner (R050), the carry-save multiplier, the
recorder's staged access and window capture (R055), the transmit delay elements held as
built with a drive buffer each (R051), cells at the recorder pins and the pairs' write sets
in their channels (R052), the Metal2 fill kept out of the hard cells (R054), and three flow
changes that this run decided, described below. The full sign-off run followed on the same
layout (``runs/signoff.csv``).

Wire corners
------------

Sign-off extracts the slow corner with maximum RC and the fast corner with minimum RC: its
SPEF files carry ``*C_UNIT 1.12 PF`` and ``*C_UNIT 0.88 PF`` over the nominal extraction.
The flow had timed nominal wires at every corner, so on R046 it read -0.549 ns where
sign-off read -1.091 ns, and its repairs aimed short (R051). Every stage now sets each
corner's estimate capacitance to the same share of the platform's nominal values
(``set_corner_rc``), and the route stage and the ECO read a copy of each extraction per
corner with its capacitance unit scaled (``write_corner_spefs``). The metal fill adds only
about 1 % of capacitance (1,444.8 pF against 1,459.6 pF of total net capacitance on R046's
routed ECO database), so the ECO does not fill before it extracts.

Clock tree
----------

The first placement of R055's RTL clocked the recorder's window capture register through a
clock gate of its own. The tree builder then held the whole of tap 3 back (CTS-0927: the
tap reached the gate 3.5 ns before its last register), and the tap ended at 5.44 ns
against 2.42 ns in R046. The register port and the gather's banks, which hang on that tap,
launched 1 to 2 ns late, and setup on the global routes fell to -2.234 ns. The capture
register now loads on every edge (R055), and tap 3 ends at 2.57 ns.

Routing
-------

With the new netlist the global route overflowed in two places: beside the gather banks
(GRT-1285: 1,092 nets across 873 tracks) and in front of the south-east recorder
(``g_rec[7]``), up to 200 % near (1526, 418) um. Holding back less of Metal2 and Metal3
(0.6 and 0.45 in place of 0.65 and 0.5) gained only 15 tracks at the first. Detailed
routing started anyway then ended its first call with 529 violations, 451 of them in front
of ``g_rec[7]``. A second call took them to 53, a third and fourth to 49, and a reroute of
the 63 nets named in the report in the ECO made 671. All remaining ones were shorts
between the frame recorder's nets and link group 1's on Metal2 to Metal5 in the rows above
the macro's pin edge, where link group 1's region meets the recorder's pins, read buffers
and pin delay cells.

The placement now keeps its logic out of a 40 um band in front of the pin edges of
recorders 6 and 7, the two that face a link group's region (a soft blockage during global
placement; the pin cells of R052 are placed into the band after it). The global route then
fits without overflow, and detailed routing ends clean in its first call, in 5 minutes.
The route stage keeps the second router call and the hand-off of violated nets to the ECO
for a layout that needs them; this one does not.

==========================================  =================  ==================
Figure (flow, calibrated corners)           R046               R056
==========================================  =================  ==================
synthesized cells                           58,039             58,813
starting utilization                        63.4 %             63.8 %
cells after the ECO                         76,712             76,350
utilization after the ECO                   68.9 %             69.2 %
setup after the route stage's repair        -0.398 ns *        +0.446 ns
setup, routed and extracted (func_a slow)   -0.549 ns *        +0.006 ns
setup after the ECO (func_a slow)           -0.549 ns *        +0.056 ns
hold after the ECO (worst scene)            +0.062 ns *        +0.041 ns
router violations                           0                  0
detailed route                              24 minutes         5 minutes
synthesis to GDS                            about 45 minutes   about 17 minutes
==========================================  =================  ==================

\* nominal wires at every corner.

The ECO now repairs setup where the extracted layout misses it (sizing and buffering with
0.05 ns in hand) before hold. Here it added 92 cells and resized 108, and routed 387 nets
again with no violation: func_a at slow went from +0.006 to +0.056 ns, func_b at slow from
+0.533 to +0.177 ns. Slew and load stay with the route stage: the ECO ends with 7 pins over
their slew limit and 13 over their load limit in the flow's count.

Sign-off
--------

``signoff run signoff/petrolina_vbi.toml -j 12 --record`` on this layout ended::

    SIGNOFF FAIL petrolina_vbi (not signed off): 26 passed; failed: slack, clocks; open: electrical;
    not applicable: frozen, rebuilt, levels, faults, record

It read the pending list of R046. slack failed on that list's rows for func_a setup and the
transmit output setup, under which nothing fails any more, and clocks on the clock-pin slew
at typical, which that list did not name. DRC found no marker (1,151 markers inside the pad
cells, which it reads as black boxes, where a bond pad meets its I/O cell, are not counted;
R046 had 2,294 with the Metal2 fill inside the SRAMs), LVS passed 26 of 26, IR drop is
0.80 % on VDD and 0.62 % on VSS, and power 161.7 mW at the typical corner.
A run of slack, electrical and clocks with the present pending list
(``--only slack,electrical,clocks``) ended with all three open on listed items only::

    SIGNOFF PARTIAL petrolina_vbi (not signed off): 0 passed; open: slack, clocks, electrical

Worst slack of each mode and corner, from the run's timing reports:

========  ======  ===================  =========================================================================
Mode      Corner  Setup / hold (ns)    Worst setup path
========  ======  ===================  =========================================================================
func_a    slow    +0.228 / +0.221      ``u_sched.queue_q[2]`` to ``u_sched.mem_rdata[2]``
func_a    typ     +2.224 / +0.126      ``up_rx_d[0]`` to ``u_uplink.u_rx.in_d_q[0]``
func_a    fast    +3.014 / +0.014      ``up_rx_d[0]`` to ``u_uplink.u_rx.in_d_q[0]``
func_b    slow    +0.817 / +0.221      ``up_rx_d[0]`` to ``u_uplink.u_rx.in_d_q[0]``
func_b    typ     +2.224 / +0.126      ``up_rx_d[0]`` to ``u_uplink.u_rx.in_d_q[0]``
func_b    fast    +3.014 / +0.014      ``up_rx_d[0]`` to ``u_uplink.u_rx.in_d_q[0]``
shift     slow    +13.141 / +0.221     ``scan_en`` to ``u_frec.g_rec[2].u_cg.u_icg`` SCE
shift     typ     +15.841 / +0.096     ``scan_lockup_1_1`` to ``u_spi.u_slave.req_wdata[44]``
shift     fast    +16.708 / -0.012     ``scan_lockup_1_1`` to ``u_spi.u_slave.req_wdata[44]``
========  ======  ===================  =========================================================================

Recovery is +0.013 ns at slow in func_a and +0.203 ns in func_b. The upstream transmit
outputs meet their window with +0.584 ns of output setup at slow and +0.070 ns of output
hold at fast, the link transmit outputs with +1.548 ns at slow. Every failing item is
listed in ``signoff/pending``:

- hold in shift at fast, -0.012 ns on one scan hop inside link group 1
  (``sel_data_q[23]`` to ``sel_data_q[20]`` SCD, 0.35 ns of clock skew between the two
  flops at fast). The ECO, timing the same modes on its own extraction, read +0.041 ns,
  above its hold margin of 0.02 ns;
- electrical: 9 pins over slew at slow (worst ``u_frec._4095_/B1``, 3.142 ns against
  2.507 ns) and 12 over capacitance (worst ``u_gather.bank_wdata_q[0][52]``, 371.6 fF
  against 300 fF). No recorder macro pin is over a limit, where R046 had 95 over load and
  82 over slew;
- clocks: clock-pin slew of 167 ps against 150 ps at typical on 10 of 12,173 pins, the
  register port's read registers at one leaf of tap 3.

The project's own scripts on the same layout: the clock-tree check fails on core_clk skew
(0.650 ns at slow, 0.412 ns typical, 0.300 ns fast) and insertion (2.925 to 3.575 ns in
func_a and 2.879 to 3.529 ns in func_b at slow, against 3.5 ns); up_clk is 1.356 to
1.427 ns with 0.072 ns of skew at slow. Hold buffers take 1.672 % of the cell area. The
TopMetal2 spacing, scan shift, four-state, multiplier and zero-delay rate-switch checks
pass, every self-test fails on its bad input, and the routed netlist proves equal to the
RTL. The rate switch with the layout's delays fails at both corners as before: the clk_a
pad's output already has a low phase of 2.21 ns at slow and 2.46 ns at fast, and at slow
up_tx_clk loses its pulses in its 30 mA pad.

What limits the rest
--------------------

The tree now meets the sign-off's slow wires in the flow, and that made it later: the
gather's bank 1 read register ends at 3.575 ns, where R046's latest sink ended at
3.430 ns on the same extraction. The hold miss and the clock-pin slew are single
endpoints that the routed ECO did not see as failing. The next run should raise the ECO's
hold margin to cover the 0.05 ns between its extraction and sign-off's at fast, resize the
leaf buffer of tap 3, and bring the gather's bank 1 read register into an earlier leaf.

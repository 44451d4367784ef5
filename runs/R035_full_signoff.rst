R035 Full sign-off on the routed chip
=====================================

The flow of commit 7424e0d ran from synthesis to GDS on 8 threads (R034 is the same flow
before the lockup ties' nets got names of their own, and gave the same placement and
routes). ``signoff run signoff/petrolina_vbi.toml -j 8 --record`` then judged the layout in
func_a, func_b and shift at the slow, typical and fast corners, and the project's own
scripts ran on the same layout.

Layout
------

========================================  ===========================
Figure                                    R035
========================================  ===========================
cells after the tree and repair           73,835 (1.319 mm2)
utilization after repair                  65.8 %
global route after the tree               no overflow
router violations                         0
time, synthesis to GDS                    about 25 minutes
========================================  ===========================

Sign-off
--------

The run ended::

    SIGNOFF FAIL petrolina_vbi (not signed off): 24 passed; failed: structure, drc,
    slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

Passed: lock, design, size, bench (18 of 18), placement, antenna, grid, crossings,
coverage, equiv, parasitics, corners, macros, exceptions, constrained, sdc, gatesim (the
bench on the routed netlist, 24 of 24), power, routing, ir and rtl. Failed:

- structure: the four scan lockup latches were not listed; the configuration now lists
  them under ``[[allow]]``.
- slack: setup func_a slow -0.894 ns (39 endpoints, register port ``word_q`` to
  ``clk_sel`` and ``ack_rdata``); recovery -0.577 ns func_a and -0.395 ns func_b (core
  reset synchronizer to link group 2's release pipeline, and rst_n to the synchronizer);
  hold -0.077 ns at fast in func_a and func_b (74 endpoints, link group 1's
  ``cmd_data_q`` to ``command_q``) and -0.004 ns at typical (1); hold in shift -0.227 ns at
  slow (1), -0.372 ns typical (35), -0.427 ns fast (165), at scan_in and scan_en.
- electrical: slew up to 1.68 ns against 0.595 ns (135 pins at slow), capacitance up to
  498 fF against 300 fF (109 pins), on the recorders' write bus and the banks' data.
- clocks: spi_clk port skew in shift 2.63 ns at slow against 1.2 ns.
- drc: see the pending list; the previous layout failed density only (R032).

The own scripts on this layout:

=====================================  ==============================================
Script                                 Result
=====================================  ==============================================
check-clock-tree                       FAIL: core_clk 3.17 to 3.96 ns at slow, skew
                                       0.788 ns; up_clk skew 0.28 ns; passes at fast
check-hold-buffers                     PASS, 1.849 % of cell area
check-tm2-spacing                      PASS, 0 pairs
check-scan-shift                       PASS, 2 chains
check-xprop                            PASS
check-rate-switch                      PASS without delays, 288 frames
check-rate-switch-slow, -fast          FAIL, shortest low phase 2.07 and 2.41 ns
equivalence                            EQUIVALENT, routed netlist against the RTL
=====================================  ==============================================

Worst paths
-----------

The worst setup and hold path of each mode and corner, from the sign-off report.

.. list-table::
   :header-rows: 1
   :widths: 10 8 8 10 64

   * - Mode
     - Corner
     - Check
     - Slack (ns)
     - Path
   * - func_a
     - fast
     - hold
     - -0.077
     - ``u_core.g_grp[1].u_grp.cmd_data_q[29]/Q to u_core.g_grp[1].u_grp.g_link[7].u_link.command_q[29]/D``
   * - func_a
     - fast
     - setup
     - +3.005
     - ``up_rx_d[2] to u_core.u_uplink.u_rx.in_d_q[2]/D``
   * - func_a
     - slow
     - hold
     - +0.140
     - ``u_core.g_grp[1].u_grp.offset_limit_q[13]/Q to u_core.g_grp[1].u_grp.g_link[6].u_link.offset_half_q[12]/D``
   * - func_a
     - slow
     - setup
     - -0.894
     - ``u_core.u_spi.u_regs.word_q[5]/Q to u_core.u_spi.u_regs.clk_sel/D``
   * - func_a
     - typ
     - hold
     - -0.004
     - ``u_core.g_grp[1].u_grp.offset_limit_q[13]/Q to u_core.g_grp[1].u_grp.g_link[6].u_link.offset_half_q[12]/D``
   * - func_a
     - typ
     - setup
     - +1.788
     - ``lnk_rx[9] to u_core.g_grp[1].u_grp.g_link[1].u_link.u_rx.u_sync.sync_q[0]/D``
   * - func_b
     - fast
     - hold
     - -0.077
     - ``u_core.g_grp[1].u_grp.cmd_data_q[29]/Q to u_core.g_grp[1].u_grp.g_link[7].u_link.command_q[29]/D``
   * - func_b
     - fast
     - setup
     - +3.005
     - ``up_rx_d[2] to u_core.u_uplink.u_rx.in_d_q[2]/D``
   * - func_b
     - slow
     - hold
     - +0.140
     - ``u_core.g_grp[1].u_grp.offset_limit_q[13]/Q to u_core.g_grp[1].u_grp.g_link[6].u_link.offset_half_q[12]/D``
   * - func_b
     - slow
     - setup
     - +0.723
     - ``u_core.u_spi.u_regs.word_q[5]/Q to u_core.u_spi.u_regs.clk_sel/D``
   * - func_b
     - typ
     - hold
     - -0.004
     - ``u_core.g_grp[1].u_grp.offset_limit_q[13]/Q to u_core.g_grp[1].u_grp.g_link[6].u_link.offset_half_q[12]/D``
   * - func_b
     - typ
     - setup
     - +2.243
     - ``up_rx_d[2] to u_core.u_uplink.u_rx.in_d_q[2]/D``
   * - shift
     - fast
     - hold
     - -0.427
     - ``scan_in[0] to u_core.g_grp[1].u_grp.g_link[2].u_link.u_rx.u_sync.sync_q[0]/SCD``
   * - shift
     - fast
     - setup
     - +16.315
     - ``scan_lockup_1_0/Q to u_core.u_uplink.u_tx.sent_q[0]/SCD``
   * - shift
     - slow
     - hold
     - -0.227
     - ``scan_in[0] to u_core.g_grp[1].u_grp.g_link[2].u_link.u_rx.u_sync.sync_q[0]/SCD``
   * - shift
     - slow
     - setup
     - +13.843
     - ``scan_lockup_1_0/Q to u_core.u_uplink.u_tx.sent_q[0]/SCD``
   * - shift
     - typ
     - hold
     - -0.372
     - ``scan_in[0] to u_core.g_grp[1].u_grp.g_link[2].u_link.u_rx.u_sync.sync_q[0]/SCD``
   * - shift
     - typ
     - setup
     - +15.383
     - ``scan_lockup_1_0/Q to u_core.u_uplink.u_tx.sent_q[0]/SCD``

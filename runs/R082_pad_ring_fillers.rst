R082 Pad ring with an I/O filler beside every supply pad
========================================================

Why
---

Releases 1.0 to 1.3 share one pad ring, in which supply pads abut signal pads. The kit's
VDD and IOVDD pads draw contacts 0.085 um from an edge, and every pad draws them 0.09 um or
more from its edges, so where a VDD or IOVDD pad abuts another pad, contacts stand 0.175 um
apart against the contact space of 0.18 um (Cnt.b). Sign-off's DRC takes the kit's pad cells
as black boxes and passed R081. ``make check-pad-ring-drc`` cuts the pad ring out of the
final GDS and runs the kit's main deck and its extra rules on it. On R081 (final DEF MD5
9a99ec127e4aeeb0ed0684cf0e1f8cf1, rebuilt from commit aa2a954) it fails:

::

    pad_ring_drc: FAIL Cnt.b: 82 markers at (992.003, 2385.840), (992.003, 2395.360), (992.003, 2395.020), (992.003, 2387.200), (992.003, 2390.260) and 77 more um
    pad_ring_drc: FAIL Pad.d1R: 4 markers at (1271.997, 141.930), (1271.997, 2483.070), (141.930, 1351.997), (2483.070, 1351.997) um
    pad_ring_drc: FAIL Pad.fR_M2: 638 markers at (2250.302, 145.000), (2217.217, 145.000), (2198.790, 145.000), (2176.445, 145.000), (2158.488, 145.000) and 633 more um
    pad_ring_drc: FAIL Pad.kR: 576 markers at (1296.020, 129.020), (1285.345, 118.345), (1280.005, 107.665), (1285.345, 129.020), (1274.665, 123.680) and 571 more um
    pad_ring_drc: FAIL metal1_pin_Offgrid: 12 markers at (1952.865, 2401.043), (1952.865, 2400.802), (1954.202, 2400.802), (1954.202, 2401.043), (1954.606, 2402.816) and 7 more um
    pad_ring_drc: FAIL 1825 markers in 10 rules on the band of 330.0 um, in 1 reports

(Pad.fR_M3 to Pad.fR_TM2 left out here.) The report holds each marker in its cell's
coordinates with one place of that cell in the top cell, so the counts are markers in a cell,
not one for each placed copy, and the places shown are examples. The extra rules
(sg13g2_maximal) took 64 minutes on one core for the cut.

What changed
------------

* The pad script puts a 1 um I/O filler beside every supply pad, out of each side's end slack
  (north 17 spacers, east and south 7, west 9). The pad order is unchanged; bond pads move
  by up to 8 um along their side.
* The pin-order check fails where a supply pad abuts any pad (40 pairs on R081's placed
  layout).
* The routed ECO's clock balance, taking out the last delay buffer in front of a core_clk
  tap, now moves every pin of the buffer's input net onto the tap net. With the new ring,
  CTS had hung recorder 0's clock feed on that net, and the first build of this layout left
  that feed's input open (sign-off: structure, equiv and constrained failed). The balance now
  stops the stage on any open input pin or undriven net.

Result
------

R082 is the layout that the flow of this commit builds on 8 threads (final DEF MD5
954c1568eccbce6f950da79b9e7c9ba7, 79,504 cells, 69.0 % final utilization). The routed ECO
and the clock balance after it end at:

::

    eco: round 3: worst setup -0.094 ns, worst hold 0.052 ns over the scenes
    skew: after: core_clk registers 2.651 to 3.001 ns, skew 0.351 ns
    skew: after: func_a_slow setup -0.097 ns, hold 0.25 ns

The full sign-off run on it (release 1.2's final DEF, built by ``make release-1.2``, as the
frozen reference) ended:

::

    FAIL  frozen       3 of 4 items passed, 427 s
            fail pins: 58 changes: clk_a (was Metal5 357.0 2485.0 427.0 2555.0, is Metal5 349.0 2485.0 419.0 2555.0), ...
    FAIL  clocks       24 of 27 items passed, 502 s
            fail slew/func_a/typ_1p20V_25C: 162.38 ps (at most 150), u_core.g_grp[2].u_grp.cmd_data_q[7]$_DFF_PN0_/CLK; 1 of 12279 pins over
    PASS  lvs          26 of 26 items passed, 3249 s
    PASS  drc          3 of 3 items passed, 3413 s
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF FAIL petrolina_vbi (not signed off): 29 passed; failed: frozen, clocks; not applicable: rebuilt, levels, faults

Figures of that run: setup at slow +0.032 ns in func_a at 5.555 ns, +0.478 ns in func_b,
+5.274 ns in shift; hold +0.090 ns (shift, fast); power 129.35 mW on the 150 MHz workload,
clock network 39.13 mW; IR drop 5.04 mV (0.42 %). The two failing items are listed in the
pending list, and a run of ``--only frozen,clocks`` with them reports both as open.

The register ``u_core.g_grp[2].u_grp.cmd_data_q[7]`` stands at (1203.84, 517.86) um and
its leaf buffer ``clkbuf_tree_1_1_38`` (sg13g2_buf_16) at (1214.40, 665.28) um, beside the
two other registers it drives (recorder write set 2); the tree stage put it there, and no
later stage moved it.

The kit's decks on R082's pad ring (``make check-pad-ring-drc``): 

::

    pad_ring_drc: FAIL Pad.d1R: 258 markers at (1389.540, 141.930), (1316.457, 141.930), (1353.000, 141.930), (1878.457, 141.930), (754.457, 141.930) and 253 more um
    pad_ring_drc: FAIL Pad.fR_M2: 638 markers at (2254.302, 145.000), (2221.217, 145.000), (2202.790, 145.000), (2180.445, 145.000), (2159.020, 145.000) and 633 more um
    pad_ring_drc: FAIL Pad.kR: 576 markers at (1296.020, 129.020), (1285.345, 118.345), (1280.005, 107.665), (1285.345, 129.020), (1274.665, 123.680) and 571 more um
    pad_ring_drc: FAIL metal1_pin_Offgrid: 12 markers at (2120.865, 2401.043), (2120.865, 2400.802), (2122.202, 2400.802), (2122.202, 2401.043), (2122.606, 2402.816) and 7 more um
    pad_ring_drc: FAIL 1997 markers in 9 rules on the band of 330.0 um, in 1 reports

No Cnt.b marker is left. The rest are the kit's own: the bond pad against the I/O cells and
fillers (Pad.fR, Pad.kR, Pad.d1R) and pin shapes inside the kit's clamp cells. Pad.d1R reads
258 here against 4 on R081 because the report holds R081's inside the bond pad cell, once for
each of its four orientations, and R082's at the top, where the fillers stand beside the bond
pads; the rule is broken at the bond pads of both rings.

The first build of this ring, before the ECO mend, left ``gate_clock_618441/A`` open; its
sign-off run was stopped after structure, equiv, constrained and clocks failed.

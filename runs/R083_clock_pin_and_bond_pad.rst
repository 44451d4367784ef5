R083 Clock pin moved to a nearer leaf, and the project's bond pad layout
========================================================================

Why
---

R082 (the pad ring with a 1 um I/O filler beside every supply pad) left two faults:

* One register clock pin, ``u_core.g_grp[2].u_grp.cmd_data_q[7]``, read 162.38 ps of slew at
  typical against 150 ps (sign-off ``clocks``). The tree stage had hung it on leaf buffer
  ``clkbuf_tree_1_1_38`` (sg13g2_buf_16) at (1214.40, 665.28) um, beside the two recorder
  write set 2 registers it also drives, while the register stands at (1203.84, 517.86) um
  below the frame recorders' macro pair. The leaf's net went east round the macro column to
  x = 1606 um, down and back west at y = 396 um: about 1,100 um of wire, 0.169 pF, for three
  sinks, and 0.200 ns of slew at slow on the flow's extraction. The tree stage groups a
  leaf's sinks by their places, not by the routes between them.
* The kit's decks on the pad ring cut out of the GDS (``make check-pad-ring-drc``) found
  1,997 markers of the kit's recommended pad rules and of one kit cell: Pad.fR on Metal2 to
  TopMetal2 (1,151), Pad.kR (576), Pad.d1R (258) and metal1_pin_Offgrid (12). The first three
  come from the flow platform's bond pad layout: its Metal2 to TopMetal2 end at the I/O cell's
  edge, where the I/O cell's narrower metals meet them (recommended exit length 7 um), it puts
  TopVia2 under the passivation opening, and its opening ends 8.1 um from the I/O cell's Activ
  (recommended 11.2 um).

What changed
------------

* The routed ECO moves a register clock pin whose slew stays over the routed slew limit
  (0.19 ns at slow) under the largest tree buffer to the nearest leaf of the same tap or
  gate that has fanout to spare, stands within 80 um, reads its own worst clock pin slew
  within 75 % of the limit and ends within 0.12 ns of the old leaf's output (tap 1's leaves
  end 2.68 to 2.87 ns after the root). Setup and hold repair follow in the same round. On this
  layout it moved the one pin:

  ::

      eco: u_core.g_grp\[2\].u_grp.cmd_data_q\[7\]$_DFF_PN0_/CLK read 0.200 ns of clock slew at slow on clkbuf_tree_1_1_38, now on clkbuf_tree_1_1_37 33.5 um away
      eco: 1 register clock pins moved to a nearer leaf, 0 left where they were

* The bond pad keeps the platform's 70 x 70 um abstract for placement, and its layout is the
  project's (``flow/bondpad.py``): the kit's bondpad cell, square, Metal2 to TopMetal2, 70 um
  wide and 63 um deep on the die's side, Metal2 to TopMetal1 over the whole cell, and a 7 um
  band of Metal2 to TopMetal2 with no via towards the I/O cell. The passivation opening ends
  9.1 um from the I/O cell, 15.1 um from its Activ.
* ``make check-bondpad-drc`` runs the kit's main deck and extra rules on a row of every pad
  kind of the chip with its bond pad and judges the Pad.* rules; it passes, and with the
  platform's bond pad layout it fails (Pad.kR, Pad.d1R, Pad.fR), in CI.

A first GDS of this layout took the kit's bondpad cell as drawn, with Metal2 to TopMetal1 as
a frame about 3.8 um wide round the opening. Sign-off's DRC then failed the die's global
Metal2 density (M2.j, 33.2 % against at least 35 %): 96 pads of 70 x 70 um had lost
3,394 um2 of Metal2 each against the platform's full plate. The pad now covers the whole cell
on those layers (37.9 % Metal2 with fill), and its pad rules still pass. That sign-off run
(27 passed; failed drc on M2.j and clocks on the pending row that no longer failed) is
superseded by the run below.

Result
------

R083 is the layout that the flow of this commit builds on 8 threads: final DEF MD5
13f08dc20c6c7f8949a150a22361a24d, 79,521 cells, 69.0 % final utilization. Two builds from
the same inputs (one started when the make include of the flow changed) gave the same final
DEF. The routed ECO and the clock balance after it end at:

::

    eco: round 3: worst setup -0.002 ns, worst hold 0.052 ns over the scenes
    skew: after: core_clk registers 2.682 to 3.000 ns, skew 0.318 ns
    skew: after: func_a_slow setup -0.002 ns, hold 0.248 ns

The full sign-off run on it (release 1.2's final DEF, built by ``make release-1.2``, as the
frozen reference) ended:

::

    OPEN  frozen       3 of 4 items passed, 471 s
            fail pins: 58 changes: clk_a (was Metal5 357.0 2485.0 427.0 2555.0, is Metal5 349.0 2485.0 419.0 2555.0), ...
    PASS  clocks       27 of 27 items passed, 528 s
    PASS  lvs          26 of 26 items passed, 2724 s
    PASS  drc          3 of 3 items passed, 2975 s
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF OPEN petrolina_vbi (not signed off): 29 passed; open: frozen; not applicable: rebuilt, levels, faults, record

Figures of that run: setup at slow +0.086 ns in func_a at 5.555 ns (lnk_rx[9] into its
synchronizer), +0.478 ns in func_b, +5.275 ns in shift; hold +0.090 ns (shift, fast), func_a
and func_b +0.104 ns; clock-pin slew at typical 132.9 ps at the worst of 12,279 register
clock pins (``u_core.g_grp[2].u_grp.turnaround_q[8]``); power 129.34 mW on the 150 MHz
workload, clock network 39.13 mW; IR drop 5.05 mV (0.42 %). DRC no longer lists the bond pad
among the black boxes and notes no Pad.fR marker.

The project's scripts on R083 (the ``make signoff`` list, run on sign-off's extraction of
this layout): every check passes and every self-test fails on its bad input, except:

* check-rate-switch-slow and check-rate-switch-fast, listed misses: every status record is
  right, but every core_clk low phase is about 1.5 ns (slow; 1.484 ns at the shortest sink,
  1.508 ns at the root, 1.665 ns at the clk_a pad's output) and 1.8 ns (fast; 1.822, 1.842 and
  1.907 ns) against 2.777 ns, from the clock input pads. The timing-check judge excuses all
  1,590 violations at slow (synchronizer first flops 486, rst_n's low time 1,104) and finds
  none at fast: the setup violation on the scan data pin of ``u_clkrst.u_rst_a.sync_q[0]``
  that R081 showed is gone, so upstream-clock-slow passes and its pending row is removed.
* check-pad-ring-drc: the kit's decks find no Cnt.b marker and no bond pad marker on the pad ring; 12 markers of metal1_pin_Offgrid remain inside the kit's sg13g2_IOPadOut30mA (the north side's six upstream transmit pads), Metal1 pin shapes of its clamp cells off the 5 nm grid, and fail it:

  ::

      pad_ring_drc: FAIL metal1_pin_Offgrid: 12 markers at (2120.865, 2401.043), (2120.865, 2400.802), (2122.202, 2400.802), (2122.202, 2401.043), (2122.606, 2402.816) and 7 more um
      pad_ring_drc: FAIL 12 markers in 1 rules on the band of 330.0 um, in 1 reports

  The report holds each marker in its cell's coordinates with one place of that cell, so the
  12 are markers in the cell, not one for each of its six copies.

Other figures of the scripts: up_tx_clk at the pin 4.957 ns high and 5.043 ns low at slow,
5.109 and 4.891 ns at fast; hold buffers 1,769 cells, 1.411 % of the standard-cell area
(limit 2.0 %); 180 MHz grade power 158.155 mW (limit 160 mW), clock network 46.956 mW
(limit 48 mW); mode B 94.35 mW, clock network 27.42 mW; the two extractions agree within
0.8 % on insertion and 7 ps on skew (core_clk at slow 2.982 / 2.958 ns, skew 0.318 /
0.311 ns).

R059 up_clk duty-cycle restore, an ECO on release 1.0
======================================================

Release 1.0 (R058) is signed off, but with the layout's delays the up_clk input pad leaves
3.885 ns of low phase at slow, the forwarded clock reaches the 30 mA up_tx_clk pad with
3.90 ns of low phase against its 3.907 ns fall into 10 pF, and the simulator drops every
pulse, so no status record returns. This run adds a duty-cycle restore ahead of the up_clk
test mux as a functional ECO on R058's routed and filled database, with release 1.0's RTL,
constraints and scripts left as they are (commit 2d7158f).

The change
----------

The restore is ``up_pad & delayed(up_pad)``, with a ``sg13g2_dlygate4sd3_1`` and a
``sg13g2_dlygate4sd2_1`` in the delayed branch and a ``sg13g2_and2_1`` (pad on A, chain on
B). It rises with the chain and falls with the pad, so it gives back the chain's delay to
the low phase. The chain was chosen from the kit's Liberty at 0.1 ns input slew and 6 fF:
it adds 0.967, 0.638 and 0.448 ns of low phase at slow, typical and fast, near the middle
of the windows (0.42 to 1.41 ns at slow, 0.02 to 1.01 ns at fast) in which both phases of
up_tx_clk at the pin stay at least 4.5 ns. The RTL patch adds ``clk_duty_restore`` and
puts it ahead of ``u_upclk_tmux``. The constraint file of the ECO disables the AND's arc
from A to X for timing, with its reason. The plan was reviewed before the build and its six
findings are in the design review (E1 to E6).

The ECO script
--------------

``eco/up_clk_duty.tcl`` starts from ``5_final.odb``, extracts and times all nine scenes
first, creates the three cells and nets under the patched RTL's names, takes out 32 filler
cells in the two rows above the test mux, legalizes the new cells with every other cell
locked, fills the rows again, routes the pad net and the three new nets, takes 427 metal
fill shapes off their area and fills it again, extracts and times again. It stops if an
endpoint misses timing that did not miss at the start. It took 2 minutes.

::

    eco_duty: placed u_core.u_clkrst.u_upclk_restore.u_delay_first (sg13g2_dlygate4sd3_1) at 630240 2222640 R0
    eco_duty: placed u_core.u_clkrst.u_upclk_restore.u_delay_second (sg13g2_dlygate4sd2_1) at 635040 2226420 MX
    eco_duty: placed u_core.u_clkrst.u_upclk_restore.u_and (sg13g2_and2_1) at 642240 2222640 R0
    eco_duty: 4 nets routed, 0 router violations
    eco_duty: start miss shift_fast min u_core.u_gather.traw6_q[12]$_DFFE_PN0P_/SCD -0.0003
    eco_duty: no endpoint that the change moved misses timing, so nothing is repaired
    eco_duty: cells added 3, resized 0, moved 0, removed 0; filler cells 95100 before, 95103 after; nets rerouted 4

The one start miss is on the flow's extraction, which includes the port nets that sign-off's
leaves out, and sign-off reads that hop at +0.038 ns on R058. Sign-off's frozen check finds
3 cells added, none removed, resized or moved, and 5 nets rerouted; the DEF's NETS section
differs in 4 (the pad net ``_1325_`` and the three new nets).

Extraction: via resistance
--------------------------

Sign-off had read some long clock nets of R058 at about twice the flow's wire delay (tap 4's
root net 0.182 against 0.092 ns at slow). Rules file, layer resistance, width (the tree's
rule only widens spacing), coupling and the corner copies were the same on both sides. The
difference is via resistance: the platform's RC script gives vias 2.0E-3 (kohm) for wire
estimates, the layout tool writes that into the technology's cut layers, and every
database of the flow keeps it, so the flow's extraction priced each via at 2 ohm against the
LEF's and sign-off's 20 ohm. Over the chip the flow's SPEF held 4,256 kohm against
sign-off's 15,959 kohm. ``flow/extraction.tcl`` sets the LEF's values before the ECO's
extraction, and gives 15,874 kohm.

==============================================  ======================  =======================
Net at slow, R058                               Flow as released (ns)   Fixed / sign-off (ns)
==============================================  ======================  =======================
tap 4 root, 1,959 um, 45 vias                   0.092                   0.184 / 0.182
core_clk root buffer net, 707 um                0.022                   0.043 / 0.041
trunk, 797 um                                   0.039                   0.072 / 0.076
balancing buffer net, 1,370 um                  0.073                   0.130 / 0.128
==============================================  ======================  =======================

With the fix the flow still reads the latest sinks later than sign-off, because its SPEF
keeps the 74 port nets that sign-off's leaves out (clk_a's 1.62 pF on the pad pin adds
0.07 ns before the pad), and because it finds 98.5 fF on the up_clk test mux's output net
where sign-off finds 89.2 fF. Whether the port-net capacitance counts the pad twice or
sign-off misses it was not settled. Release 1.0's flow, which must rebuild R058, keeps its
2 ohm vias, so its routed ECO's figures understate clock wire delay.

Clock insertion and skew of the R059 layout, rising edge, register clock pins, from the
clock-tree check on each extraction (ns):

========================  ===================================  ===================================
Clock, mode, corner       Flow extraction                      Sign-off extraction
========================  ===================================  ===================================
core_clk, func_a, slow    2.976 to 3.538, skew 0.561           2.847 to 3.432, skew 0.585
core_clk, func_a, typ     1.934 to 2.329, skew 0.395           1.834 to 2.247, skew 0.413
core_clk, func_a, fast    1.338 to 1.632, skew 0.295           1.258 to 1.566, skew 0.308
core_clk, func_b, slow    2.925 to 3.486, skew 0.561           2.799 to 3.384, skew 0.585
core_clk, func_b, fast    1.323 to 1.617, skew 0.295           1.244 to 1.552, skew 0.308
up_clk, slow              2.976 to 3.131, skew 0.155           2.825 to 2.983, skew 0.159
up_clk, typ               1.856 to 1.969, skew 0.113           1.744 to 1.860, skew 0.116
up_clk, fast              1.224 to 1.304, skew 0.080           1.139 to 1.221, skew 0.082
spi_clk, shift, slow      2.083 to 3.435, skew 1.352           1.972 to 3.279, skew 1.307
spi_clk, shift, fast      0.955 to 1.512, skew 0.557           0.881 to 1.447, skew 0.566
========================  ===================================  ===================================

The spi_clk rows take every register in shift (a timer session, not the clock-tree check,
which does not print them); sign-off's clocks check holds only the port registers in shift,
within 1.2 ns of their mean, and passes. On the flow's extraction the latest core_clk sink
reads 3.538 ns, over the 3.5 ns limit that sign-off's 3.432 ns meets. core_clk is not
touched by this ECO and is judged on sign-off's extraction.

Results
-------

Static phases at the 1.0 ns pin transition, sign-off extraction, from the patched phase
report, which takes the AND's falling edge through A (ns):

======================================  ===============  ===============  ===============
Figure                                  slow             typical          fast
======================================  ===============  ===============  ===============
low phase after the pad                 3.885            4.024            4.129
restore, rise / fall delay              1.015 / 0.100    0.643 / 0.059    0.440 / 0.033
low phase at the up_clk root            4.831            4.635            4.547
up_tx_clk at the pin, high / low        4.936 / 5.064    5.006 / 4.994    5.078 / 4.922
======================================  ===============  ===============  ===============

Over up_clk edges of 0.2 to 2.2 ns at the pin, both phases at the pin stay at least 4.5 ns
from 0.4 to 1.5 ns at both corners (slow: 4.400 ns high at 0.2 ns, 4.496 ns low at 1.8 ns;
fast: 4.352 ns low at 1.8 ns).

The rate-switch testbench with the layout's SDF delays, patched so that the upstream side
gets its own verdict:

::

    check-rate-switch-slow: phases at up_tx_clk pin: steady A high 5.022 low 4.978 ns
    RATE UPSTREAM PASS: 6 cycles, every status record right, no up_tx_clk phase under 4.500 ns at the pin
    RATE SWITCH FAIL: 83141 misses, 332560 short or unknown core_clk phases
    check-rate-switch-fast: phases at up_tx_clk pin: steady A high 5.111 low 4.889 ns
    RATE UPSTREAM PASS: 6 cycles, every status record right, no up_tx_clk phase under 4.500 ns at the pin

The same patched testbench on R058's layout at fast fails its upstream verdict on the
4.487 ns low phase, as the self-test requires. core_clk's low phase stays 1.979 ns at slow
and 2.361 ns at fast at its shortest sink, so the overall verdict stays a listed miss.

=========================================  =========================  =========================
Figure                                     R058 (release 1.0)         R059 (release 1.1)
=========================================  =========================  =========================
up_tx_clk at the pin, slow, SDF run        no pulse                   5.022 high, 4.978 low
up_tx_clk at the pin, fast, SDF run        5.513 high, 4.487 low      5.111 high, 4.889 low
status records with delays, slow / fast    none / all                 all / all
up_clk registers from the pad, fast        0.688 to 0.770             1.139 to 1.221
up_clk skew, slow                          0.159                      0.159
receive hold, fast (sign-off extraction)   +1.820                     +1.369
receive setup, slow                        +0.954                     +1.881
transmit setup, slow / hold, fast          +0.460 / +0.099            +0.460 / +0.099
=========================================  =========================  =========================

The receive and transmit figures are from a timer session on sign-off's SPEF with 5 % OCV.
In the same session the restore's output rises 0.507 ns after the up_clk pin at fast, so the
tree below it takes 0.632 to 0.714 ns, under the plan's 0.8 ns.
Equivalence of the ECO's netlist with the synthesized patched RTL is proved (make
eco-equivalence). The patched RTL synthesizes to 58,776 cells against 58,813, since
synthesis sizes the netlist anew, and the ECO's netlist is compared with that netlist.

Sign-off
--------

The full run of the ECO's configuration was made in a clean clone of commit 2d7158f whose
build folder held the synthesis and layout of R058 (the flow's stage hashes matched, and
its finish stage, run again there on file dates, wrote the same DEF), with ``make
eco-signoff JOBS=6``. The ECO's
DEF and netlist there are identical to the ones of the working build. A first run in the
working build was killed by the kernel for want of memory while a second full run (the
clone's) was also in its DRC stage, and was not repeated.

::

    PASS  frozen       5 of 5 items passed, 684 s
    PASS  slack        63 of 63 items passed, 513 s
    PASS  clocks       27 of 27 items passed, 1011 s
    PASS  lvs          26 of 26 items passed, 4271 s
    SIGNOFF PASS petrolina_vbi_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The lock check has nothing to compare in a clone outside the project's own folder; in the
working build it passes. Against R058 only the up_clk figures move: up_clk's mean register
arrival goes from 0.692 to 1.115 ns at fast and from 1.762 to 2.744 ns at slow, setup at
fast in func_a from +2.981 to +3.383 ns, and the exceptions from 39 to 40 (the restore's
disabled arc). Setup at slow, hold in every mode, power (150.2 mW), IR drop, DRC and the
bench figures are those of R058; branch coverage of the patched RTL is 98.45 %. The
project's own scripts on the ECO's layout: the clock-tree, hold-buffer (1.479 %),
TopMetal2, scan shift, four-state and zero-delay rate-switch checks pass with their
self-tests, the views and pin order are written and read back, and equivalence is proved.

Not checked
-----------

The ECO script repairs nothing: it stops when the change moves an endpoint below zero, which
did not happen. A hold repair limited to the moved endpoints was tried on a copy of the script
(repair_timing with every other net and every cell of the start held, the new delay cells
legalized with the start locked, 15 nets routed with no violation). Run with a hold margin of
1.4 ns, so that the change's 0.45 ns off the upstream receive hold at fast drew those inputs
in, it added 13 delay cells at 6 endpoints, raised the worst receive hold at fast only to
+1.427 ns, and left receive setup at slow at -0.316 ns (from +1.741 ns). At 1.5 ns it added
27 cells and left -0.232 ns. Why the repair spends so much setup at slow was not traced. The repair was therefore not kept, and
an endpoint that a later change moves below zero is to be mended by hand. A transistor-level run of the output pad was not made. The
arm controller's edge rate and the phase it needs are not in the requirements. No scan
pattern reaches the three new cells.

# Petrolina-VBI

Petrolina-VBI is the submodule link controller of an HVDC valve-base line card, a full chip in
IHP SG13G2. It drives up to 24 Manchester-coded submodule fibers of a modular multilevel
converter and talks to the arm controller over a 4-bit upstream link. In every 50 us control
cycle it takes a block of commands, launches each submodule's command so that all of them
receive it at the same instant, gathers and calibrates their 128-bit status frames, reissues
what was lost, and returns one status record. In mode A the core runs at 180 MHz for 60 Mbaud
submodules (release 1.3), or at 150 MHz for 50 Mbaud (release 1.2, and any 1.3 die clocked at
150 MHz); mode B runs at 120 MHz for 40 Mbaud. The chip has 14 SRAM macros, full scan and
clock gating, on a 2625.5 um square die with a pad ring.

![Routed layout](doc/images/petrolina_vbi_layout.png)

The chip is placed and routed on the freeze outline (a 2625.5 um die with 24 pad sites a
side), with no router violation, filled, streamed to GDS with its pad ring and seal ring.
No release is signed off. The requirements sign a design off when one `make signoff` run
gives SIGNOFF PASS at every level and the project's own scripts pass. Every release passes
the sign-off command, but the rate switch simulated with the layout's delays, which the
hand-off needs, fails in every release: the clock input pads shorten every core_clk low phase
(see the open items and `signoff/pending`). For release 1.3, `make signoff` has not been run
as one run either; its parts were run one by one. Release 1.0 (R058) is the first layout on
the freeze outline. Release 1.1 (R059) adds a duty-cycle restore on up_clk by an ECO on
release 1.0's routed database. Release 1.2 (R063) is a new layout with that restore in the RTL
and new clock trees, at 150 MHz. Release 1.3 is a faster speed grade of the same design on
release 1.2's outline, pad ring and pin order: clk_a and core_clk run at 5.555 ns (180 MHz) in
mode A, with the sign-off limits' uncertainty and link transmit budget. Its layout (R081)
carries four RTL mends of interface rules (see RTL changes after freeze), laid out once on a
new layout in place of R076's. The six SRAMs that are read at the next core_clk edge are
clocked about 1 ns ahead of their capture flops over branches of their own, the flow puts
repeaters on long nets, the routed ECO routes its violations again, and a last stage delays
the core_clk branches that end early. The release notes are below.

Releases 1.0 to 1.3 share one pad ring, in which supply pads abut other pads, and the GDS of
each breaks the kit's contact space (Cnt.b, 0.18 um) where a VDD or IOVDD pad abuts another
pad: those pads draw contacts 0.085 um from their edge. Sign-off's DRC takes the kit's pads as
black boxes and does not see it; `make check-pad-ring-drc` runs the kit's rule decks on the pad
ring cut out of the GDS. Do not make a die from the GDS of any release. The layout of this
commit, R083, is release 1.3's design with a 1 um I/O filler beside every supply pad, the same
pin order and bond pads up to 8 um from their places in the releases, a bond pad layout of the
project's own that meets the kit's pad rules, and every register clock pin within the slew
limit. It is not a release: see Layout R083 below for what it meets and misses.

## Layout R083

R083 is the layout that the flow of this commit builds on 8 threads (final DEF MD5
13f08dc20c6c7f8949a150a22361a24d, 79,521 cells). Its figures come from the full `signoff run`
on it and from the project's scripts of the `make signoff` list, each run on it (run record
R083). `make signoff` itself, which also rebuilds releases 1.1 and 1.2 and the layout from an
empty build folder, was not run as one run.

| Item | Limit | R083 | Result |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF OPEN, 29 passed, open: frozen (listed) | open |
| Pin shapes against release 1.2 (sign-off `frozen`) | kept | 58 ports' bond pads moved by up to 8 um, as the fillers need; pin order, ports and outline kept | open (listed) |
| Pad ring DRC, inside and between the pad cells (`make check-pad-ring-drc`) | no marker | no Cnt.b marker (82 on R081) and no bond pad marker (Pad.fR, Pad.kR, Pad.d1R: 1,985 on R082); 12 markers inside the kit's 30 mA output pad (metal1_pin_Offgrid: Metal1 pin shapes off the 5 nm grid in its clamp cells) | open (kit cell markers, listed) | |
| Bond pad against the kit's pad rules (`make check-bondpad-drc`) | no Pad.* marker | none, on a row of every pad kind of the chip; the flow platform's bond pad layout fails there (Pad.kR, Pad.d1R, Pad.fR) | met |
| Clock-pin slew at typical, registers (sign-off `clocks`) | 150 ps | 132.9 ps, 0 of 12,279 pins over (R082: 162.38 ps at one register) | met |
| Setup, func_a at 5.555 ns (180 MHz goal), slow | >= 0 | +0.086 ns on sign-off's extraction (-0.002 ns on the flow's); sign-off's goals 9 of 9 | met |
| Setup and hold at the locked limits, every mode and corner (sign-off `slack`) | >= 0 | 63 of 63 items pass; at slow func_b +0.478 ns, shift +5.275 ns; hold +0.090 ns (shift, fast), func_a and func_b +0.104 ns | met |
| core_clk skew at slow | <= 0.45 ns | 0.318 ns on the flow's extraction, 0.311 ns on sign-off's | met |
| DRC and LVS (sign-off) | no violation | DRC 0 violations (the kit's deck, its extra rules and the density rules; the bond pad is read inside), LVS 26 of 26 | met |
| Structure, equivalence, crossings, electrical, power, IR, bench, coverage, mutants, gate simulation | as for R081 | every item passes; power 129.34 mW on the 150 MHz workload, clock network 39.13 mW; IR 0.42 % | met |
| Project scripts (`make signoff` list) | pass | all pass and every self-test fails on its bad input, except the two rate-switch runs with delays (listed, below) and the pad ring DRC above; upstream-clock-slow now passes | open (listed) |
| 180 MHz grade power (`make power-grade`) | 160 mW, clock 48 mW | 158.155 mW, clock network 46.956 mW | met |

## Status of release 1.3

Figures come from R081: the layout that the flow of commit 78793f3 builds on 8 threads (final
DEF MD5 9a99ec127e4aeeb0ed0684cf0e1f8cf1), the full `signoff run` on it (`runs/signoff.csv`)
and the project's own scripts on the same layout. Release 1.2's figures (R063, at 150 MHz)
stand beside them. The run records in `runs/` give the history.

| Target (requirements) | Limit | Release 1.2 (R063), 150 MHz | Release 1.3 (R081), 180 MHz | Result |
|---|---|---|---|---|
| Die | square, at most 6,900,000 um2 (freeze outline) | 2625.5 x 2625.5 um | 2625.5 x 2625.5 um; outline, ports, pins and pin order held against release 1.2's final DEF by sign-off's frozen check | met |
| Starting utilization | 62 % | 63.8 % (68.1 % final) | 63.8 % (68.9 % final) | met within 2 points |
| SRAM macros | 14, 1.268 mm2 | 14, R0 and MX only | 14, 1,268,008 um2, R0 and MX only | met |
| Cells (estimate 100,000, ceiling 200,000) | estimate | 58,776 synthesized, pads and macros aside; 75,960 placed | 58,235 synthesized, pads and macros aside; 78,543 in the final layout with scan, trees, repair and hold cells | |
| Routing | Metal1 to Metal5, no violation | 0 router violations | 0 router violations | met |
| Setup, func_a, slow, 5 % OCV | >= 0 (1.2: >= +0.2 ns at 6.666 ns) | +0.468 ns at 6.666 ns | +0.048 ns at 5.555 ns (goal met) | met |
| Setup, func_b, core_clk 120 MHz | >= 0 | +2.085 ns | +0.377 ns | met |
| Setup, shift, 25 MHz | >= 0 | +5.475 ns | +5.097 ns | met |
| SRAM reads at the next edge, func_a, slow | >= 0 | about +0.6 ns at 6.666 ns | +0.254 ns at the worst (transmit buffer into the record reader), the SRAMs clocked 1.58 to 2.47 ns after the pad against registers at 2.69 to 3.03 ns | met |
| Upstream transmit | 4.0 ns max and -1.0 ns min against up_tx_clk, 10 pF | output setup +0.687 ns at slow, hold +0.071 ns at fast | output setup +0.356 ns at slow, hold +0.104 ns or more at fast (func_a's worst hold at fast is a recorder write) | met |
| Link transmit | clock-to-out from the clock pad at most 12 ns; in func_a the limits' output delay of -5.334 ns (10.889 ns at 180 MHz) | every output +0.687 ns or more at slow | every output +0.724 ns or more at slow against -5.334 ns (the flow's timer on sign-off's extraction) | met |
| Upstream receive | 1.0 ns to 4.5 ns after up_clk | setup +0.974 ns, hold +1.832 ns (R058) | setup +2.359 ns at slow | met |
| Hold, all three modes | >= 0 at slow, typical and fast | +0.071 ns (an output), shift +0.093 ns | func_a and func_b +0.104 ns at fast (a recorder write set's data into recorder 0), shift +0.095 ns at fast | met |
| Uncertainty | setup 3 %, at least the limits' 0.2 ns on clk_a and core_clk; hold 50 ps | in the constraints | 0.2 ns on clk_a and core_clk (3.6 % of 5.555 ns); sign-off `sdc` passes | met |
| core_clk insertion delay from its pad, slow | <= 3.5 ns (1.2 and 1.3: <= 3.2 ns on both extractions) | 2.568 to 2.953 ns (flow 2.980 ns) | 2.688 to 3.025 ns in func_a and func_b (flow 3.041 and 3.038 ns), over register clock pins | met |
| Skew, core_clk | <= 0.6 ns (1.2 and 1.3: <= 0.45 ns) | 0.385 ns slow, 0.289 typical, 0.226 fast | 0.337 ns slow, 0.263 typical, 0.227 fast (flow 0.325 ns at slow) | met |
| Skew, up_clk; up_clk tree at fast below the restore | <= 0.5 ns; <= 0.7 ns | 0.187 ns; 0.479 to 0.563 ns | 0.103 ns at slow; 0.539 to 0.582 ns | met |
| Flow's and sign-off's extraction agree | 3 % on insertion, 30 ps on skew | within 1.0 % and 10 ps | within 0.6 % and 12 ps for both clocks, both modes, three corners | met |
| Clock-pin slew at typical: registers (sign-off `clocks`), and every gate and SRAM (project check, from 1.3) | 150 ps | registers 76 ps; gates 0.27 ns and macros 0.21 ns (not checked then) | registers 104 ps, gates 118 ps, SRAMs 65 ps | met |
| Minimum pulse width, core_clk sinks at 180 MHz | Liberty | not checked | worst a register's low pulse, 1.369 ns against 0.345 ns at slow (1.752 against 0.136 ns at fast); the kit gives no minimum period | met |
| Slew, capacitance, fanout | kit limits, fanout 8 on clocks too | no pin over a limit | no pin over a limit at any corner (sign-off `electrical`) | met |
| Power at typical, mode A workload | 1.2: <= 138 mW at 150 MHz; 1.3: <= 160 mW at 180 MHz | 126.6 mW (sign-off) | 158.2 mW at 180 MHz (`make power-grade`; sign-off's check gives 129.4 mW on the 150 MHz workload) | met |
| Clock network power, same runs | <= 48 mW | 37.0 mW | 47.0 mW at 180 MHz (sign-off, 150 MHz workload: 39.2 mW) | met |
| Power, mode B workload at typical | given | not measured | 94.3 mW, clock network 27.4 mW (`make power-mode-b`) | given |
| Status latency, CRC-good to status bank | <= 12 cycles | 9 | 9 (the 180 MHz test, RTL and routed netlist) | met |
| Control cycle, mode A / mode B | <= 50 us | 35,257 ns / 39,607 ns | 36,177 ns for the first cycle and 32,347 ns after it at 180 MHz; mode B 39,608 ns | met |
| Hold buffers | < 2 % of cell area | 1.763 % | 1.392 % | met |
| TopMetal2 spacing (TM2.bR) | 5 um where wider than 5 um over 50 um | 0 pairs too close | 0 pairs too close | met |
| DRC and LVS | no waiver, with fill | sign-off's DRC clean; LVS 26 of 26; the same pad ring as 1.3 | sign-off: the kit's deck, its extra rules and the density rules pass on the filled GDS (0 violations); LVS passes, 26 of 26. Inside and between the pad cells, which sign-off does not read, the kit's main deck finds 82 Cnt.b markers where VDD and IOVDD pads abut other pads (`make check-pad-ring-drc` on R081) | open, mended in R082 and R083 |
| Static IR drop | <= 3 % per rail | VDD 0.41 %, VSS 0.37 % | 0.45 % (5.44 mV) on the worse rail at sign-off's power on the 150 MHz workload | met |
| up_tx_clk phases at the pin with the layout's delays | >= 4.5 ns, every status record right | 4.918/5.082 ns slow, 5.097/4.903 ns fast | 4.969/5.031 ns slow, 5.111/4.889 ns fast, every record right; at slow one timing-check violation outside the excused flops (below) | open |
| Rate switch, routed netlist | no core_clk pulse under half a clk_a period (2.777 ns at 180 MHz), no frame lost; every timing-check violation at a synchronizer's first flop or in rst_n's low time | passes without delays; with delays low phase 1.996 ns slow, 2.366 ns fast | passes without delays (288 frames, shortest phase 2.777 ns); with delays core_clk low phase 1.507 ns slow, 1.835 ns fast, and at slow one violation on a scan data pin (573 in all: 1 at a synchronizer, 571 in reset); at fast 485, all at one lnk_rx synchronizer | open |
| Scan | full scan, two chains | 2 chains, 4 lockup latches | the same chains; shift simulation of the routed netlist passes | met |
| Four-state reset | no control output unknown | passes | passes on the routed netlist at 5.555 ns | met |
| Testbench, coverage, mutants | every run passes; 90 % lines and branches; 26/30 and 14/20 | 18 of 18; 99.41 %, 98.45 %; 26/30 and 16/20 | sign-off bench 18 of 18; 99.42 % lines, 98.47 % branches; 26/30 and 16/20; gate simulation 24 of 24 | met |
| Interface rules of the four mends | each rule's test passes, and fails on the RTL before the mend | | `make defect-queue_window`, `-spi_ready`, `-rx_quiet`, `-flywheel_seq` pass at LINKS 24 and 32; `make defect-selftest` sees each fail on the RTL of a0f9479 | met |
| Function at 180 MHz | every status record right, both cycles within 50 us | | the project's 180 MHz test (`make grade-rtl`, `grade-netlist`) passes on the RTL and the routed netlist | met |
| Equivalence | routed netlist equal to the RTL | proved | proved in the sign-off run and by `make equivalence` | met |

The sign-off power check runs the testbench's `test=workload_a`, which programs mode A's
150 MHz values, at clk_a's 6.666 ns, and passes with the note that func_a signs off at
5.555 ns; its figures (129.4 mW, clock network 39.2 mW) are therefore the 150 MHz
workload's on this layout. The 180 MHz figures come from the project's own power run (`make
power-grade`), which simulates the routed netlist with the 180 MHz test and reads sign-off's
typical extraction the way sign-off's check does; on `test=workload_a` at 6.666 ns it agrees
with sign-off's check within 0.12 % (`make power-calibrate` on R081: 129.26 against 129.38 mW, and 39.20 against 39.15 mW for the clock network).
Neither counts glitch power:

| Part, mW, typical | Release 1.2, 150 MHz (sign-off) | Release 1.3, 180 MHz (`power-grade`) | Release 1.3, mode B (`power-mode-b`) |
|---|---|---|---|
| Clock network | 37.0 | 47.0 | 27.4 |
| Registers | 69.7 | 82.1 | 47.7 |
| Pad cells | 19.0 | 26.9 | 18.4 |
| SRAMs | 0.5 | 1.0 | 0.5 |
| Other logic | 0.4 | 1.3 | 0.3 |
| Total | 126.6 | 158.2 | 94.3 |

The full run ended:

    SIGNOFF PASS petrolina_vbi: 30 passed; not applicable: rebuilt, levels, faults, record

The project's own scripts pass on the same layout: the clock-tree check in every mode and
corner (every register, gate and SRAM clock pin), the agreement of the two extractions, the
pulse widths, the hold-buffer share, the TopMetal2 spacing, the scan shift, four-state,
multiplier and zero-delay rate-switch simulations, the 180 MHz test on the RTL and the routed
netlist, the four interface-rule tests and their self-test, the transmit frame bound proof,
the power of the 180 MHz grade and of mode B, the views and the pin order; every self-test
fails on its bad input. Three fail, as listed in `signoff/pending`: the two rate-switch runs
with the layout's delays, on core_clk's low phase and, at slow, on one timing-check violation,
and the upstream clock at slow, on that same violation. `make release-1.2` built release 1.2
from its commit to its released DEF, and the upstream clock self-test rebuilt release 1.0 to
its own. A clean clone of the layout's commit under CI (CI=true, empty HOME) rebuilt the same final
DEF (9a99ec12...) and passed: `ci: 15 passed, 0 failed, 0 skipped` in 51 min. `make signoff`, which does all of this in one run of about four hours,
has not been run for release 1.3.

The chip is one level, laid out flat, so no separate flat-timing run is needed: sign-off
timing is the flat timing.

### Open items

- Pad ring of the releases. In releases 1.0 to 1.3 VDD and IOVDD pads abut other pads and break
  Cnt.b inside the pad cells, where sign-off's DRC does not look (82 markers on R081). R082 and
  R083 mend it, but neither is a release.
- Pin shapes. Sign-off's frozen check holds the pin shapes against release 1.2; the fillers
  move 58 bond pads by up to 8 um by design (listed in `signoff/pending`).
- The kit's own pad markers. On R083's pad ring the kit's decks find 12 markers of one rule, all inside the kit's own sg13g2_IOPadOut30mA (the six upstream transmit pads): Metal1 pin shapes of its clamp cells lie off the 5 nm grid (metal1_pin_Offgrid). The kit's cells are used as drawn, so `check-pad-ring-drc` fails on them and is listed in `signoff/pending`. The bond pad markers of R081 and R082 (Pad.fR, Pad.kR, Pad.d1R) are gone with the project's bond pad layout.
- `make signoff` as one run has not been run on R083; its parts were run one by one.
- Rate switch with delays. The clk_a and clk_b input pads delay a falling edge about 1.1 ns
  more than a rising one at the board's 1.0 ns transition (0.9 ns at fast), so every core_clk
  low phase is about 1.5 ns at slow and 1.8 ns at fast at 180 MHz (R083: 1.665 and 1.907 ns already
  at the clk_a pad's output), steady or switching. The requirement that core_clk have no pulse
  shorter than half a clk_a period (2.777 ns at 180 MHz, 3.333 ns at 150 MHz) stays unmet with
  the layout's delays in every release. Every register's and SRAM's minimum pulse width is
  met with at least 1.0 ns to spare. A restore like up_clk's would add about 1.0 ns to an
  insertion that has 0.18 ns to release 1.3's goal. The run without delays is the hand-off
  result for core_clk; the two delay runs stay listed misses.
- Timing checks of the timed runs. The rate-switch and upstream-clock checks fail on every
  timing-check violation that is neither at the first flop of a synchronizer that the
  specification's crossing table names nor in rst_n's low time. On R081 one such violation
  stood at slow: a setup check on the scan data pin of the clk_a side's reset synchronizer
  (`u_clkrst.u_rst_a.sync_q[0]`), which scan chain 1's lockup latch drives; in func_a the flop
  takes D, but the kit's model checks the scan data pin whatever scan_en is. On R083 the
  judge excuses all 1,590 violations at slow and finds none at fast, and upstream-clock-slow
  passes. Nothing in the design keeps that path away from the scan data pin's check, so it
  may come back on another layout.
- Sign-off's power check cannot run the 180 MHz workload: the testbench programs the 150 MHz
  grade, and at 5.555 ns its `test=workload_a` fails. The check counts spi_clk as the clock
  with the most registers in func_a (12,293 against clk_a's 11,791), although the case
  analysis on test_mode keeps spi_clk at the test muxes, so it holds spi_clk to its period and
  lets clk_a run at 6.666 ns, and passes. A pending row cannot stand under a check that
  passes, so the item is listed here: `make power-grade` stands in for the 180 MHz figures.
- The 180 MHz margins are thin: the worst endpoint +0.048 ns at slow (an lnk_rx bound
  into its synchronizer), SRAM reads +0.254 ns, the 180 MHz power 158.2 mW against 160 mW and its clock network
  47.0 mW against 48 mW.
- Within the routed ECO's process, tap 7 read about 0.2 ns later on R080 than the same
  extraction read in a process of its own; the cause was not traced. The clock balance after
  the ECO (`flow/eco_skew.tcl`) reads the extraction afresh and mends the skew, but the
  rounds' own balance and setup repair may work on such figures.
- Test gaps of the interface-rule tests: `defect-rx_quiet` never saw the old receiver take the
  branch that counts the frame's tail as dropped, so its dropped-0 check has not failed on a
  bad input; `defect-flywheel_seq` does not cover a copy cut short by link_reset; in
  `defect-spi_ready` a mutant that forms ready from the registered flag alone (one spi_clk
  edge later) survives, and a read that trails an unanswered request with core_clk running
  cannot be made at the pins at 25 MHz.
- The link groups' clock gates are open for the whole mode-A workload (R061), so the registers'
  clock-pin power is untouched; no register bank was gated further.
- The recorder's write sets 3 and 4 are left to placement and do not stand beside recorders
  6 and 7 (R052). Eight mutants of R058's sign-off draw survived, above both bars (R057).
- No scan pattern reaches the three restore cells, since the test mux takes spi_clk in shift.
  No transistor-level run of the 30 mA output pad was made.

`signoff/pending` lists every failing item with its figure and cause, and CI fails on any
that it does not list.

### Release 1.0

Version 1.0 is the layout of R058, which the flow and RTL of commit 68ef098 build. Closed:
every sign-off check at its target, and the project's own clock-tree, hold-buffer, TopMetal2,
scan, four-state, multiplier and zero-delay rate-switch checks. Open: the rate switch with the
layout's delays, caused by the clock input pads' duty-cycle loss, which at slow also cost
up_tx_clk its pulses, so that no status record returned.

### Release 1.1

Version 1.1 is the layout of R059: release 1.0's routed and filled database with the up_clk
duty-cycle restore added by an ECO script, built by commit 4147526 (`make eco-gds` there).
The restore is an AND of the up_clk pad's output and a copy of it delayed by two delay cells,
ahead of the up_clk test mux, and logically a buffer. It delays up_clk's rising edge by
1.015 ns at slow and 0.440 ns at fast, which gives back most of the low phase that the input
pad takes, so up_tx_clk keeps at least 4.889 ns in each phase at the pin and every status
record returns with the layout's delays. Its own sign-off configuration held release 1.0's
ports, pins, pin order, outline and placement, and ended SIGNOFF PASS from a clean clone
(R060). Open: core_clk's half of the rate switch with delays; thin clock margins (core_clk
skew 0.585 ns against 0.6 ns, insertion 3.432 ns against 3.5 ns); the flow's extraction with
2 ohm vias.

### Release 1.2

Version 1.2 is the layout of R063, which the flow of commit c31bf03 builds, with the
documents of the commit that carries this note. It closes release 1.1's clock margins and
two thirds of the clock network's power, with the same function, outline, pad ring and pin
order:

- The restore is ordinary RTL (`rtl/clk_duty_restore.sv`) and constraints, and its test and
  phase report are ordinary sources.
- Every tap and every clock gate gets a balanced tree of the least depth for its clock pins,
  at most eight loads a leaf and seven above, built and sized by the flow from the leaves up
  for 0.12 ns of slew at slow (0.08 ns in the link groups, which end last). The open tree
  builder is no longer used. Tree buffers went from 2 buf_4, 1,082 buf_8 and 1,270 buf_16 to
  917, 852 and 202.
- Balance is reached by delay buffers at the roots of early branches, first on placement
  estimates and then again on the routed ECO's own extraction, which takes delay buffers off
  branches that end late. The furthest link group takes its branch from the core test mux
  ahead of the root buffer. Nothing is added on the latest path.
- The flow keeps the LEF's via resistance in every database and leaves the port nets out of
  its SPEF, which counted the pad cells' pins twice; the two extractions now agree within
  1.0 % and 10 ps.
- The SPI slave's tree and the test inputs of the clk_a, clk_b and up_clk muxes are delayed to
  the core registers' arrival in shift.

Closed by 1.2: core_clk insertion 2.953 ns and skew 0.385 ns at slow (goals 3.2 and 0.45 ns),
clock network 37.0 mW and total 126.6 mW (goals 48 and 138 mW), setup +0.468 ns at slow in
func_a (goal +0.2 ns), the up_clk tree below the restore 0.563 ns at fast (goal 0.7 ns), and
the agreement of the flow's and sign-off's clock figures. Open in 1.2: core_clk's half of the
rate switch with delays, as in 1.0 and 1.1, and the items above. The plan was reviewed before
the layout of R063, and its eight findings are in the design review (C1 to C8). `make views`
and `make pin-order` build and read back its hand-off views.

### Release 1.3

Version 1.3 is the layout of R081, which the flow of commit 78793f3 builds, with the documents
of the commit that carries this note. It is the 180 MHz grade of mode A for 60 Mbaud
submodules, with the outline, pad ring and pin order of release 1.2. A die of this release
also runs the 150 MHz grade: every constraint keeps its value or scales with the clk_a period
(the specification's Speed grades section). Your software writes the 180 MHz timing registers
(TIMING0 and TIMING1, flywheel 9000, margin 90, launch delay 135, turnaround 180, timeout 720,
arrive 180) after reset, whose values are mode A's at 150 MHz.

- RTL: four interface rules mended (see RTL changes after freeze): the command queue's window
  waits through the copy and the fetch, the SPI slave answers ready 1 only for a request that
  the core answered, a status frame ends on a quiet line only after 15 samples with no
  transition, and a flywheel cycle reports the seq of the block whose commands it sends. Each
  has a test of its own in `tests/defects/`.
- Constraints: clk_a and core_clk at 5.555 ns in func_a, setup uncertainty held at the limits'
  0.2 ns, link transmit at the limits' output delay of -5.334 ns (10.889 ns from the pad).
- Clock tree: the six SRAMs read at the next edge take their clock from a root of their own
  beside the core test mux, over branches laid like the trunk's, about 1 ns ahead of their
  capture flops; each recorder gate stands beside its macro's clock pin and is fed over a
  branch of its own; up_tx_clk leaves its tree one level above its leaf. After the routed ECO
  a stage of its own (`flow/eco_skew.tcl`) delays the branches that end early, on the ECO's
  extraction read afresh.
- Repair: data nets held to 1.5 ns of slew, repeaters on wires over 1,500 um, a second repair
  round at global route, and a routed ECO that repairs setup up to 0.1 ns of slack, routes its
  violations again and runs up to three rounds while a pin is over its limit or a scene misses
  setup or hold.
- Checks: the clock-tree check holds every gate's and SRAM's clock pin to 150 ps at typical;
  a pulse-width check; the project's 180 MHz test on the RTL and the routed netlist; the rate
  switch and four-state runs at 5.555 ns with 180 MHz register values; the timed rate-switch
  and upstream-clock runs judge every timing-check violation; the power of the 180 MHz grade
  (calibrated against sign-off's power check) and of mode B.

Closed by 1.3: setup at 5.555 ns in func_a with every SRAM read, every mode and corner in hold,
the link transmit budget, core_clk insertion and skew within release 1.2's goals, every gate's
and SRAM's clock pin within 150 ps at typical, the 180 MHz power within 160 mW and 48 mW, mode
B's power, and the four interface rules. Open in 1.3: core_clk's half of the rate switch with
delays (1.51 ns of low phase at slow against 2.78 ns), as in every release, one timing-check
violation on a scan data pin in the slow timed run, and the items above. The plan was reviewed
before the first 180 MHz layout, and its ten findings are in the design review (D1 to D10).
`make views` and `make pin-order` build and read back its hand-off views.

R076, the first layout of release 1.3 and the one before the four mends, is built by the flow
of commit f399617 (final DEF MD5 657478e619b7d01c3ca9c727762ef584). No ECO script or patch was
made for it, so nothing of it is left outside the build.

### Building each release

`make gds` builds R083's layout (`build/pnr/5_final.*`) from this checkout; release 1.3 (R081) is commit 78793f3. `make
release-1.0`, `make release-1.1` and `make release-1.2` extract commits 68ef098, 4147526 and
c31bf03 into `build/releases/`, build each there on 8 threads and check the MD5 of its final
DEF against the released one (be347b8f..., 80b57326... and fba22eef...; release 1.2 built in
9 min 52 s for R081's sign-off run). `make signoff` builds release 1.2 (the reference of the frozen check) and release
1.1, rebuilds release 1.3 from scratch, runs `signoff run signoff/petrolina_vbi.toml --record`
and the project's own scripts, whose upstream clock self-test builds release 1.0 as its bad
input.

## RTL changes after freeze

The RTL was frozen at commit 6f5ab17. Each change since then has a report line of a routed
layout or a broken interface rule as its reason, passes the bench and the mutant bars, keeps
the status latency and both control cycles, and is proved equal to its netlist; each is
recorded in `runs/`. A mend of an interface rule comes with a test of its own in
`tests/defects/`, which fails on the RTL before it (`make defect-selftest`).

| Run | Change | Reason |
|---|---|---|
| R040 | pipelined register port, reset release hops toward each region, recorder write sets and a write register at each status bank, 30 mA upstream transmit pads | R035's setup, recovery, slew and lost up_tx_clk pulses |
| R050 | the SPI memory window request registered beside each unit that owns memory in it | R046's func_a setup, -1.091 ns from the region select into the receive buffer's port |
| R055 | the recorder's access staged once before its write sets, its window read captured two cycles after the read edge with the select held | the recorder's select running the macro column in one cycle (-0.853 and -0.879 ns on the global routes) |
| R056 | the calibration multiplier's first stage in carry-save form, with an exhaustive check of both bytes (`make check-multiplier`) | R046's 13 endpoints in the multiplier, -0.452 ns |
| R056 | a buffer at the end of each upstream transmit delay element | the last delay cell drove the pad's wire, -0.76 ns of output setup on the calibrated global routes |
| R062 | the up_clk duty-cycle restore (`clk_duty_restore`, three kit cells ahead of the up_clk test mux) as ordinary RTL | release 1.1's ECO of R059, folded into the sources of release 1.2 |
| R080 | the scheduler's memory window waits through the command copy as well as the fetch (`make defect-queue_window`) | a window write to the running cycle's slot reached its command frames, against the interface's Requests that meet |
| R080 | the SPI slave's ready needs the answer toggle to flip to the request's value after the request (`make defect-spi_ready`) | with core_clk stopped every second read answered ready 1 with the last answer's data, against the interface's Read frame |
| R080 | the link receiver ends a frame on a quiet line only after 15 samples with no transition at all (`make defect-rx_quiet`) | a code error with bit boundaries ended the frame early, and its tail closed the retry window and lost the good retry reply |
| R080 | a flywheel cycle reports the seq of the block whose copy finished, kept beside its slot (`make defect-flywheel_seq`) | after a copy abandoned by up_reset the flywheel cycle reported the abandoned block's seq in STATUS, the record header and word 0xA0 |

The 180 MHz grade itself changed no RTL. The failing classes of release 1.2's design at
180 MHz (R064) were SRAM reads, a reset release and long nets between units, none of them
logic depth, and the clock tree and the repair closed them. The four mends of R080 add 106
flops and keep the status latency, both control cycles and the memory window's answer time:
a queue read issued anywhere in the copy and the fetch answers ready 1 (`make
defect-queue_window`).

The supply pad count follows the freeze outline's 96 sites.

## Build and test

The test command is `make ci`, which `.ci/run` calls on a clean clone. It runs the sign-off
command's lock, design, bench and coverage checks and its mutants, synthesis, the early
constraint checks on the synthesized and placed design, the layout flow at full size through
detailed routing, the routed ECO, the clock balance after it and the filler cells, the sign-off command's placement, routing and timing checks on
that layout (failing on any item that `signoff/pending` does not list), the equivalence of the
flow's last netlist with the RTL, the floorplan and scan check, the pin order, and the
netlist simulations. The layout runs on 8 threads, the count of the recorded runs, because
placement differs between counts. On this machine the layout flow takes about 25 minutes, of
which detailed routing takes 5 (R058).

CI runs the twelve testbench runs that `design.json` lists, which are the sign-off command's
bench list and must stay within its budget of 40 s together. Three further runs take too long
for that budget, so only `make bench` and `make signoff` run them: `test=all_links` (protocol
case PC13 with all 24 links and every status-bank word read back, about 10 s), `test=drift`
(PC2, 48 control periods with the core clock 100 ppm fast, about 16 s) and `test=phase_sweep`
(PC3, 50 resume points over one period, about 47 s).

| Command | What it does |
|---|---|
| `make ci` | the CI run above |
| `make bench` | every testbench run in the simulator, the three long ones included |
| `make model` | the two protocol models and their broken variants (outside CI, needs rumur) |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make skew`, `make gds` | the layout flow stage by stage, under `build/`; `eco` is the routed repair of slew, load, setup and hold, `skew` the clock balance after it |
| `make connectivity` | the block and cut tables of the placed design |
| `make checks` | the project's own scripts on the final layout, the exhaustive check of the calibration multiplier's RTL, and the proof that a sending link never counts past its frame |
| `make views`, `make pin-order` | the hand-off views and the pin order, under `build/views/` |
| `make check-pad-ring-drc`, `make check-pad-ring-drc-selftest` | the kit's rule decks (main and extra rules, without density) on the pad ring cut out of the final GDS, which sign-off's DRC takes as black boxes; the self-test on abutting kit pads |
| `make check-bondpad-drc`, `make check-bondpad-drc-selftest` | the bond pad's layout (`flow/bondpad.py`) against the kit's pad rules (Pad.*) on a row of every pad kind of the chip; the self-test with the flow platform's bond pad layout (both in CI) |
| `make clock-agreement`, `make clock-flow-extraction` | the clock-tree check on the routed ECO's own extraction, and each clock's insertion and skew against sign-off's (within 3 % and 30 ps) |
| `make clock-power`, `make clock-stages` | the clock network's power by part, clock, unit and gate on the sign-off run's activity, and each core_clk tap's and gate's earliest and latest stages |
| `make check-rate-switch-slow`, `make check-rate-switch-fast`, `make check-tchk-judge-selftest` | the rate switch on the routed netlist with the layout's delays, every timing-check violation judged against the synchronizer first flops of `constraints/synchronizer_first_flops.txt` and rst_n's low time; the judge's self-test on planted reports |
| `make upstream-clock-slow`, `make upstream-clock-fast`, `make upstream-clock-selftest` | up_tx_clk's phases at the pin, every status record and the same run's timing checks with the layout's delays; the self-test runs on release 1.0 |
| `make defects`, `make defect-selftest` | the tests of the four mended interface rules at LINKS 24 and 32, and the same tests on the RTL before the mends, where each must fail |
| `make release-1.0`, `make release-1.1`, `make release-1.2` | each release built from its own commit under `build/releases/`, its final DEF checked against the released MD5 (outside CI) |
| `make grade-rtl`, `make grade-netlist` | the 180 MHz grade's mode A workload with its own register values, on the RTL and on the routed netlist |
| `make power-grade`, `make power-mode-b`, `make power-calibrate` | the 180 MHz grade's power from its test's activity, mode B's from sign-off's power check in func_b, and the own power run checked against sign-off's |
| `make signoff` | builds releases 1.2 and 1.1, rebuilds release 1.3 from a clean checkout to GDS, runs `signoff run signoff/petrolina_vbi.toml --record` and the project's own scripts |

The build needs the machine's `signoff` command (sign-off, version 1.6d), the IHP SG13G2 PDK
under `$PDK_ROOT`, OpenROAD and KLayout, and the synthesis, layout, simulation and
equivalence tools that `tools/README.rst` names with their versions. Everything that names one
of those tools lies in `tools/`. `build/` holds every output and is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `petrolina_vbi` |
| `tb/`, `ref/`, `tests/` | testbench, reference model, vectors and cases, netlist benches, deliberate faults |
| `model/` | Murphi models of the protocol and the gather pipeline |
| `constraints/` | the SDC for the modes func_a, func_b, shift and the flow |
| `flow/` | the layout stages in Tcl, from floorplan to GDS |
| `scripts/` | the project's own checks, the connectivity tables, views and pin order |
| `signoff/` | the sign-off configuration with release 1.3's goals and frozen table, mode B's power configuration, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review, protocol model, block connectivity and cut lines |
| `runs/` | the run table, the sign-off figures and a record of each run that decided something |
| `tools/` | tool commands, synthesis script, versions, log excerpts |

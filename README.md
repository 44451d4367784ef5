# Petrolina-VBI

Petrolina-VBI is the submodule link controller of an HVDC valve-base line card, a full chip in
IHP SG13G2. It drives up to 24 Manchester-coded submodule fibers of a modular multilevel
converter and talks to the arm controller over a 4-bit upstream link. In every 50 us control
cycle it takes a block of commands, launches each submodule's command so that all of them
receive it at the same instant, gathers and calibrates their 128-bit status frames, reissues
what was lost, and returns one status record. The core runs at 150 MHz (mode A, 50 Mbaud
submodules) or 120 MHz (mode B, 40 Mbaud), with 14 SRAM macros, full scan and clock gating,
on a 2625.5 um square die with a pad ring.

![Routed layout](doc/images/petrolina_vbi_layout.png)

The chip is placed and routed on the freeze outline (a 2625.5 um die with 24 pad sites a
side), with no router violation, filled, streamed to GDS with its pad ring and seal ring.
Release 1.0 (R058) passes its full sign-off run, **SIGNOFF PASS**, every check at its
target in every mode and at every corner. Release 1.1 (R059) is release 1.0 with one
functional ECO on its routed database: a duty-cycle restore on up_clk, so that the
forwarded clock up_tx_clk keeps every pulse with the layout's delays. It has a sign-off
configuration of its own with the same limits, which holds release 1.0's ports, pins, pin
order, outline and placement. One requirement stays open outside the sign-off command in
both releases: the rate switch simulated with the layout's delays, where the clock input
pads shorten every core_clk low phase (see the open items). Both release notes are below.
`make signoff` from a clean clone of commit 9ec7379 rebuilt both releases from the RTL in
3 hours 38 minutes and ended both sign-off configurations with SIGNOFF PASS, every figure
that `runs/signoff.csv` holds unchanged; the only failing runs were the four listed
rate-switch runs with the layout's delays (R060).

## Status

Figures come from R058: the layout that the flow of commit 68ef098 builds on 8 threads,
the full `signoff run` on it (`runs/signoff.csv`) and the project's own scripts on the same
layout. A rebuild of that commit from an empty build folder gives the same placed, routed
and final DEF and netlist. Later commits leave that layout as it is: they change documents,
the testbench and a proof added to `make checks` (R057), the pending list and the run
records, and add release 1.1's ECO beside it; the bench and mutant figures below are those
of the sign-off run, before R057's checks. The run records in `runs/` give the history, and R056 the figures
of the previous layout on this outline. Release 1.1 (R059) keeps every figure of this table
except up_clk's, which its own table under Release 1.1 gives.

| Target (requirements) | Limit | Measured | Result |
|---|---|---|---|
| Die | square, at most 6,900,000 um2 (freeze outline) | 2625.5 x 2625.5 um, 6.893 mm2 | met |
| Starting utilization | 62 % | 63.8 % (69.1 % after the tree, repair and ECO) | met within 2 points |
| SRAM macros | 14, 1.268 mm2 | 14, 1,268,008 um2, R0 and MX only | met |
| Cells (estimate 100,000, ceiling 200,000) | estimate | 58,813 synthesized, pads and macros aside; 76,162 placed with scan, tree, repair and hold cells | |
| Routing | Metal1 to Metal5, no violation | 0 router violations | met |
| Setup, func_a, core_clk 150 MHz, slow, 5 % OCV | >= 0 | +0.395 ns | met |
| Setup, func_b, core_clk 120 MHz | >= 0 | +0.974 ns | met |
| Setup, shift, 25 MHz | >= 0 | +5.256 ns (the scan_out[0] output; registers +13.191 ns) | met |
| Upstream transmit | 4.0 ns max and -1.0 ns min against up_tx_clk, 10 pF | output setup +0.489 ns at slow, output hold +0.116 ns at fast | met |
| Link transmit | clock-to-out at most 12 ns | +1.735 ns against its bound at slow | met |
| Recovery (reset release) | >= 0 | +0.316 ns at slow in func_a, +0.631 ns in func_b | met |
| Hold, all three modes | >= 0 at slow, typical and fast | func_a and func_b +0.103 ns at fast; shift +0.038 ns at fast | met |
| Uncertainty | setup 3 %, hold 50 ps | in the constraints; sign-off `sdc` passes | met |
| core_clk insertion delay from its pad | <= 3.5 ns, both modes | 2.847 to 3.432 ns at slow in func_a, 2.799 to 3.384 ns in func_b; 1.258 to 1.566 ns at fast | met |
| Skew, core_clk | <= 0.6 ns | 0.585 ns at slow, 0.413 ns typical, 0.308 ns fast | met |
| Skew, up_clk | <= 0.5 ns | 0.159 ns at slow | met |
| up_clk tree at fast (plan) | < 0.8 ns | 0.688 to 0.770 ns | met |
| Clock-pin slew at typical, port-register skew in every mode | sign-off `clocks` | worst clock-pin slew 95 ps at typical, 0 of 12,173 pins over 150 ps; port registers within their bands in every mode | met |
| Slew, capacitance, fanout | kit limits | no pin over a limit at any corner | met |
| Status latency, CRC-good to status bank | <= 12 cycles | 9 | met |
| Control cycle, mode A / mode B | <= 50 us | 35,257 ns / 39,607 ns | met |
| Hold buffers | < 2 % of cell area | 1.479 % | met |
| TopMetal2 spacing (TM2.bR) | 5 um where wider than 5 um over 50 um | 0 pairs too close | met |
| DRC and LVS | no waiver, with fill | DRC: no marker of the kit's main deck (863 rules), extra rules or density deck on the filled GDS (1,151 markers inside the pad cells, which it reads as black boxes, where a bond pad meets its I/O cell, are not counted); LVS passes, 26 of 26 | met |
| Static IR drop | <= 3 % per rail | VDD 0.37 %, VSS 0.44 % | met |
| Rate switch, routed netlist | no core_clk pulse < 3.333 ns, no frame lost | passes without delays (288 frames, shortest phase 3.333 ns); fails with the layout's delays (shortest low phase 2.0 ns at slow, where no status record returns, and 2.4 ns at fast, where all records are right) | open |
| Scan | full scan, two chains | 2 chains of 6,085 and 6,084 flops, 4 lockup latches; shift simulation of the routed netlist passes | met |
| Four-state reset | no control output unknown | passes on the routed netlist | met |
| Testbench, coverage, mutants | every run passes; 90 % lines and branches; 26/30 and 14/20 | sign-off bench 18 of 18 items; 99.41 % lines, 98.17 % branches; 26 of 30 and 16 of 20; bench on the routed netlist passes (24 of 24) | met |
| Equivalence | routed netlist equal to the RTL | proved (scan_en held at 0), in the sign-off run and by the project's own run on the routed netlist | met |

The sign-off power check gives 150.2 mW at the typical corner on the bench's mode A workload
(`test=workload_a`), of which 60.3 mW in the clock network and 19.0 mW in the pad cells, from a
run without cell delays, so glitch power is left out. The IR drop run uses the same power.
R056 took 161.7 mW, 72.2 mW of it in the clock network, before its tree buffers stood at
their loads.

The full run ended:

    SIGNOFF PASS petrolina_vbi: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own scripts pass on the same layout: the clock-tree check in every mode and
corner, the hold-buffer share, the TopMetal2 spacing, the scan shift, four-state, multiplier
and zero-delay rate-switch simulations, and the transmit frame bound proof (R057), and every
self-test fails on its bad input. The two
rate-switch runs with the layout's delays fail, as listed in `signoff/pending`.

The chip is one level, laid out flat, so no separate flat-timing run is needed: sign-off
timing is the flat timing.

### Open items

- Rate switch with delays. The clock input pad delays a falling edge about 1.1 ns more
  than a rising one at the board's 1.0 ns transition (0.9 ns at fast), so every core_clk
  low phase is about 2.0 ns at slow and 2.4 ns at fast, steady or switching (2.21 and
  2.46 ns already at the clk_a pad's output). In release 1.0 the same loss on up_clk leaves
  3.90 ns of low phase at the 30 mA transmit pad at slow, whose fall into 10 pF takes
  longer, so up_tx_clk loses its pulses and no status record returns; release 1.1 closes
  that half. The tree's own share is under 0.2 ns. The run without delays is the hand-off
  result for core_clk; the delay runs stay in as listed misses in both releases.
- Margins are thin on three clock figures: core_clk skew 0.585 ns against 0.6 ns,
  insertion 3.432 ns against 3.5 ns (tap 4's tree, six levels deep for 497 clock pins, and
  0.375 ns of balancing buffers on tap 4's branch at the latest sink), and the up_clk tree
  at fast 0.770 ns against the plan's 0.8 ns (0.714 ns from the restore's output in release
  1.1). The specification's clock tree latency section gives the stage table and the budget
  that the latest path overruns. Building the taps as trees of the least depth is the next
  step for margin, in a later release. On the flow's own extraction, with its port nets,
  the latest core_clk sink of R059 reads 3.538 ns.
- The recorder's write sets 3 and 4 are left to placement and do not stand beside recorders
  6 and 7 (R052). Eight mutants of the sign-off draw survive, above both bars. R057 traces
  them: none changes a pin in a simulation without delays or the RTL's assertions, and two
  (an unsynchronized release of the clk_a select side, a bad block that sets a bit of the
  good-block count) would matter in the chip, yet only timing or the receiver's Gray-count
  assertion in `make bench` shows. R057 also adds the checks that take two further draws
  to 28 of 30 with 15 and 16 of 20.

`signoff/pending` lists every failing item with its figure and cause, and CI fails on any
that it does not list.

### Release 1.0

Version 1.0 is the layout of R058, which the flow and RTL of commit 68ef098 build, with
the documents of the commit that carries this note. Closed: every sign-off check at its target (timing in every mode and corner,
clocks, electrical limits, DRC and LVS with fill, IR drop, power, the testbench, coverage,
mutants and equivalence), and the project's own clock-tree, hold-buffer, TopMetal2, scan,
four-state, multiplier and zero-delay rate-switch checks. Open: the rate switch with the
layout's delays, caused by the clock input pad's duty-cycle loss, as above. `make views`
and `make pin-order` build and read back the hand-off views of this layout (GDS, LEF,
Liberty at slow and fast for func_a and func_b, netlists with and without supplies, SPEF
at slow and fast, SDC of the three modes), and the integration notes give its figures.

### Release 1.1

Version 1.1 is the layout of R059: release 1.0's routed and filled database of R058 with the
up_clk duty-cycle restore added by `eco/up_clk_duty.tcl`, as the RTL patch in `eco/`
describes it, built by the commit that carries this note. The ECO's layout is that of
commit 2d7158f, whose sign-off run is recorded; later commits change only comments of its
script, which give the same DEF, and the documents. The restore is an AND of the up_clk pad's output and a copy of it delayed by
two delay cells, ahead of the up_clk test mux, and logically a buffer. It delays up_clk's
rising edge by 1.015 ns at slow and 0.440 ns at fast and its falling edge by 0.100 and
0.033 ns, which gives back most of the low phase that the input pad takes.

| Target of the change | Limit | Measured (R059) | Result |
|---|---|---|---|
| up_tx_clk at the pin into 10 pF, each phase, simulation with the layout's delays | >= 4.5 ns at slow and fast | 5.022 high, 4.978 low at slow; 5.111 high, 4.889 low at fast (release 1.0: no pulse at slow, 4.487 low at fast) | met |
| Rate switch with the layout's delays, upstream | every status record right at slow and fast | every record right at both corners (release 1.0: none at slow) | met |
| up_clk skew | <= 0.5 ns | 0.159 ns at slow, 0.082 ns at fast | met |
| up_clk tree at fast (plan), from the restore's output | < 0.8 ns | 0.632 to 0.714 ns; 1.139 to 1.221 ns from the pad with the restore | met |
| Upstream receive hold at fast, setup at slow | >= 0 | +1.369 ns (release 1.0 +1.820 ns), +1.881 ns (+0.954 ns) | met |
| Upstream transmit setup at slow, hold at fast | >= 0 | +0.460 ns, +0.099 ns, as release 1.0 | met |
| Frozen against release 1.0 | ports, pins, pin order, outline, placement kept | all kept; 3 cells added, none moved, resized or removed; 4 nets routed again (sign-off counts 5) | met |
| Equivalence | ECO netlist equal to the synthesized patched RTL | proved by sign-off's equiv check and by `make eco-equivalence` | met |

The full sign-off run of release 1.1's configuration, from a clean clone, ended:

    SIGNOFF PASS petrolina_vbi_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

(the lock check has nothing to compare outside the project's own folder, and passes in it).
The combined `make signoff` of R060, from a clean clone of 9ec7379 with an empty build
folder, rebuilt release 1.0 and this ECO on it and ended the same way, with the same DEF.
Every figure of the table under Status stays as in R058 except up_clk's: setup, hold, power,
IR drop, DRC, LVS and the bench figures are the same, 76,165 cells are placed, and branch
coverage of the patched RTL is 98.45 %. The project's own scripts pass on release 1.1's
layout, views and pin order included, except the two rate-switch runs with delays, whose
core_clk part stays listed as in release 1.0.

The phase goals have no figure in the sign-off command's run, which does not simulate the
pads with delays, so the project's scripts `eco-upstream-clock-slow` and
`eco-upstream-clock-fast` hold them, and `eco-upstream-clock-selftest` shows that they fail
on release 1.0's layout. The ECO script times all nine scenes before and after the change
and stops if the change brings any endpoint below zero; none went below zero. A hold repair
limited to the moved endpoints was tried and not kept, because at a trial margin it bought
hold at fast with setup at slow (R059), so the script repairs nothing. The restore's phases hold for up_clk edges of 0.4 to 1.5 ns at the pin (the
constraints assume 1.0 ns). Closed by 1.1: the upstream half of the rate switch with delays.
Open in 1.1: core_clk's low phase with delays (about 2.0 ns at slow and 2.4 ns at fast at its
sinks, from the clk_a and clk_b pads), which a restore of its own would cure only by adding
about 1.0 ns to an insertion of 3.432 ns against 3.5 ns. A steady 150 MHz clock that loses
any duty cycle cannot give both of its phases 3.333 ns, half its period, so the
requirement that core_clk have no pulse shorter than 3.333 ns stays unmet with the
layout's delays, and the two runs stay listed misses. The
three restore cells are not reached by scan, since the test mux takes spi_clk in shift.

The flow's own extraction had read clock wires at half of sign-off's delay: the platform's RC
script leaves 2 ohm vias in every database of the flow, against the LEF's 20 ohm. The ECO
extracts with the LEF's values (`flow/extraction.tcl`), and R059 gives the flow's clock
figures beside sign-off's. Release 1.0's flow keeps its 2 ohm vias, since it must rebuild R058.

### Building 1.0 and 1.1

`make gds` builds release 1.0's layout (`build/pnr/5_final.*`) from the RTL and flow of this
checkout, which are release 1.0's. `make eco-gds` then builds release 1.1 on it: `make
eco-src` applies `eco/` to a copy of the sources under `build/eco/src`, and `make eco-layout`
runs the ECO script on `build/pnr/5_final.odb` into `build/eco/pnr/6_eco.*`. `make signoff`
does both from scratch and runs both sign-off configurations (`signoff/petrolina_vbi.toml`,
`signoff/petrolina_vbi_eco.toml`) and the project's scripts of each; `make eco-views` writes
release 1.1's hand-off views into `build/eco/views`.

## RTL changes after freeze

The RTL was frozen at commit 6f5ab17. Each change since then has a report line of a routed
layout as its reason, passes the bench and the mutant bars, keeps the status latency and
both control cycles, and is proved equal to its netlist; each is recorded in `runs/`.

| Run | Change | Reason |
|---|---|---|
| R040 | pipelined register port, reset release hops toward each region, recorder write sets and a write register at each status bank, 30 mA upstream transmit pads | R035's setup, recovery, slew and lost up_tx_clk pulses |
| R050 | the SPI memory window request registered beside each unit that owns memory in it | R046's func_a setup, -1.091 ns from the region select into the receive buffer's port |
| R055 | the recorder's access staged once before its write sets, its window read captured two cycles after the read edge with the select held | the recorder's select running the macro column in one cycle (-0.853 and -0.879 ns on the global routes) |
| R056 | the calibration multiplier's first stage in carry-save form, with an exhaustive check of both bytes (`make check-multiplier`) | R046's 13 endpoints in the multiplier, -0.452 ns |
| R056 | a buffer at the end of each upstream transmit delay element | the last delay cell drove the pad's wire, -0.76 ns of output setup on the calibrated global routes |

The supply pad count follows the freeze outline's 96 sites.

## Build and test

The test command is `make ci`, which `.ci/run` calls on a clean clone. It runs the sign-off
command's lock, design, bench and coverage checks and its mutants, synthesis, the early
constraint checks on the synthesized and placed design, the layout flow at full size through
detailed routing, the routed ECO and the filler cells, the sign-off command's placement, routing and timing checks on
that layout (failing on any item that `signoff/pending` does not list), the equivalence of the
flow's last netlist with the RTL, the floorplan and scan check, the pin order, and the
netlist simulations, and release 1.1's ECO on the flow's layout with its equivalence and
frozen checks. The layout runs on 8 threads, the count of the recorded runs, because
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
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make gds` | the layout flow stage by stage, under `build/`; `eco` is the routed repair of slew, load, setup and hold |
| `make connectivity` | the block and cut tables of the placed design |
| `make checks` | the project's own scripts on the final layout, the exhaustive check of the calibration multiplier's RTL, and the proof that a sending link never counts past its frame |
| `make views`, `make pin-order` | the hand-off views and the pin order, under `build/views/` |
| `make eco-src`, `make eco-synth`, `make eco-layout`, `make eco-gds` | release 1.1's ECO: the patched sources, their synthesis, the ECO on release 1.0's final database, its GDS |
| `make eco-checks`, `make eco-rate-switch-slow`, `make eco-upstream-clock-slow` (and `-fast`), `make eco-upstream-clock-selftest`, `make eco-equivalence`, `make eco-views` | the project's own scripts on release 1.1's layout |
| `make signoff` | rebuilds from a clean checkout to GDS, runs `signoff run signoff/petrolina_vbi.toml --record` and the project's own scripts, then builds release 1.1 and runs `signoff run signoff/petrolina_vbi_eco.toml --record` and its scripts |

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
| `signoff/` | the sign-off configurations of release 1.0 and of the ECO of release 1.1, the locked limits and the pending list |
| `eco/` | release 1.1's ECO: the RTL and test patches, its constraint and the layout script |
| `doc/` | specification, interface, integration notes, design review, protocol model, block connectivity and cut lines |
| `runs/` | the run table, the sign-off figures and a record of each run that decided something |
| `tools/` | tool commands, synthesis script, versions, log excerpts |

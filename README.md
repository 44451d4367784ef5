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
The full sign-off run on that layout ends **SIGNOFF PASS**: every sign-off check passes at
its target, in every mode and at every corner. One requirement stays open outside the
sign-off command: the rate switch simulated with the layout's delays, where the clock
input pad shortens every core_clk low phase (see the open items). The run without delays
is the hand-off result. Release 1.0 is declared below.

## Status

Figures come from R058: the layout that the flow of commit 68ef098 builds on 8 threads,
the full `signoff run` on it (`runs/signoff.csv`) and the project's own scripts on the same
layout. A rebuild of that commit from an empty build folder gives the same placed, routed
and final DEF and netlist. Later commits change only documents, the testbench and a proof
added to `make checks` (R057), the pending list and the run records; the bench and mutant
figures below are those of the sign-off run, before R057's checks. The run records in `runs/` give the history, and R056 the figures
of the previous layout on this outline.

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
  2.46 ns already at the clk_a pad's output). At slow the same loss on up_clk leaves
  3.90 ns of low phase at the 30 mA transmit pad, whose fall into 10 pF takes longer, so
  up_tx_clk loses its pulses and no status record returns. The tree's own share is under
  0.2 ns. The run without delays is the hand-off result; the delay runs stay in as listed
  misses.
- Margins are thin on three clock figures: core_clk skew 0.585 ns against 0.6 ns,
  insertion 3.432 ns against 3.5 ns (tap 4's tree, six levels deep for 497 clock pins), and
  the up_clk tree at fast 0.770 ns against the plan's 0.8 ns. The specification's clock
  tree latency section gives the stage table and the budget that the latest path overruns.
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
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make gds` | the layout flow stage by stage, under `build/`; `eco` is the routed repair of slew, load, setup and hold |
| `make connectivity` | the block and cut tables of the placed design |
| `make checks` | the project's own scripts on the final layout, the exhaustive check of the calibration multiplier's RTL, and the proof that a sending link never counts past its frame |
| `make views`, `make pin-order` | the hand-off views and the pin order, under `build/views/` |
| `make signoff` | rebuilds from a clean checkout to GDS, runs `signoff run signoff/petrolina_vbi.toml --record` and the project's own scripts |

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
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review, protocol model, block connectivity and cut lines |
| `runs/` | the run table, the sign-off figures and a record of each run that decided something |
| `tools/` | tool commands, synthesis script, versions, log excerpts |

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
Three releases are signed off. Release 1.0 (R058) passes its full sign-off run. Release 1.1
(R059) is release 1.0 with one functional ECO on its routed database, a duty-cycle restore on
up_clk, so that the forwarded clock up_tx_clk keeps every pulse with the layout's delays.
Release 1.2 (R063) is a new layout of release 1.1's design with the restore in the RTL, the
same outline, pad ring and pin order, and new clock trees: core_clk ends at most 2.953 ns after
its pad instead of 3.432 ns, with 0.385 ns of skew instead of 0.585 ns, and the clock network
takes 37.0 mW instead of 60.3 mW. Its sign-off run ends SIGNOFF PASS with every goal of its
configuration met. One requirement stays open outside the sign-off command in every release:
the rate switch simulated with the layout's delays, where the clock input pads shorten every
core_clk low phase (see the open items). The release notes are below.

## Status

Figures come from R063: the layout that the flow of commit c31bf03 builds on 8 threads, the
full `signoff run` on it (`runs/signoff.csv`) and the project's own scripts on the same
layout. Later commits change documents only, and remove a procedure that no stage calls. Release
1.1's figures (R058, and R059 where its ECO moved them) stand beside them. The run records in
`runs/` give the history.

| Target (requirements) | Limit | Release 1.1 (R058, R059) | Release 1.2 (R063) | Result |
|---|---|---|---|---|
| Die | square, at most 6,900,000 um2 (freeze outline) | 2625.5 x 2625.5 um | 2625.5 x 2625.5 um, outline, ports, pins and pin order held against release 1.1 by sign-off's frozen check | met |
| Starting utilization | 62 % | 63.8 % (69.1 % final) | 63.8 % (68.1 % final) | met within 2 points |
| SRAM macros | 14, 1.268 mm2 | 14, R0 and MX only | 14, 1,268,008 um2, R0 and MX only | met |
| Cells (estimate 100,000, ceiling 200,000) | estimate | 58,813 synthesized; 76,165 placed | 58,776 synthesized, pads and macros aside; 75,960 placed with scan, tree, repair and hold cells | |
| Routing | Metal1 to Metal5, no violation | 0 router violations | 0 router violations | met |
| Setup, func_a, core_clk 150 MHz, slow, 5 % OCV | >= 0 (release 1.2: >= +0.2 ns) | +0.395 ns | +0.468 ns (goal met) | met |
| Setup, func_b, core_clk 120 MHz | >= 0 | +0.974 ns | +2.085 ns | met |
| Setup, shift, 25 MHz | >= 0 | +5.256 ns | +5.475 ns (the scan_out[0] output; registers +14.365 ns) | met |
| Upstream transmit | 4.0 ns max and -1.0 ns min against up_tx_clk, 10 pF | output setup +0.489 ns at slow, output hold +0.116 ns at fast | output setup +0.687 ns at slow, output hold +0.071 ns at fast | met |
| Link transmit, recovery | clock-to-out at most 12 ns; >= 0 | +1.735 ns against its bound; recovery +0.316 ns | every output's setup at least +0.687 ns at slow; recovery +0.978 ns | met |
| Hold, all three modes | >= 0 at slow, typical and fast | +0.103 ns func_a and func_b, +0.038 ns shift, at fast | func_a and func_b +0.096 ns at fast (output hold on up_tx_d +0.071 ns); shift +0.093 ns at fast | met |
| Uncertainty | setup 3 %, hold 50 ps | in the constraints; sign-off `sdc` passes | in the constraints; sign-off `sdc` passes | met |
| core_clk insertion delay from its pad, slow | <= 3.5 ns (release 1.2: <= 3.2 ns on both extractions) | 2.847 to 3.432 ns (flow's extraction 3.538 ns) | 2.568 to 2.953 ns in func_a, 2.508 to 2.893 ns in func_b (flow's extraction 2.980 ns) | met |
| Skew, core_clk | <= 0.6 ns (release 1.2: <= 0.45 ns) | 0.585 ns slow, 0.413 typical, 0.308 fast | 0.385 ns slow, 0.289 typical, 0.226 fast (flow's extraction 0.395 ns at slow) | met |
| Skew, up_clk | <= 0.5 ns | 0.159 ns at slow | 0.187 ns at slow | met |
| up_clk tree at fast below the restore (plan < 0.8 ns; release 1.2: <= 0.7 ns) | | 0.632 to 0.714 ns | 0.479 to 0.563 ns | met |
| Flow's and sign-off's extraction agree (release 1.2) | 3 % on insertion, 30 ps on skew | 3.1 % and 24 ps at slow (R059) | within 1.0 % and 10 ps for both clocks, both modes, three corners | met |
| Clock-pin slew at typical, port-register skew in every mode | sign-off `clocks` | 95 ps worst, none over 150 ps | worst clock-pin slew 76 ps at typical, none of 12,173 over 150 ps; port registers within 0.116 ns of their mean in func_a and func_b, 0.391 ns in shift | met |
| Slew, capacitance, fanout | kit limits, fanout 8 on clocks too | no pin over a limit | no pin over a limit at any corner | met |
| Clock network power, typical, test=workload_a (release 1.2) | <= 48 mW | 60.3 mW | 37.0 mW | met |
| Power, same run (release 1.2) | <= 138 mW | 150.2 mW | 126.6 mW | met |
| Status latency, CRC-good to status bank | <= 12 cycles | 9 | 9 | met |
| Control cycle, mode A / mode B | <= 50 us | 35,257 ns / 39,607 ns | 35,257 ns / 39,607 ns | met |
| Hold buffers | < 2 % of cell area | 1.479 % | 1.763 % | met |
| TopMetal2 spacing (TM2.bR) | 5 um where wider than 5 um over 50 um | 0 pairs too close | 0 pairs too close | met |
| DRC and LVS | no waiver, with fill | DRC clean (main deck, extra rules, density); LVS 26 of 26 | DRC: the kit's deck (863 rules) and the density rules pass on the filled GDS; LVS passes, 26 of 26 | met |
| Static IR drop | <= 3 % per rail | VDD 0.37 %, VSS 0.44 % | VDD 0.41 %, VSS 0.37 % | met |
| up_tx_clk phases at the pin with the layout's delays | >= 4.5 ns, every status record right | 5.022/4.978 ns slow, 5.111/4.889 ns fast | 4.918/5.082 ns slow, 5.097/4.903 ns fast, every record right | met |
| Rate switch, routed netlist | no core_clk pulse < 3.333 ns, no frame lost | passes without delays; with delays core_clk low phase about 2.0 ns slow, 2.4 ns fast | passes without delays (288 frames, shortest phase 3.333 ns); with delays core_clk low phase 1.996 ns slow, 2.366 ns fast | open |
| Scan | full scan, two chains | 2 chains of 6,085 and 6,084 flops, 4 lockup latches | the same chains; shift simulation of the routed netlist passes | met |
| Four-state reset | no control output unknown | passes | passes on the routed netlist | met |
| Testbench, coverage, mutants | every run passes; 90 % lines and branches; 26/30 and 14/20 | 18 of 18; 99.41 % lines, 98.17 % branches; 26/30 and 16/20 | sign-off bench 18 of 18; 99.41 % lines, 98.45 % branches; 26/30 and 16/20; bench on the routed netlist passes (24 of 24) | met |
| Equivalence | routed netlist equal to the RTL | proved | proved (scan_en held at 0) in the sign-off run | met |

The sign-off power check gives 126.6 mW at the typical corner on the bench's mode A workload
(`test=workload_a`), from a run without cell delays, so glitch power is left out. `make
clock-power` splits it (R063 beside R061's measurement of release 1.1):

| Part, mW | Release 1.1 | Release 1.2 |
|---|---|---|
| Clock network: tree buffers' internal power | 37.8 | 18.3 |
| Clock network: switching of the clock nets | 22.5 | 18.7 |
| Registers (almost all clock-pin internal power) | 70.0 | 69.7 |
| Pad cells | 19.0 | 19.0 |
| SRAMs and other logic | 0.9 | 0.9 |
| Total | 150.2 | 126.6 |

The full run ended:

    SIGNOFF PASS petrolina_vbi: 30 passed; not applicable: rebuilt, levels, faults, record

The project's own scripts pass on the same layout: the clock-tree check in every mode and
corner at release 1.2's goals, the agreement of the two extractions, the hold-buffer share,
the TopMetal2 spacing, the scan shift, four-state, multiplier and zero-delay rate-switch
simulations, the upstream clock at slow and fast with the layout's delays, the transmit frame
bound proof, the views and the pin order, and every self-test fails on its bad input. The two
rate-switch runs with the layout's delays fail on core_clk, as listed in `signoff/pending`.

`make signoff` from a clean clone of commit c31bf03 in the project's folder, with an empty
build folder, took 2 hours 57 minutes: it rebuilt release 1.1 (and release 1.0 for the upstream
self-test) with their released DEFs, rebuilt release 1.2 with the same final DEF as R063 (MD5
fba22eef...), ended `SIGNOFF PASS petrolina_vbi: 30 passed` with every goal met, and ran every
project script as above; it exits non-zero only on the two listed rate-switch runs.

The chip is one level, laid out flat, so no separate flat-timing run is needed: sign-off
timing is the flat timing.

### Open items

- Rate switch with delays. The clk_a and clk_b input pads delay a falling edge about 1.1 ns
  more than a rising one at the board's 1.0 ns transition (0.9 ns at fast), so every
  core_clk low phase is about 2.0 ns at slow and 2.4 ns at fast, steady or switching (2.21
  and 2.46 ns already at the clk_a pad's output). The tree's own share is under 0.2 ns. A
  steady 150 MHz clock that loses any duty cycle cannot give both of its phases 3.333 ns, so
  the requirement that core_clk have no pulse shorter than half a clk_a period stays unmet
  with the layout's delays. A restore like up_clk's would add about 1.0 ns to an insertion
  that now has 0.55 ns to the 3.5 ns limit and 0.25 ns to release 1.2's goal. The run without
  delays is the hand-off result for core_clk; the two delay runs stay listed misses.
- The link groups' clock gates are open for the whole mode-A workload (R061), so they save no
  power there, and the registers' 69.7 mW of clock-pin power is untouched by release 1.2. No
  register bank was gated further, because the clock targets were met by the trees alone.
- Two recorder gates' clock pins see 0.21 and 0.27 ns of slew at typical on the flow's
  extraction, at the top of tap 4's tree where they are moved to clock their macros early.
  The clocks check counts register clock pins only, and the cell's Liberty allows it.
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

### Building 1.0, 1.1 and 1.2

`make gds` builds release 1.2's layout (`build/pnr/5_final.*`) from this checkout. `make
release-1.0` and `make release-1.1` extract commits 68ef098 and 4147526 into
`build/releases/1.0` and `build/releases/1.1`, build each there on 8 threads and check the MD5
of its final DEF against the released one (be347b8f... and 80b57326...). `make signoff` builds
release 1.1 (the reference of the frozen check), rebuilds release 1.2 from scratch, runs
`signoff run signoff/petrolina_vbi.toml --record` and the project's own scripts, whose
upstream clock self-test builds release 1.0 as its bad input.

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
| R062 | the up_clk duty-cycle restore (`clk_duty_restore`, three kit cells ahead of the up_clk test mux) as ordinary RTL | release 1.1's ECO of R059, folded into the sources of release 1.2 |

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
| `make clock-agreement`, `make clock-flow-extraction` | the clock-tree check on the routed ECO's own extraction, and each clock's insertion and skew against sign-off's (within 3 % and 30 ps) |
| `make clock-power`, `make clock-stages` | the clock network's power by part, clock, unit and gate on the sign-off run's activity, and each core_clk tap's and gate's earliest and latest stages |
| `make upstream-clock-slow`, `make upstream-clock-fast`, `make upstream-clock-selftest` | up_tx_clk's phases at the pin and every status record with the layout's delays; the self-test runs on release 1.0 |
| `make release-1.0`, `make release-1.1` | each release built from its own commit under `build/releases/`, its final DEF checked against the released MD5 (outside CI) |
| `make signoff` | builds release 1.1, rebuilds release 1.2 from a clean checkout to GDS, runs `signoff run signoff/petrolina_vbi.toml --record` and the project's own scripts |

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
| `signoff/` | the sign-off configuration with release 1.2's goals and frozen table, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review, protocol model, block connectivity and cut lines |
| `runs/` | the run table, the sign-off figures and a record of each run that decided something |
| `tools/` | tool commands, synthesis script, versions, log excerpts |

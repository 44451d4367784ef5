# Petrolina-VBI

Petrolina-VBI is the submodule link controller of an HVDC valve-base line card, a full chip in
IHP SG13G2. It drives up to 24 Manchester-coded submodule fibers of a modular multilevel
converter and talks to the arm controller over a 4-bit upstream link. In every 50 us control
cycle it takes a block of commands, launches each submodule's command so that all of them
receive it at the same instant, gathers and calibrates their 128-bit status frames, reissues
what was lost, and returns one status record. The core runs at 150 MHz (mode A, 50 Mbaud
submodules) or 120 MHz (mode B, 40 Mbaud), with 14 SRAM macros, full scan and clock gating,
on a 2645 um square die with a pad ring.

![Routed layout](doc/images/petrolina_vbi_layout.png)

The chip is placed, routed with no router violation, filled and streamed to GDS with its pad
ring and seal ring, and the full sign-off run has been made on that layout. It is **not signed
off**: the run ends SIGNOFF FAIL (24 checks pass; structure, drc, slack, clocks and
electrical fail), and every failing item stands in `signoff/pending` with its figure and
cause. The table and the open items below say where it stands.

## Status

Figures come from the full `signoff run` of R035 (the layout of commit 7424e0d, rebuilt
unchanged at the present commit; `runs/signoff.csv`) and the project's own scripts on the
same layout, unless the last column names another run.

| Target (requirements) | Limit | Measured | Result |
|---|---|---|---|
| Die | square, within 7 mm2 | 2645 x 2645 um, 6.996 mm2 | met |
| Starting utilization | 62 % | 60.9 % at LINKS = 24 (65.8 % after the tree and repair) | met within 2 points |
| SRAM macros | 14, 1.268 mm2 | 14, 1,268,008 um2, R0 and MX only | met |
| Cells (estimate 100,000, ceiling 200,000) | estimate | 56,149 synthesized; 73,835 placed with scan, tree, repair and hold cells | |
| Routing | Metal1 to Metal5, no violation | 0 router violations; sign-off routing check passes | met |
| Setup, func_a, core_clk 150 MHz, slow, 5 % OCV | >= 0 | -0.894 ns, 39 endpoints in the register port | open |
| Setup, func_b, core_clk 120 MHz | >= 0 | met | met |
| Setup, shift, 25 MHz | >= 0 | met | met |
| Recovery (reset release) | >= 0 | -0.577 ns (func_a), -0.395 ns (func_b), 8 endpoints | open |
| Hold, func_a and func_b | >= 0 at slow and fast | slow met; fast -0.077 ns (74 endpoints), typical -0.004 ns (1) | open |
| Hold, shift | >= 0 | -0.227 ns at slow (1 endpoint), -0.427 ns at fast (165) | open |
| Uncertainty | setup 3 %, hold 50 ps | in the constraints; sign-off `sdc` passes | met |
| core_clk insertion delay from its pad | <= 3.5 ns, both modes | 3.17 to 3.96 ns at slow, 1.38 to 1.87 ns at fast | open |
| Skew, core_clk | <= 0.6 ns | 0.788 ns at slow, 0.606 ns typical, 0.489 ns fast | open |
| Skew, up_clk | <= 0.5 ns | 0.28 ns at slow, 0.13 ns fast | met |
| up_clk tree at fast (plan) | < 0.8 ns | 0.67 to 0.81 ns | open by 0.01 ns |
| Slew, capacitance, fanout | kit limits | slew up to 1.68 ns (135 pins) and 498 fF (109 pins) at slow | open |
| spi_clk port skew in shift | <= 1.2 ns | 2.63 ns at slow | open |
| Status latency, CRC-good to status bank | <= 12 cycles | 9 (lone frame), 12 for a frame behind the grant gap | met |
| Control cycle, mode A / mode B | <= 50 us | 35,258 ns / 39,608 ns | met |
| Hold buffers | < 2 % of cell area | 1.849 % | met |
| TopMetal2 spacing (TM2.bR) | 5 um where wider than 5 um over 50 um | 0 pairs too close | met |
| DRC and LVS | no waiver, with fill | LVS passes (23 of 23); DRC fails density only (Activ, GatPoly, Metal1, Metal2 and Metal4 cover), R035 having metal fill only; the fill of R037 leaves only Metal2 short (31.5 % against 35 %) | open |
| Static IR drop | <= 3 % per rail | VDD 0.70 %, VSS 0.48 %, at 139.7 mW | met |
| Rate switch, routed netlist | no core_clk pulse < 3.333 ns, no frame lost | passes without delays (288 frames, shortest phase 3.333 ns); fails with the layout's delays (shortest low phase 2.07 ns at slow, 2.41 ns at fast) | open |
| Scan | full scan, two chains | 2 chains of 5,683 flops, 4 lockup latches; shift simulation of the routed netlist passes | met |
| Four-state reset | no control output unknown | passes on the routed netlist | met |
| Testbench, coverage, mutants | every run passes; 90 % lines and branches; 26/30 and 14/20 | 15 of 15 runs; 99.49 % lines, 98.02 % branches; 26 of 30 and 16 of 20; bench on the routed netlist passes | met |
| Equivalence | routed netlist equal to the RTL | proved (scan_en held at 0) | met |

The chip is one level, laid out flat, so no separate flat-timing run is needed: sign-off
timing is the flat timing.

### Open items

- Timing. Setup in func_a misses by 0.894 ns in the register port, whose cells the placer
  spreads along the macro column; reset recovery misses by 0.577 ns from the core reset
  synchronizer at the north-west corner to link group 2. Hold misses after routing at the
  fast corner (link group 1's command broadcast) and in shift (scan inputs and enables). No
  routed ECO stage has been kept: a first one (R036) routed cleanly but left setup worse.
- Clock tree. core_clk reaches link group 1 in the south-east at 3.96 ns against 3.5 ns, and
  its skew is 0.788 ns at the slow corner. The trunk runs down the west strip because the
  macro column blocks the north-south layers; a branch built for the far groups is the next
  step.
- Rate switch with delays. The input pads delay a falling edge about 1.1 ns more than a
  rising one at the board's 1.0 ns transition, which shortens every clock's low phase below
  3.333 ns, and at the slow corner up_tx_clk's low phase is shorter than its output pad's
  delay. All frames are right at the fast corner.
- Slew and capacitance on the recorders' shared write bus and the bank data, which were
  buffered on estimates before routing.
- spi_clk port skew in shift, between the clock select's flops at the north-west corner and
  the core_clk tree.
- DRC density. R035 failed only the kit's density rules. The Active and metal fill that
  now follows the seal ring (R037) passes them on a copy of that layout except Metal2, and
  the sign-off DRC has not yet judged it.
- The floorplan review's open cases (doc/design_review.rst, Floorplan three).

`signoff/pending` lists every failing sign-off item with its figure, and CI fails on any
that it does not list.

## RTL freeze

The RTL is frozen at commit 6f5ab17. The routed runs of this floorplan call for no RTL
change: each open item above is one of placement, clock tree or repair. From here on
coverage runs in CI, and an RTL change needs a reason from a report, a review or a failing
test, recorded in `runs/`.

## Build and test

The test command is `make ci`, which `.ci/run` calls on a clean clone. It runs the sign-off
command's lock, design, bench and coverage checks and its mutants, synthesis, the early
constraint checks on the synthesized and placed design, the layout flow at full size through
detailed routing, fill and GDS, the sign-off command's placement, routing and timing checks on
that layout (failing on any item that `signoff/pending` does not list), the equivalence of the
flow's last netlist with the RTL, the floorplan and scan check, the pin order, and the
netlist simulations. The layout runs on 8 threads, the count of the recorded runs, because
placement differs between counts. On this machine it takes about 40 minutes.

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
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make gds` | the layout flow stage by stage, under `build/` |
| `make connectivity` | the block and cut tables of the placed design |
| `make checks` | the project's own scripts on the final layout |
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

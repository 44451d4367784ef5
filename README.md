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
side), with no router violation, filled, streamed to GDS with its pad ring and seal ring,
and the full sign-off run has been made on that layout. It is **not signed off**: the run
ends SIGNOFF FAIL, and every failing item stands in `signoff/pending` with its figure and
cause. The table and the open items below say where it stands.

## Status

Figures come from R046: the layout that the flow of commit a1878b5 builds from a clean
build folder on 8 threads, the full `signoff run` on it (`runs/signoff.csv`) and the
project's own scripts on the same layout. Later commits change only documents and the
pending list. The run records in `runs/` give the history, and R035 the figures of the
previous 2645 um die.

| Target (requirements) | Limit | Measured | Result |
|---|---|---|---|
| Die | square, at most 6,900,000 um2 (freeze outline) | 2625.5 x 2625.5 um, 6.893 mm2 | met |
| Starting utilization | 62 % | 63.4 % (68.9 % after the tree, repair and ECO) | met within 2 points |
| SRAM macros | 14, 1.268 mm2 | 14, 1,268,008 um2, R0 and MX only | met |
| Cells (estimate 100,000, ceiling 200,000) | estimate | 58,039 synthesized, pads and macros aside; 76,712 placed with scan, tree, repair and hold cells | |
| Routing | Metal1 to Metal5, no violation | 0 router violations | met |
| Setup, func_a, core_clk 150 MHz, slow, 5 % OCV | >= 0 | -1.091 ns, 55 endpoints (SPI memory window select into the receive buffer's address) | open |
| Setup, func_b, core_clk 120 MHz | >= 0 | met | met |
| Setup, shift, 25 MHz | >= 0 | met | met |
| Upstream transmit output setup, slow | 4.0 ns max against up_tx_clk | -0.118 ns on up_tx_d[2] and one more pin, func_a and func_b | open |
| Recovery (reset release) | >= 0 | met in func_a and func_b | met |
| Hold, all three modes | >= 0 at slow, typical and fast | met | met |
| Uncertainty | setup 3 %, hold 50 ps | in the constraints; sign-off `sdc` passes | met |
| core_clk insertion delay from its pad | <= 3.5 ns, both modes | 2.772 to 3.430 ns at slow, 1.224 to 1.633 ns at fast | met |
| Skew, core_clk | <= 0.6 ns | 0.642 ns at slow, 0.494 ns typical, 0.404 ns fast | open |
| Skew, up_clk | <= 0.5 ns | 0.036 ns at slow | met |
| up_clk tree at fast (plan) | < 0.8 ns | 0.627 to 0.648 ns | met |
| Clock-pin slew, port-register skew in every mode | sign-off `clocks` | passes (spi_clk in shift within its band) | met |
| Slew, capacitance, fanout | kit limits | 82 pins over slew (up to 1.35 ns) and 95 over capacitance (up to 422 fF) at slow, on the recorders' data | open |
| Status latency, CRC-good to status bank | <= 12 cycles | 9 | met |
| Control cycle, mode A / mode B | <= 50 us | 35,258 ns / 39,608 ns | met |
| Hold buffers | < 2 % of cell area | 1.642 % | met |
| TopMetal2 spacing (TM2.bR) | 5 um where wider than 5 um over 50 um | 0 pairs too close | met |
| DRC and LVS | no waiver, with fill | DRC: no marker of the kit's main deck, extra rules or density deck on the filled GDS (the pad cells and SRAMs are black boxes to it); LVS passes, 26 of 26 | met |
| Static IR drop | <= 3 % per rail | VDD 0.65 %, VSS 0.62 % | met |
| Rate switch, routed netlist | no core_clk pulse < 3.333 ns, no frame lost | passes without delays (288 frames, shortest phase 3.333 ns); fails with the layout's delays (shortest low phase 2.07 ns at slow, where no status record returns, and 2.41 ns at fast, where all frames are right) | open |
| Scan | full scan, two chains | 2 chains of 6,007 and 6,006 flops, 4 lockup latches; shift simulation of the routed netlist passes | met |
| Four-state reset | no control output unknown | passes on the routed netlist | met |
| Testbench, coverage, mutants | every run passes; 90 % lines and branches; 26/30 and 14/20 | 18 of 18 runs (45 s against the bench budget of 40 s, which sign-off notes); 99.39 % lines, 98.12 % branches; 26 of 30 and 16 of 20; bench on the routed netlist passes (24 of 24) | met |
| Equivalence | routed netlist equal to the RTL | proved (scan_en held at 0) | met |

The sign-off power check gives 158.8 mW on the bench's workload, from a run without cell
delays, so glitch power is left out.

The full run ended SIGNOFF FAIL with 25 checks passed. It read the pending list of R035,
whose rows for recovery, hold, shift port skew and DRC no longer matched anything, so
slack, clocks and drc failed on those rows alone; electrical was open. A run of slack,
electrical and clocks with the present list leaves only listed items open. No check fails
on an item that `signoff/pending` does not list.

The chip is one level, laid out flat, so no separate flat-timing run is needed: sign-off
timing is the flat timing.

### Open items

- Setup in func_a, -1.091 ns. The worst endpoints are the receive buffer's address mux
  (`u_core.u_uplink.u_copier.buf_addr`), reached from the SPI memory window's region
  select (`u_core.u_spi.u_regs.region_q`) in one cycle across the die. The register
  port's pipeline (R040) covers the register file but not the memory window, whose
  request is decoded in each unit straight from the register port's flops. A copy of the
  request registered beside each unit, with its handshake kept exact, is the next RTL
  change. Of the 55 endpoints, 41 are that port, 13 lie in the calibration multiplier
  (worst -0.452 ns) and one in link group 1's command data (-0.056 ns).
- Upstream transmit output setup, -0.118 ns at slow. The 30 mA pads, chosen so that
  up_tx_clk keeps its pulses (R040, R042), moved the data against the forwarded clock; the
  transmit data's delay element has not been rebalanced for them.
- core_clk skew, 0.642 ns at slow against 0.6 ns, between the scheduler's queue write
  register and link group 1's far links. Insertion delay is met in both modes (R043).
- Slew and capacitance on the recorders' data. The recorder macros' read outputs drive the
  shared capture register across the column (up to 422 fF against the macro pins' 64 fF),
  and the write data of the south-east recorder arrives with 1.35 ns slew. The route
  stage's repair leaves them (its buffers there could not be routed in the ECO, R046), and
  the write sets stand without their planned regions, which overflowed the global route
  (R043).
- Rate switch with delays. The clock input pad delays a falling edge about 1.1 ns more
  than a rising one at the board's 1.0 ns transition (0.87 ns at fast), so every core_clk
  low phase is about 2.1 ns at slow and 2.4 ns at fast, steady or switching. At slow the
  same loss on up_clk leaves 3.84 ns of low phase at the 30 mA transmit pad, whose fall
  takes 3.91 ns into 10 pF, so up_tx_clk loses its pulses and no status record returns.
  The tree's own share is at most 0.23 ns (R042). The run without delays is the hand-off
  result; the delay runs stay in as listed misses.
- The Metal2 fill also goes inside the SRAM and pad cells' outlines, around their own
  metal. The sign-off DRC treats those cells as black boxes, so the fill there rests on the
  fill script's own spacing checks (R045).

`signoff/pending` lists every failing sign-off item with its figure, and CI fails on any
that it does not list.

## RTL changes after freeze

The RTL was frozen at commit 6f5ab17. The routed chip of R035 called for four changes,
each with its report line as the reason and recorded in R040: a pipelined register port,
reset release hops toward each region, a write register set beside the recorder macros
and a write register at each status bank, and 30 mA pads on the upstream transmit pins.
The supply pad count follows the freeze outline's 96 sites. The bench, coverage, mutants
and equivalence were run again on that RTL.

## Build and test

The test command is `make ci`, which `.ci/run` calls on a clean clone. It runs the sign-off
command's lock, design, bench and coverage checks and its mutants, synthesis, the early
constraint checks on the synthesized and placed design, the layout flow at full size through
detailed routing, the routed ECO and the filler cells, the sign-off command's placement, routing and timing checks on
that layout (failing on any item that `signoff/pending` does not list), the equivalence of the
flow's last netlist with the RTL, the floorplan and scan check, the pin order, and the
netlist simulations. The layout runs on 8 threads, the count of the recorded runs, because
placement differs between counts. On this machine it takes about an hour, of which detailed
routing takes 25 minutes.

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
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make gds` | the layout flow stage by stage, under `build/`; `eco` is the routed hold repair |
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

# Petrolina-VBI

Petrolina-VBI is the submodule link controller of an HVDC valve-base line card, a full chip in
IHP SG13G2. It drives up to 24 Manchester-coded submodule fibers of a modular multilevel
converter and talks to the arm controller over a 4-bit upstream link. In every 50 us control
cycle it takes a block of commands, launches each submodule's command so that all of them
receive it at the same instant, gathers and calibrates their 128-bit status frames, reissues
what was lost, and returns one status record. The core runs at 150 MHz (mode A, 50 Mbaud
submodules) or 120 MHz (mode B, 40 Mbaud), with 14 SRAM macros, full scan and clock gating,
on a 2645 um square die with a pad ring.

![Placed layout](doc/images/petrolina_vbi_layout.png)

The design is **not signed off**. The table and the open items below say where it stands.

## Status

| Target (requirements) | Limit | Measured | Where |
|---|---|---|---|
| Die | square, within 7 mm2 | 2645 x 2645 um, 6.996 mm2 | floorplan check, R007 |
| Starting utilization | 62 % | 60.9 % at LINKS = 24 | floorplan check, R011 |
| SRAM macros | 14, 1.268 mm2 | 14, 1,268,008 um2 | floorplan check |
| Cells (estimate 100,000, ceiling 200,000) | estimate | 56,149 synthesized, 11,366 of them scan flops after the swap | synthesis |
| Setup, func_a, core_clk 150 MHz, up_clk, spi_clk | >= 0 at slow with 5 % OCV | +0.349 ns at placement (ideal clocks, R011), +0.014 ns after the tree (R010 placement) | R011, R020c |
| Setup, func_b, core_clk 120 MHz | >= 0 | +0.349 ns at placement (ideal clocks, R011), +0.032 ns after the tree (R010 placement) | R011, R020c |
| Setup, shift at 25 MHz | >= 0 | +4.403 ns after the tree, placement parasitics | R022 |
| Hold, slow and fast, all three modes | >= 0 | +0.099 ns in func_a and func_b after the tree; shift -0.484 ns at the upstream receive input flops; not measured after routing | R022, open |
| Setup uncertainty 3 %, hold 50 ps | as locked | in the constraints; sign-off `sdc` check passes (early run) | early run |
| core_clk insertion delay from its pad | <= 3.5 ns | 3.24 to 3.68 ns with clock wires priced on Metal3 to Metal5, 3.53 to 4.32 ns on the check's single wire estimate, after the tree on R010 | R020c, open |
| Skew, core_clk / up_clk | <= 0.6 / 0.5 ns | core_clk 0.44 ns (layers) and 0.79 ns (single estimate); up_clk 0.17 to 0.23 ns | R020c, open |
| Status latency, CRC-good to status bank | <= 12 cycles | 9 (lone frame), 12 for a frame behind the grant gap | test=workload_a, test=protocol |
| Control cycle, mode A | <= 50 us | 35,258 ns | test=workload_a |
| Control cycle, mode B | <= 50 us | 39,608 ns | test=workload_b |
| Hold buffers | < 2 % of cell area | 1.61 % after the tree on R010 | R022 |
| Static IR drop | <= 3 % per rail | 8.1 mV (0.7 %) of VDD drop, 99.9th percentile, from the grid solver at 163 mW on an earlier grid; sign-off `ir` not run | R003, open |
| Rate-switch netlist simulation | no core_clk pulse < 3.333 ns, no frame lost | shortest phase 3.333 ns, 288 frames right, on the placed netlist | check-rate-switch on R010 |
| Scan | full scan, two chains | 2 chains of 5,683 flops, shift simulation passes on the placed netlist | check-scan-shift on R010 |
| Testbench | every run passes | 10 of 10 runs, `signoff run --only lock,design,bench` PASS | sign-off |
| Mutants | 26 of 30 and 14 of 20 | 26 of 30, 16 of 20 | sign-off |
| Equivalence | netlist equal to the RTL | placed and clock-tree netlists proved (scan_en held at 0) | R006 |
| Routing, DRC, LVS, full sign-off | SIGNOFF PASS | not reached: global route after the clock tree still overflows | open |

Figures come from commit e755b82 and the runs named in the last column (records in
`runs/`). The layout has been placed on its second floorplan (R010, with the regions of R011),
with setup met at the slow corner in both functional modes, and a clock tree has been tried; it has not been
routed, so no sign-off run on a final layout exists yet.

### Open items

- Routing. Global route after the clock tree overflows: 3 % of the die over capacity, with
  1,740 nets that must cross the central channel at the bank row over 1,346 tracks (R011;
  4 % on R010, R021). Placement alone routes globally (R010, R011). Every arrangement of
  the logic tried so far leaves about 1,700 nets across one of the two cuts past the
  lowest macro rows, so the next step is a second north-south channel through them.
  A detailed-route probe past the overflow ended with 11,338 violations on both sides of
  the channel (R023). The flow's own detailed routing, the DRC deck and the GDS have not
  run, and the finish and GDS scripts were proved only on a copy of an older global route.
- Clock tree. The trunk, branches and taps of R020 give core_clk 3.24 to 3.68 ns of
  insertion delay on R010 with the clock wires priced on their layers, against 3.5 ns, and
  the up_clk tree is 0.84 to 1.00 ns at the fast corner where the plan keeps it under 0.8 ns.
  The select logic takes 0.84 ns before the trunk starts and the branches to the far link
  groups run 2,000 to 3,200 um. Only the routed, extracted layout can settle these figures.
  Shift-mode hold, which the flow did not see until R022, now misses by 0.484 ns at the
  upstream receive input flops and by 0.03 ns at the scheduler's reset removal.
- Sign-off. Timing with extracted parasitics in the three modes at both corners, crossings,
  power, IR drop, DRC and LVS wait for a routed layout. `signoff/pending` lists what CI runs
  and misses.
- Testbench. Protocol cases PC2, PC4 and PC14 are not run (they do not fit the 40 s bench
  budget), PC3 and PC13 run in reduced form, and turnaround errors are exercised only within a
  quarter of a chip. The rate switch is simulated on the netlist without cell delays.
- Netlist simulations (scan shift, four-state reset, rate switch) ran on the placed netlist,
  not on a routed one.

## Build and test

The test command is `make ci`, which `.ci/run` calls on a clean clone. It runs the sign-off
command's lock, design, bench and mutant checks, synthesis, the early constraint checks on the
synthesized and placed design, the layout flow as far as it goes, the equivalence check of the
last netlist against the RTL, and the floorplan and scan check.

| Command | What it does |
|---|---|
| `make ci` | the CI run above |
| `make bench` | every testbench run in the simulator (`test=workload_a` and nine more) |
| `make model` | the two protocol models and their broken variants (outside CI, needs rumur) |
| `make synth`, `make floorplan`, `make place`, `make cts` | the layout flow stage by stage, under `build/` |
| `make signoff` | rebuilds from a clean checkout to GDS, runs `signoff run signoff/petrolina_vbi.toml` and the project's own scripts |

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
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review, protocol model |
| `runs/` | the run table and a record of each run that decided something |
| `tools/` | tool commands, synthesis script, versions, log excerpts |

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
cause. Setup now holds in every mode at every corner; the open items are one hold endpoint
in shift, core_clk skew and insertion at the slow corner, a few slew and load limits, the
clock-pin slew of one leaf at typical, and the rate switch with the layout's delays. No
release has been declared.

## Status

Figures come from R056: the layout that the flow of commit c5de2f5 builds from a clean
build folder on 8 threads, the full `signoff run` on it (`runs/signoff.csv`) and the
project's own scripts on the same layout. Later commits change only documents, the pending
list and the clock-tree check's self-test, which now times its deliberately broken layout on
placement estimates. The run records in `runs/` give the history, and R046 the figures of the
previous layout on this outline.

| Target (requirements) | Limit | Measured | Result |
|---|---|---|---|
| Die | square, at most 6,900,000 um2 (freeze outline) | 2625.5 x 2625.5 um, 6.893 mm2 | met |
| Starting utilization | 62 % | 63.8 % (69.2 % after the tree, repair and ECO) | met within 2 points |
| SRAM macros | 14, 1.268 mm2 | 14, 1,268,008 um2, R0 and MX only | met |
| Cells (estimate 100,000, ceiling 200,000) | estimate | 58,813 synthesized, pads and macros aside; 76,350 placed with scan, tree, repair and hold cells | |
| Routing | Metal1 to Metal5, no violation | 0 router violations | met |
| Setup, func_a, core_clk 150 MHz, slow, 5 % OCV | >= 0 | +0.228 ns | met |
| Setup, func_b, core_clk 120 MHz | >= 0 | +0.817 ns | met |
| Setup, shift, 25 MHz | >= 0 | +5.561 ns (the fault_n output; registers +13.141 ns) | met |
| Upstream transmit | 4.0 ns max and -1.0 ns min against up_tx_clk, 10 pF | output setup +0.584 ns at slow, output hold +0.070 ns at fast | met |
| Link transmit | clock-to-out at most 12 ns | +1.548 ns against its bound at slow | met |
| Recovery (reset release) | >= 0 | +0.013 ns at slow in func_a, +0.203 ns in func_b | met |
| Hold, all three modes | >= 0 at slow, typical and fast | func_a and func_b +0.014 ns at fast; shift -0.012 ns at fast on one scan hop | open |
| Uncertainty | setup 3 %, hold 50 ps | in the constraints; sign-off `sdc` passes | met |
| core_clk insertion delay from its pad | <= 3.5 ns, both modes | 2.925 to 3.575 ns at slow in func_a, 2.879 to 3.529 ns in func_b; 1.291 to 1.592 ns at fast | open |
| Skew, core_clk | <= 0.6 ns | 0.650 ns at slow, 0.412 ns typical, 0.300 ns fast | open |
| Skew, up_clk | <= 0.5 ns | 0.072 ns at slow | met |
| up_clk tree at fast (plan) | < 0.8 ns | 0.603 to 0.633 ns | met |
| Clock-pin slew at typical, port-register skew in every mode | sign-off `clocks` | 167 ps against 150 ps on 10 of 12,173 clock pins; port registers within their bands | open |
| Slew, capacitance, fanout | kit limits | 9 pins over slew (up to 3.142 ns against 2.507 ns) and 12 over capacitance (up to 371.6 fF against 300 fF) at slow; no recorder macro pin over | open |
| Status latency, CRC-good to status bank | <= 12 cycles | 9 | met |
| Control cycle, mode A / mode B | <= 50 us | 35,257 ns / 39,607 ns | met |
| Hold buffers | < 2 % of cell area | 1.672 % | met |
| TopMetal2 spacing (TM2.bR) | 5 um where wider than 5 um over 50 um | 0 pairs too close | met |
| DRC and LVS | no waiver, with fill | DRC: no marker of the kit's main deck, extra rules or density deck on the filled GDS (1,151 markers inside the pad cells, which it reads as black boxes, where a bond pad meets its I/O cell, are not counted); LVS passes, 26 of 26 | met |
| Static IR drop | <= 3 % per rail | VDD 0.80 %, VSS 0.62 % | met |
| Rate switch, routed netlist | no core_clk pulse < 3.333 ns, no frame lost | passes without delays (288 frames, shortest phase 3.333 ns); fails with the layout's delays (shortest low phase about 2.0 ns at slow, where no status record returns, and 2.4 ns at fast, where all records are right) | open |
| Scan | full scan, two chains | 2 chains of 6,085 and 6,084 flops, 4 lockup latches; shift simulation of the routed netlist passes | met |
| Four-state reset | no control output unknown | passes on the routed netlist | met |
| Testbench, coverage, mutants | every run passes; 90 % lines and branches; 26/30 and 14/20 | sign-off bench 18 of 18 items in 36 s, and all 15 runs of `make bench`; 99.41 % lines, 98.17 % branches; 26 of 30 and 16 of 20; bench on the routed netlist passes (24 of 24) | met |
| Equivalence | routed netlist equal to the RTL | proved (scan_en held at 0), in the sign-off run and by the project's own run on the routed netlist | met |

The sign-off power check gives 161.7 mW at the typical corner on the bench's workload, of which
72.2 mW in the clock network and 19.0 mW in the pad cells, from a run without cell delays, so
glitch power is left out. The IR drop run uses the same power.

The full run ended SIGNOFF FAIL with 26 checks passed. It read the pending list of R046,
whose rows for func_a setup and the transmit output setup no longer matched anything, and
the clock-pin slew at typical was not yet listed, so slack and clocks failed on those rows;
electrical was open. A run of slack, electrical and clocks with the present list leaves
all three open on listed items only. No check fails on an item that `signoff/pending` does
not list. The project's own scripts fail on the clock-tree check (skew and insertion) and
on the two rate-switch runs with delays, all listed; every other script and every
self-test passes.

The chip is one level, laid out flat, so no separate flat-timing run is needed: sign-off
timing is the flat timing.

### Open items

- Hold in shift at fast, -0.012 ns on one of 37,548 endpoints: the scan hop from
  `u_core.g_grp[1].u_grp.sel_data_q[23]` to `sel_data_q[20]`, a direct wire between two
  flops that stand 0.35 ns apart on the tree at fast. The routed ECO read +0.041 ns there,
  above its hold margin of 0.02 ns, so it added nothing. A larger ECO hold margin is the
  next change.
- core_clk insertion and skew at slow. Insertion reaches 3.575 ns (func_a) and 3.529 ns
  (func_b) at the gather's bank 1 read register, and skew is 0.650 ns from link group 2's
  frame register to the same register, against 3.5 and 0.6 ns. The flow now builds and
  balances the tree with the sign-off's maximum-RC wires at slow (R056), which made the tree
  later than R046's (3.430 ns). R053's twelve trials on R046's placement found no tree with
  less skew, and the spread lies inside the trees below the taps.
- Clock-pin slew at typical, 167 ps against 150 ps on 10 pins: the register port's read
  registers (`u_core.u_spi.u_regs.read_link_up_q`) at the end of one leaf of tap 3.
- Slew and capacitance: 9 pins over their slew limit (the inputs of two wide gates in the
  recorder and the gather behind long nets) and 12 over their load limit (the gather's status
  bank write register and one repair buffer). The recorder macro pins, which R046 left up to
  422 fF and 1.35 ns, now all meet their limits (R052). The route stage's repair leaves these
  few, and the routed ECO repairs setup and hold only.
- Rate switch with delays. The clock input pad delays a falling edge about 1.1 ns more
  than a rising one at the board's 1.0 ns transition (0.9 ns at fast), so every core_clk
  low phase is about 2.1 ns at slow and 2.4 ns at fast, steady or switching. At slow the
  same loss on up_clk leaves 3.83 ns of low phase at the 30 mA transmit pad, whose fall
  takes 3.91 ns into 10 pF, so up_tx_clk loses its pulses and no status record returns.
  The tree's own share is at most 0.23 ns (R042). The run without delays is the hand-off
  result; the delay runs stay in as listed misses.
- The recorder's write sets 3 and 4 are left to placement and do not stand beside recorders
  6 and 7 (R052), and one mutant in the gather's window logic survives, since a repeated
  calibration write of the same word cannot be seen at the pins (R050).

`signoff/pending` lists every failing sign-off item with its figure, and CI fails on any
that it does not list.

## RTL changes after freeze

The RTL was frozen at commit 6f5ab17. Each change since then has a report line of a routed
layout as its reason, passes the bench and the mutant bars, keeps the status latency and
both control cycles, and is proved equal to its netlist; each is recorded in `runs/`.

| Run | Change | Reason |
|---|---|---|
| R040 | pipelined register port, reset release hops toward each region, recorder write sets and a write register at each status bank, 30 mA upstream transmit pads | R035's setup, recovery, slew and lost up_tx_clk pulses |
| R050 | the SPI memory window request registered beside each unit that owns memory in it | R046's func_a setup, -1.091 ns from the region select into the receive buffer's port |
| R055 | the recorder's access staged once before its write sets, its window read captured two cycles after the read edge with the select held | the recorder's select running the macro column in one cycle (-0.853 and -0.879 ns on the global routes) |
| this round | the calibration multiplier's first stage in carry-save form, with an exhaustive check of both bytes (`make check-multiplier`) | R046's 13 endpoints in the multiplier, -0.452 ns |
| this round | a buffer at the end of each upstream transmit delay element | the last delay cell drove the pad's wire, -0.76 ns of output setup on the calibrated global routes |

The supply pad count follows the freeze outline's 96 sites.

## Build and test

The test command is `make ci`, which `.ci/run` calls on a clean clone. It runs the sign-off
command's lock, design, bench and coverage checks and its mutants, synthesis, the early
constraint checks on the synthesized and placed design, the layout flow at full size through
detailed routing, the routed ECO and the filler cells, the sign-off command's placement, routing and timing checks on
that layout (failing on any item that `signoff/pending` does not list), the equivalence of the
flow's last netlist with the RTL, the floorplan and scan check, the pin order, and the
netlist simulations. The layout runs on 8 threads, the count of the recorded runs, because
placement differs between counts. On this machine the layout flow takes about 20 minutes, of
which detailed routing takes 5 (R056).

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
| `make checks` | the project's own scripts on the final layout, and the exhaustive check of the calibration multiplier's RTL |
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

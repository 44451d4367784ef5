R032 First sign-off run on a routed layout
==========================================

``signoff run`` ran in full on the finished layout of R031 (filler, metal fill and seal
ring added by ``make gds``), with 6 cores. It took the layout as
``-D layout=`` a copy of ``build/pnr/5_final``, so that the next flow run could go on.

Result
------

===============  ======  ==========================================================
Check            Result  Failing items
===============  ======  ==========================================================
lock, design,    PASS
size, bench,
placement,
antenna, grid,
corners,
coverage,
macros,
exceptions,
constrained,
sdc
parasitics       FAIL    3,044 of 71,891 nets with partial parasitics, at each corner
electrical       FAIL    slew (182 pins at slow), capacitance (82 pins, worst
                         ``bank_addr_q`` at 507 fF against 300), fanout (the clock
                         trunk's root drives 14 against 8)
slack            FAIL    setup func_a -0.671 ns in the register port; hold shift
                         -0.827 ns at slow, 399 endpoints, 374 of them scan enable
                         pins
clocks           FAIL    clock slew 161 ps against 150 ps on 8 pins at typical;
                         spi_clk port skew in shift 2.34 ns against 1.2 ns
routing          FAIL    74 signal ports on TopMetal2, the bond pads' top layer
gatesim          ERROR   the netlist reader stopped on a cell and a net with one name
===============  ======  ==========================================================

Causes and fixes
----------------

- Parasitics and gatesim. The fanout trees of placement named each buffer and its output
  net alike (``fanout_tree_0_1_1``). In the SPEF a node of that net (``NET:12``) then
  reads as a pin of the instance, and the netlist reader refuses a cell with a net's
  name. The trees' nets and the clock tree's new nets now get a ``_net`` suffix.
- Fanout of the trunk's root. Every branch took the root, because it gives the shortest
  way from the select. A trunk buffer that drives eight loads now takes no more.
- Slew and capacitance. The clock-tree stage moved clock gates and legalized, and
  repaired timing without a design repair first. It now repairs slew and capacitance
  before setup and hold.
- Shift hold. In shift, spi_clk reaches every register through the core_clk tree, while
  scan_en, scan_in and the functional inputs arrive with an input delay of 0. The flow's
  own mode times those pins against a scan clock whose latency differs, and its repair
  did not see them. A new stage after the clock tree repairs hold with the shift
  constraints (``flow/shift_hold.tcl``).
- Ports. ``place_bondpad`` declares each port on the bond pad's top layer. The flow now
  declares signal ports on the bond pad's Metal5 shape.
- Setup in the register port and the spi_clk port skew are open (R034 and the pending
  list).

DRC, LVS, power and IR drop had not reported when this record was written; R034 carries
the full run of the next layout.

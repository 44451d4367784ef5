R062 Release 1.2, first layout: trees of least depth sized by load
==================================================================

Release 1.2 is a new layout of release 1.1's design (the up_clk duty-cycle restore is now
in the RTL) on the same outline, pad ring and pin order. R061 showed where release 1.1's
clock power and delay went: 37.8 mW of the clock network's 60.3 mW in tree buffers that
were all ``sg13g2_buf_16`` or ``sg13g2_buf_8`` whatever their load, and tap 4's tree six
levels deep for 497 pins. This run replaces the open tree builder with balanced trees of
the least depth under every tap and gate, sizes every tree buffer for its load, and fixes
the flow's extraction. It is the layout that the flow of commit 4d15838 builds on 8
threads, and its sign-off run failed one check, which R063 repairs.

Trials at clock tree synthesis
------------------------------

Each idea was judged at clock tree synthesis on placement estimates, slow corner, late
derate, by the latest register of the link groups, which end last.

============================================================  ===================  ===========================
Trial                                                         Latest branch (ns)   Tree buffers (4 / 8 / 16)
============================================================  ===================  ===========================
trees of least depth, sized for 0.12 ns of slew               3.549 (link group 1) 1,554 / 157 / 39
no buffer at a branch's end, a buffer beside every gate       3.383                1,555 / 157 / 39
link groups' trees sized for 0.08 ns, sized again after moves 3.310                745 / 852 / 154
link group 1's branch from the core test mux                  3.137                745 / 852 / 154
============================================================  ===================  ===========================

The last buffer of each branch had stood at the gate and driven only its pin (0.12 ns for
6 fF), and the upstream transmitter's gate drove its tree's top level itself, so its
registers ended 0.8 ns after the other up_clk registers.

Routed, the placement estimate proved wrong in both directions. The flow's own extraction
read the taps up to 0.17 ns later than they had been balanced and the link groups up to
0.19 ns earlier, so the first routed layout had 0.732 ns of core_clk skew, with five clock
nets at nine loads, since every tree was full and the SRAM pins and recorder gates moved up
it afterwards. The review of the plan (design review C3, C5, C7) had named both. The layout
of this run therefore adds: a buffer above the leaves takes seven loads and a pin moves up
only onto a buffer with room; the routed ECO balances the branches again on its own
extraction (14 delay buffers taken out, none added); the test inputs of the clk_a, clk_b
and up_clk muxes and the SPI slave's root are delayed to the core registers' shift
arrival; and the routed ECO repairs setup to 0.25 ns.

::

    eco: branch core_clk_tap_4_net15275 ends at 3.304 ns, 2.871 ns without its 4 delay buffers, now about 2.919 ns
    eco: branch u_core.g_grp[0].u_grp.u_cg.u_icg ends at 2.969 ns, 2.969 ns without its 0 delay buffers, now about 2.969 ns
    eco: core_clk branches balanced to 2.969 ns, 13 delay buffers taken out, 0 added
    eco: after: func_a_slow setup 0.301 ns, hold 0.204 ns
    eco: after: shift_fast setup 13.04 ns, hold 0.08 ns

Extraction
----------

Every database of the flow now keeps the technology LEF's via resistance, since the
platform's RC script no longer overwrites it, and the flow's SPEF leaves out the 74 port
nets, as sign-off's does. The specification (Clock tree latency) gives the reason from the
bond pad's and the pad cells' geometry and Liberty. On this layout the two extractions
agree within 0.8 % on every latest insertion and 14 ps on every skew (``make
clock-agreement``).

Sign-off
--------

The full sign-off run on this layout failed the clocks check on three register clock pins:

::

    FAIL  clocks       24 of 27 items passed, 3841 s
            fail slew/func_a/typ_1p20V_25C: 217.4 ps (at most 150), u_core.u_spi.u_regs.wdata_q[60]$_DFFE_PN0P_/CLK; 3 of 12173 pins over

The three registers hang on one ``sg13g2_buf_16`` leaf of tap 4 whose eight registers lay on
both sides of the macro column, since the tree splits its loads by place into groups of eight
whatever their spread. Three recorder gates had also moved up onto tap 1's branch net and saw
0.6 ns of slew at typical, which the clocks check does not count. Lock, design, size,
structure, placement, crossings, antenna, grid, equiv, frozen, coverage, parasitics,
electrical, corners, slack, bench, routing, power, rtl, exceptions, sdc, constrained and lvs
passed. The run was stopped during DRC, IR drop, mutants and the netlist bench, to free the
machine for R063, so those checks and the goals did not run on this layout.

Results
-------

Sign-off extraction, slow corner unless stated, against release 1.1 (R059):

==================================================  =====================  =====================
Figure                                              R059                   R062
==================================================  =====================  =====================
core_clk insertion, func_a                          2.847 to 3.432 ns      2.550 to 2.959 ns
core_clk skew, slow / typical / fast                0.585 / 0.413 / 0.308  0.409 / 0.332 / 0.276
up_clk tree below the restore, fast                 0.632 to 0.714 ns      0.527 to 0.582 ns
tree buffers (buf_4 / buf_8 / buf_16)               2 / 1,082 / 1,270      778 / 874 / 218
clock network power, typical, test=workload_a       60.3 mW                37.2 mW
total power                                         150.2 mW               126.7 mW
setup, func_a, slow (flow's extraction)             +0.395 ns              +0.301 ns
clock-pin slew at typical, worst                    95 ps                  217 ps (3 pins over)
==================================================  =====================  =====================

R063 keeps each leaf's registers within 200 um and the recorder gates inside their tap's tree,
and lets the routed ECO size up a tree buffer whose clock pins see more than 0.19 ns at slow.

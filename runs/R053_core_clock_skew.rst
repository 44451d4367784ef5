R053 core_clk skew at the slow corner
=====================================

R046 met the core_clk insertion delay (2.772 to 3.430 ns at slow) but missed the skew
target of 0.6 ns: 0.642 ns at slow in func_a and func_b, 0.494 ns at typical and 0.404 ns
at fast, between the scheduler's queue write register (``u_sched.queue_wdata_q[37]``,
2.772 ns) and link group 1's registers (``g_grp[1]...g_link[4].rtt_valid_q``, 3.415 ns).
This run looked for where the spread comes from and tried to rebuild the tree without it.
Every trial starts from R046's placement (commit a1878b5) and is judged after global
routing and its repair (``ROUTE_GLOBAL_ONLY=1``), on 4 threads. None reached the target,
so the clock tree stage and its settings are left as they are.

Where the spread comes from
---------------------------

R046's register clock pins were split by the branch of the tree that they hang on, on the
sign-off extraction of the routed layout (func_a, rising edge).

===============================  ===========  ===============  ===============  =========
Branch                           Delay cells  Slow (ns)        Fast (ns)        Registers
===============================  ===========  ===============  ===============  =========
link group 0, own tree           0            2.813 to 3.134   1.224 to 1.452   2,328
link group 1, own tree           0            3.120 to 3.415   1.412 to 1.629   2,328
link group 2, own tree           3            2.866 to 3.107   1.278 to 1.424   2,328
tap 5 (scheduler side)           1            2.772 to 3.164   1.235 to 1.428   568
tap 1 (recorders 4 to 7)         4            3.152 to 3.397   1.368 to 1.522   295
tap 4                            7            3.327 to 3.382   1.456 to 1.502   312
other taps and the multiplier    3 to 9       3.035 to 3.311   1.351 to 1.477   80 to 888
===============================  ===========  ===============  ===============  =========

The spread lies inside the trees, not between them. The latest registers of all branches
end within 0.28 ns of each other, but each link group's own tree spreads its registers
over 0.24 to 0.32 ns at slow, and tap 5's tree over 0.39 ns. In link group 1 the earliest
and the latest register share every stage down to the buffer beside the gate (2.456 ns),
and the three levels below it take 0.66 ns on one side and 0.96 ns on the other, because
each level drives its eight loads over wires of very different length (0.056 to 0.323 pF
on one level)::

    stage                      late side (ns)   early side (ns)
    gated_clock_root15785/X    2.456            2.456
    level 3                    0.319            0.298
    level 2                    0.324            0.200
    level 1                    0.293            0.160
    register clock pin         3.415            3.120

The falling edge spreads exactly as the rising one, trailing it by half the period and the
pad's slower fall, so the edge plays no part. The delay chains track the corners as
expected: a ``core_clk_delay`` buffer takes 0.103 ns at slow and 0.045 ns at fast, so tap
0's eight buffers take 0.82 ns at slow and 0.36 ns at fast. Yet the taps with the longest
chains are not the early ones at either corner. The spread inside the trees scales with
the corner as a whole (0.32 ns at slow and 0.23 ns at fast in link group 0), and that
scaling is why skew falls from 0.642 ns at slow to 0.404 ns at fast.

The balancing loop pads a branch only until its latest register is within 0.15 ns of the
latest one, on the placement estimate, which puts link group 1 0.145 ns earlier than the
extraction. Tap 5 and link group 0 end 0.25 and 0.28 ns before link group 1 once routed.

Trials
------

Figures are the core_clk register clock pins in func_a after the route stage's repair,
with the wires estimated from the global routes, and the flow mode's worst setup slack
from the same stage. The project's clock tree check cannot judge this stage: it reads a
DEF, which does not carry the global routes, and would fall back on the placement
estimate. The figures come from a query on the stage's database instead
(``estimate_parasitics -global_routing``, then each pin's ``arrival_max_rise`` with one
corner's views). On R046 that query reads 0.04 to 0.06 ns more skew than the extraction.

====  ==========================================  ===============  =====  =====  =====  ======
Run   Change                                      Slow (ns)        Skew   Typ    Fast   Setup
====  ==========================================  ===============  =====  =====  =====  ======
R046  global routes of R046 itself                2.776 to 3.477   0.701  0.530  0.445  -0.398
a     tree builder bound to -max_skew 0.1         2.841 to 3.716   0.875  0.701  0.604  -0.283
b     a, own trees evened on placement            3.059 to 3.874   0.815  0.677  0.601  -1.472
c     b at -max_skew 0.5, branches balanced on    3.003 to 3.805   0.801  0.713  0.657  -2.322
      global routes, 0.1 ns step
d     taps built as own trees, all evened on      2.980 to 3.645   0.666  0.625  0.639  -5.498
      global routes
e     taps as own trees, none evened, SRAM and    2.476 to 3.611   1.136  1.035  0.959  -0.402
      gate pull-ups kept off the trunk
f     e on 16 taps                                2.460 to 3.333   0.873  0.640  0.508  -2.249
g     e with the pull-ups ahead of the balancing  2.565 to 3.300   0.735  0.643  0.577  -1.889
h     g on 16 taps                                2.381 to 3.184   0.803  0.667  0.615  -2.759
i     R046's flow with a 0.1 ns balancing step    2.783 to 3.849   1.067  0.840  0.712  -2.035
j     g balanced on placement                     2.788 to 3.613   0.825  0.749  0.694  -5.331
k     R046's flow at -max_skew 0.25               2.767 to 3.709   0.942  0.743  0.639  -1.013
====  ==========================================  ===============  =====  =====  =====  ======

Skew, typ and fast are the skew in ns at slow, typical and fast. Trials c to h balance the
branches on global routes with a 0.1 ns step. Trials j and k read the constraints of commit
a1878b5, since the present ones name recorder cells that R046's netlist does not have. The setup figures move by up to 2 ns between
trials whose trees hardly differ (a against i), and the worst path of i is the recorder's
memory window path (``u_frec.window_q[1]`` to ``u_frec.mem_rdata[63]``), so they do not
rank the trees.

To even a tree, every buffer whose registers end more than a step before the tree's latest
gets a buffer ahead of it, level by level from the top. On placement (b) that took 505
``sg13g2_buf_8`` and brought the own trees to 0.12 to 0.13 ns at the clock tree stage, but
on the global routes link group 1 still spans 3.186 to 3.544 ns. A pad costs 0.134 ns at
slow on average (0.105 to 0.205 ns), more than the 0.08 ns step, so pads overshot and
raised each tree's latest register. Evened on global routes inside the clock tree stage,
the overshoot ran away (link group 1 took 524 pads and ended at 3.69 ns), and with a fixed
target and ``sg13g2_buf_16`` pads the taps stayed up to 0.8 ns wide. In d some pads took
0.33 to 0.37 ns into a light load, which points to pads legalized away from their buffers.
The branches balanced on global routes inside the clock tree stage, without evening, put
link group 1 at 3.70 ns there, 0.4 ns later than the route stage reads the same tree, so
that estimate cannot steer the balancing either. A balancing step of 0.07 ns ran away to
3.55 ns. These three were stopped at the clock tree stage and are not in the table, and
neither is a mix of g with the tree builder on the taps that hold macros or gates, which
reached 6.1 ns.

Building the taps as balanced trees of eight, like the link groups' own trees, instead of
with the tree builder had one clear result. With the tree builder out of the stage, the
three link group trees came out 0.06 to 0.07 ns wide on the global routes of e and g
(link group 1 at 3.115 to 3.185 ns in g), and most taps under 0.1 ns. The taps beside the
recorders and the upstream copier did not: in g tap 1 spans 2.565 to 2.966 ns, tap 4 2.668
to 3.300 ns and tap 7 2.598 to 3.194 ns, where groups of eight straddle the macros and
their buffers are legalized off the macros' keep-outs.

The tree builder's taps do not repeat either. Trial i builds exactly R046's trees (every
branch ends as in R046 at the first balancing round) and adds seven delay buffers, yet on
its global routes tap 1 ends at 3.849 ns, against 3.477 ns in R046. Its latest register
(``g_grp[1].sel_data_q[64]``) also ended last in trial c, where the last two stages to it
took 0.47 and 0.60 ns. In trial a tap 1's latest register hung on a leaf 285 um from its
driver whose net took 0.338 pF on the global routes, some 2 mm of wire. R046's 0.642 ns
appears to depend on how such leaves happened to route.

Result
------

No trial brings the skew under R046's own 0.700 ns on the global routes with the
insertion delay held under 3.5 ns. Trial d reads 0.666 ns, but its latest register is at
3.645 ns, against 3.477 ns for R046 on the same estimate. core_clk skew stays open at R046's 0.642 ns (slow,
sign-off extraction). What limits it is the spread inside the trees: 0.24 to 0.32 ns under
the link group gates while the tree builder builds the taps, and 0.3 to 0.6 ns in the taps
beside the recorders when they are built as own trees. Padding at the branch roots cannot
take that out. A next attempt should keep the taps as own trees, which closes the link
groups, and split the recorder-side taps so that no group of eight crosses a macro, judged
on the route stage's estimate. No layout of this run was routed in detail, so the hold
buffer share, the sign-off extraction and the latency table of the specification were not
updated.

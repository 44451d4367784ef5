R069 First routed layout at 180 MHz
===================================

The flow of R068 with 0.8 ns of lead asked at each SRAM's clock pin and 0.5 ns allowed for
its branch, routed in detail and through the routed ECO on 8 threads (20 min). Global routing
did not overflow, and detailed routing left no violation.

::

    route: after repair: setup -0.144 ns, tns -0.14 ns, hold -0.037 ns, tns -0.39 ns
    route: extracted: setup -0.618 ns, tns -4.79 ns, hold 0.013 ns, tns 0.00 ns
    eco: after: func_a_slow setup 0.064 ns, hold 0.284 ns
    eco: after: func_a_fast setup 2.854 ns, hold 0.014 ns
    eco: after: func_b_slow setup 0.439 ns, hold 0.284 ns
    eco: after: shift_fast setup 12.926 ns, hold 0.061 ns

Timing met in every mode and corner on the flow's extraction, with 0.064 ns in hand at slow
in func_a. The clock-tree check on the same extraction failed on three counts.

::

    clock_tree: func_a slow_1p08V_125C: FAIL core_clk insertion 3.222 ns from the clk_a pad at u_core.g_grp[0].u_grp.g_link[7].u_link.frame_q[125]$_DFFE_PN0P_/CLK, over 3.200 ns
    clock_tree: func_a slow_1p08V_125C: FAIL core_clk insertion 3.357 ns at macro pin u_core.u_frec.g_rec[7].u_ram.u_macro/A_CLK, over 3.200 ns
    clock_tree: func_a typ_1p20V_25C: FAIL macro clock pin u_core.u_frec.g_rec[7].u_ram.u_macro/A_CLK slew 0.289 ns, over 0.150 ns

The stage table of link group 0's latest register against release 1.2's (``make
clock-stages`` on each flow's slow extraction) gives the cause of the first: the core test
mux drove five loads where it had driven two, and took 0.419 ns where it had taken 0.268 ns,
and the root buffer 0.299 ns against 0.222 ns. Three SRAM branches had climbed to the mux's
output, past the full root net, and slowed every core_clk sink by 0.23 ns.

::

    u_core.u_clkrst.u_core_tmux.u_mux            sg13g2_mux2_2             5      123    0.419    1.110
    core_clk_root18204                           sg13g2_buf_16             8      767    0.299    1.409

The recorder gates, now kept within a leaf's span of the buffer they move up to, stayed low in
their taps' trees, so recorder 7's macro was clocked 3.357 ns after the pad, and its gate,
left by placement 249 um from the macro's clock pin, drove the pin with 0.289 ns of slew.

The next run (R070) keeps the SRAM branches below the root buffer, places each gate of one
macro at the macro's clock pin, and feeds those gates over branches of their own from where
the tree arrives by 1.9 ns on placement estimates.

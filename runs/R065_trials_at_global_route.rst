R065 to R068 Trials at global route for the 180 MHz grade
=========================================================

Each trial ran the flow from the floorplan to global routing and its repair on 8 threads
(about 6 min) and was judged there, at the slow corner in func_a, with
``scripts/path_classes.tcl`` and a table of each SRAM's clock arrival and its worst input and
output slack. R064 gives the start.

==========  ==============================================================  ============  ===========  ==========  =======================================================
Trial       Change                                                          Setup (ns)    TNS (ns)     Overflow    Worst class after the trial
==========  ==============================================================  ============  ===========  ==========  =======================================================
R064        none (release 1.2's flow at 5.555 ns)                           -0.964        -164.89      none        reset recovery -1.203, upstream -1.000, SRAM -0.559
R065        repair holds data nets to 1.0 ns of slew; SRAM pins pulled      -0.343        -6.25        yes         register-file write strobe -0.891, upstream -0.500
            up three levels of their tree
R066        1.5 ns of slew; SRAM pins pulled up four levels                 -1.333        -10.24       none        upstream -1.716, gather bus -0.803, SRAM -0.112
R067        a second round of slew and setup repair after hold repair;      -1.070        -80.58       none        SRAM -1.110 (bank 1 clocked at 3.430 ns)
            each SRAM pin on a buffer of its own, fed from up its tree
R068        each SRAM pin fed over a branch of its own, lead 0.55 ns        -1.219        -21.91       none        upstream -1.242, gather bus -0.948, SRAM -0.168
==========  ==============================================================  ============  ===========  ==========  =======================================================

Slew limit. At 1.0 ns the repair put 6,000 more cells into the placement (69.2 % against
67.7 %), and global routing overflowed west of the gather banks, where 1,104 nets had to
cross 840 tracks. At 1.5 ns it did not overflow, and the reset release of R064 met its
recovery check in every later trial.

Second repair round. On R066's database a second pass of the same slew repair inserted 103
buffers in 97 nets and took the worst path from -1.716 to -0.112 ns. The first round's
setup repair had left a bank's capture flop driving 0.536 pF with 3.15 ns of slew. The
route stage now repairs slew and setup once more after hold repair.

SRAM clocks. Pulled up their tree, the SRAM pins reached only the taps' balancing nets, 0.16
to 0.30 ns ahead of their capture flops (R065, R066). Hung directly on an upper tree net in
R067, the pins took that net's wire across the macro column: bank 1's buffer saw 1.55 ns of
slew at its input and clocked the bank at 3.430 ns. R068 feeds each pin over a branch of
trunk buffers laid around the column from beside the chosen net's driver, and the leads came
out at 0.39 to 0.56 ns where 0.55 ns had been asked, since the branches took 0.4 to
0.55 ns against the 0.35 ns allowed for them. The full run R069 asks 0.8 ns of lead with
0.5 ns for the branch.

::

    cts: u_gather.u_bank0.u_macro/A_CLK clocked at 2.294 ns, 0.564 ns ahead of its earliest capture flop
    cts: u_gather.u_bank1.u_macro/A_CLK clocked at 2.482 ns, 0.394 ns ahead of its earliest capture flop
    cts: u_uplink.u_rxbuf.u_macro/B_CLK clocked at 2.505 ns, 0.427 ns ahead of its earliest capture flop

The paths left between units (the gather bus from link group 1, a bank's capture flop to the
uplink's record copy, the scheduler's cycle count to the gather) are long wires with a
late-clocked launch, and global routing reads setup pessimistically, so they were judged on
the routed layout (R069).

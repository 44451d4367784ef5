R070 to R074 Clock feeds for the SRAMs and the recorder gates
=============================================================

R069 met setup on the flow's extraction but failed the clock-tree check: three SRAM branches
had climbed to the core test mux's output and slowed every sink by 0.23 ns, and recorder 7's
macro was clocked 3.357 ns after the pad through a gate 249 um from its clock pin. These
runs went from there to a routed layout that meets both. Each ran the whole flow through
the routed ECO, on 8 threads (R074 on 7, in a copy of the tree).

========  ======================================================  ==================  ==============  ============================================
Run       Change                                                  Routed, extracted   After the ECO   Result
========  ======================================================  ==================  ==============  ============================================
R069      SRAM branches from the first tree net 1.3 ns ahead      -0.618 ns           +0.064 ns       clock-tree check fails (3.222 ns, 0.289 ns)
R070      branches stay below the root buffer; gates of one       -0.759 ns           -0.401 ns       transmit buffer's lead 0.367 ns over a
          macro at its pin and fed over branches of their own                                         six-buffer branch of 1.8 mm
R071      setup repair to 0.2 ns at every stage                   -0.781 ns           stopped         58 router violations in the ECO's reroute
R072      repeaters on wires over 1,500 um; each branch from                          stopped         ECO added 904 buffers on SRAM paths that
          the net expected earliest at the pin                    -0.843 ns                           buffers cannot mend; 37 router violations
R073      SRAM and gate branches may start on the trunk           -1.144 ns           not run         six branches on the trunk's last net slowed
                                                                                                      it by 0.4 ns; stopped
R074      SRAM branches from a root of their own beside the       -0.957 ns           +0.047 ns       clock-tree check: recorder 7's macro pin
          core test mux                                                                               0.367 ns at typical; up_tx_d[2] hold
                                                                                                      -0.016 ns at fast
========  ======================================================  ==================  ==============  ============================================

Setup repair margins (R071) and repeaters on long wires (R072) were the two attempts that did
not come from the clock. The margins added cells that the ECO's incremental reroute could not
close. Repeaters over 1,500 um (the kit's critical length is 1,402 um) mended the reset release
that a bypass mux drove 2 mm to its tree's root, and stay.

The SRAM leads moved with every change of where their branches started. Branches from the
taps' nets lost their lead when the routed ECO took balancing buffers off those taps (R072:
tap 7 from 3.226 to 2.880 ns, with its capture flops), and branches on the trunk slowed it
(R073). R074 gives the six SRAMs a ``sg13g2_buf_16`` root of their own beside the core test
mux, so the mux drives three buffer inputs, and its leads at the clock tree stage were 1.0
to 1.28 ns:

::

    cts: u_gather.u_bank0.u_macro/A_CLK clocked at 1.907 ns, 0.995 ns ahead of its earliest capture flop
    cts: u_sched.u_queue.u_macro/A_CLK clocked at 1.845 ns, 1.140 ns ahead of its earliest capture flop
    cts: u_uplink.u_rxbuf.u_macro/B_CLK clocked at 1.700 ns, 1.282 ns ahead of its earliest capture flop
    eco: after: func_a_slow setup 0.047 ns, hold 0.274 ns
    eco: after: func_a_fast setup 2.847 ns, hold -0.016 ns

On R074's flow extraction core_clk ends 2.587 to 3.012 ns after the pad with 0.425 ns of skew,
and only 21 endpoints lie below +0.15 ns in func_a at slow. Two faults were left. Recorder
7's gate, put on the clock pin's coordinates inside the macro, was legalized 400 um away and
drove the pin with 0.367 ns of slew at typical. The forwarded clock up_tx_clk reached its pad
0.064 ns later than on R063, behind one more of the delay buffers that bring up_clk's other
loads to the transmitter's gated registers, and upstream transmit output hold missed by
0.016 ns at fast. R075 places each recorder gate 15 um outside its macro's edge nearest the
clock pin, takes up_tx_clk's pad one level up its tree, and gives the routed ECO a third
round, since R074's second left one pin over its slew limit.

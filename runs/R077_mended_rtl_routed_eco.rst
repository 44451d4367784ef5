R077 to R079 The mended RTL on release 1.3's flow, and the routed ECO's setup margin
====================================================================================

Four RTL rules were mended in one change set (the scheduler's window and flywheel seq, the SPI
slave's ready, the link receiver's quiet line), which adds 106 flops, 96 of them the link
receivers' quiet counters. R077 laid the mended RTL out with R076's flow on release 1.2's
outline, pad ring and pin order, on 8 threads. Up to the detailed route it was as close to
R076 as a new placement can be:

==========================================  ====================  ====================
Figure (flow)                               R076's flow, f399617  R077
==========================================  ====================  ====================
flops swapped for scan flops                12,169                12,275
cells at the end of the shift hold stage    74,765, 68.1 %        76,230, 68.4 %
placement congestion, summed over gcells    24,718                24,384
routed, extracted, func_a slow setup        -0.848 ns             -0.716 ns
same, total negative slack                  -13.27 ns             -14.51 ns
==========================================  ====================  ====================

The routed ECO did not close. At a setup repair margin of 0.25 ns its first round added 1,373
cells (1,048 setup buffers and 304 hold buffers), resized 848, and routed 4,430 nets again.
The setup repair itself ended at -0.060 ns with 5 endpoints short, and the detailed router
left 3,563 violations, all but a few dozen between x 650 and 825 um and y 1,550 and 1,750 um:
the west mouth of the channel between status banks 0 and 1, where both banks' buses turn west
to the gather and north to the record reader.

::

    eco: round 1 has 1373 new cells, 848 resized, 74274 locked
    eco: round 1 routed 4430 nets again, 3563 router violations
    eco: round 1 routed 2044 nets in violation again, 5875 router violations
    [ERROR GRT-0232] Routing congestion too high.

R076's ECO had added 1,112 cells on the same kind of start and routed 2,776 nets with 20
violations. The 0.25 ns margin asks the repair to buffer every path below it, and on R077
that was 171 endpoints against 96 below 0.1 ns, most of them the long buses between the banks,
the record reader and the register file, which run through that mouth.

R078 ran the ECO alone on R077's routed database with the margin at 0.1 ns, which still
covers sign-off's extraction (R076: within 1.1 % on clock insertion, and sign-off read the
worst path 18 ps better than the flow). The first round mended setup by sizing alone:

::

    eco: round 1 has 334 new cells, 194 resized, 74928 locked
    eco: round 1 routed 971 nets again, 49 router violations
    eco: round 1 routed 64 nets in violation again, 0 router violations
    eco: round 2 has 82 new cells, 46 resized, 75410 locked
    eco: round 2 routed 267 nets again, 0 router violations
    eco: after: func_a_slow setup 0.027 ns, hold 0.275 ns
    eco: after: shift_fast setup 12.961 ns, hold 0.058 ns

R079 was a second, independent attempt from the floorplan: the banks' pair got a west mouth of
150 um at the channels' density of 50 %, reaching 40 um past the macros' corners, with the
margin at 0.1 ns. Its route was better (-0.613 ns extracted, -3.90 ns total, 99 pins over the
slew limit against 218), and its first ECO round routed 995 nets with no violation, but it
ended at -0.254 ns, on the memory window's answer from the fault recorder to the register
file, because the round loop stopped as soon as no pin was over its slew or load limit. With
the loop going on while a scene misses setup or hold, two more rounds reached -0.083 ns, on a
gather path and on the register file's gather read, which sizing did not mend. R079's mouth was
not kept.

=====  ==================================================  ==========  ===========  ================================
Run    Change                                              Routed      After ECO    Result
=====  ==================================================  ==========  ===========  ================================
R077   mended RTL, R076's flow                             -0.716 ns   stopped      3,563 router violations, then
                                                                                    congestion stop
R078   R077's route, ECO margin 0.1 ns                     -0.716 ns   +0.027 ns    closed in two rounds
R079   banks' west mouth 150 um, margin 0.1 ns, loop on    -0.613 ns   -0.083 ns    three rounds, 3 endpoints short
       setup and hold
=====  ==================================================  ==========  ===========  ================================

The release layout keeps R077's floorplan and placement, with the ECO margin at 0.1 ns and
the round loop of R079. Its flow is committed and rebuilt from scratch in R080, whose record
has the sign-off run.

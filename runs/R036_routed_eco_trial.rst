R036 Routed ECO trial
=====================

A stage after detailed routing read the routed layout with its own extraction at both
corners, repaired slew, capacitance, setup and hold with the clock tree held, legalized,
took the wires off every net whose cells were added, moved or resized, and routed them
again incrementally.

==========================  ===========  ===========
Figure (flow mode)          before       after
==========================  ===========  ===========
worst setup                 -0.683 ns    -1.215 ns
total negative setup        -4.0 ns      -7.8 ns
worst hold                  -0.103 ns    -0.181 ns
nets routed again           -            9,978
router violations           0            0
==========================  ===========  ===========

The legalization after the repair moved cells in almost every part of the core, so that a
tenth of the nets were routed again, and the new routes undid what the repair had gained on
the old ones. The stage was not kept. A next trial should hold the placed cells and give
the new cells the free sites next to their nets, as the sign-off notes on routed ECOs
describe.

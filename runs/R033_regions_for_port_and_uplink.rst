R033 Regions for the register port and the uplink
=================================================

After R031 the register port and the uplink had spread into the bank channel (R032 and
the floorplan three review). This run held the register port, the scheduler and the
gather in a stack down the west strip, each with its reset pipeline, the uplink in the
north strip and under the transmit buffer, and the channels' middles to 25 % density,
and it held test_mode at 0 while the clock tree was balanced.

======================================  ==============  ===================
Figure (flow mode, slow corner)         R031            R033
======================================  ==============  ===================
setup at placement (ideal clocks)       +0.068 ns       -0.744 ns
setup after the tree and repair         +0.005 ns       -0.693 ns
hold after the tree and repair          +0.098 ns       -3.895 ns
global route after the tree             no overflow     overflow, stopped
======================================  ==============  ===================

The recorder control, now pushed out of the channels, spread along the column, and its
read path from ``window_q`` and ``read3_q`` to ``mem_rdata`` missed by 0.69 to 0.91 ns.
The hold repair found 1,226 endpoints, 524 of which would have lost setup slack, and
took itself back; the worst were the upstream receive inputs against the scan clock.
The changes were taken back, apart from the scheduler's and the gather's reset pipelines,
which now join their units' regions. A second trial without the test_mode hold during
balancing ended the same way, so the regions, not the balancing, caused it.

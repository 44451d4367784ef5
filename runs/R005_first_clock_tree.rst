R005 First clock tree
=====================

The clock tree stage (``flow/cts.tcl``) was run once on the placement of R004, to see
whether the floorplan can meet the core clock's insertion limit of 3.5 ns from its pad
and 0.6 ns of skew. It cannot yet.

Cause
-----

With buffers at most 150 um apart the tree reached the far link groups through 25
buffers down to the group's clock gate and 14 below it. ``report_clock_latency`` in the
flow mode gave, for core_clk::

      0.92    1.05 source latency
      5.76    7.30 latency
              1.54 skew

The source latency is the clk_a pad, the test mux, the select's gate and OR and the
core test mux, all at the north-west corner. The gated branches of the link groups are
balanced against the free ones only coarsely.

Trial
-----

=========================  ==================  ===================
Setting                    150 um, skew 0.3    500 um, skew 0.5
=========================  ==================  ===================
core_clk latency           5.76 to 7.30 ns     3.33 to 4.70 ns
core_clk skew              1.54 ns             1.37 ns
worst setup, flow mode     -2.17 ns            -3.85 ns
worst hold, flow mode      0.016 ns            0.103 ns
=========================  ==================  ===================

``flow/settings.tcl`` now holds 500 um and 0.5 ns. Both limits stay missed. The next
step is a trunk of strong buffers on the upper layers from the select to the middle of
the core, with the group clock gates at the middle of their regions and the tree built
below the trunk's taps.

R022 Hold in shift across the former domains
============================================

After the tree of R020c, hold in the shift mode missed by 2.19 ns (TNS -7.7 ns). The
worst path ran from the SPI request toggle, on the short spi_clk tree of the SPI slave,
into the first flop of its synchronizer on the core tree, which in shift takes spi_clk
through the core test mux and about 3.5 ns of tree. The upstream receive flops and the
clock-select status synchronizer had the same shape.

Cause
-----

The flow's constraints carried the functional crossing exceptions, including
``set_false_path -hold`` onto every synchronizer input. In the flow mode those cut both
the functional capture and the capture by scan_clk, the flow's name for spi_clk behind
the test muxes, so repair never saw the shift paths::

  Startpoint: u_core.u_spi.u_slave.req_toggle   (clocked by spi_clk)
  Endpoint:   u_core.u_spi.u_regs.u_sync.sync_q[0]   (clocked by core_clk)
  min paths:  No paths found.

Fix
---

The flow mode keeps hold on the synchronizer inputs (``cut_crossing_hold`` in the
constraints); func_a and func_b still cut it, because there the two sides are
asynchronous. Setup stays bounded by ``set_max_delay`` in all three.

Result
------

Flow rerun from synthesis through the clock tree (``make cts``), timed with each
sign-off mode's constraints at the slow and fast corners, propagated clocks, placement
parasitics:

=============================  ==============  ==============
Figure                         R020c           R022
=============================  ==============  ==============
func_a setup / hold            +0.014 / +0.099 +0.014 / +0.099
func_b setup / hold            +0.032 / +0.099 +0.032 / +0.099
shift hold, worst / TNS        -2.19 / -7.7    -0.484 / -6.58
shift setup, worst             not read        +4.403
hold buffers                   1.60 %          1.61 %
=============================  ==============  ==============

The early sign-off run on the synthesized netlist still passes sdc, constrained and
exceptions in all three modes. The remaining shift misses are the upstream receive input
flops (``u_rx.in_d_q``, -0.48 ns: the pins carry a minimum input delay of 0 against spi_clk
while the up_clk tree is about 1.7 ns deep) and the scheduler's reset removal (-0.03 ns).
They are not repaired yet.

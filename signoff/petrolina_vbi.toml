# Petrolina-VBI sign-off configuration

include = "signoff/petrolina_vbi.limits.toml"
design = "design.json"

# The layout judged; -D layout=build/pnr/2_place judges an earlier stage with --only. An older
# layout is timed with its own constraints, -D sdc=build/releases/1.0/constraints/petrolina_vbi.sdc.
[vars]
layout = "build/pnr/5_final"
sdc = "constraints/petrolina_vbi.sdc"

[files]
synth = "build/synth/petrolina_vbi.v"
def = "$layout.def"
gds = "$layout.gds"

# Release 1.2's final layout, as make release-1.2 builds it from its commit. A new layout keeps its
# ports, pad ring and outline, and places its cells afresh.
[frozen]
start = "build/releases/1.2/build/pnr/5_final.def"
keep = ["ports", "pins", "pin_order", "outline"]

# Goals of release 1.3, the 180 MHz grade, beside the locked limits. The power check's
# workload is the testbench's test=workload_a, which programs the 150 MHz grade and runs clk_a
# at 6.666 ns, so its figures are not the 180 MHz grade's: make power-grade holds that power and
# the clock network's. The core_clk insertion of at most 3.2 ns and skew of at most 0.45 ns at
# slow, the clock-pin slew of gates and SRAMs, the hold-buffer share and the up_clk figures have
# no figure in this run; the project's clock-tree and hold-buffer checks hold them.
[[goal]]
figure = "setup_slack_func_a_slow_1p08V_125C_ns"
min = 0.0                       # func_a at 5.555 ns, slow

[[goal]]
figure = "hold_slack_ns"
min = 0.0                       # every mode and corner

# Kit views, with the pad ring's beside the standard cells. The bond pad's layout is the
# project's (flow/bondpad.py: the kit's bondpad cell with an exit band), behind the flow
# platform's abstract.
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds",
       "build/pnr/bondpad_70x70.gds"]
netlist = ["$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_stdcell.cdl", "$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_io.cdl"]

# Pad timing beside the standard cells at each corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Modes, one constraint file with the mode as a variable
[[mode]]
name = "func_a"
sdc = ["$sdc"]
vars = { SDC_MODE = "func_a" }

[[mode]]
name = "func_b"
sdc = ["$sdc"]
vars = { SDC_MODE = "func_b" }

[[mode]]
name = "shift"
sdc = ["$sdc"]
vars = { SDC_MODE = "shift" }

# Kit memories
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Output pads drive the 10 pF board load, beyond the pins' Liberty limit but inside their tables.
[[timing.macro_pin]]
name = ["*u_pad_lnk_tx*/pad", "*u_pad_up_tx*/pad", "*u_pad_spi_miso/pad", "*u_pad_fault_n/pad", "*u_pad_scan_out*/pad"]
reason = "the board load of 10 pF lies above the output pads' max_capacitance, and within their delay tables"

# Scan lockup latches, where a chain passes from one clock tree to the next
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches (sg13g2_dllrq_1) that the scan stitching puts where a chain passes from one clock tree to another"

# Scan, added by the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after the floorplan, and scan_en is 0 in functional use"

# Crossings and asynchronous inputs, functional modes. In shift every register runs on spi_clk.

# SPI slave registers are reset straight from the pin
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi.u_slave.*"]
modes = ["func_a", "func_b"]
reason = "no release synchronizer, because the specification (Resets, SPI release) keeps spi_clk stopped and spi_cs_n high from 40 ns before to 40 ns after rst_n rises"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func_a", "func_b"]
reason = "the chip reset enters each clock domain through its own reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["lnk_rx"]
modes = ["func_a", "func_b"]
reason = "Manchester receive pins, asynchronous to the chip, each sampled by a two-flop synchronizer before the oversampler"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_uplink.u_rx.good_gray*", "u_core.u_uplink.u_rx.bad_toggle*", "u_core.u_uplink.u_tx.sent_gray*", "u_core.u_uplink.u_record.record_gray*"]
modes = ["func_a", "func_b"]
reason = "Gray-coded block and record counts and the bad-block toggle between up_clk and core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi.u_slave.req_toggle*", "u_core.u_spi.u_regs.ack_toggle*"]
modes = ["func_a", "func_b"]
reason = "SPI request and answer toggles between spi_clk and core_clk"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.u_slave.req_we*", "u_core.u_spi.u_slave.req_addr*", "u_core.u_spi.u_slave.req_wdata*", "u_core.u_spi.u_regs.ack_rdata*"]
modes = ["func_a", "func_b"]
reason = "SPI request and answer words, held still from their toggle until the next frame"

# The gate flops of the select do not show here, since the case analysis on the gates holds them.
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi.u_regs.clk_sel*"]
modes = ["func_a", "func_b"]
reason = "clock select register into the side of the select that core_clk does not run on, through that side's synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core.u_spi.u_regs.up_reset*"]
modes = ["func_a", "func_b"]
reason = "upstream soft reset, asserted at once and released through the up_clk reset synchronizer"

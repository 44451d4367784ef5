# Flow settings by stage

set flow_root [file normalize [file join [file dirname [info script]] ..]]
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "$flow_root/build"}]
set pnr_dir $build_dir/pnr

# Kit
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
# The layout reads the flow platform's technology and cell views, as sign-off does. The
# kit's own technology LEF has via rules that the platform's lacks, and a DEF written
# with them cannot be read back against the platform's.
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lefs [list \
  $platform/lef/sg13g2_stdcell.lef \
  $platform/lef/sg13g2_io.lef \
  $platform/lef/bondpad_70x70.lef \
  $platform/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
  $platform/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef \
  $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef]
set slow_libs [list \
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib]
set site CoreSite
set rc_script $platform/setRC.tcl
# Wire capacitance by corner, as the sign-off extraction takes it: maximum RC at the slow
# corner and minimum at the fast one, 12 % either side of the nominal rules
set corner_cap_scale {slow 1.12 typical 1.0 fast 0.88}
set dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Netlist and constraints
set design petrolina_vbi
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$build_dir/synth/petrolina_vbi.v"}]
set sdc_file [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : ""}]
set core_period 5.555
# Repair holds every net to 1.5 ns of slew at the slow corner, 27 % of the 180 MHz period.
# Under the kit's own limit of 2.5 ns, nets of 650 to 800 um between the macro column and
# the logic west of it kept 2.8 to 3.5 ns and cost up to 2 ns of a path (R064).
set flow_max_transition 1.5
# Repair also puts repeaters on wires longer than this, the kit's critical length (1,402 um).
# A reset release driven 2 mm from a bypass mux to its tree's root took 2.5 ns at slow (R071).
set flow_max_wire_length 1500

# Floorplan
set die_size 2625.5
set seal_offset 70.0
set bond_size 70.0
set pad_depth 180.0
set pad_width 80.0
set sites_per_side 24
set link_sides {east south west}
# The core reaches to 10 um from the pad cells' inner edge, which leaves the router room
# to reach their Metal2 and Metal3 signal pins. The core ring lies over the rows.
set core_margin 10.0
set target_utilization 0.62
set routing_layers Metal1-Metal5
set clock_layers Metal3-Metal5

# Macros. No two macros share a horizontal line across the core, except in the south
# row, below which only pads lie, and the top band, where the receive buffer beside the
# transmit buffer leaves 549 um for the few nets of the north strip. Eleven macros stand
# in one column with 490 um of logic to the west and 680 um to the east. Its pairs face
# channels that open at both ends, each as high as the signal nets on its pair's pins ask
# (the recorder pairs share their write bus), and the receive buffer on top faces the
# upstream receiver under its pads. The transmit buffer takes the north-east corner and
# two recorder macros the south corners.
set macro_corner *u_txbuf?u_macro
set macro_south_row {*g_rec?6??u_ram?u_macro *g_rec?7??u_ram?u_macro}
set macro_south_strip 80.0
set macro_column_x 490.0
set macro_column_pairs {
  {*g_rec?4??u_ram?u_macro *g_rec?5??u_ram?u_macro 205}
  {*g_rec?2??u_ram?u_macro *g_rec?3??u_ram?u_macro 205}
  {*g_rec?0??u_ram?u_macro *g_rec?1??u_ram?u_macro 250}
  {*u_bank0?u_macro *u_bank1?u_macro 330}
  {*u_cal?u_macro *u_queue?u_macro 290}
}
set macro_column_top *u_rxbuf?u_macro
# The north strip holds the upstream receiver under its pads and the receive buffer's
# logic. The column stands clear of the corner macro's x range, so that the top macro can
# reach up beside it and leave its height to the channels.
set macro_north_strip 70.0
set channel_density 50
set channel_mouth 40.0
set macro_halo 10.0

# Link group regions
set region_fill 0.65
set gather_fill 0.50
# Room under the transmit buffer for its read and write logic
set corner_reserve 80.0
# Reset release hops and where each one stands: a unit's region, or a box of its own in
# the north or the west strip
set reset_hops {
  {u_rst_hop_north north}
  {u_rst_hop_north_east link_group_0}
  {u_rst_hop_east scheduler}
  {u_rst_hop_west west}
}
set reset_hop_box 80.0
# Recorder write register sets and the macros that each one writes. They are not held in
# regions for now: held in their channels and in bands over recorders 6 and 7, the global
# route after the clock tree overflowed by 84,737 tracks, and placement missed setup by
# 2.7 ns in the recorder's read path. Without those regions it routed.
set write_set_regions 0
set write_set_fill 0.25
set recorder_write_sets {
  {u_frec.g_write[0] *g_rec?0??u_ram?u_macro *g_rec?1??u_ram?u_macro}
  {u_frec.g_write[1] *g_rec?2??u_ram?u_macro *g_rec?3??u_ram?u_macro}
  {u_frec.g_write[2] *g_rec?4??u_ram?u_macro *g_rec?5??u_ram?u_macro}
  {u_frec.g_write[3] *g_rec?6??u_ram?u_macro}
  {u_frec.g_write[4] *g_rec?7??u_ram?u_macro}
}

# Power grid
set ring_width 10.0
set ring_spacing 5.0
set ring_inset 2.0
set tm1_width 4.0
set tm2_width 10.0
set mesh_pitch 50.4
set macro_strap_width 3.0
set macro_strap_pitch 20.0

# Scan
set scan_chains 2
set scan_lockup_cell sg13g2_dllrq_1
set scan_port_prefix u_scan_out_gate_
set scan_sync_pattern {*u_*sync*.sync_q*}

# Placement
set fanout_tree_limit 64
set fanout_tree_buffer sg13g2_buf_4
set place_density 0.70
set place_seed 1
set reset_sync_flops {*u_clkrst.u_rst_*.sync_q*}
set reset_branch_buffer sg13g2_buf_4
set setup_margin 0.0
# Recorder macro pins: a read buffer in the first row in front of every read data pin, a
# buffer or delay cells in the rows behind at the input pins, and the pairs' write sets
# in their channels, each cell within reach of its pin along the edge
set recorder_read_buffer sg13g2_buf_4
set recorder_pin_buffer sg13g2_buf_2
set recorder_pin_delay sg13g2_dlygate4sd3_1
set recorder_pin_delays 1
set recorder_pin_rows 8
set recorder_pin_reach 20.0
set recorder_pin_gap 1.0
set recorder_pin_cells 1
# Depth of the band in front of the pin edge of each recorder macro that faces a link
# group's region, where the global placer puts no logic (0 for none). Without it link group
# 1's logic filled the rows in front of recorder 7, and detailed routing left 529 violations
# there; with 40 um it routed clean in one call.
set recorder_keepout 40.0

# Clock tree
set corner_libs [dict create \
  slow $slow_libs \
  fast [list \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib]]
set cts_select_cells {
  *u_clkrst.u_clka_tmux.u_mux *u_clkrst.u_clkb_tmux.u_mux *u_clkrst.u_core_tmux.u_mux
  *u_clkrst.u_gate_a *u_clkrst.u_gate_b *u_clkrst.u_clk_or *u_clkrst.gate_?_q*
  *u_clkrst.u_sync_a.* *u_clkrst.u_sync_b.* *u_clkrst.u_rst_a.* *u_clkrst.u_rst_b.*}
set cts_select_muxes {*u_clkrst.u_clka_tmux.u_mux *u_clkrst.u_clkb_tmux.u_mux}
# Test muxes whose spi_clk input is delayed to the core registers' arrival in shift
set cts_shift_muxes {*u_clkrst.u_clka_tmux.u_mux *u_clkrst.u_clkb_tmux.u_mux *u_clkrst.u_upclk_tmux.u_mux}
set cts_select_offset 40.0
set cts_select_buffer sg13g2_buf_4
set cts_core_mux *u_clkrst.u_core_tmux.u_mux
set cts_select_upsize {*u_clkrst.u_core_tmux.u_mux sg13g2_mux2_2 *u_clkrst.u_clka_tmux.u_mux sg13g2_mux2_2
  *u_clkrst.u_clkb_tmux.u_mux sg13g2_mux2_2 *u_clkrst.u_upclk_tmux.u_mux sg13g2_mux2_2}
set cts_trunk_buffer sg13g2_buf_16
set cts_trunk_spacing 900.0
set cts_branch_gates {*g_grp*.u_cg.u_icg *u_gather.u_mult.u_cg.u_icg}
set cts_tap_starts {0.17 0.17 0.5 0.17 0.83 0.17 0.17 0.5 0.5 0.5 0.83 0.5 0.17 0.83 0.5 0.83 0.83 0.83}
set cts_up_mux *u_clkrst.u_upclk_tmux.u_mux
set cts_test_delay_cell sg13g2_dlygate4sd3_1
set cts_balance_rounds 16
set cts_balance_step 0.15
set cts_early_macros {*u_macro}
# Lead of each SRAM's clock pin over its earliest capture flop, on placement estimates at
# slow. The routed ECO's balancing takes up to 0.45 ns of delay buffers off a tap's root and
# clocks the capture flops that much earlier (R072), so the lead asked is 0.55 ns of need and
# that much more. A pin's own branch is expected to take a fixed delay and a delay by the distance from
# the tree net's driver to the pin, as R071's six SRAM branches of 0.66 to 1.83 mm took 0.42
# to 0.84 ns.
set cts_macro_lead 1.0
set cts_feed_delay 0.2
set cts_feed_delay_per_mm 0.33
# Arrival, on placement estimates at slow, at the clock pin of a gate of one SRAM
set cts_gate_arrival 2.4
set cts_root_buffer sg13g2_buf_16
# The test muxes stay on the spi_clk pad's net, ahead of the SPI slave's own root
set cts_test_muxes {*u_clkrst.u_clka_tmux.u_mux *u_clkrst.u_clkb_tmux.u_mux *u_clkrst.u_core_tmux.u_mux
  *u_clkrst.u_upclk_tmux.u_mux}
# Largest load (pF) that each tree buffer drives with 0.12 ns of output slew at the slow
# corner, from the kit's transition tables at a 0.1 ns input slew. Leaves of eight
# registers carry 35 to 45 fF.
set cts_size_loads {sg13g2_buf_4 0.060 sg13g2_buf_8 0.130 sg13g2_buf_16 1.0}
# A leaf's registers lie within this width plus height (um), as the tree builder's leaves did
# with its 100 um reach from their middle
set cts_leaf_span 200.0
# The link groups' trees end last, so they are sized for 0.08 ns
set cts_fast_tree_gates {*g_grp*.u_cg.u_icg}
set cts_size_loads_fast {sg13g2_buf_4 0.034 sg13g2_buf_8 0.075 sg13g2_buf_16 1.0}
set hold_margin 0.1

# Routing
# Metal2 and Metal3 are held back least far enough that the global routes of the netlist after
# R055 fit: at 0.65 and 0.5, 1,092 nets had to cross 873 tracks beside the gather banks.
set route_layer_adjustments {Metal2 0.6 Metal3 0.45 Metal4 0.15 Metal5 0.15}
set route_congestion_iterations 100
set antenna_diode sg13g2_antennanp
set antenna_margin 10
set route_end_iterations 64
set route_threads [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : 6}]
# Repair after global routing keeps a tenth of each slew and load limit in hand for the
# extracted wires. It pads only the ends that miss hold by more than 0.1 ns, because the
# global routes' estimates showed three times the hold misses of the extracted layout, and
# a margin of 0.05 ns took 1,980 hold buffers. The routed ECO repairs the rest.
set route_slew_margin 10
set route_cap_margin 10
set route_setup_margin 0.0
set route_hold_margin -0.1
# The routed ECO times the sign-off modes on extracted wires, so its margins are smaller.
# A second round repairs what the first round's new wires leave: on R058 the first round's
# repair buffers drove up to 459 fF across the macro column, against 300 fF. A third round
# is there for what the second leaves, one pin over its slew limit on R074.
set signoff_modes {func_a func_b shift}
set eco_slew_margin 5
set eco_cap_margin 5
# R056's routed ECO read +0.041 ns on a scan hop that sign-off timed at -0.012 ns at fast,
# so the hold margin covers that 0.053 ns difference.
set eco_hold_margin 0.06
set eco_rounds 3
# The sign-off clocks check allows 150 ps at the clock pins at typical, about 0.2 ns at slow
set cts_routed_slew 0.19

# Finish
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

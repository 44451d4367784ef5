# Shift-mode hold repair

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

# Load the clock tree at both corners with the shift constraints. In shift spi_clk reaches
# every register through the core_clk tree, while scan_en, scan_in and the functional
# inputs arrive from their pads with no delay at all, so their first registers miss hold.
# The flow's own constraints time those pins against a scan clock that is not propagated
# the same way, and its repair does not see these misses.
set ::env(SDC_MODE) shift
read_corner_views
read_db $pnr_dir/3_cts_flow.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source $rc_script
set_routing_layers -signal $routing_layers -clock $clock_layers
set_dont_use $dont_use
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}
estimate_parasitics -placement
puts "shift_hold: before repair"
report_worst_slack -min -digits 3
report_tns -min -digits 3

# Repair hold in shift, with the tree held as built
set tree_cells [get_cells {core_clk_* up_clk_* select_clock* gated_clock_root* clkbuf_* *u_cg.u_icg}]
set_dont_touch $tree_cells
repair_timing -hold -hold_margin $hold_margin
unset_dont_touch $tree_cells
adopt_load_groups
adopt_region_cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "shift_hold: after repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
set reports $pnr_dir/reports
report_checks -path_delay min -group_path_count 3 -digits 3 > $reports/3_cts_shift_hold.rpt
report_utilization shift_hold

# Save the stage
global_connect
write_db $pnr_dir/3_cts.odb
write_def $pnr_dir/3_cts.def
write_verilog $pnr_dir/3_cts.v
puts "shift_hold: done"

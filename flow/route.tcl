# Routing

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

# Load the clock tree at both corners
read_corner_views
read_db $pnr_dir/3_cts.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source $rc_script
set_routing_layers -signal $routing_layers -clock $clock_layers
set_dont_use $dont_use
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}
set reports $pnr_dir/reports
file mkdir $reports

# Set the global router's capacity by layer. Metal2 carries the cells' pin access and
# the macros' pins, so it is held back most.
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route globally. Where the routes overflow, keep the congested result for a look and
# stop before detailed routing, which would not close.
set overflow [catch {global_route -guide_file $pnr_dir/4_1_route.guide \
  -congestion_report_file $reports/4_1_congestion.rpt -congestion_iterations $route_congestion_iterations} message]
if {$overflow} {
  puts "route: FAIL global route overflows ($message)"
  global_route -guide_file $pnr_dir/4_1_route.guide -congestion_report_file $reports/4_1_congestion.rpt \
    -congestion_iterations $route_congestion_iterations -allow_congestion
}
estimate_parasitics -global_routing
puts "route: global route done"
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3

# Save the global route
write_db $pnr_dir/4_1_global.odb
write_def $pnr_dir/4_1_global.def
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 > $reports/4_1_global_setup.rpt
report_checks -path_delay min -group_path_count 3 -digits 3 > $reports/4_1_global_hold.rpt
if {$overflow} {
  puts "route: stopped after global route, see $reports/4_1_congestion.rpt"
  exit 1
}

# Repair the antennas on the global routes and join the diodes to the supplies
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement
global_connect
estimate_parasitics -global_routing
write_db $pnr_dir/4_1_antenna.odb

# Route in detail on a fixed number of threads, so that runs repeat
set_thread_count $route_threads
detailed_route -output_drc $reports/4_2_route_drc.rpt -droute_end_iter $route_end_iterations -verbose 1
puts "route: detailed route done"

# Save the detailed route
write_db $pnr_dir/4_route.odb
write_def $pnr_dir/4_route.def
write_verilog $pnr_dir/4_route.v

# Report timing on the extracted wires, read back from the SPEF
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $pnr_dir/4_route.spef
read_spef $pnr_dir/4_route.spef
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 > $reports/4_route_setup.rpt
report_checks -path_delay min -group_path_count 3 -digits 3 > $reports/4_route_hold.rpt
puts "route: done"

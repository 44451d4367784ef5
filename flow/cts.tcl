# Clock tree

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]

# Load the placement
read_design_views
read_db $pnr_dir/2_place.odb
read_constraints
source $rc_script
set_routing_layers -signal $routing_layers -clock $clock_layers
set_dont_use $dont_use
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}

# Build the trees. The library's fanout limit of 8 binds clock nets too, so leaf
# clusters hold at most eight sinks.
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_size 8 -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance -max_skew $cts_max_skew
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup, then hold with a margin for the SRAM inputs
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the trees and the slack
set reports $pnr_dir/reports
file mkdir $reports
report_clock_skew > $reports/3_cts_skew.rpt
report_clock_latency -include_internal_latency > $reports/3_cts_latency.rpt
report_utilization cts
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 > $reports/3_cts_setup.rpt
report_checks -path_delay min -group_path_count 3 -digits 3 > $reports/3_cts_hold.rpt

# Save the stage
write_db $pnr_dir/3_cts.odb
write_def $pnr_dir/3_cts.def
write_verilog $pnr_dir/3_cts.v
puts "cts: done"

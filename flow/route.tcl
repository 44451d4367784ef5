# Routing

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

# Load the clock tree at the slow, typical and fast corners. The flow's constraints time
# the functional and shift paths in one mode, which keeps repair on the global routes to
# minutes, where the three sign-off modes as scenes of their own took eleven for setup.
read_corner_views 1
read_db $pnr_dir/3_cts.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_corner_rc {slow typical fast}
set_routing_layers -signal $routing_layers -clock $clock_layers
set_dont_use $dont_use
set flow_stage route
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

# Route globally. Where the routes overflow, keep the congested result for a look. Detailed
# routing still starts, since it has cleared such overflow on its full tracks before (R046
# routed clean over 150 gcell edges that the repair's incremental route left over), and a
# violation that it leaves fails the routed ECO's check.
set route_continue_on_overflow 1
set route_calls 2
set overflow [catch {global_route -guide_file $pnr_dir/4_1_route.guide \
  -congestion_report_file $reports/4_1_congestion.rpt -congestion_iterations $route_congestion_iterations} message]
if {$overflow} {
  puts "route: global route overflows ($message), see $reports/4_1_congestion.rpt"
  global_route -guide_file $pnr_dir/4_1_route.guide -congestion_report_file $reports/4_1_congestion.rpt \
    -congestion_iterations $route_congestion_iterations -allow_congestion
}
estimate_parasitics -global_routing
puts "route: global route done"
report_stage_figures "route: before repair" $reports/4_1_global_limits.rpt

# Save the global route
write_db $pnr_dir/4_1_global.odb
write_def $pnr_dir/4_1_global.def
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 > $reports/4_1_global_setup.rpt
report_checks -path_delay min -group_path_count 3 -digits 3 > $reports/4_1_global_hold.rpt
if {$overflow && !$route_continue_on_overflow} {
  puts "route: stopped after global route, see $reports/4_1_congestion.rpt"
  exit 1
}

# Repair slew, capacitance and fanout on the global routes' parasitics, then setup at
# the slow corner and hold at every corner, with the clock networks held as built. The
# router follows the changed nets incrementally once the new cells are legal.
global_route -start_incremental
puts "route: [hold_clock_networks 1] clock network cells held"
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin -max_wire_length $flow_max_wire_length
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin

# Repair slew and setup once more. The first round's setup and hold buffers leave long nets
# that one more pass of repair_design mends: on R066 it took the worst path at global route
# from -1.716 to -0.112 ns, where a 0.536 pF net of a bank's capture flop had 3.15 ns of slew.
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin -max_wire_length $flow_max_wire_length
repair_timing -setup -setup_margin $route_setup_margin

# Legalize the new cells where the repair put them. A new cell joins a link group only
# where it stands in its region. Drawn into the group of its loads, as in placement, it
# pulled its drivers along, and legalization moved cells by up to 1.4 mm, registers
# included, away from the places that the repair had timed (R051).
adopt_region_cells
detailed_placement
hold_clock_networks 0
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/4_1_repair_congestion.rpt
estimate_parasitics -global_routing
report_utilization route
report_stage_figures "route: after repair" $reports/4_1_repair_limits.rpt
global_connect
write_db $pnr_dir/4_1_repair.odb
write_def $pnr_dir/4_1_repair.def
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 > $reports/4_1_repair_setup.rpt
report_checks -path_delay min -group_path_count 3 -digits 3 > $reports/4_1_repair_hold.rpt

# Repair the antennas on the global routes and join the diodes to the supplies
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement
global_connect
estimate_parasitics -global_routing
write_db $pnr_dir/4_1_antenna.odb

# Stop here for a trial that is judged on the global routes
if {[info exists ::env(ROUTE_GLOBAL_ONLY)] && $::env(ROUTE_GLOBAL_ONLY)} {
  puts "route: stopped after global route and repair, as ROUTE_GLOBAL_ONLY asks"
  exit 0
}

# Count the violations in a router report
proc route_violations {report} {
  set count 0
  set channel [open $report]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*violation type} $line]} {
      incr count
    }
  }
  close $channel
  return $count
}

# Route in detail on a fixed number of threads, so that runs repeat. The router ends a call
# early where its count falls slowly, and a further call goes on from the routes as they
# stand, so call again while violations are left and the count still falls.
set_thread_count $route_threads
detailed_route -output_drc $reports/4_2_route_drc.rpt -droute_end_iter $route_end_iterations -verbose 1
set violations [route_violations $reports/4_2_route_drc.rpt]
puts "route: detailed route call 1 leaves $violations violations"
for {set call 2} {$call <= $route_calls && $violations > 0} {incr call} {
  detailed_route -output_drc $reports/4_2_route_drc.rpt -droute_end_iter $route_end_iterations -verbose 1
  set before $violations
  set violations [route_violations $reports/4_2_route_drc.rpt]
  puts "route: detailed route call $call leaves $violations violations"
  if {$violations >= $before} {
    break
  }
}
puts "route: detailed route done"

# Save the detailed route
write_db $pnr_dir/4_route.odb
write_def $pnr_dir/4_route.def
write_verilog $pnr_dir/4_route.v

# Leave the nets that are still in violation to the routed ECO, which routes them again.
# Extraction refuses a layout with shorts, so it waits for the ECO too.
if {$violations > 0} {
  puts "route: $violations violations left for the routed ECO, see $reports/4_2_route_drc.rpt"
  puts "route: done"
  exit 0
}

# Report timing on the extracted wires, read back from the SPEF
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $pnr_dir/4_route.spef
dict for {corner spef} [write_corner_spefs $pnr_dir/4_route.spef] {
  read_spef -corner $corner $spef
}
report_stage_figures "route: extracted" $reports/4_route_limits.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 > $reports/4_route_setup.rpt
report_checks -path_delay min -group_path_count 3 -digits 3 > $reports/4_route_hold.rpt
puts "route: done"

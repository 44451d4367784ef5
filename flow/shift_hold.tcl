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
set_corner_rc {slow fast}
set_routing_layers -signal $routing_layers -clock $clock_layers
set_dont_use $dont_use
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}
estimate_parasitics -placement
puts "shift_hold: before repair"
report_worst_slack -min -digits 3
report_tns -min -digits 3

# Return the worst slack of the paths from a port, or nothing where none is timed
proc port_slack {port kind} {
  set paths [find_timing_paths -from $port -path_delay $kind -group_path_count 1]
  if {[llength $paths] == 0} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

# Delay the scan inputs and scan_en at their roots, behind the pad and ahead of the chain
# or the buffer tree, until every path from the pin meets hold with the margin. One delay
# at the root serves all loads of a tree, where a repair at each end would pad every scan
# flop. The functional inputs that shift also times are left to the repair below, since
# their setup in the functional modes has nothing to give.
set root_inputs [get_ports {scan_in[*] scan_en}]
set root_delay_cell sg13g2_dlygate4sd3_1
set root_delay_limit 8
set root_setup_reserve 2.0
set block [ord::get_db_block]
set root_delays 0
hold_clock_networks 1
foreach port $root_inputs {
  set name [get_full_name $port]
  set bterm [$block findBTerm $name]
  set root_net ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      set root_net [[[$iterm getInst] getFirstOutput] getNet]
      set pad_box [[$iterm getInst] getBBox]
    }
  }
  if {$root_net eq ""} {
    error "shift_hold: no pad found behind port $name"
  }
  for {set count 0} {$count < $root_delay_limit} {incr count} {
    estimate_parasitics -placement
    set hold [port_slack $port min]
    set setup [port_slack $port max]
    if {$hold eq "" || $hold >= $hold_margin || $setup < $root_setup_reserve} {
      break
    }
    set x [expr {([$pad_box xMin] + [$pad_box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    set y [expr {([$pad_box yMin] + [$pad_box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    set label [regsub -all {[^A-Za-z0-9]+} $name _]
    insert_buffer -net [$root_net getName] -buffer_cell $root_delay_cell -location [list $x $y] \
      -buffer_name hold_root_${label}_$count -net_name hold_root_${label}_${count}_net
    incr root_delays
  }
  puts [format "shift_hold: %s has %d root delays, hold %s ns, setup %s ns" $name $count $hold $setup]
}
puts "shift_hold: $root_delays root delays"
adopt_load_groups
adopt_region_cells
detailed_placement
estimate_parasitics -placement
report_worst_slack -min -digits 3
report_tns -min -digits 3

# Repair the remaining ends in shift, with the clock networks held as built
repair_timing -hold -hold_margin $hold_margin
adopt_load_groups
adopt_region_cells
detailed_placement
hold_clock_networks 0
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

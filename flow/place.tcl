# Placement

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]

# Load the floorplan
read_design_views
read_db $pnr_dir/1_floorplan.odb
read_constraints
set_corner_rc
set_routing_layers -signal $routing_layers -clock $clock_layers
set_dont_use $dont_use
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}

# Hold the transmit delay elements as built. Timing-driven placement takes out the cells
# of buffer function that it finds inside nets, delay cells among them, and hold repair
# then rebuilt uneven chains per bit (R046).
set tx_delay_cells {*u_uplink.g_dly_d?*?.u_dly.g_stage?*?.u_dly *u_uplink.u_dly_v.g_stage?*?.u_dly
  *u_uplink.g_dly_d?*?.u_dly.u_drive *u_uplink.u_dly_v.u_drive}
set tx_delay_insts {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [plain_name [$inst getName]]
  foreach pattern $tx_delay_cells {
    if {[string match $pattern $name]} {
      lappend tx_delay_insts $inst
      break
    }
  }
}
foreach inst $tx_delay_insts {
  $inst setDoNotTouch 1
  [[$inst getFirstOutput] getNet] setDoNotTouch 1
}
puts "place: [llength $tx_delay_insts] transmit delay cells held with their output nets"

# Hold the high-fanout nets as they are until their trees are built: scan_en, the
# resets and the selects that fan out to every link
source [file join [file dirname [info script]] fanout_trees.tcl]
set tree_nets [high_fanout_nets $fanout_tree_limit]
foreach net $tree_nets {
  $net setDoNotTouch 1
}
puts "place: [llength $tree_nets] nets of more than $fanout_tree_limit loads wait for their trees"

# Keep the placer's logic out of a band in front of the pin edge of the recorders that face
# a link group's region. Their pins and the group's logic left routes in front of recorder 7
# that detailed routing could not close.
if {$recorder_keepout > 0} {
  set keepout_block [ord::get_db_block]
  set keepout_dbu [expr {double([$keepout_block getDbUnitsPerMicron])}]
  foreach inst [$keepout_block getInsts] {
    if {![regexp {g_rec\[(6|7)\]\.u_ram\.u_macro$} [plain_name [$inst getName]]]} {
      continue
    }
    set box [$inst getBBox]
    set pin_box [[$inst findITerm A_DOUT\[0\]] getBBox]
    set depth [expr {round($recorder_keepout * $keepout_dbu)}]
    if {[$pin_box yMin] + [$pin_box yMax] > [$box yMin] + [$box yMax]} {
      set blockage [odb::dbBlockage_create $keepout_block [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $depth}]]
    } else {
      set blockage [odb::dbBlockage_create $keepout_block [$box xMin] [expr {[$box yMin] - $depth}] [$box xMax] [$box yMin]]
    }
    $blockage setSoft
    puts "place: [format %.0f $recorder_keepout] um kept clear of logic in front of [plain_name [$inst getName]]"
  }
}

# Place once, timing driven, to learn where the flops land
global_placement -timing_driven -density $place_density -random_seed $place_seed
report_utilization global

# Put cells at the recorder macros' pins and the pairs' write sets beside them
if {$recorder_pin_cells} {
  source [file join [file dirname [info script]] macro_pins.tcl]
}

# Stitch the scan chains by location
source [file join [file dirname [info script]] scan_stitch.tcl]

# Hold the transmit registers' nets into the delay elements too, now that the chains are stitched
foreach inst $tx_delay_insts {
  [[$inst findITerm A] getNet] setDoNotTouch 1
}

# Build a balanced buffer tree on each high-fanout net
set tree_buffer [[ord::get_db] findMaster $fanout_tree_buffer]
set index 0
foreach net $tree_nets {
  set name [$net getName]
  set loads [expr {[llength [$net getITerms]] - 1}]
  lassign [build_fanout_tree $net $tree_buffer fanout_tree_$index] removed buffers levels
  puts "place: tree on [plain_name $name], $loads loads, $buffers buffers in $levels levels, $removed buffers taken out"
  incr index
}

# Feed the reset synchronizers from a buffer of their own beside the rst_n pad. Behind the
# fanout tree their release crossed the die and back, and missed its bound to them.
set reset_pad [find_pad rst_n]
set reset_net [[$reset_pad findITerm p2c] getNet]
set reset_pins {}
set pending [list $reset_net 0]
while {[llength $pending] > 0} {
  lassign $pending net inverted
  set pending [lrange $pending 2 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_buf_} $master]} {
      lappend pending [[$inst getFirstOutput] getNet] $inverted
    } elseif {[regexp {^sg13g2_inv_} $master]} {
      lappend pending [[$inst getFirstOutput] getNet] [expr {!$inverted}]
    } elseif {!$inverted && [string match $reset_sync_flops [plain_name [$inst getName]]] &&
              [[$iterm getMTerm] getName] eq "RESET_B"} {
      lappend reset_pins $iterm
    }
  }
}
set pad_box [$reset_pad getBBox]
set reset_buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $reset_branch_buffer] reset_sync_root]
set reset_branch [odb::dbNet_create [ord::get_db_block] reset_sync_net]
[$reset_buffer findITerm A] connect $reset_net
[$reset_buffer findITerm X] connect $reset_branch
foreach pin $reset_pins {
  $pin disconnect
  $pin connect $reset_branch
}
set core_box [[ord::get_db_block] getCoreArea]
set inset [expr {round(2.0 * $core_margin * [[ord::get_db_block] getDbUnitsPerMicron])}]
set x [expr {min(max(([$pad_box xMin] + [$pad_box xMax]) / 2, [$core_box xMin] + $inset), [$core_box xMax] - $inset)}]
set y [expr {min(max(([$pad_box yMin] + [$pad_box yMax]) / 2, [$core_box yMin] + $inset), [$core_box yMax] - $inset)}]
$reset_buffer setLocation $x $y
$reset_buffer setPlacementStatus PLACED
puts "place: [llength $reset_pins] reset synchronizer pins fed from reset_sync_root beside [plain_name [$reset_pad getName]]"

# Settle the lockup latches and the trees, and buffer the long nets
adopt_load_groups
global_placement -incremental -density $place_density -random_seed $place_seed
estimate_parasitics -placement
repair_design -max_wire_length $flow_max_wire_length

# Report the scan enable tree
set level_nets [list [[[[ord::get_db_block] findInst u_pad_scan_en] findITerm p2c] getNet]]
set levels 0
set tree_buffers 0
set scan_pins 0
while {[llength $level_nets] > 0} {
  set next_nets {}
  set widest 0
  foreach net $level_nets {
    set loads [expr {[llength [$net getITerms]] - 1}]
    set widest [expr {max($widest, $loads)}]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf|inv)} [[$inst getMaster] getName]]} {
        incr tree_buffers
        lappend next_nets [[$inst getFirstOutput] getNet]
      } else {
        incr scan_pins
      }
    }
  }
  incr levels
  puts "place: scan_en level $levels, [llength $level_nets] nets, widest fanout $widest"
  set level_nets $next_nets
}
puts "place: scan_en tree of $tree_buffers buffers in $levels levels reaches $scan_pins pins"

# Legalize
adopt_load_groups
adopt_region_cells
detailed_placement
estimate_parasitics -placement

# Repair setup with ideal clocks, then legalize the cells that the repair added. The
# repair keeps the fanout trees' buffers and makes no cell smaller. Taking the buffers out
# left nets of thousands of loads, and the downsizing of the first pass ended 1.6 ns worse
# in full timing, so each time the whole repair was taken back.
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -skip_size_down
adopt_load_groups
adopt_region_cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the placed design
set reports $pnr_dir/reports
file mkdir $reports
report_utilization place
# The transmit outputs read about 4 ns short here, because the forwarded clock's pad
# delay is not there under ideal clocks. They are timed from the clock tree on.
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 10 -format end > $reports/2_place_setup_ends.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 > $reports/2_place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/2_place_electrical.rpt
report_design_area

# Route globally once to measure the routing demand of this placement; the routes are not kept
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -allow_congestion -congestion_report_file $reports/2_place_congestion.rpt
puts "place: global route done, congestion report in $reports/2_place_congestion.rpt"

# Save the stage
write_db $pnr_dir/2_place.odb
write_def $pnr_dir/2_place.def
write_verilog $pnr_dir/2_place.v
puts "place: done"

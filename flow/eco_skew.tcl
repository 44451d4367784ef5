# Clock balance after the routed ECO

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

# Register skew of core_clk to meet: release 1.3's goal of 0.45 ns at slow on sign-off's
# extraction, less the 30 ps by which the two extractions may differ and 20 ps for new wires
set skew_goal 0.40
# Delay of one trunk buffer at the root of a branch, at slow
set delay_step 0.1

# Load the ECO's design and time it on the ECO's own extraction. Within the ECO's process tap 7
# read about 0.2 ns later on R080 than the same extraction read afresh, so its balance took out
# the delay buffers that tap 7 needed. This stage reads the extraction in a process of its own.
set corner_names [read_scene_views]
read_db $pnr_dir/4_eco.odb
set_corner_rc
set_routing_layers -signal $routing_layers -clock $clock_layers
set_dont_use $dont_use
set flow_stage skew
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}
set reports $pnr_dir/reports
file mkdir $reports
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
foreach corner {slow typical fast} {
  read_spef -name eco_$corner $pnr_dir/4_eco_$corner.spef
}
define_mode_scenes $signoff_modes $corner_names eco
report_scene_slacks "skew: before"

# Return the earliest and latest arrival over register clock pins, macros left out
proc arrival_span {pins} {
  set early 1e9
  set late -1e9
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      set early [expr {min($early, $arrival)}]
      set late [expr {max($late, $arrival)}]
    }
  }
  return [list $early $late]
}

proc register_pins {iterms} {
  set pins {}
  foreach iterm $iterms {
    lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  return $pins
}

# Find each branch of core_clk: a tap's net, or a gate with a branch of its own
set_mode func_a
set core_pins {}
foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
  if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    lappend core_pins $pin
  }
}
lassign [arrival_span $core_pins] early late
puts [format "skew: before: core_clk registers %.3f to %.3f ns, skew %.3f ns" $early $late [expr {$late - $early}]]
set branches {}
foreach net [$block getNets] {
  if {[regexp {^core_clk_tap_\d+_net} [$net getName]]} {
    lappend branches [list tap $net [$net getName]]
  }
}
foreach pattern $cts_branch_gates {
  foreach inst [$block getInsts] {
    if {[string match $pattern [plain_name [$inst getName]]]} {
      lappend branches [list gate [$inst findITerm CLK] [plain_name [$inst getName]]]
    }
  }
}

# Delay each branch whose earliest register is more than the goal ahead of the latest
# register, as long as its own latest register stays ahead of the latest one
set before_ids [dict create]
foreach inst [$block getInsts] {
  dict set before_ids [$inst getId] 1
}
global_route -start_incremental
set added 0
foreach branch $branches {
  lassign $branch kind object name
  set net [expr {$kind eq "tap" ? $object : [[[$object getInst] findITerm GCLK] getNet]}]
  lassign [arrival_span [register_pins [lindex [walk_tree $net] 0]]] branch_early branch_late
  set count 0
  while {$branch_early + $delay_step * $count < $late - $skew_goal &&
         $branch_late + $delay_step * ($count + 1) <= $late} {
    incr count
  }
  if {$count == 0} {
    continue
  }
  for {set k 0} {$k < $count} {incr k} {
    if {$kind eq "tap"} {
      set driver [[$object getFirstOutput] getInst]
      lassign [$driver getLocation] x y
      insert_buffer -net [$object getName] -buffer_cell $cts_trunk_buffer \
        -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] -buffer_name core_clk_delay -net_name core_clk_delay_net
    } else {
      set gate [$object getInst]
      lassign [$gate getLocation] x y
      insert_buffer -load_pins [get_pins "[$gate getName]/CLK"] -buffer_cell $cts_trunk_buffer \
        -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] -buffer_name core_clk_delay -net_name core_clk_delay_net
    }
  }
  incr added $count
  puts [format "skew: branch %s registers %.3f to %.3f ns against the latest %.3f ns, %d delay buffers added" \
    $name $branch_early $branch_late $late $count]
}
puts "skew: $added delay buffers added"

# Legalize the new buffers with every other cell locked, and route again the nets on their pins
set locked {}
set touched [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $before_ids [$inst getId]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set touched [$net getId] $net
      }
    }
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if {$added > 0} {
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
dict for {id net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "skew: [dict size $touched] nets routed again"
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -end_incremental -congestion_report_file $reports/4_skew_congestion.rpt
global_connect
set_thread_count $route_threads
detailed_route -output_drc $reports/4_skew_drc.rpt -droute_end_iter $route_end_iterations -verbose 1
detailed_route -check_only -output_drc $reports/4_skew_check.rpt
set violations 0
set channel [open $reports/4_skew_check.rpt]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*violation type} $line]} {
    incr violations
  }
}
close $channel
puts "skew: $violations router violations"

# Save the design, extract it again and report at every corner
write_db $pnr_dir/4_skew.odb
write_def $pnr_dir/4_skew.def
write_verilog $pnr_dir/4_skew.v
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $pnr_dir/4_skew.spef
dict for {corner spef} [write_corner_spefs $pnr_dir/4_skew.spef] {
  read_spef -name skew_$corner $spef
  foreach mode $signoff_modes {
    define_scene ${mode}_$corner -mode $mode -liberty [dict get $corner_names $corner] -spef skew_$corner
  }
}
set_mode func_a
lassign [arrival_span $core_pins] early late
puts [format "skew: after: core_clk registers %.3f to %.3f ns, skew %.3f ns" $early $late [expr {$late - $early}]]
report_stage_figures "skew: after" $reports/4_skew_limits.rpt
report_scene_slacks "skew: after"
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 > $reports/4_skew_setup.rpt
report_checks -path_delay min -group_path_count 3 -digits 3 > $reports/4_skew_hold.rpt
if {$violations > 0} {
  puts "skew: FAIL $violations router violations, see $reports/4_skew_check.rpt"
  exit 1
}
puts "skew: done"

# Routed ECO

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

# Load the routed design
set corner_names [read_scene_views]
read_db $pnr_dir/4_route.odb
set_corner_rc
set_routing_layers -signal $routing_layers -clock $clock_layers
set_dont_use $dont_use
set flow_stage eco
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}
set reports $pnr_dir/reports
file mkdir $reports
set block [ord::get_db_block]

# Return the signal and clock nets that a router report names
proc faulty_nets {report} {
  global block
  set faulty [dict create]
  if {![file exists $report]} {
    return $faulty
  }
  set channel [open $report]
  while {[gets $channel line] >= 0} {
    if {![regexp {^\s*srcs:} $line]} {
      continue
    }
    foreach {- name} [regexp -inline -all {net:(\S+)} $line] {
      set net [$block findNet [plain_name $name]]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set faulty [$net getId] $net
      }
    }
  }
  close $channel
  return $faulty
}

# Take the wires off the given nets and route them again
proc route_again {nets name} {
  global route_layer_adjustments reports route_threads route_end_iterations
  foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
  dict for {id net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $reports/4_eco_${name}_congestion.rpt
  set_thread_count $route_threads
  detailed_route -output_drc $reports/4_eco_${name}_drc.rpt -droute_end_iter $route_end_iterations -verbose 1
}

# Route again every net that the route stage's last report names, where it left violations
set faulty [faulty_nets $reports/4_2_route_drc.rpt]
if {[dict size $faulty] > 0} {
  route_again $faulty faulty
  puts "eco: [dict size $faulty] nets that detailed routing left in violation routed again"
}

# Extract, and time the sign-off modes at the slow, typical and fast corners
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $pnr_dir/4_eco_start.spef
dict for {corner spef} [write_corner_spefs $pnr_dir/4_eco_start.spef] {
  read_spef -name routed_$corner $spef
}
define_mode_scenes $signoff_modes $corner_names routed

report_stage_figures "eco: before" $reports/4_eco_before_limits.rpt
report_scene_slacks "eco: before"
report_checks -path_delay min -group_path_count 3 -digits 3 > $reports/4_eco_before_hold.rpt

# Return the pins of a net, for telling which nets a repair changed
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [$iterm getId]
  }
  foreach bterm [$net getBTerms] {
    lappend pins b[$bterm getId]
  }
  return [lsort $pins]
}

# Return the worst setup and hold slack over every scene, in ns
proc worst_scene_slacks {} {
  set worst [dict create max 1e9 min 1e9]
  foreach scene $::scene_names {
    foreach kind {max min} {
      foreach path [find_timing_paths -scene $scene -path_delay $kind -group_path_count 1] {
        set slack [get_property $path slack]
        if {$slack < [dict get $worst $kind]} {
          dict set worst $kind $slack
        }
      }
    }
  }
  return [list [dict get $worst max] [dict get $worst min]]
}

# Repair slew and load, setup and hold on the routed chip. Setup repair sizes and buffers
# on the extracted wires up to 0.1 ns of slack. Release 1.3's goal in func_a at 5.555 ns is
# 0 ns, and the margin covers the wires of the repair's own buffers and sign-off's extraction,
# which gave R076's clock insertion within 1.1 % (about 35 ps) of the flow's. At 0.25 ns the
# first round added 1,373 cells on R077 and routed 4,430 nets again, and the status banks' west
# mouth was left with 3,563 router violations; at 0.1 ns it added 334 and routed 971 (R078).
# Slew and load were left to the
# route stage while the recorders' south-east band was crowded (below); with that band
# kept clear, R056 left 7 slew and 13 load pins that the route stage did not repair.
set eco_design_repair 1
set eco_setup_repair 1
set eco_setup_margin 0.1
# Passes that route a round's nets in violation again
set eco_route_retries 3

# Return the roots of the core_clk branches: each tap's net, which its tree hangs on, and
# the clock pin of each gate that has a branch of its own
proc branch_roots {} {
  global cts_branch_gates
  set roots {}
  foreach net [[ord::get_db_block] getNets] {
    if {[regexp {^core_clk_tap_\d+_net} [$net getName]]} {
      lappend roots [list tap $net]
    }
  }
  foreach pattern $cts_branch_gates {
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match $pattern [plain_name [$inst getName]]]} {
        lappend roots [list gate [$inst findITerm CLK]]
      }
    }
  }
  return $roots
}

# Return the delay buffers in front of a root, nearest first
proc root_delays {kind object} {
  set net [expr {$kind eq "tap" ? $object : [$object getNet]}]
  set delays {}
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match core_clk_delay* [[$driver getInst] getName]]} {
      return $delays
    }
    lappend delays [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Take a delay buffer out, joining its input net to its loads. A tap's net keeps its name,
# so the buffer's driver and every other pin on the input net (a clock feed taken off the
# delay chain, say) move onto it.
proc remove_delay {inst} {
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm X] getNet]
  [$inst findITerm A] disconnect
  [$inst findITerm X] disconnect
  odb::dbInst_destroy $inst
  if {[regexp {^core_clk_tap_\d+_net} [$out_net getName]]} {
    if {[llength [$in_net getBTerms]] > 0} {
      error "eco: the delay buffer's input net [$in_net getName] holds a port"
    }
    foreach iterm [$in_net getITerms] {
      $iterm disconnect
      $iterm connect $out_net
    }
    odb::dbNet_destroy $in_net
  } else {
    foreach iterm [$out_net getITerms] {
      $iterm disconnect
      $iterm connect $in_net
    }
    odb::dbNet_destroy $out_net
  }
}

# Return the cells' input pins on no net, and the nets with loads and no driver: neither an
# output pin nor a port
proc undriven_nets {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
        lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driven 0
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driven 1
        break
      }
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {!$driven && $loads > 0} {
      lappend found [$net getName]
    }
  }
  return $found
}

# Balance the core_clk branches on the extracted wires, at the slow corner in func_a. The
# latest that any branch can end is its arrival without its own delay buffers, so the
# latest such figure is the target: a branch that ends after it loses delay buffers, and
# one that ends more than a step before it gets more. Balanced on placement estimates,
# the taps' long nets read up to 0.3 ns later once routed (R058) and the first routed tree
# of release 1.2 had 0.732 ns of skew.
proc balance_clock_branches {} {
  global cts_balance_step cts_trunk_buffer
  set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set_mode func_a
  set figures {}
  set target 0.0
  foreach root [branch_roots] {
    lassign $root kind object
    set net [expr {$kind eq "tap" ? $object : [$object getNet]}]
    set registers [lindex [walk_tree [expr {$kind eq "tap" ? $net : [[[$object getInst] findITerm GCLK] getNet]}]] 0]
    set arrival [latest_arrival $registers]
    set saved 0.0
    set delays [root_delays $kind $object]
    foreach inst $delays {
      set step [expr {[get_property [get_pins "[$inst getName]/X"] arrival_max_rise] - \
        [get_property [get_pins "[$inst getName]/A"] arrival_max_rise]}]
      set saved [expr {$saved + $step}]
    }
    set floor [expr {$arrival - $saved}]
    set target [expr {max($target, $floor)}]
    lappend figures [list $kind $object $arrival $floor $delays]
  }
  set removed 0
  set added 0
  foreach entry $figures {
    lassign $entry kind object arrival floor delays
    set name [expr {$kind eq "tap" ? [$object getName] : [plain_name [[$object getInst] getName]]}]
    set before $arrival
    foreach inst $delays {
      set step [expr {[get_property [get_pins "[$inst getName]/X"] arrival_max_rise] - \
        [get_property [get_pins "[$inst getName]/A"] arrival_max_rise]}]
      if {$arrival - $step < $target - $cts_balance_step} {
        break
      }
      set arrival [expr {$arrival - $step}]
      remove_delay $inst
      incr removed
    }
    while {$arrival < $target - $cts_balance_step} {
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
      set arrival [expr {$arrival + 0.1}]
      incr added
    }
    puts [format "eco: branch %s ends at %.3f ns, %.3f ns without its %d delay buffers, now about %.3f ns" \
      $name $before $floor [llength $delays] $arrival]
  }
  puts [format "eco: core_clk branches balanced to %.3f ns, %d delay buffers taken out, %d added" $target $removed $added]
  set undriven [undriven_nets]
  if {[llength $undriven] > 0} {
    error "eco: the clock balance left [llength $undriven] input pins or nets with no driver: [lrange $undriven 0 9]"
  }
}

# Size up each tree buffer whose clock pins see more than the routed slew limit at the slow
# corner, one step a round. The trees were sized on placement estimates.
proc size_up_tree_buffers {} {
  global cts_routed_slew
  set_mode func_a
  set next [dict create sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16]
  set upsized 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_tree_* [$inst getName]] && ![string match gated_clock_root* [$inst getName]]} {
      continue
    }
    set worst 0.0
    foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set slew [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
      if {[string is double -strict $slew]} {
        set worst [expr {max($worst, $slew)}]
      }
    }
    set master [[$inst getMaster] getName]
    if {$worst > $cts_routed_slew && [dict exists $next $master]} {
      $inst swapMaster [[ord::get_db] findMaster [dict get $next $master]]
      puts [format "eco: %s (%s) drives %.3f ns of slew at slow, now %s" [$inst getName] $master $worst [dict get $next $master]]
      incr upsized
    }
  }
  puts "eco: $upsized tree buffers sized up for slew"
}

# Move a register clock pin whose slew stays over the routed slew limit under the largest tree
# buffer onto a nearer leaf of the same branch. The tree stage groups a leaf's sinks by their
# places, not by the routes between them, and on R082 it hung one register below a pair of
# frame recorders on a buf_16 above them: its wire went about 1,100 um round the macro column
# and read 162 ps of slew at typical. A leaf takes the pin when it hangs on the same tap or
# gate, drives fewer than its fanout limit, stands within reach of the pin, reads its own worst
# clock pin slew well inside the limit, and its output's arrival lies within the given step of
# the old leaf's; the nearest such leaf is taken. Tap 1's leaves end 2.68 to 2.87 ns after the
# root at slow on R082, so a step of 0.12 ns keeps the pin inside its branch's own spread.
# Setup and hold repair follow in the same round.
set eco_rehang_reach 80.0
set eco_rehang_arrival 0.12
set eco_rehang_fanout 8

# Return the net at the top of a clock net's run of buffers: a tap's net, or a gate's or the
# trunk's output
proc branch_top {net} {
  while {![regexp {^core_clk_tap_\d+_net} [$net getName]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

# Return the worst slew over a net's input pins at the loaded scenes, in ns
proc worst_sink_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set slew [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
    if {[string is double -strict $slew]} {
      set worst [expr {max($worst, $slew)}]
    }
  }
  return $worst
}

proc rehang_far_clock_sinks {} {
  global cts_routed_slew eco_rehang_reach eco_rehang_arrival eco_rehang_fanout
  set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set_mode func_a
  # Leaves of the trees: nets driven by a tree buffer, with their driver's place and arrival
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_tree_* [$inst getName]]} {
      continue
    }
    set net [[$inst getFirstOutput] getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend leaves [list $inst $net]
  }
  set moved 0
  set stuck 0
  foreach leaf $leaves {
    lassign $leaf inst net
    if {[[$inst getMaster] getName] ne "sg13g2_buf_16"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set sink [$iterm getInst]
      if {[regexp {^sg13g2_buf_} [[$sink getMaster] getName]]} {
        continue
      }
      set pin_name "[$sink getName]/[[$iterm getMTerm] getName]"
      set slew [get_property [get_pins $pin_name] slew_max]
      if {![string is double -strict $slew] || $slew <= $cts_routed_slew} {
        continue
      }
      lassign [$sink getLocation] sx sy
      set top [branch_top $net]
      set arrival [get_property [get_pins "[$inst getName]/X"] arrival_max_rise]
      set best ""
      set best_distance 1e9
      foreach other $leaves {
        lassign $other other_inst other_net
        if {$other_net eq $net || [branch_top $other_net] ne $top} {
          continue
        }
        set loads 0
        foreach other_iterm [$other_net getITerms] {
          if {![$other_iterm isOutputSignal]} {
            incr loads
          }
        }
        if {$loads >= $eco_rehang_fanout} {
          continue
        }
        lassign [$other_inst getLocation] ox oy
        set distance [expr {(abs($ox - $sx) + abs($oy - $sy)) / $dbu}]
        if {$distance > $eco_rehang_reach || $distance >= $best_distance} {
          continue
        }
        set other_arrival [get_property [get_pins "[$other_inst getName]/X"] arrival_max_rise]
        if {abs($other_arrival - $arrival) > $eco_rehang_arrival ||
            [worst_sink_slew $other_net] > 0.75 * $cts_routed_slew} {
          continue
        }
        set best $other
        set best_distance $distance
      }
      if {$best eq ""} {
        puts [format "eco: %s reads %.3f ns of clock slew at slow and no leaf of its branch can take it" \
          $pin_name $slew]
        incr stuck
        continue
      }
      lassign $best other_inst other_net
      $iterm disconnect
      $iterm connect $other_net
      puts [format "eco: %s read %.3f ns of clock slew at slow on %s, now on %s %.1f um away" \
        $pin_name $slew [$inst getName] [$other_inst getName] $best_distance]
      incr moved
    }
  }
  puts "eco: $moved register clock pins moved to a nearer leaf, $stuck left where they were"
}

# Repair, legalize, route and extract, in as many rounds as set. A net that the
# incremental route leads round a crowded area can come back over its slew or load limit,
# and a further round repairs what the last one's wires left.
for {set round 1} {$round <= $eco_rounds} {incr round} {

  # Note each cell's master and place, and each net's pins
  set before_cells [dict create]
  foreach inst [$block getInsts] {
    dict set before_cells [$inst getId] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set before_nets [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
      dict set before_nets [$net getId] [net_pins $net]
    }
  }

  # Repair at every corner, with the clock networks held: slew and load, setup where it is
  # missed, then hold. Before the band in front of recorders 6 and 7 was kept clear, the
  # 237 buffers that repair_design put into that crowded band left 775 router violations.
  global_route -start_incremental
  balance_clock_branches
  rehang_far_clock_sinks
  size_up_tree_buffers
  puts "eco: [hold_clock_networks 1] clock network cells held"
  if {$eco_design_repair} {
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
  }
  if {$eco_setup_repair} {
    repair_timing -setup -setup_margin $eco_setup_margin -skip_gate_cloning -skip_buffer_removal
  }
  repair_timing -hold -hold_margin $eco_hold_margin
  hold_clock_networks 0

  # Lock every cell that kept its master, so that legalization moves only the new and the
  # resized cells into free sites next to where the repair put them. A new cell joins a
  # link group only where it stands in its region: drawn into the group of its loads, it
  # was moved up to 850 um into a full region.
  set locked {}
  set changed_cells 0
  set new_cells 0
  foreach inst [$block getInsts] {
    set id [$inst getId]
    if {![dict exists $before_cells $id]} {
      incr new_cells
      continue
    }
    if {[lindex [dict get $before_cells $id] 0] ne [[$inst getMaster] getName]} {
      incr changed_cells
      continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "eco: round $round has $new_cells new cells, $changed_cells resized, [llength $locked] locked"
  adopt_region_cells
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Take the wires off every net that gained or lost a pin, or whose cells moved or changed,
  # and route those nets again. The others keep their wires.
  set touched [dict create]
  foreach inst [$block getInsts] {
    set id [$inst getId]
    if {[dict exists $before_cells $id] &&
        [dict get $before_cells $id] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set touched [$net getId] $net
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set id [$net getId]
    if {![dict exists $before_nets $id] || [dict get $before_nets $id] ne [net_pins $net]} {
      dict set touched $id $net
    }
  }
  set rerouted 0
  dict for {id net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
  puts "eco: round $round takes the wires off $rerouted nets"
  global_route -end_incremental -congestion_report_file $reports/4_eco_congestion.rpt
  global_connect

  # Route the cleared nets in detail
  set_thread_count $route_threads
  detailed_route -output_drc $reports/4_eco_drc.rpt -droute_end_iter $route_end_iterations -verbose 1

  # Count the router's violations from its own check. A report with lines but no violation
  # that can be read counts as a failure.
  detailed_route -check_only -output_drc $reports/4_eco_check.rpt
  set violations 0
  set lines 0
  set channel [open $reports/4_eco_check.rpt]
  while {[gets $channel line] >= 0} {
    if {[string trim $line] ne ""} {
      incr lines
    }
    if {[regexp {^\s*violation type} $line]} {
      incr violations
    }
  }
  close $channel
  if {$lines > 0 && $violations == 0} {
    puts "eco: FAIL the router's check report could not be read, see $reports/4_eco_check.rpt"
    exit 1
  }
  puts "eco: round $round routed $rerouted nets again, $violations router violations"

  # Route the nets in violation again, with their wires off. R076's first round left 20
  # violations among 2,776 nets routed again, which stopped the extraction.
  for {set retry 1} {$violations > 0 && $retry <= $eco_route_retries} {incr retry} {
    set faulty [faulty_nets $reports/4_eco_check.rpt]
    route_again $faulty retry
    detailed_route -check_only -output_drc $reports/4_eco_check.rpt
    set violations 0
    set channel [open $reports/4_eco_check.rpt]
    while {[gets $channel line] >= 0} {
      if {[regexp {^\s*violation type} $line]} {
        incr violations
      }
    }
    close $channel
    puts "eco: round $round routed [dict size $faulty] nets in violation again, $violations router violations"
  }

  # Save the design
  write_db $pnr_dir/4_eco.odb
  write_def $pnr_dir/4_eco.def
  write_verilog $pnr_dir/4_eco.v

  # Extract again and report at every corner
  # Bind the scenes to the new extraction under names of this round. Read again under the
  # names that the scenes already hold, a SPEF leaves their parasitics as they were, so the
  # figures below repeated the start's and a second round saw nothing left to repair.
  extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
  write_spef $pnr_dir/4_eco.spef
  dict for {corner spef} [write_corner_spefs $pnr_dir/4_eco.spef] {
    read_spef -name round${round}_$corner $spef
    foreach mode $signoff_modes {
      define_scene ${mode}_$corner -mode $mode -liberty [dict get $corner_names $corner] -spef round${round}_$corner
    }
  }
  set counts [report_stage_figures "eco: round $round" $reports/4_eco_limits.rpt]
  # Go on to the next round while a pin is over its limit or a scene misses setup or hold.
  # A trial layout left -0.254 ns of setup after one round, on a path whose new wires came
  # after the round's repair, and the loop had ended on slew and load alone (R079).
  lassign [worst_scene_slacks] worst_setup worst_hold
  puts [format "eco: round %d: worst setup %.3f ns, worst hold %.3f ns over the scenes" $round $worst_setup $worst_hold]
  if {$violations > 0 || ([dict get $counts slew] + [dict get $counts capacitance] == 0 &&
                          $worst_setup >= 0.0 && $worst_hold >= 0.0)} {
    break
  }
}
report_utilization eco
report_scene_slacks "eco: after"
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 > $reports/4_eco_setup.rpt
report_checks -path_delay min -group_path_count 3 -digits 3 > $reports/4_eco_hold.rpt
if {$violations > 0} {
  puts "eco: FAIL $violations router violations, see $reports/4_eco_check.rpt"
  exit 1
}
puts "eco: done"

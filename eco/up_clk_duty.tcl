# up_clk duty-cycle restore on the routed layout

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow corners.tcl]
source [file join [file dirname [info script]] .. flow extraction.tcl]

set start_db $::env(ECO_START)
set out_dir $::env(ECO_OUT)
set eco_sdc $::env(ECO_SDC)
set reports $out_dir/reports
file mkdir $reports

proc fail {text} {
  puts "eco_duty: FAIL $text"
  exit 1
}

# Load the released layout
set corner_names [read_scene_views]
read_db $start_db
set_routing_layers -signal $routing_layers -clock $clock_layers
set_dont_use $dont_use
set flow_stage eco
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}
set db [ord::get_db]
set block [ord::get_db_block]

# Note every cell's master and place, and every net's wiring
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
puts "eco_duty: start $start_db, [dict size $start_cells] cells"

# Extract as sign-off does, and time the sign-off modes at the slow, typical and fast corners with
# the restore's constraint. Return the endpoints that miss setup or hold in each scene.
proc time_layout {tag} {
  global out_dir corner_names signoff_modes signoff_rcx_rules reports
  extract_like_signoff
  extract_parasitics -ext_model_file $signoff_rcx_rules
  write_spef $out_dir/6_eco_$tag.spef
  dict for {corner spef} [write_corner_spefs $out_dir/6_eco_$tag.spef] {
    read_spef -name ${tag}_$corner $spef
    foreach mode $signoff_modes {
      define_scene ${mode}_$corner -mode $mode -liberty [dict get $corner_names $corner] -spef ${tag}_$corner
    }
  }
  set ::scene_names {}
  foreach mode $signoff_modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
    foreach corner [dict keys $corner_names] {
      lappend ::scene_names ${mode}_$corner
    }
  }
  report_stage_figures "eco_duty: $tag" $reports/eco_${tag}_limits.rpt
  report_scene_slacks "eco_duty: $tag"
  set misses [dict create]
  foreach scene $::scene_names {
    foreach kind {max min} {
      foreach path [find_timing_paths -scene $scene -path_delay $kind -slack_max 0 -group_path_count 1000] {
        set endpoint [get_full_name [get_property $path endpoint]]
        dict set misses "$scene $kind $endpoint" [get_property $path slack]
      }
    }
  }
  return $misses
}

# Print the upstream port checks at the slow and fast corners of func_a
proc report_upstream {tag} {
  set receive [get_ports {up_rx_d[*] up_rx_v}]
  set transmit [get_ports {up_tx_d[*] up_tx_v}]
  foreach scene {func_a_slow func_a_fast} {
    set figures {}
    foreach {name kind ends} [list "receive setup" max [list -from $receive] "receive hold" min [list -from $receive] \
        "transmit setup" max [list -to $transmit] "transmit hold" min [list -to $transmit]] {
      set path [lindex [find_timing_paths -scene $scene -path_delay $kind {*}$ends -group_path_count 1] 0]
      lappend figures "$name [format %.3f [get_property $path slack]]"
    }
    puts "eco_duty: $tag: $scene upstream [join $figures {, }] ns"
  }
}

# Read the constraints of every mode
set ::clock_tree_built 1
foreach mode $signoff_modes {
  set ::env(SDC_MODE) $mode
  read_sdc -mode $mode $sdc_file
}
set ::scene_modes $signoff_modes
set start_misses [time_layout start]
report_upstream start
dict for {key slack} $start_misses {
  puts "eco_duty: start miss $key [format %.4f $slack]"
}

# Find the up_clk pad, its net and the test mux that it feeds
set pad [$block findInst u_pad_up_clk]
set tmux [$block findInst u_core.u_clkrst.u_upclk_tmux.u_mux]
if {$pad eq "NULL" || $tmux eq "NULL"} {
  fail "the up_clk pad or test mux is missing"
}
set pad_net [[$pad findITerm p2c] getNet]
set tmux_input [$tmux findITerm A0]
if {[$tmux_input getNet] ne $pad_net || [llength [$pad_net getITerms]] != 2} {
  fail "the pad output [$pad_net getName] does not lead straight to the test mux"
}

# Keep the global routes of every other net
global_route -start_incremental

# Create the restore cells and nets as the patched RTL names them
set prefix u_core.u_clkrst.u_upclk_restore
set new_cells [dict create]
foreach {name master} {u_delay_first sg13g2_dlygate4sd3_1 u_delay_second sg13g2_dlygate4sd2_1 u_and sg13g2_and2_1} {
  set inst [odb::dbInst_create $block [$db findMaster $master] $prefix.$name]
  if {$inst eq "NULL"} {
    fail "cannot create $prefix.$name"
  }
  dict set new_cells $name $inst
}
set delay_mid [odb::dbNet_create $block $prefix.delay_mid]
set clk_delayed [odb::dbNet_create $block $prefix.clk_delayed]
set restored [odb::dbNet_create $block u_core.u_clkrst.up_clk_restored]
foreach net [list $delay_mid $clk_delayed $restored] {
  $net setSigType CLOCK
}

# Connect pad, delay chain, AND and test mux
$tmux_input disconnect
$tmux_input connect $restored
[[dict get $new_cells u_delay_first] findITerm A] connect $pad_net
[[dict get $new_cells u_delay_first] findITerm X] connect $delay_mid
[[dict get $new_cells u_delay_second] findITerm A] connect $delay_mid
[[dict get $new_cells u_delay_second] findITerm X] connect $clk_delayed
[[dict get $new_cells u_and] findITerm A] connect $pad_net
[[dict get $new_cells u_and] findITerm B] connect $clk_delayed
[[dict get $new_cells u_and] findITerm X] connect $restored
global_connect
set and_cell [dict get $new_cells u_and]
if {[[$and_cell findITerm A] getNet] ne $pad_net || [[$and_cell findITerm B] getNet] ne $clk_delayed} {
  fail "the AND's direct input must be A and its delayed input B, as the restore's constraint names them"
}

# Clear the filler cells from the rows just above the test mux, on the pad's side
set tmux_x [lindex [$tmux getLocation] 0]
set tmux_y [lindex [$tmux getLocation] 1]
set row_height [[$tmux getMaster] getHeight]
set window [list [expr {$tmux_x - 20000}] $tmux_y [expr {$tmux_x + 20000}] [expr {$tmux_y + 3 * $row_height}]]
set cleared 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] > [lindex $window 0] && [$box xMin] < [lindex $window 2] &&
      [$box yMax] > [lindex $window 1] && [$box yMin] < [lindex $window 3]} {
    odb::dbInst_destroy $inst
    incr cleared
  }
}
puts "eco_duty: $cleared filler cells cleared in ([join $window { }]) dbu"

# Place the new cells in the row above the test mux, then legalize them with every other cell held
set x [expr {$tmux_x - 8000}]
foreach name {u_delay_first u_delay_second u_and} {
  set inst [dict get $new_cells $name]
  $inst setLocation $x [expr {$tmux_y + $row_height}]
  $inst setPlacementStatus PLACED
  incr x [expr {[[$inst getMaster] getWidth] + 480}]
}
set new_names [lmap inst [dict values $new_cells] {$inst getName}]
set held {}
foreach inst [$block getInsts] {
  set status [$inst getPlacementStatus]
  if {$status in {PLACED FIRM} && [$inst getName] ni $new_names} {
    $inst setPlacementStatus LOCKED
    lappend held [list $inst $status]
  }
}
detailed_placement
foreach entry $held {
  lassign $entry inst status
  $inst setPlacementStatus $status
}
dict for {name inst} $new_cells {
  puts "eco_duty: placed [$inst getName] ([[$inst getMaster] getName]) at [$inst getLocation] [$inst getOrient]"
}

# Fill the rows again
filler_placement $filler_cells
check_placement

# Take the old wire off the pad net and route it with the new nets
set rerouted [list $pad_net $delay_mid $clk_delayed $restored]
set wire [$pad_net getWire]
if {$wire ne "NULL"} {
  odb::dbWire_destroy $wire
}
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# Take the metal fill off the area of the new wires
set margin 10000
set fill_area {}
foreach net $rerouted {
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set corners [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    if {$fill_area eq ""} {
      set fill_area $corners
    } else {
      set fill_area [list [expr {min([lindex $fill_area 0], [lindex $corners 0])}] \
        [expr {min([lindex $fill_area 1], [lindex $corners 1])}] \
        [expr {max([lindex $fill_area 2], [lindex $corners 2])}] \
        [expr {max([lindex $fill_area 3], [lindex $corners 3])}]]
    }
  }
}
set fills_taken 0
foreach fill [$block getFills] {
  set box [$fill getRect]
  if {[$box xMax] > [lindex $fill_area 0] && [$box xMin] < [lindex $fill_area 2] &&
      [$box yMax] > [lindex $fill_area 1] && [$box yMin] < [lindex $fill_area 3]} {
    odb::dbFill_destroy $fill
    incr fills_taken
  }
}
puts "eco_duty: $fills_taken fill shapes taken off ([join $fill_area { }]) dbu"

# Route the cleared nets in detail
set_thread_count $route_threads
detailed_route -output_drc $reports/eco_route_drc.rpt -droute_end_iter $route_end_iterations -verbose 1
detailed_route -check_only -output_drc $reports/eco_route_check.rpt
set violations 0
set lines 0
set channel [open $reports/eco_route_check.rpt]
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
  fail "the router's check report could not be read, see $reports/eco_route_check.rpt"
}
puts "eco_duty: [llength $rerouted] nets routed, $violations router violations"

# Fill the cleared area to the density rules again
set micron [$block getDbUnitsPerMicron]
density_fill -rules $platform/fill.json -area [lmap value $fill_area {expr {double($value) / $micron}}]

# Add the restore's constraint to every mode
foreach mode $signoff_modes {
  set ::env(SDC_MODE) $mode
  read_sdc -mode $mode $eco_sdc
}

# Time the changed layout. Release 1.0 met every check, so an endpoint that misses here and did
# not miss at the start, or misses by more, is one that the change moved.
set routed_misses [time_layout routed]
report_upstream routed
set moved_misses {}
dict for {key slack} $routed_misses {
  if {![dict exists $start_misses $key] || $slack < [dict get $start_misses $key] - 0.001} {
    lappend moved_misses "$key [format %.3f $slack]"
  }
}
foreach miss [lrange $moved_misses 0 19] {
  puts "eco_duty: moved by the change: $miss"
}
# Stop where the change moved an endpoint below zero. A hold repair limited to such endpoints
# (repair_timing with every other net and cell held) was tried with a hold margin of 1.4 ns,
# which drew in the upstream receive inputs: it added 13 delay cells at 6 endpoints and broke
# receive setup at slow by 0.32 ns, so a moved endpoint is left to be mended by hand (R059).
if {[llength $moved_misses] > 0} {
  fail "[llength $moved_misses] endpoints miss timing after the change that did not before"
}
puts "eco_duty: no endpoint that the change moved misses timing, so nothing is repaired"
report_checks -path_delay max -group_path_count 3 -digits 3 > $reports/eco_setup.rpt
report_checks -path_delay min -group_path_count 3 -digits 3 > $reports/eco_hold.rpt

# Count what changed against the start, filler cells apart
set added 0
set moved 0
set resized 0
set removed 0
set fillers_before 0
set fillers_after 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isFiller]} {
    incr fillers_after
    continue
  }
  if {![dict exists $start_cells $name]} {
    incr added
    continue
  }
  lassign [dict get $start_cells $name] master location orient
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    incr moved
  }
}
dict for {name entry} $start_cells {
  if {[string match sg13g2_fill_* [lindex $entry 0]]} {
    incr fillers_before
  } elseif {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
puts "eco_duty: cells added $added, resized $resized, moved $moved, removed $removed; filler cells $fillers_before before, $fillers_after after; nets rerouted [llength $rerouted]"
if {$violations > 0} {
  fail "$violations router violations, see $reports/eco_route_check.rpt"
}

# Save the design
write_db $out_dir/6_eco.odb
write_def $out_dir/6_eco.def
write_verilog $out_dir/6_eco.v
puts "eco_duty: done"

# Clock tree

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

# Load the placement at both corners
read_corner_views
read_db $pnr_dir/2_place.odb
read_constraints
set_corner_rc {slow fast}
set_routing_layers -signal $routing_layers -clock $clock_layers
set_dont_use $dont_use
set flow_stage cts
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]

# Return the instances whose names match any of the patterns
proc find_insts {patterns} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [plain_name [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

# Return the mean location of instances, in microns
proc mean_location {insts} {
  global dbu
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [$inst getLocation] inst_x inst_y
    set x [expr {$x + $inst_x}]
    set y [expr {$y + $inst_y}]
  }
  set count [llength $insts]
  return [list [expr {$x / $count / $dbu}] [expr {$y / $count / $dbu}]]
}

# Return the clock pins that a net reaches, through clock gates, as instances
proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match *lgcp* [[$inst getMaster] getName]]} {
      lappend loads {*}[clock_loads [[$inst findITerm GCLK] getNet]]
    } else {
      lappend loads $inst
    }
  }
  return $loads
}

# Move the clock select and its synchronizers beside the clock pads, so that clk_a and
# clk_b reach the select over a short wire and the trunk starts at the corner
set select_cells [find_insts $cts_select_cells]
foreach mux [find_insts $cts_select_muxes] {
  foreach iterm [[[$mux findITerm X] getNet] getITerms] {
    if {[lsearch -exact $select_cells [$iterm getInst]] < 0} {
      lappend select_cells [$iterm getInst]
    }
  }
}
lassign [mean_location $select_cells] select_x select_y
set select_dx [expr {round(([$core xMin] / $dbu + $cts_select_offset - $select_x) * $dbu)}]
set select_dy [expr {round(([$core yMax] / $dbu - $cts_select_offset - $select_y) * $dbu)}]
foreach inst $select_cells {
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + $select_dx}] [expr {$y + $select_dy}]
}
puts "cts: [llength $select_cells] select cells moved by [expr {$select_dx / $dbu}] [expr {$select_dy / $dbu}] um"

# Give the core test mux, which every core_clk edge passes, a stronger drive. A stronger
# OR gate loaded the select gates more than it gained.
foreach {pattern cell} $cts_select_upsize {
  set inst [find_one_inst $pattern]
  $inst swapMaster [[ord::get_db] findMaster $cell]
  puts "cts: [plain_name [$inst getName]] is now $cell"
}

# Place each clock gate at the middle of its registers, and a gate of one macro outside the
# macro's edge nearest its clock pin. Left where placement put it, recorder 7's gate drove its
# pin over 249 um of wire with 0.289 ns of slew at typical (R069), and put on the pin itself,
# inside the macro, legalization took it 400 um away (R074, 0.367 ns).
foreach gate [find_insts {*u_cg.u_icg}] {
  set loads [clock_loads [[$gate findITerm GCLK] getNet]]
  if {[llength $loads] == 1} {
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {![$iterm isOutputSignal] && [[$iterm getInst] isBlock]} {
        lassign [$iterm getAvgXY] found x y
        set box [[$iterm getInst] getBBox]
        set out [expr {round(($macro_halo + 5.0) * $dbu)}]
        set edges [list [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $out}] $y] \
          [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $out}] $y] \
          [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $out}]] \
          [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $out}]]]
        lassign [lindex [lsort -real -index 0 $edges] 0] depth x y
        $gate setLocation [expr {round($x)}] [expr {round($y)}]
        puts [format "cts: gate %s beside its macro's clock pin, %.0f %.0f" [plain_name [$gate getName]] [expr {$x / $dbu}] [expr {$y / $dbu}]]
      }
    }
    continue
  }
  if {[llength $loads] < 2} {
    continue
  }
  lassign [mean_location $loads] x y
  $gate setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  puts [format "cts: gate %s at %.0f %.0f for %d loads" [plain_name [$gate getName]] $x $y [llength $loads]]
}

# Let a gate that now stands in a placement region join its group, since legalization moves a
# cell outside the group out of the region: recorder 7's gate went 500 um from the link
# group's region in front of its macro (R075)
adopt_region_cells
detailed_placement

# Give the select flops on clk_a and clk_b a buffer of their own, so that each test mux
# drives its clock gate alone
foreach mux [find_insts $cts_select_muxes] {
  set pins {}
  foreach iterm [[[$mux findITerm X] getNet] getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && ![string match *lgcp* [[$inst getMaster] getName]]} {
      lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  lassign [mean_location [list $mux]] x y
  insert_buffer -load_pins $pins -buffer_cell $cts_select_buffer -location [list $x $y] \
    -buffer_name select_clock -net_name select_clock_net
}

# Put a strong buffer beside each clock gate of more than eight loads, so that the gate
# drives a short wire and its tree starts at the gate. Without one the upstream
# transmitter's gate drove its tree's top level, and its registers ended 0.8 ns after
# the other up_clk registers.
foreach gate [find_insts {*u_cg.u_icg}] {
  if {[llength [clock_loads [[$gate findITerm GCLK] getNet]]] <= 8} {
    continue
  }
  lassign [mean_location [list $gate]] x y
  insert_buffer -net [[[$gate findITerm GCLK] getNet] getName] -buffer_cell $cts_root_buffer \
    -location [list $x $y] -buffer_name gated_clock_root -net_name gated_clock_root_net
}

# Find the macro column and its channels. The trunk runs down the west strip from the
# select to the channel nearest the middle of the registers and macros that no link group
# gates, then east along that channel to the east strip, since the column blocks the
# north-south layers.
set column {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] - [$core yMin] > 1000 && [$core yMax] - [$box yMax] > 4000} {
    lappend column [list [expr {[$box yMin] / $dbu}] [expr {[$box yMax] / $dbu}] \
      [expr {[$box xMin] / $dbu}] [expr {[$box xMax] / $dbu}]]
  }
}
set column [lsort -real -index 0 $column]
set column_x0 [tcl::mathfunc::min {*}[lmap box $column {lindex $box 2}]]
set column_x1 [tcl::mathfunc::max {*}[lmap box $column {lindex $box 3}]]
set channel_mids {}
foreach lower [lrange $column 0 end-1] upper [lrange $column 1 end] {
  if {[lindex $upper 0] - [lindex $lower 1] > 2.0 * $macro_halo} {
    lappend channel_mids [expr {([lindex $upper 0] + [lindex $lower 1]) / 2.0}]
  }
}
set core_mux [find_one_inst $cts_core_mux]
set tap_gates [find_insts $cts_branch_gates]
set free_loads {}
foreach iterm [[[$core_mux findITerm X] getNet] getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isOutputSignal] && [lsearch -exact $tap_gates $inst] < 0} {
    lappend free_loads $inst
  }
}
set load_y [lindex [mean_location $free_loads] 1]
set trunk_y [lindex [lsort -real -command {apply {{a b} {
  upvar 1 load_y load_y
  expr {abs($a - $load_y) < abs($b - $load_y) ? -1 : 1}
}}} $channel_mids] 0]
set west_x [expr {([$core xMin] / $dbu + $column_x0) / 2.0}]
set east_x [expr {($column_x1 + [$core xMax] / $dbu) / 2.0}]
lassign [mean_location [list $core_mux]] start_x start_y
set trunk_points [list [list $start_x $start_y] [list $west_x $start_y] [list $west_x $trunk_y] [list $east_x $trunk_y]]

# Keep-out boxes of the macros, in microns, where no clock buffer may stand
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] / $dbu - $macro_halo}] [expr {[$box yMin] / $dbu - $macro_halo}] \
      [expr {[$box xMax] / $dbu + $macro_halo}] [expr {[$box yMax] / $dbu + $macro_halo}]]
  }
}

proc blocked {x y} {
  global keepouts
  foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

# Return the point at a distance along a path of points
proc point_at {points distance} {
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $length || $to eq [lindex $points end]} {
      set share [expr {$length > 0 ? min(1.0, $distance / $length) : 0.0}]
      return [list [expr {$x0 + ($x1 - $x0) * $share}] [expr {$y0 + ($y1 - $y0) * $share}]]
    }
    set distance [expr {$distance - $length}]
  }
}

# Lay buffers along a path of points, each after the driver of the net, which keeps its
# name and its loads. The first point is where the driver stands. The buffers stand at
# most the trunk spacing apart and never on a macro: where a step ends on one, the buffer
# goes back to the macro's near edge, or past its far edge where the near edge gives no
# headway. The wire over a macro runs on Metal5. A branch puts no buffer at its last
# point, where one would drive only the loads beside it: on the first trees built by
# size, the buffer at each gate took 0.12 ns for 6 fF.
proc lay_buffers {net points name {end_buffer 1}} {
  global cts_trunk_buffer cts_trunk_spacing
  set total 0.0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set total [expr {$total + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  set steps [expr {max(1, int(ceil($total / $cts_trunk_spacing - 0.01)))}]
  set spacing [expr {$total / $steps}]
  set placed 0.0
  set count 0
  set last [expr {$end_buffer ? $total - 1.0 : $total - $spacing + 1.0}]
  while {$placed < $last} {
    set at [expr {min($total, $placed + $spacing)}]
    set back $at
    while {$back > $placed + 10.0 && [blocked {*}[point_at $points $back]]} {
      set back [expr {$back - 5.0}]
    }
    if {[blocked {*}[point_at $points $back]]} {
      set back $at
      while {$back < $total && [blocked {*}[point_at $points $back]]} {
        set back [expr {$back + 5.0}]
      }
    }
    set at [expr {min($total, $back)}]
    lassign [point_at $points $at] x y
    insert_buffer -net [$net getName] -buffer_cell $cts_trunk_buffer -location [list $x $y] \
      -buffer_name ${name}_$count -net_name ${name}_${count}_net
    incr count
    set placed $at
  }
  return $count
}

# Return the points of the shortest way between two points whose north-south legs stay
# out of the macro column, since the column blocks Metal2 and Metal4. East-west legs may
# cross it on Metal5.
proc route_points {from to} {
  global column_x0 column_x1 core dbu macro_halo
  lassign $from x0 y0
  lassign $to x1 y1
  set inside0 [expr {$x0 > $column_x0 - $macro_halo && $x0 < $column_x1 + $macro_halo}]
  set inside1 [expr {$x1 > $column_x0 - $macro_halo && $x1 < $column_x1 + $macro_halo}]
  if {abs($y1 - $y0) < 1.0 || !$inside0} {
    return [list $from [list $x0 $y1] $to]
  }
  if {!$inside1} {
    return [list $from [list $x1 $y0] $to]
  }
  set west_x [expr {([$core xMin] / $dbu + $column_x0 - $macro_halo) / 2.0}]
  set east_x [expr {($column_x1 + $macro_halo + [$core xMax] / $dbu) / 2.0}]
  set strip_x [expr {abs($x0 - $west_x) + abs($x1 - $west_x) < abs($x0 - $east_x) + abs($x1 - $east_x) ? $west_x : $east_x}]
  return [list $from [list $strip_x $y0] [list $strip_x $y1] $to]
}

# Build the trunk, with a buffer beside the select
set trunk_net [[$core_mux findITerm X] getNet]
insert_buffer -net [$trunk_net getName] -buffer_cell $cts_trunk_buffer -location [list $start_x $start_y] \
  -buffer_name core_clk_root -net_name core_clk_root_net
set count [lay_buffers $trunk_net $trunk_points core_clk_trunk]
puts [format "cts: core_clk trunk of %d buffers down x %.0f and along y %.0f to x %.0f" [expr {$count + 1}] $west_x $trunk_y $east_x]

set trunk_buffers [find_insts {core_clk_root* core_clk_trunk_*}]

# Hang loads on the trunk: a buffer beside the trunk buffer that gives them the shortest
# way from the select, then a branch of buffers to their middle. A trunk buffer that drives
# eight loads takes no more, because the kit's fanout limit binds the tree too. Return the
# net that drives the loads.
proc branch {pins x y name {from_mux 0}} {
  global block trunk_buffers start_x start_y cts_trunk_buffer core_mux
  set nearest ""
  foreach buffer $trunk_buffers {
    if {$from_mux && ![string match core_clk_root* [$buffer getName]]} {
      continue
    }
    if {[llength [[[$buffer findITerm X] getNet] getITerms]] > 8} {
      continue
    }
    lassign [mean_location [list $buffer]] buffer_x buffer_y
    set distance [expr {abs($buffer_x - $start_x) + abs($buffer_y - $start_y) + abs($buffer_x - $x) + abs($buffer_y - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance - 1.0} {
      set nearest $buffer
      set nearest_distance $distance
    }
  }
  lassign [mean_location [list $nearest]] tap_x tap_y
  set split [insert_buffer -load_pins $pins -buffer_cell $cts_trunk_buffer -location [list $tap_x $tap_y] \
    -buffer_name $name -net_name ${name}_net]
  set split [$block findInst [get_full_name $split]]
  set input [$split findITerm A]
  $input disconnect
  if {$from_mux} {
    $input connect [[$core_mux findITerm X] getNet]
  } else {
    $input connect [[$nearest findITerm X] getNet]
  }
  set net [[$split findITerm X] getNet]
  set count [lay_buffers $net [route_points [list $tap_x $tap_y] [list $x $y]] $name 0]
  puts [format "cts: branch %s of %d buffers from %s to %.0f %.0f" $name [expr {$count + 1}] [$nearest getName] $x $y]
  return $net
}

# Branch to each link group's clock gate. The gate furthest from the select takes its
# branch from the core test mux itself, ahead of the root buffer, since its registers end
# last: on the first trees built by size that was link group 1's, 0.27 ns after the next.
set furthest ""
set furthest_distance -1
foreach gate $tap_gates {
  lassign [mean_location [list $gate]] gate_x gate_y
  set distance [expr {abs($gate_x - $start_x) + abs($gate_y - $start_y)}]
  if {$distance > $furthest_distance} {
    set furthest $gate
    set furthest_distance $distance
  }
}
set index 0
foreach gate $tap_gates {
  lassign [mean_location [list $gate]] gate_x gate_y
  branch [get_pins "[$gate getName]/CLK"] $gate_x $gate_y core_clk_branch_$index [expr {$gate eq $furthest}]
  incr index
}

# Group the registers and macros that no link group gates by location, starting from
# points spread over the core, and give each group a branch of its own
set free_loads {}
foreach iterm [$trunk_net getITerms] {
  if {![$iterm isOutputSignal] && ![string match core_clk_* [[$iterm getInst] getName]]} {
    lappend free_loads $iterm
  }
}
set centers {}
foreach {u v} $cts_tap_starts {
  lappend centers [list [expr {([$core xMin] + $u * [$core dx]) / $dbu}] [expr {([$core yMin] + $v * [$core dy]) / $dbu}]]
}
for {set pass 0} {$pass < 20} {incr pass} {
  set members [lrepeat [llength $centers] {}]
  foreach iterm $free_loads {
    lassign [mean_location [list [$iterm getInst]]] x y
    set best 0
    set best_distance 1e12
    for {set k 0} {$k < [llength $centers]} {incr k} {
      lassign [lindex $centers $k] center_x center_y
      set distance [expr {abs($x - $center_x) + abs($y - $center_y)}]
      if {$distance < $best_distance} {
        set best $k
        set best_distance $distance
      }
    }
    lset members $best [concat [lindex $members $best] [list $iterm]]
  }
  set moved_centers {}
  foreach group $members center $centers {
    if {[llength $group] == 0} {
      lappend moved_centers $center
      continue
    }
    set insts {}
    foreach iterm $group {
      lappend insts [$iterm getInst]
    }
    lappend moved_centers [mean_location $insts]
  }
  set centers $moved_centers
}
set tap_nets {}
set index 0
foreach group $members center $centers {
  if {[llength $group] == 0} {
    continue
  }
  set pins {}
  foreach iterm $group {
    lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  lassign $center x y
  lappend tap_nets [branch $pins $x $y core_clk_tap_$index]
  incr index
}

# Let the trunk, branch and tap buffers that stand in a region join its group before the
# tree builder legalizes, which would push them out of the region
adopt_region_cells

# List the nets that get trees: the taps, the output of every clock gate (after the buffer
# beside it, where there is one) and the up_clk root
set tree_nets $tap_nets
foreach gate [find_insts {*u_cg.u_icg}] {
  set net [[$gate findITerm GCLK] getNet]
  foreach iterm [$net getITerms] {
    if {[string match gated_clock_root* [[$iterm getInst] getName]]} {
      set net [[[$iterm getInst] findITerm X] getNet]
    }
  }
  lappend tree_nets $net
}
set up_mux [find_one_inst $cts_up_mux]
lassign [mean_location [list $up_mux]] x y
insert_buffer -net [[[$up_mux findITerm X] getNet] getName] -buffer_cell $cts_root_buffer -location [list $x $y] \
  -buffer_name up_clk_root -net_name up_clk_root_net
set up_root_buffer [find_one_inst up_clk_root*]
lappend tree_nets [[$up_root_buffer findITerm X] getNet]

# The trees under these gates end last, so their buffers are sized for a lower slew
set fast_nets {}
foreach gate [find_insts $cts_fast_tree_gates] {
  set net [[$gate findITerm GCLK] getNet]
  foreach iterm [$net getITerms] {
    if {[string match gated_clock_root* [[$iterm getInst] getName]]} {
      set net [[[$iterm getInst] findITerm X] getNet]
    }
  }
  lappend fast_nets $net
}

# Give the SPI slave's registers a root of their own off the spi_clk pad's net, so that the
# test muxes stay on the pad's net and the slave's tree can be delayed alone
set spi_net [[[$block findInst u_pad_spi_clk] findITerm p2c] getNet]
set slave_pins {}
set slave_insts {}
foreach iterm [$spi_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isOutputSignal]} {
    continue
  }
  set test_mux 0
  foreach pattern $cts_test_muxes {
    if {[string match $pattern [plain_name [$inst getName]]]} {
      set test_mux 1
    }
  }
  if {$test_mux} {
    continue
  }
  lappend slave_pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
  lappend slave_insts $inst
}
lassign [mean_location $slave_insts] x y
insert_buffer -load_pins $slave_pins -buffer_cell $cts_root_buffer -location [list $x $y] \
  -buffer_name spi_clk_root -net_name spi_clk_root_net
set spi_root [find_one_inst spi_clk_root*]
lappend tree_nets [[$spi_root findITerm X] getNet]
puts "cts: trees on [llength $tree_nets] nets, [llength $slave_pins] SPI slave clock pins on their own root"

# Note a box as taken on every row that it covers
proc settle_take {takenVar x0 y0 x1 y1 row_ys row_height} {
  upvar 1 $takenVar taken
  foreach y $row_ys {
    if {$y + $row_height > $y0 && $y < $y1} {
      dict lappend taken $y [list $x0 $x1]
    }
  }
}

# Return where a clock buffer's loads want it, from the leaves up: the middle of its loads'
# clock pins, where a load that is itself a buffer to be settled counts at its own target.
# The tree builder stands its buffers where rows have room: on R056 it put a leaf of tap 5
# at the top edge of link group 0's region, 600 um from its registers at the bottom edge,
# and its parent beside the tap's root, 600 um back.
proc tree_buffer_target {inst targetsVar} {
  upvar 1 $targetsVar targets
  set id [$inst getId]
  if {[dict exists $targets $id]} {
    return [dict get $targets $id]
  }
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[dict exists $targets pending[$load getId]]} {
      lassign [tree_buffer_target $load targets] load_x load_y
    } else {
      set box [$iterm getBBox]
      set load_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set load_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    }
    set x [expr {$x + $load_x}]
    set y [expr {$y + $load_y}]
    incr count
  }
  if {$count == 0} {
    set target [$inst getLocation]
  } else {
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set target [list [expr {round($x / $count - $width / 2.0)}] [expr {round($y / $count - $height / 2.0)}]]
  }
  dict set targets $id $target
  return $target
}

# Settle placed tree buffers on the free sites nearest to where their loads want them,
# each inside the region that its site lies in, and hold them FIRM. Fixed and held cells,
# hard blockages and the buffers settled before count as taken; the other cells are left
# to the legalizer.
proc settle_tree_buffers {insts} {
  set block [ord::get_db_block]
  set todo {}
  foreach inst $insts {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getFirstOutput] ne "NULL" &&
        [[$inst getFirstOutput] getNet] ne "NULL"} {
      lappend todo $inst
    }
  }
  if {[llength $todo] == 0} {
    return
  }
  set targets [dict create]
  foreach inst $todo {
    dict set targets pending[$inst getId] 1
  }
  foreach inst $todo {
    tree_buffer_target $inst targets
  }

  # Regions, so that each buffer joins the group of the region that its target lies in
  set regions {}
  foreach region [$block getRegions] {
    set groups [$region getGroups]
    if {[llength $groups] == 0} {
      continue
    }
    foreach box [$region getBoundaries] {
      lappend regions [list [lindex $groups 0] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  # Row segments by their y, each {x0 x1 site_width orient}
  set rows [dict create]
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    set box [$row getBBox]
    dict lappend rows $y [list [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
  }
  set row_ys [lsort -integer [dict keys $rows]]
  set row_height [expr {[lindex $row_ys 1] - [lindex $row_ys 0]}]

  # Taken intervals by row y
  set taken [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isCore] && [$inst isFixed]} {
      set box [$inst getBBox]
      settle_take taken [$box xMin] [$box yMin] [$box xMax] [$box yMax] $row_ys $row_height
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      settle_take taken [$box xMin] [$box yMin] [$box xMax] [$box yMax] $row_ys $row_height
    }
  }

  set moved 0
  set total 0.0
  set worst 0.0
  foreach inst $todo {
    set width [[$inst getMaster] getWidth]
    lassign [dict get $targets [$inst getId]] target_x target_y
    set group "NULL"
    foreach entry $regions {
      lassign $entry region_group x0 y0 x1 y1
      if {$target_x >= $x0 && $target_x < $x1 && $target_y >= $y0 && $target_y < $y1} {
        set group $region_group
        break
      }
    }
    if {[$inst getGroup] ne $group} {
      if {[$inst getGroup] ne "NULL"} {
        [$inst getGroup] removeInst $inst
      }
      if {$group ne "NULL"} {
        $group addInst $inst
      }
    }
    set boxes {}
    if {$group ne "NULL" && [$group getRegion] ne "NULL"} {
      foreach box [[$group getRegion] getBoundaries] {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set best ""
    set best_cost 1e18
    # Rows outward from the nearest one, until a row lies further than the best site
    set below [lsearch -bisect -integer $row_ys $target_y]
    set above [expr {$below + 1}]
    while {1} {
      set down [expr {$below >= 0 ? abs([lindex $row_ys $below] - $target_y) : 1e18}]
      set up [expr {$above < [llength $row_ys] ? abs([lindex $row_ys $above] - $target_y) : 1e18}]
      if {min($down, $up) >= $best_cost} {
        break
      }
      if {$down <= $up} {
        set y [lindex $row_ys $below]
        incr below -1
      } else {
        set y [lindex $row_ys $above]
        incr above
      }
      # Free x ranges on this row, clipped to the region where the buffer has one
      set spans {}
      foreach segment [dict get $rows $y] {
        lassign $segment x0 x1 site orient
        if {[llength $boxes] == 0} {
          lappend spans [list $x0 $x1 $site $orient $x0]
        } else {
          foreach box $boxes {
            lassign $box bx0 by0 bx1 by1
            if {$y >= $by0 && $y + $row_height <= $by1 && max($x0, $bx0) < min($x1, $bx1)} {
              lappend spans [list [expr {max($x0, $bx0)}] [expr {min($x1, $bx1)}] $site $orient $x0]
            }
          }
        }
      }
      set used [expr {[dict exists $taken $y] ? [lsort -integer -index 0 [dict get $taken $y]] : {}}]
      foreach span $spans {
        lassign $span s0 s1 site orient origin
        set gap_start $s0
        foreach interval [concat $used [list [list $s1 $s1]]] {
          lassign $interval u0 u1
          set gap_end [expr {min($u0, $s1)}]
          # Nearest site-aligned start in this gap
          set first [expr {$origin + (($gap_start - $origin + $site - 1) / $site) * $site}]
          set last [expr {$origin + (($gap_end - $width - $origin) / $site) * $site}]
          if {$last >= $first} {
            set x [expr {$origin + round(double($target_x - $origin) / $site) * $site}]
            set x [expr {min(max($x, $first), $last)}]
            set cost [expr {abs($x - $target_x) + abs($y - $target_y)}]
            if {$cost < $best_cost} {
              set best_cost $cost
              set best [list $x $y $orient]
            }
          }
          set gap_start [expr {max($gap_start, $u1)}]
          if {$gap_start >= $s1} {
            break
          }
        }
      }
    }
    if {$best eq ""} {
      puts "cts: no free site for [$inst getName], left to the legalizer"
      continue
    }
    lassign $best x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    settle_take taken $x $y [expr {$x + $width}] [expr {$y + 1}] $row_ys $row_height
    incr moved
    set total [expr {$total + $best_cost}]
    set worst [expr {max($worst, $best_cost)}]
  }
  set dbu [$block getDbUnitsPerMicron]
  puts [format "cts: %d tree buffers settled and held, %.1f um from where their loads want them on average, %.1f um at most" \
    $moved [expr {$moved > 0 ? $total / $moved / $dbu : 0}] [expr {$worst / $dbu}]]
}

# Put the cells that the last steps added into the groups of their loads or regions, and
# legalize. The trunk, branch and tap buffers stay out of the groups, because a branch
# that ends at a link group's gate would otherwise be drawn into that group's region.
# A tree buffer that stands in a region joins that region's group where it stands, so
# that legalization does not push it out, and every tree buffer is left FIRM, so that no
# later step draws a branch into the region of its gate.
#
# The tree buffers that the tree builder and the own trees add stand where their loads
# want them, and are first settled on the nearest free sites there and held, so that the
# legalizer moves the logic around them instead. Legalized like any other cell, a
# 12 um wide sg13g2_buf_16 found no gap near its loads in the link groups' dense rows:
# on R056, 1,521 of 2,332 tree buffers stood over 50 um from their loads' middle, up to
# 850 um for a leaf buffer of eight registers, which gave the leaves of link group 1 and
# tap 1 their slew and spread the arrivals.
proc legalize_added_cells {} {
  set held {}
  foreach inst [find_insts {core_clk_* select_clock* spi_clk_*}] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  adopt_load_groups
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  adopt_region_cells
  settle_tree_buffers [find_insts {clkbuf_*}]
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus FIRM
  }
}

# Build a balanced tree of at most eight loads a buffer under every tap, gate and root, split
# by place, so that each has the least number of levels for its clock pins. The tree
# builder had built tap 4 six levels deep for 497 pins, where three reach them (R058).
# Above the leaves a buffer takes seven, which leaves room for an SRAM pin or a gate that
# is moved up to it below, within the fanout limit of eight. A leaf's registers lie within
# a span, since a leaf of tap 4 that drove registers on both sides of the macro column
# gave three of them 218 ps of slew at typical on R062's first sign-off run.
source [file join [file dirname [info script]] fanout_trees.tcl]
set tree_master [[ord::get_db] findMaster $cts_root_buffer]
set fast_prefixes {}
set index 0
foreach net $tree_nets {
  set loads [expr {[llength [$net getITerms]] - 1}]
  if {[lsearch -exact $fast_nets $net] >= 0} {
    lappend fast_prefixes clkbuf_tree_${index}_*
  }
  lassign [build_fanout_tree $net $tree_master clkbuf_tree_$index CLOCK 7 [expr {$cts_leaf_span * $dbu}]] \
    removed buffers levels
  puts "cts: tree on [plain_name [$net getName]], $loads loads, $buffers buffers in $levels levels"
  incr index
}
legalize_added_cells

# Size every tree buffer for its load, from the leaves up, as the smallest buffer whose
# output slew at the slow corner stays under the tree's limit. Every level first stood as a
# sg13g2_buf_16, which took 37.8 of the clock network's 60.3 mW at typical (R061) to drive
# eight registers a leaf. The clocks are propagated first, since the timer leaves the wire
# load out of an ideal clock net.
proc tree_level {inst} {
  set level 0
  foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
    set load [$iterm getInst]
    if {![$iterm isOutputSignal] && [string match clkbuf_tree_* [$load getName]]} {
      set level [expr {max($level, [tree_level $load])}]
    }
  }
  return [expr {$level + 1}]
}
proc net_load {net} {
  with_output_to_variable report { report_net -digits 5 [get_full_name [get_nets [$net getName]]] }
  if {![regexp {Total capacitance: ([0-9.eE+-]+)(?:-([0-9.eE+-]+))?} $report -> low high]} {
    error "cts: no load in the report of [$net getName]"
  }
  return [expr {$high ne "" ? $high : $low}]
}
proc size_tree_buffers {} {
  global cts_size_loads cts_size_loads_fast fast_prefixes fast_roots
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set sized [dict create]
  set by_level {}
  foreach inst [find_insts {clkbuf_tree_* gated_clock_root*}] {
    lappend by_level [list $inst [tree_level $inst]]
  }
  foreach entry [lsort -integer -index 1 $by_level] {
    set inst [lindex $entry 0]
    set table $cts_size_loads
    foreach pattern [concat $fast_prefixes $fast_roots] {
      if {[string match $pattern [$inst getName]]} {
        set table $cts_size_loads_fast
      }
    }
    set load [net_load [[$inst getFirstOutput] getNet]]
    set choice [lindex $table end-1]
    foreach {cell limit} $table {
      if {$load <= $limit} {
        set choice $cell
        break
      }
    }
    if {[[$inst getMaster] getName] ne $choice} {
      $inst swapMaster [[ord::get_db] findMaster $choice]
    }
    dict incr sized $choice
  }
  puts "cts: tree buffers sized by load: [dict get $sized]"
}
set fast_roots {}
foreach gate [find_insts $cts_fast_tree_gates] {
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[string match gated_clock_root* [[$iterm getInst] getName]]} {
      lappend fast_roots [[$iterm getInst] getName]
    }
  }
}
size_tree_buffers


# Move a clock pin one buffer up the tree, so that it is clocked one stage earlier. A pin
# never moves onto the output of a mux or a gate: the SRAM pin that the up_clk test mux
# drove over 1.2 mm of wire slowed its whole tree by 0.6 ns. Within a tree, it moves only
# onto a buffer of the tree.
proc pull_up {iterm {within_tree 0}} {
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
    return 0
  }
  set upper [[[$driver getInst] findITerm A] getNet]
  set upper_driver [$upper getFirstOutput]
  if {$upper_driver eq "NULL" || ![regexp {^sg13g2_buf_} [[[$upper_driver getInst] getMaster] getName]]} {
    return 0
  }
  if {[llength [$upper getITerms]] > 8} {
    return 0
  }
  if {$within_tree && ![string match clkbuf_tree_* [[$upper_driver getInst] getName]]} {
    return 0
  }

  # Stop below a tree buffer further from the pin than a leaf spans. On R063 the top buffers
  # of tap 4 drove two recorder gates 369 and 477 um away, which saw 0.285 and 0.214 ns of
  # slew at typical where the placement estimate gave 0.073 and 0.111 ns.
  if {$within_tree} {
    global cts_leaf_span
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [$iterm getAvgXY] found x y
    lassign [[$upper_driver getInst] getLocation] upper_x upper_y
    if {abs($x - $upper_x) + abs($y - $upper_y) > $cts_leaf_span * $dbu} {
      return 0
    }
  }
  $iterm disconnect
  $iterm connect $upper
  return 1
}

# Balance on propagated clocks. With ideal clocks the arrivals at the gated registers came
# out 0.4 ns later than the propagated ones, and the taps were delayed to match them.
set_propagated_clock [all_clocks]

# Balance the branches of core_clk. A tap or a link group's gate that ends early gets a
# buffer ahead of it, and another gate that ends last is moved up its tree, until the
# latest registers of every branch lie within one stage.
for {set round 1} {$round <= $cts_balance_rounds} {incr round} {
  estimate_parasitics -placement
  set ends {}
  foreach net $tap_nets {
    lassign [walk_tree $net] registers gates
    lappend ends [list tap $net [latest_arrival $registers]]
    foreach gate $gates {
      lassign [walk_tree [[$gate findITerm GCLK] getNet]] gate_registers
      if {[llength $gate_registers] > 0} {
        lappend ends [list gate $gate [latest_arrival $gate_registers]]
      }
    }
  }
  foreach gate $tap_gates {
    lassign [walk_tree [[$gate findITerm GCLK] getNet]] gate_registers
    lappend ends [list branch $gate [latest_arrival $gate_registers]]
  }
  set ends [lsort -real -decreasing -index 2 $ends]
  lassign [lindex $ends 0] latest_kind latest_object latest_arrival
  set next_arrival [lindex $ends 1 2]
  set changes 0
  foreach end $ends {
    lassign $end kind object arrival
    if {$round == 1} {
      set name [expr {$kind eq "tap" ? [$object getName] : [plain_name [$object getName]]}]
      puts [format "cts: %s %s ends at %.3f ns" $kind $name $arrival]
    }
    if {$kind eq "gate" && $object eq $latest_object && $arrival > $next_arrival + 0.05} {
      incr changes [pull_up [$object findITerm CLK]]
    } elseif {$kind eq "branch" && $arrival < $latest_arrival - $cts_balance_step} {
      lassign [mean_location [list $object]] x y
      insert_buffer -load_pins [get_pins "[$object getName]/CLK"] -buffer_cell $cts_trunk_buffer \
        -location [list $x $y] -buffer_name core_clk_delay -net_name core_clk_delay_net
      incr changes
    } elseif {$kind eq "tap" && $arrival < $latest_arrival - $cts_balance_step} {
      lassign [mean_location [list [[$object getFirstOutput] getInst]]] x y
      insert_buffer -net [$object getName] -buffer_cell $cts_trunk_buffer -location [list $x $y] \
        -buffer_name core_clk_delay -net_name core_clk_delay_net
      incr changes
    }
  }
  set name [expr {$latest_kind eq "tap" ? [$latest_object getName] : [plain_name [$latest_object getName]]}]
  puts [format "cts: balance round %d, %s ends last at %.3f ns" $round $name $latest_arrival]
  if {$changes == 0} {
    break
  }
}

# Hang the upstream transmitter's gate on the up_clk root, since its gate and the buffer
# beside it put two stages ahead of its registers, then delay the other up_clk registers
# until both end within half a step. Moved up the tree alone, the gated registers still
# ended 0.65 ns after the others.
set up_root [[$up_root_buffer findITerm X] getNet]
foreach gate [lindex [walk_tree $up_root] 1] {
  while {[pull_up [$gate findITerm CLK]]} {}
}
lassign [mean_location [list $up_root_buffer]] x y
for {set round 1} {$round <= $cts_balance_rounds} {incr round} {
  estimate_parasitics -placement
  lassign [walk_tree $up_root] registers gates
  set tree_end [latest_arrival $registers]
  set gate_end $tree_end
  set gate_pins {}
  foreach gate $gates {
    lassign [walk_tree [[$gate findITerm GCLK] getNet]] gate_registers
    set gate_end [expr {max($gate_end, [latest_arrival $gate_registers])}]
    lappend gate_pins [$gate findITerm CLK]
  }
  puts [format "cts: up_clk round %d, registers end at %.3f ns, gated registers at %.3f ns" $round $tree_end $gate_end]
  if {$gate_end <= $tree_end + $cts_balance_step / 2} {
    break
  }
  set pins {}
  foreach iterm [$up_root getITerms] {
    if {![$iterm isOutputSignal] && [lsearch -exact $gate_pins $iterm] < 0} {
      lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  insert_buffer -load_pins $pins -buffer_cell $cts_trunk_buffer -location [list $x $y] \
    -buffer_name up_clk_delay -net_name up_clk_delay_net
}

# Feed a clock pin over a branch of its own from the given net, or from the latest net up its
# tree that is expected to bring the pin's clock by the target, or else the one expected
# earliest, starting from beside that net's driver, so that the tree net takes only a short
# stub and the pin a short wire. The walk stays below the root buffer, since three SRAM
# branches on the core test mux's output slowed every core_clk sink by 0.23 ns (R069).
# Return the branch's buffer count, or 0 where the pin keeps its leaf.
proc is_tree_buffer {inst} {
  return [expr {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]] &&
    [regexp {^(core_clk_|clkbuf_tree_)} [$inst getName]]}]
}
proc feed_pin {inst pin target name {source ""}} {
  global block dbu cts_trunk_buffer cts_feed_delay cts_feed_delay_per_mm
  set iterm [$inst findITerm $pin]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set pin_x [expr {$pin_x / $dbu}]
  set pin_y [expr {$pin_y / $dbu}]
  set net [$iterm getNet]

  # Gather the nets with room in the pin's own tree above its leaf
  set candidates {}
  set driver [$net getFirstOutput]
  while {1} {
    set buffer [$driver getInst]
    set upper [[$buffer findITerm A] getNet]
    set upper_driver [$upper getFirstOutput]
    if {$upper_driver eq "NULL" || ![is_tree_buffer [$upper_driver getInst]]} {
      break
    }
    lappend candidates [list $upper [get_pins "[$buffer getName]/A"]]
    set driver $upper_driver
  }

  # Take the latest net expected to bring the pin's clock by the target, else the earliest
  set chosen ""
  set early ""
  if {$source ne ""} {
    set candidates [list [list $source [get_pins "[[[$source getFirstOutput] getInst] getName]/X"]]]
  }
  foreach candidate $candidates {
    lassign $candidate upper load_pin
    if {[llength [$upper getITerms]] > 8} {
      continue
    }
    set upper_arrival [get_property $load_pin arrival_max_rise]
    lassign [mean_location [list [[$upper getFirstOutput] getInst]]] from_x from_y
    set distance [expr {abs($from_x - $pin_x) + abs($from_y - $pin_y)}]
    set upper_expected [expr {$upper_arrival + $cts_feed_delay + $cts_feed_delay_per_mm * $distance / 1000.0}]
    if {$upper_expected <= $target && ($chosen eq "" || $upper_expected > [lindex $chosen 2])} {
      set chosen [list $upper $upper_arrival $upper_expected]
    }
    if {$early eq "" || $upper_expected < [lindex $early 2]} {
      set early [list $upper $upper_arrival $upper_expected]
    }
  }
  if {$chosen eq ""} {
    set chosen $early
  }
  if {$chosen ne ""} {
    lassign $chosen net arrival expected
  }
  set pin_name [plain_name [$inst getName]]/$pin
  if {$net eq [$iterm getNet]} {
    puts "cts: $pin_name keeps its leaf, no net above has room"
    return 0
  }
  lassign [mean_location [list [[$net getFirstOutput] getInst]]] from_x from_y
  set feed [insert_buffer -load_pins [get_pins "[$inst getName]/$pin"] -buffer_cell $cts_trunk_buffer \
    -location [list $from_x $from_y] -buffer_name $name -net_name ${name}_net]
  set feed [$block findInst [get_full_name $feed]]
  [$feed findITerm A] disconnect
  [$feed findITerm A] connect $net
  set count [lay_buffers [[$feed findITerm X] getNet] [route_points [list $from_x $from_y] [list $pin_x $pin_y]] $name 1]
  puts [format "cts: %s fed over %d buffers from %s, %.3f ns there, %.3f ns expected at the pin against a target of %.3f ns" \
    $pin_name [expr {$count + 1}] [$net getName] $arrival $expected $target]
  return [expr {$count + 1}]
}
proc tree_root {inst} {
  while {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
    set upper [[[$inst findITerm A] getNet] getFirstOutput]
    if {$upper eq "NULL"} {
      break
    }
    set inst [$upper getInst]
  }
  return [$inst getName]
}

# Give each SRAM that is read into flops of the next core_clk edge a branch of its own, fed
# from where the tree arrives the lead ahead of the earliest capture flop. Its clock-to-data
# of about 5.5 ns at slow left none of the 5.555 ns period, and hung on the tree itself the
# pins took the tree's long upper wires (R066).
proc capture_arrival {macro port} {
  set earliest ""
  foreach iterm [$macro getITerms] {
    if {![string match ${port}_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set inst [$load getInst]
      if {[$load isOutputSignal] || [$inst isBlock] || [$inst findITerm CLK] eq "NULL"} {
        continue
      }
      set arrival [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
      if {[string is double -strict $arrival] && ($earliest eq "" || $arrival < $earliest)} {
        set earliest $arrival
      }
    }
  }
  return $earliest
}
# The SRAMs' branches start from a root buffer of their own beside the core test mux, so
# that the mux drives one more buffer input where three branches had slowed every core_clk
# sink by 0.23 ns (R069), and no tap's balancing buffers lie above them. Fed from the taps'
# and the trunk's nets instead, the SRAMs lost up to 0.45 ns of their lead when the routed
# ECO took balancing buffers off the capture flops' taps (R072), and piled on the trunk's
# last net they slowed it by 0.4 ns (R073).
lassign [mean_location [list $core_mux]] mux_x mux_y
set macro_root [odb::dbInst_create $block [[ord::get_db] findMaster $cts_trunk_buffer] macro_clock_root]
set macro_root_net [odb::dbNet_create $block macro_clock_root_net]
$macro_root_net setSigType CLOCK
[$macro_root findITerm A] connect [[$core_mux findITerm X] getNet]
[$macro_root findITerm X] connect $macro_root_net
$macro_root setLocation [expr {round($mux_x * $dbu)}] [expr {round($mux_y * $dbu)}]
$macro_root setPlacementStatus PLACED
estimate_parasitics -placement
set feed_index 0
set fed_pins {}
foreach macro [find_insts $cts_early_macros] {
  foreach port {A B} {
    set iterm [$macro findITerm ${port}_CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![is_tree_buffer [$driver getInst]] || [string match *upclk* [tree_root [$driver getInst]]]} {
      continue
    }
    set capture [capture_arrival $macro $port]
    if {$capture eq ""} {
      continue
    }
    set target [expr {$capture - $cts_macro_lead}]
    if {[feed_pin $macro ${port}_CLK $target macro_clock_$feed_index $macro_root_net]} {
      lappend fed_pins [list "[$macro getName]/${port}_CLK" $capture]
      incr feed_index
    }
  }
}

# Feed each gate that clocks one SRAM alone (the recorders, read over two cycles) the same
# way, to arrive by a fixed target. Moved up the tap's tree instead, two recorder gates took
# 0.21 and 0.27 ns of slew at typical from buffers 369 and 477 um away (R063), and held
# below a leaf's span the recorder macros were clocked up to 3.357 ns after the pad (R069).
foreach gate [find_insts {*u_cg.u_icg}] {
  lassign [walk_tree [[$gate findITerm GCLK] getNet]] gate_registers
  set driver [[[$gate findITerm CLK] getNet] getFirstOutput]
  if {[llength $gate_registers] > 0 || $driver eq "NULL" || ![is_tree_buffer [$driver getInst]] ||
      [string match *upclk* [tree_root [$driver getInst]]]} {
    continue
  }
  if {[feed_pin $gate CLK $cts_gate_arrival gate_clock_$feed_index]} {
    lappend fed_pins [list "[$gate getName]/CLK" ""]
    incr feed_index
  }
}
estimate_parasitics -placement
foreach fed $fed_pins {
  lassign $fed pin capture
  set arrival [get_property [get_pins $pin] arrival_max_rise]
  if {$capture eq ""} {
    puts [format "cts: %s clocked at %.3f ns" [plain_name $pin] $arrival]
  } else {
    puts [format "cts: %s clocked at %.3f ns, %.3f ns ahead of its earliest capture flop" [plain_name $pin] \
      $arrival [expr {$capture - $arrival}]]
  }
}

# Take the forwarded clock up_tx_clk from one level above its leaf. Behind the delay buffers
# that bring up_clk's other loads to the transmitter's gated registers, the pad's clock came
# 0.064 ns later than on R063, and upstream transmit output hold missed by 0.016 ns at fast
# (R074).
if {[pull_up [[find_pad up_tx_clk] findITerm c2p]]} {
  puts "cts: up_tx_clk's pad moved one level up the up_clk tree"
} else {
  puts "cts: up_tx_clk's pad keeps its leaf"
}

# Size the tree buffers again, since the moves above changed their loads
size_tree_buffers

# Delay the SPI slave's tree to the core tree's shift arrival, where every register runs on
# spi_clk. A core register's shift arrival is its core_clk arrival less that at the core test
# mux's functional input plus that at its test input, since the tree below the mux is shared.
proc mean_arrival {iterms} {
  set sum 0.0
  set count 0
  foreach iterm $iterms {
    set arrival [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
    if {[string is double -strict $arrival]} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    error "cts: no clock arrival at any of [llength $iterms] clock pins"
  }
  return [expr {$sum / $count}]
}
proc shift_arrival {mux registers} {
  set test_in [get_property [get_pins "[$mux getName]/A1"] arrival_max_rise]
  set func_in [get_property [get_pins "[$mux getName]/A0"] arrival_max_rise]
  return [expr {[mean_arrival $registers] - max($test_in, $func_in) + $test_in}]
}
set core_registers {}
foreach net $tap_nets {
  lappend core_registers {*}[lindex [walk_tree $net] 0]
}
foreach gate $tap_gates {
  lappend core_registers {*}[lindex [walk_tree [[$gate findITerm GCLK] getNet]] 0]
}
set spi_root [find_one_inst spi_clk_root*]
lassign [mean_location [list $spi_root]] x y
for {set round 1} {$round <= $cts_balance_rounds} {incr round} {
  estimate_parasitics -placement
  set core_shift [shift_arrival $core_mux $core_registers]
  set slave [mean_arrival [lindex [walk_tree [[$spi_root findITerm X] getNet]] 0]]
  puts [format "cts: shift round %d, core registers at %.3f ns, SPI slave at %.3f ns" $round $core_shift $slave]
  if {$slave >= $core_shift - $cts_balance_step} {
    break
  }
  set cell [expr {$core_shift - $slave > 0.5 ? $cts_test_delay_cell : $cts_trunk_buffer}]
  insert_buffer -load_pins [get_pins "[$spi_root getName]/A"] -buffer_cell $cell -location [list $x $y] \
    -buffer_name spi_clk_delay -net_name spi_clk_delay_net
}

# Delay spi_clk at the test input of the clk_a, clk_b and up_clk test muxes in the same way,
# which leaves the functional clocks as they are. Straight from the pad the select's flops
# would be clocked about 2 ns before the core registers in shift, and the up_clk registers
# 1.3 ns before (R043).
foreach pattern $cts_shift_muxes {
  set mux [find_one_inst $pattern]
  set mux_registers [lindex [walk_tree [[$mux findITerm X] getNet]] 0]
  lassign [mean_location [list $mux]] x y
  for {set round 1} {$round <= $cts_balance_rounds} {incr round} {
    estimate_parasitics -placement
    set core_shift [shift_arrival $core_mux $core_registers]
    set mux_shift [shift_arrival $mux $mux_registers]
    puts [format "cts: shift round %d, core registers at %.3f ns, %d registers behind %s at %.3f ns" \
      $round $core_shift [llength $mux_registers] [plain_name [$mux getName]] $mux_shift]
    if {$mux_shift >= $core_shift - $cts_balance_step} {
      break
    }
    set cell [expr {$core_shift - $mux_shift > 0.5 ? $cts_test_delay_cell : $cts_trunk_buffer}]
    insert_buffer -load_pins [get_pins "[$mux getName]/A1"] -buffer_cell $cell -location [list $x $y] \
      -buffer_name spi_clk_test_delay -net_name spi_clk_test_delay_net
  }
}

legalize_added_cells

# Read the constraints again now that the tree stands, so that port budgets follow it
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Report the trees before repair
set reports $pnr_dir/reports
file mkdir $reports
report_clock_latency -include_internal_latency > $reports/3_cts_latency.rpt
puts "cts: before repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Repair slew and capacitance, which the moves of the tree's gates and their legalization
# make worse, then setup at the slow corner and hold at both, with a margin for the SRAM
# inputs. Without the first step the setup repair ended worse than it began and was taken
# back.
# The tree's cells are held as built, so that repair cannot trade its balance for slack.
set tree_cells [get_cells {core_clk_* up_clk_* select_clock* spi_clk_* gated_clock_root* clkbuf_* *u_cg.u_icg}]
set_dont_touch $tree_cells
repair_design -max_wire_length $flow_max_wire_length
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup
unset_dont_touch $tree_cells
legalize_added_cells
check_placement -verbose
estimate_parasitics -placement

# Report the slack and the area
report_utilization cts
puts "cts: after repair"
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 > $reports/3_cts_setup.rpt
report_checks -path_delay min -group_path_count 3 -digits 3 > $reports/3_cts_hold.rpt

# Join the new cells to the supplies
global_connect

# Save the stage for the shift-mode hold repair
write_db $pnr_dir/3_cts_flow.odb
puts "cts: done"

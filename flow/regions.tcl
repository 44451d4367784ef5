# Link group regions

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_box [list [expr {[$core xMin] / $dbu}] [expr {[$core yMin] / $dbu}] \
  [expr {[$core xMax] / $dbu}] [expr {[$core yMax] / $dbu}]]
lassign $core_box core_x0 core_y0 core_x1 core_y1

# Collect the instances of each group by name
set group_insts [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_core\.g_grp\[(\d+)\]\.} [plain_name [$inst getName]] -> group]} {
    dict lappend group_insts $group $inst
  }
}
if {[dict size $group_insts] == 0} {
  error "regions: no link group instances (u_core.g_grp\[N\].*) were found"
}

# Find the south strip below the macro rows
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
      [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
  }
}
set strip_y1 [expr {[tcl::mathfunc::min {*}[lmap box $macro_boxes {lindex $box 1}]] - $macro_halo}]
set middle [expr {($core_x0 + $core_x1) / 2.0}]
set channel_x0 $core_x0
set channel_x1 $core_x1
foreach box $macro_boxes {
  lassign $box x0 y0 x1 y1
  if {$x1 < $middle} {
    set channel_x0 [expr {max($channel_x0, $x1 + $macro_halo)}]
  } elseif {$x0 > $middle} {
    set channel_x1 [expr {min($channel_x1, $x0 - $macro_halo)}]
  }
}

# Collect the gather's cells and the control logic (scheduler and register port). Both
# talk mostly to the link groups, so they stay below the second macro row with them.
proc movable_area {pattern} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set insts {}
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![$inst isFixed] && [regexp $pattern [plain_name [$inst getName]]]} {
      lappend insts $inst
      set area [expr {$area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    }
  }
  return [list $insts $area]
}
lassign [movable_area {^u_core\.u_gather\.}] gather_insts gather_area
lassign [movable_area {^u_core\.u_(sched|spi)\.}] control_insts control_area

# Find the free area of a box, less the macro blockages and the fixed cells in it
proc free_area {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set area [expr {($x1 - $x0) * ($y1 - $y0)}]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set width [expr {min($x1, [$box xMax] / $dbu) - max($x0, [$box xMin] / $dbu)}]
    set height [expr {min($y1, [$box yMax] / $dbu) - max($y0, [$box yMin] / $dbu)}]
    if {$width > 0 && $height > 0} {
      set area [expr {$area - $width * $height}]
    }
  }
  foreach inst [$block getInsts] {
    if {[$inst isFixed] && [[$inst getMaster] isCore]} {
      lassign [$inst getLocation] x y
      set x [expr {$x / $dbu}]
      set y [expr {$y / $dbu}]
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        set master [$inst getMaster]
        set area [expr {$area - [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
      }
    }
  }
  return $area
}

# The gather takes the foot of the central channel, up to the halo of the second macro
# row, and a band across the top of the strip. Its top is that row's halo, so that no
# net of the gather, the scheduler or the register port has to pass the row in the
# central channel. The channels between the lowest two rows hold only the read capture
# flops: the gather's logic spread along them asked for more wires than their mouths
# into the central channel carry.
set row_bottoms [lsort -real -unique [lmap box $macro_boxes {format %.2f [lindex $box 1]}]]
set gather_y1 [expr {[lindex $row_bottoms 1] - $macro_halo}]
set foot_free [free_area $channel_x0 $strip_y1 $channel_x1 $gather_y1]

# Fill the strip, the channel and the foot evenly
set group_area 0.0
foreach group [dict keys $group_insts] {
  foreach inst [dict get $group_insts $group] {
    set master [$inst getMaster]
    set group_area [expr {$group_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  }
}
set strip_width [expr {$core_x1 - $core_x0}]
set strip_free [expr {$strip_width * ($strip_y1 - $core_y0)}]
set fill [expr {($group_area + $gather_area + $control_area) / ($strip_free + $foot_free)}]
if {$fill > $region_fill} {
  error [format "regions: the link groups, gather and control logic fill %.1f %% of the strip and the channel foot, more than the planned %.0f %%" \
    [expr {100.0 * $fill}] [expr {100.0 * $region_fill}]]
}
set gather_y0 [expr {$strip_y1 - max(0.0, $gather_area / $fill - $foot_free) / $strip_width}]
set control_y0 [expr {$gather_y0 - $control_area / $fill / $strip_width}]

# Order the groups along the strip by the mean x of their pads, so that each group
# lies as near its pads as the strip allows
set group_order {}
set total_area 0.0
foreach group [lsort -integer [dict keys $group_insts]] {
  set pad_x {}
  for {set link [expr {8 * $group}]} {$link < 8 * $group + 8} {incr link} {
    foreach port {lnk_rx lnk_tx} {
      set pad [find_pad $port $link]
      if {$pad ne "NULL"} {
        set box [$pad getBBox]
        lappend pad_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      }
    }
  }
  set cell_area 0.0
  foreach inst [dict get $group_insts $group] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  }
  set total_area [expr {$total_area + $cell_area}]
  lappend group_order [list $group [expr {[tcl::mathop::+ {*}$pad_x] / [llength $pad_x]}] $cell_area]
}
set group_order [lsort -real -index 1 $group_order]

# Make a region of one or more boxes and its group of cells
proc make_region {name boxes insts} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  }
  set members [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $members addInst $inst
  }
}

# Share the strip below the control band between the groups in proportion to their cells
set x0 $core_x0
foreach entry $group_order {
  lassign $entry group pad_mean cell_area
  set x1 [expr {$x0 + $strip_width * $cell_area / $total_area}]
  make_region link_group_$group [list [list $x0 $core_y0 $x1 $control_y0]] [dict get $group_insts $group]
  puts [format "regions: group %d box (%.0f %.0f) (%.0f %.0f) holds %d cells, %.0f um2, fill %.0f %%, pads at mean x %.0f" \
    $group $x0 $core_y0 $x1 $control_y0 [llength [dict get $group_insts $group]] $cell_area \
    [expr {100.0 * $cell_area / ($x1 - $x0) / ($control_y0 - $core_y0)}] $pad_mean]
  set x0 $x1
}

# Hold the scheduler and the register port in a band across the top of the strip, next
# to every group
make_region control [list [list $core_x0 $control_y0 $core_x1 $gather_y0]] $control_insts
puts [format "regions: control box (%.0f %.0f) (%.0f %.0f) holds %d cells, %.0f um2, fill %.0f %%" \
  $core_x0 $control_y0 $core_x1 $gather_y0 [llength $control_insts] $control_area [expr {100.0 * $fill}]]

# Hold the gather in the channel foot and the band above the control logic
make_region gather [list [list $channel_x0 $strip_y1 $channel_x1 $gather_y1] \
  [list $core_x0 $gather_y0 $core_x1 $strip_y1]] $gather_insts
puts [format "regions: gather boxes (%.0f %.0f) (%.0f %.0f) and (%.0f %.0f) (%.0f %.0f) hold %d cells, %.0f um2, fill %.0f %%" \
  $channel_x0 $strip_y1 $channel_x1 $gather_y1 $core_x0 $gather_y0 $core_x1 $strip_y1 \
  [llength $gather_insts] $gather_area [expr {100.0 * $fill}]]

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

# Find the south strip below the macro rows and the central channel between the columns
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

# Share the strip's width between the groups in proportion to their cells
set x0 $core_x0
foreach entry $group_order {
  lassign $entry group pad_mean cell_area
  set x1 [expr {$x0 + ($core_x1 - $core_x0) * $cell_area / $total_area}]
  set box_area [expr {($x1 - $x0) * ($strip_y1 - $core_y0)}]
  if {$cell_area > $region_fill * $box_area} {
    error [format "regions: group %d needs %.0f um2 at the planned fill and its part of the strip holds %.0f um2" \
      $group [expr {$cell_area / $region_fill}] $box_area]
  }
  set region [odb::dbRegion_create $block link_group_$group]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($core_y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($strip_y1 * $dbu)}]
  set members [odb::dbGroup_create $region link_group_$group]
  foreach inst [dict get $group_insts $group] {
    $members addInst $inst
  }
  puts [format "regions: group %d box (%.0f %.0f) (%.0f %.0f) holds %d cells, %.0f um2, fill %.0f %%, pads at mean x %.0f" \
    $group $x0 $core_y0 $x1 $strip_y1 [llength [dict get $group_insts $group]] $cell_area \
    [expr {100.0 * $cell_area / $box_area}] $pad_mean]
  set x0 $x1
}

# Hold the gather in the foot of the central channel, just above the strip, between the
# status banks and the calibration macro, tall enough for its cells at the planned fill
set gather_insts {}
set gather_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match u_core.u_gather.* [plain_name [$inst getName]]] && ![$master isBlock] && ![$inst isFixed]} {
    lappend gather_insts $inst
    set gather_area [expr {$gather_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  }
}
set channel_y1 [expr {$strip_y1 + $gather_area / $region_fill / ($channel_x1 - $channel_x0)}]
set region [odb::dbRegion_create $block gather]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round($channel_x0 * $dbu)}] [expr {round($strip_y1 * $dbu)}] \
  [expr {round($channel_x1 * $dbu)}] [expr {round($channel_y1 * $dbu)}]
set members [odb::dbGroup_create $region gather]
foreach inst $gather_insts {
  $members addInst $inst
}
puts [format "regions: gather box (%.0f %.0f) (%.0f %.0f) holds %d cells, %.0f um2, fill %.0f %%" \
  $channel_x0 $strip_y1 $channel_x1 $channel_y1 [llength $gather_insts] $gather_area [expr {100.0 * $region_fill}]]

# Link group regions

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_box [list [expr {[$core xMin] / $dbu}] [expr {[$core yMin] / $dbu}] \
  [expr {[$core xMax] / $dbu}] [expr {[$core yMax] / $dbu}]]
lassign $core_box core_x0 core_y0 core_x1 core_y1
set middle_x [expr {($core_x0 + $core_x1) / 2.0}]
set middle_y [expr {($core_y0 + $core_y1) / 2.0}]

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

# Collect the movable cells whose names match a pattern, and their area
proc region_cells {pattern} {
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

# Find the south row, the column and the corner macro
set south_top $core_y0
set column_x0 $core_x1
set column_x1 $core_x0
set column_y0 $core_y1
set column_y1 $core_y0
set corner_y0 $core_y1
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lassign [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]] x0 y0 x1 y1
  if {$y0 - $core_y0 < 1.0} {
    set south_top [expr {max($south_top, $y1)}]
  } elseif {$core_y1 - $y1 < 4.0} {
    set corner_y0 [expr {min($corner_y0, $y0)}]
  } else {
    set column_x0 [expr {min($column_x0, $x0)}]
    set column_x1 [expr {max($column_x1, $x1)}]
    set column_y0 [expr {min($column_y0, $y0)}]
    set column_y1 [expr {max($column_y1, $y1)}]
  }
}
set strip_y0 [expr {$south_top + $macro_halo}]
set strip_y1 [expr {$column_y0 - $macro_halo}]
set west_x1 [expr {$column_x0 - $macro_halo}]
set east_x0 [expr {$column_x1 + $macro_halo}]
set east_y1 [expr {$corner_y0 - $macro_halo - $corner_reserve}]
set west_top $strip_y1
puts [format "regions: south strip y %.0f to %.0f, west strip to x %.0f, east strip from x %.0f up to y %.0f" \
  $strip_y0 $strip_y1 $west_x1 $east_x0 $east_y1]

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

# Find the box of each recorder write set: the channel between its two macros, or a band
# above a lone macro of the south row, as high as the set needs at its own fill. The band
# is cut out of the link group region that would cover it. At the link groups' fill the
# band was too small once placement had buffered the set.
proc macro_box {pattern} {
  set box [[find_one_inst $pattern] getBBox]
  set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  return [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / $dbu}]
set write_boxes {}
foreach set_entry [expr {$write_set_regions ? $recorder_write_sets : {}}] {
  set name [lindex $set_entry 0]
  set macros [lrange $set_entry 1 end]
  lassign [region_cells "^u_core\\.[string map {[ \\[ ] \\]} $name]\\."] set_insts set_area
  if {[llength $set_insts] == 0} {
    puts "regions: recorder write set $name is not in the netlist"
    continue
  }
  if {[llength $macros] == 2} {
    lassign [macro_box [lindex $macros 0]] ax0 ay0 ax1 ay1
    lassign [macro_box [lindex $macros 1]] bx0 by0 bx1 by1
    set box [list [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1) + $macro_halo}] \
      [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0) - $macro_halo}]]
  } else {
    lassign [macro_box [lindex $macros 0]] x0 y0 x1 y1
    set height [expr {ceil($set_area / $write_set_fill / ($x1 - $x0) / $row_height) * $row_height}]
    set box [list $x0 $strip_y0 $x1 [expr {$strip_y0 + $height}]]
  }
  lappend write_boxes [list $name $box $set_insts]
}

# Return boxes less a hole
proc cut_boxes {boxes hole} {
  lassign $hole hx0 hy0 hx1 hy1
  set pieces {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$hx0 >= $x1 || $hx1 <= $x0 || $hy0 >= $y1 || $hy1 <= $y0} {
      lappend pieces $box
      continue
    }
    set mx0 [expr {max($x0, $hx0)}]
    set mx1 [expr {min($x1, $hx1)}]
    foreach piece [list [list $x0 $y0 $hx0 $y1] [list $hx1 $y0 $x1 $y1] \
        [list $mx0 $y0 $mx1 $hy0] [list $mx0 $hy1 $mx1 $y1]] {
      lassign $piece px0 py0 px1 py1
      if {$px1 - $px0 > 1.0 && $py1 - $py0 > 1.0} {
        lappend pieces $piece
      }
    }
  }
  return $pieces
}

# Give each group the edge strips next to its pads. A group whose pads lie on the upper
# east side takes the top of the east strip. A group in a south corner takes its half of
# the south strip and the foot of the strip on that side, as high as its cells need.
set strip_height [expr {$strip_y1 - $strip_y0}]
set east_free_y0 $strip_y1
set east_free_y1 $east_y1
foreach group [lsort -integer [dict keys $group_insts]] {
  set pad_x {}
  set pad_y {}
  for {set link [expr {8 * $group}]} {$link < 8 * $group + 8} {incr link} {
    foreach port {lnk_rx lnk_tx} {
      set pad [find_pad $port $link]
      if {$pad ne "NULL"} {
        set box [$pad getBBox]
        lappend pad_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        lappend pad_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      }
    }
  }
  set mean_x [expr {[tcl::mathop::+ {*}$pad_x] / [llength $pad_x]}]
  set mean_y [expr {[tcl::mathop::+ {*}$pad_y] / [llength $pad_y]}]
  set cell_area 0.0
  foreach inst [dict get $group_insts $group] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  }
  set need [expr {$cell_area / $region_fill}]

  if {$mean_x > $middle_x && $mean_y > $middle_y} {
    set y0 [expr {$east_y1 - $need / ($core_x1 - $east_x0)}]
    set boxes [list [list $east_x0 $y0 $core_x1 $east_y1]]
    set east_free_y1 $y0
  } elseif {$mean_x > $middle_x} {
    set foot [expr {$strip_y1 + ($need - ($core_x1 - $middle_x) * $strip_height) / ($core_x1 - $east_x0)}]
    set boxes [list [list $middle_x $strip_y0 $core_x1 $strip_y1] [list $east_x0 $strip_y1 $core_x1 $foot]]
    set east_free_y0 $foot
  } else {
    set foot [expr {$strip_y1 + ($need - ($middle_x - $core_x0) * $strip_height) / ($west_x1 - $core_x0)}]
    set boxes [list [list $core_x0 $strip_y0 $middle_x $strip_y1] [list $core_x0 $strip_y1 $west_x1 $foot]]
    set west_top $foot
  }
  # give back the rows that the write sets take by raising the foot
  set before 0.0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set before [expr {$before + ($x1 - $x0) * ($y1 - $y0)}]
  }
  foreach write $write_boxes {
    set boxes [cut_boxes $boxes [lindex $write 1]]
  }
  set after 0.0
  set top_index 0
  for {set index 0} {$index < [llength $boxes]} {incr index} {
    lassign [lindex $boxes $index] x0 y0 x1 y1
    set after [expr {$after + ($x1 - $x0) * ($y1 - $y0)}]
    if {$y1 > [lindex $boxes $top_index 3]} {
      set top_index $index
    }
  }
  if {$before - $after > 1.0} {
    lassign [lindex $boxes $top_index] x0 y0 x1 y1
    set y1 [expr {$y1 + ($before - $after) / ($x1 - $x0)}]
    lset boxes $top_index [list $x0 $y0 $x1 $y1]
    if {$mean_x > $middle_x} {
      set east_free_y0 $y1
    } else {
      set west_top $y1
    }
  }
  make_region link_group_$group $boxes [dict get $group_insts $group]
  set box_text [join [lmap box $boxes {format "(%.0f %.0f) (%.0f %.0f)" {*}$box}] " and "]
  puts [format "regions: group %d holds %d cells, %.0f um2, in %s, pads at mean (%.0f %.0f)" \
    $group [llength [dict get $group_insts $group]] $cell_area $box_text $mean_x $mean_y]
}


# Hold each recorder write set in its box
foreach write $write_boxes {
  lassign $write name box set_insts
  make_region [string map {[ _ ] _ . _} $name] [list $box] $set_insts
  puts [format "regions: recorder write set %s, %d cells, in (%.0f %.0f) (%.0f %.0f)" $name [llength $set_insts] {*}$box]
}

# Hold the scheduler and its reset pipeline in the east strip between the groups, next to
# the two groups there and the east ends of the column's channels. Left free, the placer
# spread it across the column, and its launch decode then drove wires of over a millimetre.
lassign [region_cells {^u_core\.(u_sched|u_rst_sched)\.}] sched_insts sched_area
set sched_fill [expr {$sched_area / ($core_x1 - $east_x0) / ($east_free_y1 - $east_free_y0)}]
make_region scheduler [list [list $east_x0 $east_free_y0 $core_x1 $east_free_y1]] $sched_insts
puts [format "regions: scheduler holds %d cells, %.0f um2, in (%.0f %.0f) (%.0f %.0f), fill %.0f %%" \
  [llength $sched_insts] $sched_area $east_x0 $east_free_y0 $core_x1 $east_free_y1 [expr {100.0 * $sched_fill}]]

# Hold the gather and its reset pipeline in the west strip above the south-west group,
# facing the west ends of the channels. The status banks and the calibration memory are
# written and read there, while the record reader, the command queue's reader and the
# scheduler take the east ends, so that each channel's wiring leaves by both ends.
lassign [region_cells {^u_core\.(u_gather|u_rst_gather)\.}] gather_insts gather_area
set gather_y1 [expr {$corner_y0 - $macro_halo}]
set gather_y0 [expr {$gather_y1 - $gather_area / $gather_fill / ($west_x1 - $core_x0)}]
if {$gather_y0 < $west_top} {
  error [format "regions: the gather reaches y %.0f, into the south-west group's region" $gather_y0]
}
make_region gather [list [list $core_x0 $gather_y0 $west_x1 $gather_y1]] $gather_insts
puts [format "regions: gather holds %d cells, %.0f um2, in (%.0f %.0f) (%.0f %.0f), fill %.0f %%" \
  [llength $gather_insts] $gather_area $core_x0 $gather_y0 $west_x1 $gather_y1 [expr {100.0 * $gather_fill}]]

# Hold each reset release hop in its region. A hop in a unit's region joins that group;
# the north and west hops get small regions of their own, one in the north strip under
# the middle of the upstream pads and one in the west strip halfway between the gather
# and link group 2.
set upstream_x {}
foreach port {up_clk up_rx_v up_tx_clk up_tx_v} {
  set box [[find_pad $port] getBBox]
  lappend upstream_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
}
set upstream_mid [expr {[tcl::mathop::+ {*}$upstream_x] / [llength $upstream_x]}]
set hop_half [expr {$reset_hop_box / 2.0}]
set north_y0 [expr {$column_y1 + $macro_halo}]
set west_mid [expr {($west_top + $gather_y0) / 2.0}]
foreach hop $reset_hops {
  lassign $hop name place
  lassign [region_cells "^u_core\\.$name\\."] hop_insts hop_area
  if {[llength $hop_insts] == 0} {
    puts "regions: reset hop $name is not in the netlist"
    continue
  }
  switch $place {
    north {
      set box [list [expr {$upstream_mid - $hop_half}] $north_y0 [expr {$upstream_mid + $hop_half}] $core_y1]
    }
    west {
      set west_middle_x [expr {($core_x0 + $west_x1) / 2.0}]
      set box [list [expr {$west_middle_x - $hop_half}] [expr {$west_mid - $hop_half}] \
        [expr {$west_middle_x + $hop_half}] [expr {$west_mid + $hop_half}]]
    }
    default {
      set group [$block findGroup $place]
      if {$group eq "NULL"} {
        error "regions: reset hop $name names no region $place"
      }
      foreach inst $hop_insts {
        $group addInst $inst
      }
      puts "regions: reset hop $name, [llength $hop_insts] cells, joins $place"
      continue
    }
  }
  make_region $name [list $box] $hop_insts
  puts [format "regions: reset hop %s, %d cells, in (%.0f %.0f) (%.0f %.0f)" $name [llength $hop_insts] {*}$box]
}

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

foreach group [lsort -integer [dict keys $group_insts]] {
  set insts [dict get $group_insts $group]

  # Measure the spread of the group's pads along each side
  set spans [dict create]
  for {set link [expr {8 * $group}]} {$link < 8 * $group + 8} {incr link} {
    foreach port {lnk_rx lnk_tx} {
      set pad [find_pad $port $link]
      if {$pad eq "NULL"} {
        continue
      }
      set box [$pad getBBox]
      set x0 [expr {[$box xMin] / $dbu}]
      set y0 [expr {[$box yMin] / $dbu}]
      set x1 [expr {[$box xMax] / $dbu}]
      set y1 [expr {[$box yMax] / $dbu}]
      if {$y0 >= $core_y1} {
        set side north; set from $x0; set to $x1
      } elseif {$y1 <= $core_y0} {
        set side south; set from $x0; set to $x1
      } elseif {$x0 >= $core_x1} {
        set side east; set from $y0; set to $y1
      } else {
        set side west; set from $y0; set to $y1
      }
      if {[dict exists $spans $side]} {
        lassign [dict get $spans $side] low high
        dict set spans $side [list [expr {min($low, $from)}] [expr {max($high, $to)}]]
      } else {
        dict set spans $side [list $from $to]
      }
    }
  }

  # Make the region deep enough for the group's cells at the planned density
  set cell_area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  }
  set length 0.0
  dict for {side span} $spans {
    set length [expr {$length + [lindex $span 1] - [lindex $span 0] + 2.0 * $region_reach}]
  }
  set depth [expr {max($region_depth_min, $cell_area / $target_utilization / $length)}]

  set region [odb::dbRegion_create $block link_group_$group]
  $region setRegionType INCLUSIVE
  dict for {side span} $spans {
    lassign $span low high
    set low [expr {$low - $region_reach}]
    set high [expr {$high + $region_reach}]
    switch $side {
      north {set box [list $low [expr {$core_y1 - $depth}] $high $core_y1]}
      south {set box [list $low $core_y0 $high [expr {$core_y0 + $depth}]]}
      east {set box [list [expr {$core_x1 - $depth}] $low $core_x1 $high]}
      west {set box [list $core_x0 $low [expr {$core_x0 + $depth}] $high]}
    }
    lassign $box x0 y0 x1 y1
    set x0 [expr {max($x0, $core_x0)}]
    set y0 [expr {max($y0, $core_y0)}]
    set x1 [expr {min($x1, $core_x1)}]
    set y1 [expr {min($y1, $core_y1)}]
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    puts [format "regions: group %d %s box (%.0f %.0f) (%.0f %.0f)" $group $side $x0 $y0 $x1 $y1]
  }
  set members [odb::dbGroup_create $region link_group_$group]
  foreach inst $insts {
    $members addInst $inst
  }
  puts [format "regions: group %d holds %d cells, %.0f um2, depth %.0f um" $group [llength $insts] $cell_area $depth]
}

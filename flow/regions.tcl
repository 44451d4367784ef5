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

# Return the boxes of a region that reaches depth into the core from each pad span
proc region_boxes {spans depth} {
  global core_x0 core_y0 core_x1 core_y1
  set boxes {}
  dict for {side span} $spans {
    lassign $span low high
    switch $side {
      north {set box [list $low [expr {$core_y1 - $depth}] $high $core_y1]}
      south {set box [list $low $core_y0 $high [expr {$core_y0 + $depth}]]}
      east {set box [list [expr {$core_x1 - $depth}] $low $core_x1 $high]}
      west {set box [list $core_x0 $low [expr {$core_x0 + $depth}] $high]}
    }
    lassign $box x0 y0 x1 y1
    lappend boxes [list $side [expr {max($x0, $core_x0)}] [expr {max($y0, $core_y0)}] \
      [expr {min($x1, $core_x1)}] [expr {min($y1, $core_y1)}]]
  }

  # Leave the corner to the north or south box, so that a group's boxes do not overlap
  set corners [lsearch -all -inline -regexp $boxes {^(north|south) }]
  set trimmed {}
  foreach box $boxes {
    lassign $box side x0 y0 x1 y1
    if {$side in {east west}} {
      foreach corner $corners {
        lassign $corner corner_side cx0 cy0 cx1 cy1
        if {min($x1, $cx1) > max($x0, $cx0)} {
          if {$corner_side eq "south"} {
            set y0 [expr {max($y0, $cy1)}]
          } else {
            set y1 [expr {min($y1, $cy0)}]
          }
        }
      }
    }
    if {$y1 > $y0} {
      lappend trimmed [list $side $x0 $y0 $x1 $y1]
    }
  }
  return $trimmed
}

# Return the area of boxes outside the macros and their halos, counting overlaps once
proc free_area {boxes} {
  global macro_keepouts
  set area 0.0
  foreach box $boxes {
    lassign $box side x0 y0 x1 y1
    set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
    foreach keepout $macro_keepouts {
      lassign $keepout kx0 ky0 kx1 ky1
      set dx [expr {min($x1, $kx1) - max($x0, $kx0)}]
      set dy [expr {min($y1, $ky1) - max($y0, $ky0)}]
      if {$dx > 0 && $dy > 0} {
        set area [expr {$area - $dx * $dy}]
      }
    }
  }
  for {set i 0} {$i < [llength $boxes]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $boxes]} {incr j} {
      lassign [lindex $boxes $i] side ax0 ay0 ax1 ay1
      lassign [lindex $boxes $j] side bx0 by0 bx1 by1
      set dx [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
      set dy [expr {min($ay1, $by1) - max($ay0, $by0)}]
      if {$dx > 0 && $dy > 0} {
        set area [expr {$area - $dx * $dy}]
      }
    }
  }
  return $area
}

# Collect the macros with their halos
set macro_keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_keepouts [list [expr {[$box xMin] / $dbu - $macro_halo}] [expr {[$box yMin] / $dbu - $macro_halo}] \
      [expr {[$box xMax] / $dbu + $macro_halo}] [expr {[$box yMax] / $dbu + $macro_halo}]]
  }
}

# Measure the spread of each group's pads along each side
set group_spans [dict create]
foreach group [lsort -integer [dict keys $group_insts]] {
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

  dict set group_spans $group $spans
}

# Widen each span to meet its neighbour on the same side halfway, or by the reach at the
# ends of the side, so that no two groups share ground
foreach side {north east south west} {
  set entries {}
  dict for {group spans} $group_spans {
    if {[dict exists $spans $side]} {
      lappend entries [list $group {*}[dict get $spans $side]]
    }
  }
  set entries [lsort -real -index 1 $entries]
  for {set index 0} {$index < [llength $entries]} {incr index} {
    lassign [lindex $entries $index] group low high
    if {$index > 0} {
      set low [expr {($low + [lindex $entries [expr {$index - 1}] 2]) / 2.0}]
    } else {
      set low [expr {$low - $region_reach}]
    }
    if {$index < [llength $entries] - 1} {
      set high [expr {($high + [lindex $entries [expr {$index + 1}] 1]) / 2.0}]
    } else {
      set high [expr {$high + $region_reach}]
    }
    dict set group_spans $group $side [list $low $high]
  }
}

foreach group [lsort -integer [dict keys $group_insts]] {
  set insts [dict get $group_insts $group]
  set spans [dict get $group_spans $group]

  # Make the region deep enough that its free area, outside the macros and their halos,
  # holds the group's cells at the planned fill
  set cell_area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  }
  set needed [expr {$cell_area / $region_fill}]
  for {set depth $region_depth_min} {1} {set depth [expr {$depth + 10.0}]} {
    set boxes [region_boxes $spans $depth]
    set free [free_area $boxes]
    if {$free >= $needed || $depth > 900.0} {
      break
    }
  }
  if {$free < $needed} {
    error "regions: group $group needs [format %.0f $needed] um2 and finds [format %.0f $free]"
  }

  set region [odb::dbRegion_create $block link_group_$group]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign $box side x0 y0 x1 y1
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    puts [format "regions: group %d %s box (%.0f %.0f) (%.0f %.0f)" $group $side $x0 $y0 $x1 $y1]
  }
  set members [odb::dbGroup_create $region link_group_$group]
  foreach inst $insts {
    $members addInst $inst
  }
  puts [format "regions: group %d holds %d cells, %.0f um2, depth %.0f um, %.0f um2 free" \
    $group [llength $insts] $cell_area $depth $free]
}

# Hold the gather in the channel where the status banks' pins face the calibration
# macro's, so that its datapath never straddles the bank row
set banks [list [find_one_inst *u_bank0?u_macro] [find_one_inst *u_bank1?u_macro]]
set calibration [find_one_inst *u_cal?u_macro]
set channel_x0 $core_x1
set channel_x1 $core_x0
set channel_y0 $core_y0
foreach inst $banks {
  set box [$inst getBBox]
  set channel_x0 [expr {min($channel_x0, [$box xMin] / $dbu)}]
  set channel_x1 [expr {max($channel_x1, [$box xMax] / $dbu)}]
  set channel_y0 [expr {max($channel_y0, [$box yMax] / $dbu + $macro_halo)}]
}
set channel_y1 [expr {[[$calibration getBBox] yMin] / $dbu - $macro_halo}]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$box yMin] / $dbu - $macro_halo > $channel_y0} {
    set channel_y1 [expr {min($channel_y1, [$box yMin] / $dbu - $macro_halo)}]
  }
}

# Keep clear of the link groups' boxes beside the channel
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    set x0 [expr {[$box xMin] / $dbu}]
    set x1 [expr {[$box xMax] / $dbu}]
    if {[$box yMax] / $dbu <= $channel_y0 || [$box yMin] / $dbu >= $channel_y1} {
      continue
    }
    if {$x1 < ($channel_x0 + $channel_x1) / 2.0} {
      set channel_x0 [expr {max($channel_x0, $x1)}]
    } else {
      set channel_x1 [expr {min($channel_x1, $x0)}]
    }
  }
}

set gather_insts {}
set gather_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match u_core.u_gather.* [plain_name [$inst getName]]] && ![$master isBlock] && ![$inst isFixed]} {
    lappend gather_insts $inst
    set gather_area [expr {$gather_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  }
}
set channel_area [expr {($channel_x1 - $channel_x0) * ($channel_y1 - $channel_y0)}]
if {$gather_area > $region_fill * $channel_area} {
  error [format "regions: the gather needs %.0f um2 at the planned fill and its channel holds %.0f um2" \
    [expr {$gather_area / $region_fill}] $channel_area]
}
set region [odb::dbRegion_create $block gather]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round($channel_x0 * $dbu)}] [expr {round($channel_y0 * $dbu)}] \
  [expr {round($channel_x1 * $dbu)}] [expr {round($channel_y1 * $dbu)}]
set members [odb::dbGroup_create $region gather]
foreach inst $gather_insts {
  $members addInst $inst
}
puts [format "regions: gather box (%.0f %.0f) (%.0f %.0f) holds %d cells, %.0f um2, fill %.0f %%" \
  $channel_x0 $channel_y0 $channel_x1 $channel_y1 [llength $gather_insts] $gather_area \
  [expr {100.0 * $gather_area / $channel_area}]]

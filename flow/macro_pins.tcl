# Recorder macro pins

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set pin_site [[lindex [$block getRows] 0] getSite]
set pin_row_height [expr {[$pin_site getHeight] / $dbu}]
set pin_site_width [expr {[$pin_site getWidth] / $dbu}]

# Return the middle of a box in um
proc box_middle {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Return the rows in front of a macro's pin edge, from the halo outward, as y in um
proc pin_edge_rows {macro {count 1000}} {
  global dbu pin_row_height macro_halo
  set box [$macro getBBox]
  lassign [box_middle [[$macro findITerm A_DOUT\[0\]] getBBox]] pin_x pin_y
  lassign [box_middle $box] middle_x middle_y
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    dict set row_ys [expr {[[$row getBBox] yMin] / $dbu}] 1
  }
  if {$pin_y > $middle_y} {
    set edge [expr {[$box yMax] / $dbu + $macro_halo}]
    foreach y [lsort -real [dict keys $row_ys]] {
      if {$y >= $edge - 1e-3 && [llength $rows] < $count} {
        lappend rows $y
      }
    }
  } else {
    set edge [expr {[$box yMin] / $dbu - $macro_halo}]
    foreach y [lsort -real -decreasing [dict keys $row_ys]] {
      if {$y + $pin_row_height <= $edge + 1e-3 && [llength $rows] < $count} {
        lappend rows $y
      }
    }
  }
  return $rows
}

# Build the map of taken row space: the rows' extents and the fixed cells in them
set row_spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [expr {[$box yMin] / $dbu}] [list [expr {[$box xMin] / $dbu}] [expr {[$box xMax] / $dbu}] [$row getOrient]]
}
set taken [dict create]
foreach inst [$block getInsts] {
  if {![$inst isFixed] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set y [expr {[$box yMin] / $dbu}]
  dict lappend taken $y [list [expr {[$box xMin] / $dbu}] [expr {[$box xMax] / $dbu}]]
}

# Put a cell on the nearest free sites to x in the first row that has them within reach
# and within the macro's width, keep it there and return its distance from x, or -1 where
# no row has room
proc hold_near {inst x rows reach x_min x_max} {
  global dbu taken row_spans pin_site_width recorder_pin_gap
  set width [expr {[[$inst getMaster] getWidth] / $dbu}]
  set left [expr {$x - $width / 2.0}]
  foreach y $rows {
    set spans [expr {[dict exists $row_spans $y] ? [dict get $row_spans $y] : {}}]
    set cells [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
    set steps [expr {int($reach / $pin_site_width)}]
    for {set step 0} {$step <= 2 * $steps} {incr step} {
      set shift [expr {($step + 1) / 2 * ($step % 2 ? 1 : -1) * $pin_site_width}]
      set orient ""
      foreach span $spans {
        lassign $span x0 x1 row_orient
        set try [expr {$x0 + round(($left + $shift - $x0) / $pin_site_width) * $pin_site_width}]
        if {$try >= max($x0, $x_min) - 1e-6 && $try + $width <= min($x1, $x_max) + 1e-6} {
          set orient $row_orient
          break
        }
      }
      if {$orient eq ""} {
        continue
      }
      set free 1
      foreach cell $cells {
        lassign $cell c0 c1
        if {$try < $c1 + $recorder_pin_gap && $try + $width > $c0 - $recorder_pin_gap} {
          set free 0
          break
        }
      }
      if {!$free} {
        continue
      }
      $inst setOrient $orient
      $inst setLocation [expr {round($try * $dbu)}] [expr {round($y * $dbu)}]
      $inst setPlacementStatus FIRM
      dict lappend taken $y [list $try [expr {$try + $width}]]
      join_region_group $inst
      return [expr {abs($try + $width / 2.0 - $x)}]
    }
  }
  return -1
}

# Put a cell that stands in a region into that region's group, since legalization
# moves every other cell out of a region
proc join_region_group {inst} {
  lassign [$inst getLocation] x y
  foreach region [[ord::get_db_block] getRegions] {
    set groups [$region getGroups]
    if {[llength $groups] == 0} {
      continue
    }
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        [lindex $groups 0] addInst $inst
        return
      }
    }
  }
}

# Try a cell within the reach of x, then at twice and four times it, in front of a macro
proc hold_cell {inst x rows macro} {
  global recorder_pin_reach dbu
  set box [$macro getBBox]
  foreach factor {1 2 4} {
    set distance [hold_near $inst $x $rows [expr {$factor * $recorder_pin_reach}] \
      [expr {[$box xMin] / $dbu}] [expr {[$box xMax] / $dbu}]]
    if {$distance >= 0} {
      return $distance
    }
  }
  error "macro_pins: no room for [plain_name [$inst getName]] near x [format %.1f $x]"
}

# Buffer every read data pin of the recorder macros on the first row in front of it. The
# pin's limit is 64 fF, and the repair's own buffers for these pins stood at the channel
# ends or outside the link groups' regions, 150 to 900 um from the pins (R046).
set buffer_master [[ord::get_db] findMaster $recorder_read_buffer]
set read_buffers 0
set farthest 0.0
set macro_rows [dict create]
foreach set_entry $recorder_write_sets {
  foreach pattern [lrange $set_entry 1 end] {
    set macro [find_one_inst $pattern]
    set rows [pin_edge_rows $macro]
    dict set macro_rows $macro $rows
    regexp {g_rec\[(\d+)\]} [plain_name [$macro getName]] -> index
    foreach iterm [$macro getITerms] {
      if {![regexp {^A_DOUT\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      set buffer [odb::dbInst_create $block $buffer_master recorder_read_${index}_$bit]
      set pin_net [odb::dbNet_create $block recorder_read_${index}_${bit}_net]
      $iterm disconnect
      $iterm connect $pin_net
      [$buffer findITerm A] connect $pin_net
      [$buffer findITerm X] connect $net
      lassign [box_middle [$iterm getBBox]] x y
      set farthest [expr {max($farthest, [hold_cell $buffer $x [lrange $rows 0 0] $macro])}]
      incr read_buffers
    }
  }
}
puts [format "macro_pins: %d read buffers (%s) in front of the recorder pins, at most %.1f um along the edge" \
  $read_buffers $recorder_read_buffer $farthest]

# Drive the input pins from cells of their own in front of them. Where those rows belong
# to a link group's region, every input pin gets delay cells for its hold, because the
# hold repair puts its own cells outside the region, 500 um from the pins on average,
# and the pins' slew then fails (R052). Elsewhere only the enable and write pins get a
# buffer, which keeps the far branches of their flop's net off the pins.
set pin_cells 0
set region_facing [dict create]
foreach macro [dict keys $macro_rows] {
  set rows [dict get $macro_rows $macro]
  regexp {g_rec\[(\d+)\]} [plain_name [$macro getName]] -> index
  set in_region [expr {[[$block findInst recorder_read_${index}_0] getGroup] ne "NULL"}]
  dict set region_facing $macro $in_region
  set pins [expr {$in_region ? {^A_(DIN|ADDR)\[\d+\]$|^A_(MEN|WEN|REN)$} : {^A_(MEN|WEN|REN)$}}]
  set master [[ord::get_db] findMaster [expr {$in_region ? $recorder_pin_delay : $recorder_pin_buffer}]]
  foreach iterm [$macro getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp $pins $pin] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driven 0
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal] && ![regexp {^sg13g2_tie} [[[$other getInst] getMaster] getName]]} {
        set driven 1
      }
    }
    if {!$driven} {
      continue
    }
    set x [lindex [box_middle [$iterm getBBox]] 0]
    for {set stage 0} {$stage < ($in_region ? $recorder_pin_delays : 1)} {incr stage} {
      set name recorder_pin_${index}_[string map {[ "" ] ""} $pin]_$stage
      set cell [odb::dbInst_create $block $master $name]
      set pin_net [odb::dbNet_create $block ${name}_net]
      [$cell findITerm A] connect [$iterm getNet]
      $iterm disconnect
      $iterm connect $pin_net
      [$cell findITerm X] connect $pin_net
      hold_cell $cell $x [lrange $rows 1 $recorder_pin_rows] $macro
      incr pin_cells
    }
  }
}
puts "macro_pins: $pin_cells cells in front of the recorder input pins"

# Put each write set's flops in front of the pins that they drive, nearest the middle of
# their pair's channel. A set whose macro faces a link group's region is left to
# placement: held in that region, its flops stretched the shared write bus and crowded
# the link group, and setup after the route stage's repair fell to -1.4 ns (R052).
set write_set_cells {}
set write_flops 0
set left_free {}
set farthest 0.0
foreach set_entry $recorder_write_sets {
  set prefix [lindex $set_entry 0]
  set macros {}
  foreach pattern [lrange $set_entry 1 end] {
    lappend macros [find_one_inst $pattern]
  }
  if {[dict get $region_facing [lindex $macros 0]]} {
    puts "macro_pins: $prefix is left to placement, as its macro faces a link group's region"
    continue
  }
  if {[llength $macros] == 2} {
    lassign $macros first second
    set rows {}
    foreach y [dict get $macro_rows $first] {
      if {$y in [dict get $macro_rows $second]} {
        lappend rows $y
      }
    }
    set rows [lrange [lsort -real $rows] 1 end-1]
    set middle [expr {([lindex $rows 0] + [lindex $rows end]) / 2.0}]
    set rows [lsort -real -command [list apply {{middle a b} {
      expr {abs($a - $middle) < abs($b - $middle) ? -1 : (abs($a - $middle) > abs($b - $middle) ? 1 : 0)}
    }} $middle] $rows]
  } else {
    set rows [lrange [dict get $macro_rows [lindex $macros 0]] 1 $recorder_pin_rows]
  }
  foreach inst [$block getInsts] {
    if {[string first "u_core.$prefix." [plain_name [$inst getName]]] != 0 || ![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
      continue
    }
    set xs {}
    set nets [list [[$inst findITerm Q] getNet]]
    for {set depth 0} {$depth < 6 && [llength $xs] == 0} {incr depth} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          set load [$iterm getInst]
          if {$load in $macros} {
            lappend xs [lindex [box_middle [$iterm getBBox]] 0]
          } elseif {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} [[$load getMaster] getName]]} {
            lappend next [[$load getFirstOutput] getNet]
          }
        }
      }
      set nets $next
    }
    if {[llength $xs] == 0} {
      lappend left_free [plain_name [$inst getName]]
      continue
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set farthest [expr {max($farthest, [hold_cell $inst $x $rows [lindex $macros 0]])}]
    lappend write_set_cells $inst
    incr write_flops
  }
}
puts [format "macro_pins: %d write set flops in front of their macro pins, at most %.1f um along the edge" $write_flops $farthest]
foreach name $left_free {
  puts "macro_pins: $name drives no macro pin and is left to placement"
}

# Hand the write set flops to the legalizer at this stage's first detailed placement.
# Until then they are held, because the incremental global placement pulls them back
# toward the recorder's arbitration. The cells at the pins stay held: a buffer that is
# free joins the group of its loads when all of them stand in one link group, and is
# then moved into that region, away from the pin.
proc release_write_sets {args} {
  foreach inst $::write_set_cells {
    $inst setPlacementStatus PLACED
  }
  trace remove execution detailed_placement enter release_write_sets
  puts "macro_pins: [llength $::write_set_cells] write set flops handed to legalization"
}
trace add execution detailed_placement enter release_write_sets

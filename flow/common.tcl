# Shared flow procedures

# Read technology, cells, macros and the slow corner
proc read_design_views {} {
  global tech_lef cell_lefs slow_libs
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach lib $slow_libs {
    read_liberty $lib
  }
}

# Read the constraints, or clock the core alone until they exist
proc read_constraints {} {
  global sdc_file core_period
  if {$sdc_file ne ""} {
    puts "constraints: $sdc_file"
    read_sdc $sdc_file

    # Hold data nets to the flow's slew limit, well inside Liberty's 2.5 ns
    global flow_max_transition
    set_max_transition $flow_max_transition [current_design]

    # Hold the up_clk duty-cycle restore as drawn, since its delay chain sets up_clk's low
    # phase and a resized or buffered chain would change it
    set restore_cells [get_cells -quiet *u_upclk_restore.u_*]
    if {[llength $restore_cells] > 0} {
      set_dont_touch $restore_cells
      set_dont_touch [get_nets -quiet {*u_upclk_restore.* *up_clk_restored}]
    }
    return
  }
  set root [get_pins -quiet -hierarchical *u_core_tmux*/X]
  if {[llength $root] != 1} {
    error "constraints: no SDC given, and the core clock mux was not found"
  }
  puts "constraints: none given, core_clk at $core_period ns on [get_full_name $root]"
  create_clock -name core_clk -period $core_period $root
}

# Return a name as written in the netlist, without the escapes that the database keeps
proc plain_name {name} {
  return [string map {\\ ""} $name]
}

# Return the pad instance of a port or of one bus bit, named u_pad_PORT_BIT or
# u_pad_PORT[BIT].u_pad, or NULL
proc find_pad {port {bit ""}} {
  set block [ord::get_db_block]
  if {$bit eq ""} {
    return [$block findInst u_pad_$port]
  }
  set inst [$block findInst u_pad_${port}_$bit]
  if {$inst eq "NULL"} {
    set inst [$block findInst "u_pad_${port}\\\[$bit\\\].u_pad"]
  }
  if {$inst eq "NULL"} {
    set inst [$block findInst "u_pad_${port}\[$bit\].u_pad"]
  }
  return $inst
}

# Return the one instance whose name matches a pattern
proc find_one_inst {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [plain_name [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one instance matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

# Round an offset up to a grid that starts at origin
proc snap_up {offset grid origin} {
  return [format %.3f [expr {$origin + ceil($offset / $grid - 1e-6) * $grid}]]
}

# Print cell, macro and core areas and the utilization they give
proc report_utilization {stage} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore] && ![$master isFiller]} {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  puts [format "utilization: %s cells %d cell_area_um2 %.0f macro_area_um2 %.0f core_area_um2 %.0f utilization_pct %.1f" \
    $stage $cells $cell_area $macro_area $core_area $utilization]
  return $utilization
}

# Put each cell that an earlier step added inside a link group's region into that group,
# so that legalization keeps it where it stands instead of pushing it out of the region.
# A cell in the halo of a macro within one halo of a region joins it too. Such cells are
# mostly tie cells of the macros' pins, which legalization would otherwise move past the
# next macro row, because no cell outside a group may stand in a region.
proc adopt_region_cells {} {
  set block [ord::get_db_block]
  set reach [expr {round($::macro_halo * [$block getDbUnitsPerMicron])}]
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
  set adopted 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || ![[$inst getMaster] isCore] || [$inst isFixed]} {
      continue
    }
    lassign [$inst getLocation] x y
    foreach margin [list 0 $reach] {
      set found 0
      foreach entry $regions {
        lassign $entry group x0 y0 x1 y1
        if {$x >= $x0 - $margin && $x < $x1 + $margin && $y >= $y0 - $margin && $y < $y1 + $margin} {
          $group addInst $inst
          incr adopted
          set found 1
          break
        }
      }
      if {$found} {
        break
      }
    }
  }
  puts "regions: $adopted added cells joined the group of the region they stand in"
}

proc place_capture_flops {halo} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set rows [$block getRows]
  set row_height [expr {[[[lindex $rows 0] getSite] getHeight] / $dbu}]
  set site_width [expr {[[[lindex $rows 0] getSite] getWidth] / $dbu}]
  set core_y0 [expr {[[$block getCoreArea] yMin] / $dbu}]
  set core_x0 [expr {[[$block getCoreArea] xMin] / $dbu}]
  set placed 0
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    set box [$macro getBBox]
    set macro_y0 [expr {[$box yMin] / $dbu}]
    set macro_y1 [expr {[$box yMax] / $dbu}]

    # find the flops behind the outputs, by pin position along the edge
    set captures {}
    foreach iterm [$macro getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      # until the chains are stitched, a scan flop also reads its D net on SCD
      set loads {}
      set pins {}
      foreach other [[$iterm getNet] getITerms] {
        if {$other ne $iterm} {
          lappend loads [$other getInst]
          lappend pins [[$other getMTerm] getName]
        }
      }
      set flop [lindex $loads 0]
      if {[llength [lsort -unique $loads]] != 1 || "D" ni $pins ||
          ![regexp {^sg13g2_s?df} [[$flop getMaster] getName]]} {
        continue
      }
      set pin_box [$iterm getBBox]
      set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
      set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
      set side [expr {$pin_y - $macro_y0 > $macro_y1 - $pin_y ? "north" : "south"}]
      lappend captures [list $pin_x $flop $side]
    }

    # stack them in up to four rows, each flop as near its pin as the row allows
    set row_ends [dict create]
    foreach capture [lsort -real -index 0 $captures] {
      lassign $capture pin_x flop side
      set width [expr {[[$flop getMaster] getWidth] / $dbu}]
      set x [expr {$core_x0 + round(($pin_x - $width / 2.0 - $core_x0) / $site_width) * $site_width}]
      for {set level 0} {$level < 4} {incr level} {
        if {![dict exists $row_ends $side,$level] || [dict get $row_ends $side,$level] <= $x + 1e-6} {
          break
        }
      }
      if {$level == 4} {
        set level 0
        set x [dict get $row_ends $side,0]
      }
      if {$side eq "north"} {
        set y [expr {$core_y0 + (ceil(($macro_y1 + $halo - $core_y0) / $row_height - 1e-6) + $level) * $row_height}]
      } else {
        set y [expr {$core_y0 + (floor(($macro_y0 - $halo - $core_y0) / $row_height + 1e-6) - 1 - $level) * $row_height}]
      }
      set orient ""
      foreach row $rows {
        set row_box [$row getBBox]
        if {abs([$row_box yMin] / $dbu - $y) < 1e-3 && [$row_box xMin] / $dbu <= $x + 1e-6 &&
            [$row_box xMax] / $dbu >= $x + $width - 1e-6} {
          set orient [$row getOrient]
          break
        }
      }
      if {$orient eq ""} {
        continue
      }
      $flop setOrient $orient
      $flop setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $flop setPlacementStatus FIRM
      dict set row_ends $side,$level [expr {$x + $width}]
      incr placed
    }
  }
  puts "floorplan: $placed read capture flops fixed beside their macro pins"
}

# Put each buffer or gate that an earlier step added into the group that all its loads
# belong to, level by level up a tree. Left alone, the placer spreads such cells into the
# free macro channels, away from loads that their region holds, and their nets then
# cross the macro rows.
proc adopt_load_groups {} {
  set block [ord::get_db_block]
  set reach [expr {round($::macro_halo * [$block getDbUnitsPerMicron])}]
  set regions {}
  foreach region [$block getRegions] {
    foreach group [$region getGroups] {
      foreach box [$region getBoundaries] {
        lappend regions [list $group [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
          [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
      }
    }
  }
  set adopted 0
  while {1} {
    set changed 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || ![[$inst getMaster] isCore] || [$inst isFixed]} {
        continue
      }
      set output [$inst getFirstOutput]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      set group ""
      foreach iterm [[$output getNet] getITerms] {
        if {$iterm eq $output} {
          continue
        }
        set load_group [[$iterm getInst] getGroup]

        # Count a macro pin as a load of the region that it faces
        if {[[[$iterm getInst] getMaster] isBlock]} {
          set pin_box [$iterm getBBox]
          set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
          set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
          foreach entry $regions {
            lassign $entry region_group x0 y0 x1 y1
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
              set load_group $region_group
              break
            }
          }
        }
        if {$load_group eq "NULL" || ($group ne "" && $load_group ne $group)} {
          set group ""
          break
        }
        set group $load_group
      }
      if {$group ne ""} {
        $group addInst $inst
        incr changed
      }
    }
    incr adopted $changed
    if {$changed == 0} {
      break
    }
  }
  puts "regions: $adopted added cells joined the group of their loads"
}

# Set the estimates' wire capacitance of each named corner to its share of the nominal
# rules in rc_script. With no corner named, the slow corner's values serve every corner.
proc set_corner_rc {{corners {}}} {
  global rc_script corner_cap_scale
  set channel [open $rc_script]
  set lines [split [read $channel] "\n"]
  close $channel
  set targets $corners
  if {[llength $targets] == 0} {
    set targets [list {}]
  }
  foreach corner $targets {
    set scale [dict get $corner_cap_scale [expr {$corner eq "" ? "slow" : $corner}]]
    foreach line $lines {
      set words [regexp -inline -all {\S+} $line]
      if {[lindex $words 0] ni {set_layer_rc set_wire_rc}} {
        continue
      }
      # Keep the technology LEF's via resistance. The platform's RC script gives vias 2 ohm,
      # which the layout tool writes into the technology's cut layers, so every later database
      # and extraction priced a via at a tenth of the LEF's 20 ohm that sign-off uses (R059).
      if {[lsearch -exact $words -via] >= 0} {
        continue
      }
      set index [lsearch -exact $words -capacitance]
      if {$index >= 0} {
        lset words [expr {$index + 1}] [expr {[lindex $words [expr {$index + 1}]] * $scale}]
      }
      if {$corner ne ""} {
        lappend words -corner $corner
      }
      {*}$words
    }
  }
}

# Write a copy of an extracted SPEF for each corner with its capacitance unit scaled and
# without the port nets, and return the copies by corner. A port net is a bond pad abutting
# its pad cell's pin with no routed wire. The extractor reads those shapes as about 1.6 pF,
# where the pad cell's Liberty already holds its pin and the constraints give the board's
# transition and load at the bond pad, so sign-off leaves these nets out as well.
proc write_corner_spefs {spef {corners {slow typical fast}}} {
  global corner_cap_scale
  set copies [dict create]
  foreach corner $corners {
    set copy "[file rootname $spef]_$corner.spef"
    set scale [dict get $corner_cap_scale $corner]
    exec awk -v scale=$scale -v count_file=$copy.count {
      !unit && /^\*C_UNIT / { print "*C_UNIT " scale " PF"; unit = 1; next }
      /^\*D_NET / { inside = 1; port = 0; count = 0 }
      inside {
        lines[++count] = $0
        if ($1 == "*P") port = 1
        if ($1 == "*END") {
          if (port) dropped++
          else for (i = 1; i <= count; i++) print lines[i]
          inside = 0
        }
        next
      }
      { print }
      END { print dropped + 0 > count_file }
    } $spef > $copy
    set channel [open $copy.count]
    set dropped [string trim [read $channel]]
    close $channel
    file delete $copy.count
    puts "extraction: $copy without $dropped port nets"
    dict set copies $corner $copy
  }
  return $copies
}

# Walk a clock net down through buffers. Return the register clock pins that it reaches
# directly, and the clock gates and macros that it reaches.
proc walk_tree {net} {
  set registers {}
  set gates {}
  set macros {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        lappend macros $iterm
      } elseif {[string match *lgcp* [$master getName]]} {
        lappend gates $inst
      } elseif {[regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
        lappend pending [[$inst getFirstOutput] getNet]
      } else {
        lappend registers $iterm
      }
    }
  }
  return [list $registers $gates $macros]
}

# Return the latest arrival over clock pins
proc latest_arrival {iterms} {
  set latest -1e9
  foreach iterm $iterms {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && $arrival > $latest} {
      set latest $arrival
    }
  }
  return $latest
}

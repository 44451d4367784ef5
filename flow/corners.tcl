# Timing corners of the layout stages

# Typical corner, which sign-off judges beside the slow and fast ones
set typical_libs [list \
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib]

# Read technology and cells, then the slow and fast corners with their pads and memories,
# and the typical corner where asked. Repair after the clock tree meets setup at the slow
# corner and hold at both.
proc read_corner_views {{with_typical 0}} {
  global tech_lef cell_lefs corner_libs typical_libs
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  set libs_by_corner $corner_libs
  if {$with_typical} {
    set libs_by_corner [dict create slow [dict get $corner_libs slow] typical $typical_libs \
      fast [dict get $corner_libs fast]]
  }
  define_corners {*}[dict keys $libs_by_corner]
  dict for {corner libs} $libs_by_corner {
    foreach lib $libs {
      read_liberty -corner $corner $lib
    }
  }
}

# Read technology and cells, and the slow, typical and fast corners for the sign-off
# modes. The slow views come first, so that every cell links to them. Return each
# corner's library names.
proc read_scene_views {} {
  global tech_lef cell_lefs corner_libs typical_libs
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  set libs_by_corner [dict create slow [dict get $corner_libs slow] typical $typical_libs \
    fast [dict get $corner_libs fast]]
  set names [dict create]
  dict for {corner libs} $libs_by_corner {
    foreach lib $libs {
      read_liberty $lib
      dict lappend names $corner [file rootname [file tail $lib]]
    }
  }
  return $names
}

# Read the constraints of each sign-off mode and time every mode at every corner, each
# pair a scene of its own, so that repair sees exactly what sign-off judges. Wires come
# from each corner's copy of the named parasitics (NAME_CORNER), or from estimates where none is given.
proc define_mode_scenes {modes corner_names {parasitics ""}} {
  global sdc_file
  set ::clock_tree_built 1
  foreach mode $modes {
    set ::env(SDC_MODE) $mode
    puts "constraints: $sdc_file in $mode"
    read_sdc -mode $mode $sdc_file
  }
  dict for {corner names} $corner_names {
    foreach mode $modes {
      if {$parasitics eq ""} {
        define_scene ${mode}_$corner -mode $mode -liberty $names
      } else {
        define_scene ${mode}_$corner -mode $mode -liberty $names -spef ${parasitics}_$corner
      }
    }
  }
  foreach mode $modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  set ::scene_modes $modes
  set ::scene_names {}
  foreach mode $modes {
    foreach corner [dict keys $corner_names] {
      lappend ::scene_names ${mode}_$corner
    }
  }
}

# Print the worst setup and hold slack of every scene
proc report_scene_slacks {stage} {
  foreach scene $::scene_names {
    set figures {}
    foreach kind {max min} {
      set paths [find_timing_paths -scene $scene -path_delay $kind -group_path_count 1]
      set worst ""
      foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      lappend figures [expr {$worst eq "" ? "none" : [format %.3f $worst]}]
    }
    puts [format "%s: %s setup %s ns, hold %s ns" $stage $scene {*}$figures]
  }
}

# Return the cells of every clock network: buffers, inverters, clock gates and muxes from
# each clock source down to the clock pins of registers, latches and macros
proc clock_network_insts {} {
  set block [ord::get_db_block]
  set sinks [dict create]
  set pending {}
  set modes [expr {[info exists ::scene_modes] ? $::scene_modes : {{}}}]
  foreach mode $modes {
    if {$mode ne ""} {
      set_mode $mode
    }
    foreach clock [all_clocks] {
      foreach source [get_property $clock sources] {
        if {[get_property $source is_port]} {
          set bterm [$block findBTerm [get_full_name $source]]
          if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
            lappend pending [$bterm getNet]
          }
        } else {
          set pin [sta::sta_to_db_pin $source]
          if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
            lappend pending [$pin getNet]
          }
        }
      }
    }
  }
  set seen [dict create]
  set insts {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [dict exists $seen $inst]} {
        continue
      }
      set name [$master getName]
      if {![dict exists $sinks $name]} {
        set lib_cell [lindex [get_lib_cells -quiet */$name] 0]
        dict set sinks $name [expr {$lib_cell ne "" && [get_property $lib_cell is_sequential] &&
          ![get_property $lib_cell is_clock_gate]}]
      }
      if {[dict get $sinks $name]} {
        continue
      }
      dict set seen $inst 1
      if {[$master isCore]} {
        lappend insts $inst
      }
      foreach output [$inst getITerms] {
        if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $insts
}

# Hold or free the clock networks, so that repair cannot trade the tree's balance for slack
# and legalization leaves the tree's cells where they stand. Legalization was seen to move
# tap buffers of the tree by over 2 mm when they were free.
proc hold_clock_networks {hold} {
  global clock_network_placed
  if {!$hold} {
    foreach inst [clock_network_insts] {
      $inst setDoNotTouch 0
    }
    foreach inst $clock_network_placed {
      $inst setPlacementStatus PLACED
    }
    set clock_network_placed {}
    return 0
  }
  set clock_network_placed {}
  set count 0
  foreach inst [clock_network_insts] {
    $inst setDoNotTouch 1
    incr count
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend clock_network_placed $inst
    }
  }
  return $count
}

# Print the worst setup and hold slack and the pins over their slew, capacitance and
# fanout limits, only the pins where the modes are scenes of their own. The output pads'
# board side is left out, since its load lies beyond the pads' Liberty limits by design.
# Return the counts.
proc report_stage_figures {stage file} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
  set pins [dict create slew {} capacitance {} fanout {}]
  set kind ""
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^max (slew|capacitance|fanout)} $line -> kind]} {
      continue
    }
    if {$kind ne "" && [string match *VIOLATED* $line] && ![regexp {/pad\s} $line]} {
      dict lappend pins $kind [lindex $line 0]
    }
  }
  close $channel
  set counts [dict map {kind names} $pins {llength [lsort -unique $names]}]
  if {[info exists ::scene_names]} {
    puts [format "%s: over limits: slew %d capacitance %d fanout %d" $stage \
      [dict get $counts slew] [dict get $counts capacitance] [dict get $counts fanout]]
    return $counts
  }
  puts [format "%s: setup %.3f ns, tns %.2f ns, hold %.3f ns, tns %.2f ns, over limits: slew %d capacitance %d fanout %d" \
    $stage [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::total_negative_slack_cmd max] * 1e9}] \
    [expr {[sta::worst_slack_cmd min] * 1e9}] [expr {[sta::total_negative_slack_cmd min] * 1e9}] \
    [dict get $counts slew] [dict get $counts capacitance] [dict get $counts fanout]]
  return $counts
}

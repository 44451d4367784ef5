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
# so that legalization keeps it where it stands instead of pushing it out of the region
proc adopt_region_cells {} {
  set block [ord::get_db_block]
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
    foreach entry $regions {
      lassign $entry group x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        $group addInst $inst
        incr adopted
        break
      }
    }
  }
  puts "regions: $adopted added cells joined the group of the region they stand in"
}

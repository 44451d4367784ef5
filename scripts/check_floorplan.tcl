# Floorplan and scan check

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow common.tcl]

set failures 0
proc verdict {name ok detail} {
  global failures
  if {$ok} {
    puts "check_floorplan: PASS $name: $detail"
  } else {
    puts "check_floorplan: FAIL $name: $detail"
    incr failures
  }
}

# Read the placed design
set placed_def $::env(CHECK_DEF)
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $placed_def
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
puts "check_floorplan: reading $placed_def"

# Check the die and the starting utilization. The floorplan beside the placed design
# gives the utilization before placement added buffers.
set die [$block getDieArea]
set die_width [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]
verdict die [expr {abs($die_width - $die_size) < 0.01 && abs($die_height - $die_size) < 0.01}] \
  "[format %.2f $die_width] x [format %.2f $die_height] um, planned $die_size"
set placed_utilization [report_utilization placed]
set start_def [file join [file dirname $placed_def] 1_floorplan.def]
if {[info exists ::env(CHECK_START_UTILIZATION)]} {
  set start_utilization $::env(CHECK_START_UTILIZATION)
} elseif {[file exists $start_def]} {
  set start_file [open $start_def]
  set start_text [read $start_file]
  close $start_file
  set start_area 0.0
  foreach {whole master} [regexp -all -inline -line {^\s*- \S+ (\S+)[ ;]} $start_text] {
    set cell [[ord::get_db] findMaster $master]
    if {$cell ne "NULL" && ([$cell isCore] || [$cell isBlock]) && ![$cell isFiller]} {
      set start_area [expr {$start_area + [$cell getWidth] * [$cell getHeight] / $dbu / $dbu}]
    }
  }
  set core [$block getCoreArea]
  set start_utilization [expr {100.0 * $start_area / ([$core dx] * [$core dy] / $dbu / $dbu)}]
} else {
  set start_utilization -1
}
set target [expr {100.0 * $target_utilization}]
verdict start_utilization [expr {abs($start_utilization - $target) <= 2.0}] \
  "[format %.1f $start_utilization] % at the start of placement, target [format %.0f $target] % within 2 points"
puts "check_floorplan: placed utilization [format %.1f $placed_utilization] %"

# Check that the core reaches the planned margin from the pad cells on every side
set pad_inner [expr {$seal_offset + $bond_size + $pad_depth}]
set core [$block getCoreArea]
set margins [list \
  [expr {[$core xMin] / $dbu - $pad_inner}] [expr {[$core yMin] / $dbu - $pad_inner}] \
  [expr {$die_size - $pad_inner - [$core xMax] / $dbu}] [expr {$die_size - $pad_inner - [$core yMax] / $dbu}]]
set margin_ok 1
foreach margin $margins {
  if {$margin < $core_margin - 0.01 || $margin > $core_margin + 4.0} {
    set margin_ok 0
  }
}
verdict core_margin $margin_ok \
  "core [format %.2f [expr {[$core dx] / $dbu}]] x [format %.2f [expr {[$core dy] / $dbu}]] um,\
 [join [lmap margin $margins {format %.2f $margin}] { }] um from the pads (west south east north), planned $core_margin"

# Check macro orientation and keep-outs
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set bad_orient {}
foreach inst $macros {
  if {[$inst getOrient] ni {R0 MX}} {
    lappend bad_orient "[plain_name [$inst getName]] [$inst getOrient]"
  }
}
verdict macro_orientation [expr {[llength $macros] == 14 && [llength $bad_orient] == 0}] \
  "[llength $macros] macros, not R0 or MX: [expr {[llength $bad_orient] ? [join $bad_orient {, }] : {none}}]"

set keepout [expr {round($macro_halo * $dbu) - 1}]
set intruders 0
set example ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [$master isFiller]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set edge [$macro getBBox]
    if {[$box xMax] > [$edge xMin] - $keepout && [$box xMin] < [$edge xMax] + $keepout &&
        [$box yMax] > [$edge yMin] - $keepout && [$box yMin] < [$edge yMax] + $keepout} {
      incr intruders
      set example "[plain_name [$inst getName]] by [plain_name [$macro getName]]"
      break
    }
  }
}
verdict macro_keepout [expr {$intruders == 0}] \
  "$intruders cells within $macro_halo um of a macro[expr {$intruders ? " (e.g. $example)" : ""}]"

# Check that every member of a region's group stands inside one of its boxes
set region_faults {}
set region_names {}
foreach region [$block getRegions] {
  set boxes [$region getBoundaries]
  foreach group [$region getGroups] {
    lappend region_names [$group getName]
    set outside 0
    foreach inst [$group getInsts] {
      set location [$inst getLocation]
      lassign $location x y
      set inside 0
      foreach box $boxes {
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        incr outside
      }
    }
    if {$outside > 0} {
      lappend region_faults "[$group getName] has $outside cells outside"
    }
  }
}
verdict regions [expr {[llength $region_faults] == 0 && "gather" in $region_names && [llength $region_names] >= 3}] \
  "groups [join $region_names {, }]; faults: [expr {[llength $region_faults] ? [join $region_faults {; }] : {none}}]"

# Check pin sides: each pad's side, from its place on the die
proc pad_side {inst} {
  global die_size dbu
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set distances [list [expr {$die_size - $y}] north [expr {$die_size - $x}] east $y south $x west]
  set best [lindex [lsort -real -stride 2 -index 0 $distances] 1]
  return [list $best $x $y]
}
set wrong {}
set north_pads {clk_a clk_b up_clk up_rx_v up_rx_d_0 up_rx_d_1 up_rx_d_2 up_rx_d_3 fault_n \
  up_tx_clk up_tx_v up_tx_d_0 up_tx_d_1 up_tx_d_2 up_tx_d_3}
set west_pads {rst_n spi_clk spi_cs_n spi_mosi spi_miso test_mode scan_en scan_in_0 scan_in_1 scan_out_0 scan_out_1}
foreach group [list $north_pads $west_pads] side {north west} {
  foreach port $group {
    if {[regexp {^(.*)_(\d)$} $port -> bus bit] && [find_pad $port] eq "NULL"} {
      set inst [find_pad $bus $bit]
    } else {
      set inst [find_pad $port]
    }
    if {$inst eq "NULL"} {
      lappend wrong "$port missing"
    } elseif {[lindex [pad_side $inst] 0] ne $side} {
      lappend wrong "$port on [lindex [pad_side $inst] 0]"
    }
  }
}
set clock_x [lindex [pad_side [$block findInst u_pad_clk_b]] 1]
set fault_x [lindex [pad_side [$block findInst u_pad_fault_n]] 1]
if {$clock_x > $die_size / 3.0} {
  lappend wrong "clk_b at x [format %.0f $clock_x], not at the west end of the north side"
}
if {abs($fault_x - $die_size / 2.0) > $die_size / 4.0} {
  lappend wrong "fault_n at x [format %.0f $fault_x], not in the middle of the north side"
}

# Links: rx and tx side by side, and in order clockwise around the ring
proc ring_position {inst} {
  global die_size
  lassign [pad_side $inst] side x y
  switch $side {
    north {return $x}
    east {return [expr {$die_size + ($die_size - $y)}]}
    south {return [expr {2 * $die_size + ($die_size - $x)}]}
    west {return [expr {3 * $die_size + $y}]}
  }
}
set links 0
set previous -1
set east_west_links 0
while {[find_pad lnk_rx $links] ne "NULL"} {
  set rx [find_pad lnk_rx $links]
  set tx [find_pad lnk_tx $links]
  if {$tx eq "NULL"} {
    lappend wrong "lnk_tx $links missing"
    break
  }
  set rx_position [ring_position $rx]
  set tx_position [ring_position $tx]
  if {abs($rx_position - $tx_position) > $pad_width + 1.0} {
    lappend wrong "link $links rx and tx are not side by side"
  }
  set position [expr {min($rx_position, $tx_position)}]
  if {$position < $previous} {
    lappend wrong "link $links is out of ring order"
  }
  set previous $position
  if {[lindex [pad_side $rx] 0] in {east south}} {
    incr east_west_links
  }
  incr links
}

# Supply pads: a core pair on every side, and no two supply pads that abut
set supply_sides [dict create]
set supply_boxes {}
foreach inst [$block getInsts] {
  set name [plain_name [$inst getName]]
  if {[regexp {^u_pad_(vdd|vss|iovdd|iovss)_\d+$} $name -> kind] ||
      [regexp {^u_pad_(vdd|vss|iovdd|iovss)\[\d+\]\.u_pad$} $name -> kind]} {
    dict lappend supply_sides [lindex [pad_side $inst] 0] $kind
    lappend supply_boxes [$inst getBBox]
  }
}
foreach side {north east south west} {
  set kinds [expr {[dict exists $supply_sides $side] ? [dict get $supply_sides $side] : {}}]
  if {"vdd" ni $kinds || "vss" ni $kinds} {
    lappend wrong "no core VDD and VSS pad on the $side side"
  }
}
set abutting 0
foreach first $supply_boxes {
  foreach second $supply_boxes {
    if {$first ne $second && [$first xMax] >= [$second xMin] && [$first xMin] <= [$second xMax] &&
        [$first yMax] >= [$second yMin] && [$first yMin] <= [$second yMax]} {
      incr abutting
    }
  }
}
if {$abutting > 0} {
  lappend wrong "[expr {$abutting / 2}] pairs of supply pads abut"
}

# Count the pads of each side against its sites, since every free site takes a supply pad
set pad_counts [dict create north 0 east 0 south 0 west 0]
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_IOPad} [[$inst getMaster] getName]]} {
    dict incr pad_counts [lindex [pad_side $inst] 0]
  }
}
set site_faults {}
dict for {side count} $pad_counts {
  if {$count != $sites_per_side} {
    lappend site_faults "$side holds $count pads"
  }
}
verdict pad_sites [expr {[llength $site_faults] == 0}] \
  "north/east/south/west [join [dict values $pad_counts] /] pads on $sites_per_side sites a side;\
 faults: [expr {[llength $site_faults] ? [join $site_faults {; }] : {none}}]"

verdict pin_sides [expr {[llength $wrong] == 0 && $links >= 16}] \
  "$links links, $east_west_links of them east and south; faults: [expr {[llength $wrong] ? [join $wrong {; }] : {none}}]"

# Check the scan chains by tracing them from the scan inputs
set scan_masters {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2}
set all_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters} {
    incr all_flops
  }
}
set lengths {}
set chain_faults {}
set seen [dict create]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set gate [$block findInst $scan_port_prefix$chain]
  if {$gate eq "NULL"} {
    lappend chain_faults "gate $scan_port_prefix$chain missing"
    lappend lengths 0
    continue
  }

  # walk backwards from the scan output gate to the chain's head
  set net [[$gate findITerm A] getNet]
  set length 0
  set last ""
  set inversions 0
  for {set step 0} {$step < 1000000 && $net ne "NULL"} {incr step} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {$master in $scan_masters} {
      if {$last eq ""} {
        set last $driver
      }
      if {[dict exists $seen [$driver getName]]} {
        lappend chain_faults "[plain_name [$driver getName]] lies on two chains"
        break
      }
      dict set seen [$driver getName] $chain
      incr length
      if {$inversions % 2} {
        lappend chain_faults "chain $chain inverts after [plain_name [$driver getName]]"
      }
      set inversions 0
      set net [[$driver findITerm SCD] getNet]
    } elseif {$master eq $scan_lockup_cell} {
      set net [[$driver findITerm D] getNet]
    } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[regexp {^sg13g2_inv_} $master]} {
      incr inversions
      set net [[$driver findITerm A] getNet]
    } elseif {[string match sg13g2_IOPad* $master]} {
      break
    } else {
      lappend chain_faults "chain $chain passes $master [plain_name [$driver getName]]"
      break
    }
  }
  lappend lengths $length
  if {$last ne "" && [regexp {\.sync_q[\[.$]} [plain_name [$last getName]]]} {
    set d_driver ""
    foreach iterm [[[$last findITerm D] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set d_driver [[$iterm getInst] getName]
      }
    }
    if {![regexp {\.sync_q[\[.$]} [plain_name $d_driver]]} {
      lappend chain_faults "chain $chain ends on the first stage [plain_name [$last getName]]"
    }
  }
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set balanced [expr {$longest - $shortest <= max(2, 0.01 * $longest)}]
if {!$balanced} {
  lappend chain_faults "lengths differ by [expr {$longest - $shortest}]"
}
if {[dict size $seen] != $all_flops} {
  lappend chain_faults "[expr {$all_flops - [dict size $seen]}] scan flops on no chain"
}
verdict scan_chains [expr {[llength $chain_faults] == 0 && $all_flops > 0}] \
  "$scan_chains chains of [join $lengths { and }] flops, $all_flops scan flops; faults: [expr {[llength $chain_faults] ? [join $chain_faults {; }] : {none}}]"

# Check routing layers: signals on Metal1 to Metal5 in the settings and in any wiring
set top_signal [lindex [split $routing_layers -] end]
set top_clock [lindex [split $clock_layers -] end]
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach shape [$wire getShapes] {
    if {[[$shape getTechLayer] getName] in {TopMetal1 TopMetal2}} {
      incr high_wires
    }
  }
}
verdict routing_layers [expr {$top_signal eq "Metal5" && $top_clock eq "Metal5" && $high_wires == 0}] \
  "signals up to $top_signal, clocks up to $top_clock, $high_wires signal shapes on the top metals"

# Check the TopMetal2 grid: lines wider than 5 um keep 5 um from lines that run beside them for over 50 um
set lines {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne "TopMetal2"} {
        continue
      }
      lappend lines [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
}
set wide [expr {5.0 * $dbu}]
set run [expr {50.0 * $dbu}]
set spacing_faults 0
foreach first $lines {
  lassign $first ax0 ay0 ax1 ay1
  foreach second $lines {
    if {$first eq $second} {
      continue
    }
    lassign $second bx0 by0 bx1 by1
    if {min($ax1 - $ax0, $ay1 - $ay0) <= $wide && min($bx1 - $bx0, $by1 - $by0) <= $wide} {
      continue
    }
    set overlap_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set overlap_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
    if {$overlap_x > $run && $overlap_y < 0 && -$overlap_y < $wide} {
      incr spacing_faults
    } elseif {$overlap_y > $run && $overlap_x < 0 && -$overlap_x < $wide} {
      incr spacing_faults
    }
  }
}
verdict topmetal2_spacing [expr {$spacing_faults == 0 && [llength $lines] > 0}] \
  "[llength $lines] TopMetal2 lines, [expr {$spacing_faults / 2}] pairs closer than 5 um over 50 um"

# Check the grid's ties: on every side the ring reaches into the pad row, whose core rails
# join all the pads by abutment, on both supplies; every macro has Metal5 straps of both
set tie_faults {}
set pad_inner [expr {($seal_offset + $bond_size + $pad_depth) * $dbu}]
set pad_outer [expr {$die_size * $dbu - $pad_inner}]
set tie_counts {}
foreach net_name {VDD VSS} {
  set sides [dict create north 0 east 0 south 0 west 0]
  set strap_shapes {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        continue
      }
      set layer [[$shape getTechLayer] getName]
      if {$layer eq "Metal5"} {
        lappend strap_shapes $shape
      }
      if {$layer ni {TopMetal1 TopMetal2}} {
        continue
      }
      if {[$shape yMax] > $pad_outer && [$shape yMin] < $pad_outer} {
        dict incr sides north
      }
      if {[$shape yMin] < $pad_inner && [$shape yMax] > $pad_inner} {
        dict incr sides south
      }
      if {[$shape xMax] > $pad_outer && [$shape xMin] < $pad_outer} {
        dict incr sides east
      }
      if {[$shape xMin] < $pad_inner && [$shape xMax] > $pad_inner} {
        dict incr sides west
      }
    }
  }
  dict for {side count} $sides {
    if {$count < 4} {
      lappend tie_faults "$count $net_name straps into the $side pad row"
    }
  }
  lappend tie_counts "$net_name [join [dict values $sides] /]"
  foreach macro $macros {
    set box [$macro getBBox]
    set straps 0
    foreach shape $strap_shapes {
      if {[$shape xMin] < [$box xMax] && [$shape xMax] > [$box xMin] &&
          [$shape yMin] < [$box yMax] && [$shape yMax] > [$box yMin]} {
        incr straps
      }
    }
    if {$straps == 0} {
      lappend tie_faults "no $net_name straps over [plain_name [$macro getName]]"
    }
  }
}
verdict grid_ties [expr {[llength $tie_faults] == 0}] \
  "ring straps into the pad rows (north/east/south/west) [join $tie_counts {, }]; faults: [expr {[llength $tie_faults] ? [join $tie_faults {; }] : {none}}]"

if {$failures > 0} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"

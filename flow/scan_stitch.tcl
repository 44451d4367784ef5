# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set scan_masters {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2}

# Return the net on a pin, making one if the pin is open
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_net_[plain_name [$inst getName]]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Return the instance that drives a net, or the port name
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list inst [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    return [list port [$bterm getName]]
  }
  return [list none ""]
}

# Trace a clock pin back through buffers, inverters and clock gates to the root of its tree
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return "unclocked"
    }
    lassign [net_driver $net] kind driver
    if {$kind ne "inst"} {
      return "$kind:$driver"
    }
    set master [[$driver getMaster] getName]
    if {[string match *lgcp* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv|dlygate)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return [plain_name [$driver getName]]
    }
  }
  error "scan: the clock of [$inst getName] loops"
}

# Collect the scan flops and their trees
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters} {
    lappend flops $inst
    set flop_root($inst) [clock_root $inst]
  }
}
if {[llength $flops] == 0} {
  error "scan: no scan flops to stitch"
}

# Keep the stages of each synchronizer together, first stage first, so that no chain
# leaves a first stage for anything but its own second stage.
set sync_groups [dict create]
foreach inst $flops {
  set name [plain_name [$inst getName]]
  if {[regexp {^(.*)\.sync_q[\[.$]} $name -> prefix]} {
    dict lappend sync_groups $prefix $inst
  }
}
set units {}
set in_unit [dict create]
dict for {prefix members} $sync_groups {
  set by_d [dict create]
  foreach inst $members {
    dict lappend by_d [[[$inst findITerm D] getNet] getName] $inst
  }
  set followers [dict create]
  set has_leader [dict create]
  foreach inst $members {
    set q_net [[$inst findITerm Q] getNet]
    if {$q_net ne "NULL" && [dict exists $by_d [$q_net getName]]} {
      foreach next [dict get $by_d [$q_net getName]] {
        dict set followers $inst $next
        dict set has_leader $next 1
      }
    }
  }
  foreach inst $members {
    if {[dict exists $has_leader $inst]} {
      continue
    }
    set unit [list $inst]
    set step $inst
    while {[dict exists $followers $step]} {
      set step [dict get $followers $step]
      if {[dict exists $in_unit $step]} {
        break
      }
      lappend unit $step
      dict set in_unit $step 1
    }
    dict set in_unit $inst 1
    lappend units $unit
  }
  foreach inst $members {
    if {![dict exists $in_unit $inst]} {
      error "scan: synchronizer $prefix has a stage that no first stage leads to"
    }
  }
}
foreach inst $flops {
  if {![dict exists $in_unit $inst]} {
    lappend units [list $inst]
  }
}
puts "scan: [llength $flops] flops in [llength $units] units, [dict size $sync_groups] synchronizers"

# Order each tree's units along serpentine bands, so that a chain runs between neighbours
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set band [expr {50.0 * $dbu}]
set by_root [dict create]
foreach unit $units {
  dict lappend by_root $flop_root([lindex $unit 0]) $unit
}
set roots [lsort -command {apply {{a b} {
  upvar by_root by_root
  expr {[llength [dict get $by_root $b]] - [llength [dict get $by_root $a]]}
}}} [dict keys $by_root]]
set ordered {}
foreach tree $roots {
  set keyed {}
  foreach unit [dict get $by_root $tree] {
    lassign [[lindex $unit 0] getLocation] x y
    set row [expr {int($y / $band)}]
    set key [expr {$row % 2 == 0 ? $x : -$x}]
    lappend keyed [list $row $key $unit]
  }
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  puts "scan: tree $tree has [llength [dict get $by_root $tree]] units"
}

# Cut the order into chains of about equal length, at unit boundaries
set total [llength $flops]
set chains {}
set current {}
set count 0
set chain_index 0
foreach unit $ordered {
  set goal [expr {double($total) * ($chain_index + 1) / $scan_chains}]
  if {$chain_index < $scan_chains - 1 && [llength $current] > 0 && $count + [llength $unit] / 2.0 > $goal} {
    lappend chains $current
    set current {}
    incr chain_index
  }
  lappend current {*}$unit
  incr count [llength $unit]
}
lappend chains $current

# Find the scan ports: a keep buffer behind the input pad serves as the chain's head
proc scan_input_net {chain} {
  set pad [[ord::get_db_block] findInst u_pad_scan_in_$chain]
  if {$pad eq "NULL"} {
    error "scan: pad u_pad_scan_in_$chain is missing"
  }
  set net [[$pad findITerm p2c] getNet]
  if {$net eq "NULL"} {
    set net [pin_net $pad p2c]
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_buf} [[$inst getMaster] getName]]} {
      set out [$inst findITerm X]
      if {[$out getNet] eq "NULL" || [llength [[$out getNet] getITerms]] == 1} {
        return [pin_net $inst X]
      }
    }
  }
  return $net
}

# Stitch each chain, with a lockup latch wherever it passes to another clock tree
set tie_high [$db findMaster sg13g2_tiehi]
set latch_master [$db findMaster $scan_lockup_cell]
set lockups 0
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set members [lindex $chains $chain]
  set previous_net [scan_input_net $chain]
  set previous ""
  set chain_lockups 0
  foreach inst $members {
    if {$previous ne "" && $flop_root($previous) ne $flop_root($inst)} {
      set latch [odb::dbInst_create $block $latch_master scan_lockup_${chain}_$chain_lockups]
      set tie [odb::dbInst_create $block $tie_high scan_lockup_tie_${chain}_$chain_lockups]
      set tie_net [odb::dbNet_create $block scan_lockup_tie_net_${chain}_$chain_lockups]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm D] connect $previous_net
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      set previous_net [odb::dbNet_create $block scan_lockup_q_${chain}_$chain_lockups]
      [$latch findITerm Q] connect $previous_net
      lassign [$previous getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      incr chain_lockups
    }
    set scan_input [$inst findITerm SCD]
    $scan_input disconnect
    $scan_input connect $previous_net
    set previous_net [pin_net $inst Q]
    set previous $inst
  }

  # End the chain on its scan output gate, in place of the gate's tie
  set gate [$block findInst $scan_port_prefix$chain]
  if {$gate eq "NULL"} {
    error "scan: gate $scan_port_prefix$chain is missing"
  }
  set gate_input [$gate findITerm A]
  set old_net [$gate_input getNet]
  $gate_input disconnect
  $gate_input connect $previous_net
  if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1} {
    set tie [[lindex [$old_net getITerms] 0] getInst]
    if {[string match *tielo* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old_net
    }
  }

  set last_name [plain_name [[lindex $members end] getName]]
  puts "scan: chain $chain has [llength $members] flops and $chain_lockups lockup latches, ends on $last_name"
  incr lockups $chain_lockups
}
puts "scan: [llength $chains] chains, $lockups lockup latches"


# Clock network power

source [file join [file dirname [info script]] .. flow settings.tcl]

set tag "clock_power:"

proc fail {text} {
  global tag
  puts "$tag FAIL $text"
  exit 1
}

proc note {text} {
  global tag
  puts "$tag $text"
  flush stdout
}

# Inputs
foreach {variable what} {POWER_DEF layout POWER_SPEF "typical extraction" POWER_ACTIVITY activity POWER_SDC constraints} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    fail "$variable ($what) is not given"
  }
  if {![file isfile $::env($variable)] || [file size $::env($variable)] == 0} {
    fail "$what $::env($variable) is missing or empty"
  }
}
set mode [expr {[info exists ::env(POWER_MODE)] ? $::env(POWER_MODE) : "func_a"}]

# Typical corner, with the flow platform's cell Liberty, as sign-off's power check reads it
set typical_libs [list \
  $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib]

# Read the layout
note "reading $::env(POWER_DEF)"
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib $typical_libs {
  read_liberty $lib
}
read_def $::env(POWER_DEF)
set block [ord::get_db_block]
set ::env(SDC_MODE) $mode
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]
note "reading $::env(POWER_SPEF)"
read_spef $::env(POWER_SPEF)

# Read the activity, which sign-off writes as a table and a loop over every pin
note "reading $::env(POWER_ACTIVITY)"
namespace eval ::so {}
if {[catch {source $::env(POWER_ACTIVITY)} message]} {
  fail "activity file: $message"
}
if {![array exists ::so::activity] || [array size ::so::activity] == 0} {
  fail "activity file sets no activity"
}
note "[array size ::so::activity] activities read"

set scene [sta::cmd_scene]

# Index the timer's instances by plain name
proc plain {name} {
  return [string map {\\ {}} $name]
}
set sta_insts [dict create]
foreach inst [sta::network_leaf_instances] {
  dict set sta_insts [plain [get_full_name $inst]] $inst
}

# Power of every instance, in W: internal switching leakage total
note "computing the power of [dict size $sta_insts] instances"
set power [dict create]
set total {0.0 0.0 0.0 0.0}
dict for {name inst} $sta_insts {
  set figures [sta::instance_power $inst $scene]
  dict set power $name $figures
  set total [lmap sum $total value $figures {expr {$sum + $value}}]
}
lassign $total total_internal total_switching total_leakage total_power
if {$total_power <= 0.0} {
  fail "the design draws no power"
}
note "timer's groups"
report_power -digits 4

# Pins that the activity leaves to the timer
set unset_pins [dict create]
foreach pin [get_pins -hierarchical *] {
  if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
    continue
  }
  set origin [lindex [get_property $pin activity] 2]
  if {$origin ne "user"} {
    dict lappend unset_pins $origin [get_full_name $pin]
  }
}

# Walk the clock network from the clock ports through pads, buffers, muxes and gates
# down to the register, macro and pad pins that end it
set roots {clk_a clk_a clk_b clk_b up_clk up_clk spi_clk spi_clk}
set clock_nets {}
set visited [dict create]
set sinks {}
set level_of [dict create]

proc master_name {inst} {
  return [[$inst getMaster] getName]
}

proc is_register {inst} {
  set master [$inst getMaster]
  if {[string match *lgcp* [$master getName]]} {
    return 0
  }
  foreach name {CLK GATE GATE_N} {
    if {[$master findMTerm $name] ne "NULL"} {
      return 1
    }
  }
  return 0
}

proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|inv)_} [master_name $inst]]
}

# Return the part of the chip that a clock load belongs to, from its name
proc unit_of {name} {
  set name [plain $name]
  foreach {prefix unit} {
    "u_core.g_grp\[0\]." "link group 0" "u_core.g_grp\[1\]." "link group 1" "u_core.g_grp\[2\]." "link group 2"
    u_core.u_gather. gather u_core.u_sched. scheduler u_core.u_frec. recorder u_core.u_uplink. uplink
    u_core.u_spi. "SPI and register file" u_core.u_clkrst. "clock and reset" u_core.u_rst_ "clock and reset"
  } {
    if {[string first $prefix $name] == 0} {
      return $unit
    }
  }
  return other
}

foreach {port clock} $roots {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    fail "no clock port $port"
  }
  set queue [list [list [$bterm getNet] $clock 0 ""]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net clock level driver
    if {[dict exists $visited net[$net getId]]} {
      continue
    }
    dict set visited net[$net getId] 1
    set loads {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [$inst getMaster]
      set name [plain [$inst getName]]
      if {[$master getName] eq "bondpad_70x70"} {
        continue
      }
      if {[$master isBlock]} {
        set kind sram
      } elseif {[string match PAD* [$master getType]]} {
        set kind [expr {[$master findMTerm p2c] ne "NULL" && $pin eq "pad" ? "pad" : "pad out"}]
      } elseif {[string match *lgcp* [$master getName]]} {
        set kind [expr {$pin eq "CLK" ? "gate" : "data"}]
      } elseif {[is_register $inst]} {
        set kind [expr {$pin in {CLK GATE GATE_N} ? "register" : "data"}]
      } elseif {[is_buffer $inst]} {
        set kind buffer
      } else {
        set kind logic
      }
      lappend loads [list $name $pin $kind]
      if {$kind in {sram register "pad out" data}} {
        lappend sinks [list $name $pin $kind $clock [$net getId]]
        continue
      }
      if {[dict exists $visited inst[$inst getId]]} {
        continue
      }
      dict set visited inst[$inst getId] 1
      set next_clock $clock
      if {$name eq "u_core.u_clkrst.u_clk_or"} {
        set next_clock core_clk
      }
      set next_level [expr {$kind eq "buffer" ? $level + 1 : $level}]
      dict set level_of $name [list $kind $next_clock $next_level [master_name $inst] [$net getId]]
      set output [expr {$kind eq "pad" ? [$inst findITerm p2c] : $kind eq "gate" ? [$inst findITerm GCLK] : [$inst getFirstOutput]}]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend queue [list [$output getNet] $next_clock $next_level $name]
      }
    }
    lappend clock_nets [list [$net getId] [plain [$net getName]] $clock $driver $loads]
  }
}
if {[llength $sinks] == 0} {
  fail "the clock ports reach no register"
}
note "clock network: [llength $clock_nets] nets, [dict size $level_of] cells, [llength $sinks] end pins"

# Timer objects of a net's driver pin and of a load pin
proc sta_pin {inst_name pin} {
  global sta_insts
  if {![dict exists $sta_insts $inst_name]} {
    return ""
  }
  set found [[dict get $sta_insts $inst_name] find_pin $pin]
  return [expr {$found eq "NULL" ? "" : $found}]
}

proc libport_cap {pin} {
  set port [$pin liberty_port]
  if {$port eq "NULL"} {
    return 0.0
  }
  return [$port capacitance NULL max]
}

# Switching of each clock net, split by what it charges, by the timer's own capacitances
set cap_parts {wire register sram gate buffer other}
set net_rows {}
set net_of_driver [dict create]
foreach item $clock_nets {
  lassign $item id name clock driver loads
  set sta_net [get_nets -quiet [string map {[ \\[ ] \\]} $name]]
  if {$sta_net eq ""} {
    fail "net $name is not in the timer"
  }
  set total_cap [$sta_net capacitance $scene max]
  set wire_cap [$sta_net wire_capacitance $scene max]
  set parts [dict create wire $wire_cap register 0.0 sram 0.0 gate 0.0 buffer 0.0 other 0.0]
  foreach load $loads {
    lassign $load load_name pin kind
    set part [dict get {register register data other sram sram gate gate buffer buffer logic other pad other "pad out" other} $kind]
    set load_pin [sta_pin $load_name $pin]
    if {$load_pin ne ""} {
      dict set parts $part [expr {[dict get $parts $part] + [libport_cap $load_pin]}]
    }
  }
  if {$driver eq ""} {
    set density 0.0
    set switching 0.0
  } else {
    set driver_kind [lindex [dict get $level_of $driver] 0]
    set driver_pin_name [expr {$driver_kind eq "pad" ? "p2c" : $driver_kind eq "gate" ? "GCLK" : ""}]
    if {$driver_pin_name eq ""} {
      set driver_pin_name [[[[$block findInst $driver] getFirstOutput] getMTerm] getName]
    }
    set density [lindex [get_property [sta_pin $driver $driver_pin_name] activity] 0]
    set switching [lindex [dict get $power $driver] 1]
    dict set net_of_driver $driver $id
  }
  set shares [dict create]
  set pin_sum 0.0
  foreach part [lrange $cap_parts 1 end] {
    set pin_sum [expr {$pin_sum + [dict get $parts $part]}]
  }
  set scale [expr {$wire_cap + $pin_sum > 0 ? $total_cap / ($wire_cap + $pin_sum) : 0.0}]
  foreach part $cap_parts {
    dict set shares $part [expr {$total_cap > 0 ? $switching * [dict get $parts $part] * $scale / $total_cap : 0.0}]
  }
  lappend net_rows [list $id $name $clock $driver [llength $loads] $total_cap $wire_cap $density $switching $shares]
}

# Units under each clock net, counted in end pins, for sharing a net or buffer out
set below [dict create]
foreach sink $sinks {
  lassign $sink name pin kind clock net_id
  if {$kind eq "data"} {
    continue
  }
  dict lappend below $net_id [unit_of $name]
}
set parent_net [dict create]
foreach item $clock_nets {
  lassign $item id name clock driver loads
  if {$driver ne ""} {
    dict set parent_net $id [lindex [dict get $level_of $driver] 4]
  }
}
set unit_count [dict create]
foreach item [lreverse $clock_nets] {
  set id [lindex $item 0]
  set counts [dict create]
  if {[dict exists $below $id]} {
    foreach unit [dict get $below $id] {
      dict incr counts $unit
    }
  }
  if {[dict exists $unit_count $id]} {
    dict for {unit count} [dict get $unit_count $id] {
      dict incr counts $unit $count
    }
  }
  dict set unit_count $id $counts
  if {[dict exists $parent_net $id]} {
    set parent [dict get $parent_net $id]
    set merged [expr {[dict exists $unit_count $parent] ? [dict get $unit_count $parent] : {}}]
    dict for {unit count} $counts {
      dict incr merged $unit $count
    }
    dict set unit_count $parent $merged
  }
}

proc getdef {table args} {
  set default [lindex $args end]
  set keys [lrange $args 0 end-1]
  if {[dict exists $table {*}$keys]} {
    return [dict get $table {*}$keys]
  }
  return $default
}

# Add power to a unit table in proportion to the end pins under a net
proc share_out {tableVar net_id column watts} {
  upvar 1 $tableVar table
  global unit_count
  set counts [dict get $unit_count $net_id]
  set sum 0
  dict for {unit count} $counts {
    incr sum $count
  }
  if {$sum == 0} {
    dict set table "no end pin" $column [expr {[getdef $table "no end pin" $column 0.0] + $watts}]
    return
  }
  dict for {unit count} $counts {
    dict set table $unit $column [expr {[getdef $table $unit $column 0.0] + $watts * $count / $sum}]
  }
}

proc add {tableVar key column watts} {
  upvar 1 $tableVar table
  dict set table $key $column [expr {[getdef $table $key $column 0.0] + $watts}]
}

# Second pass: every register and macro pin off the clock network keeps its duty but
# stops toggling, so what the registers and macros still draw is their clock pins' share
note "second pass with the registers' and macros' other pins held"
set end_insts [dict create]
foreach sink $sinks {
  lassign $sink name pin kind
  if {$kind in {register sram}} {
    dict lappend end_insts $name $pin
  }
}

# Read every duty before the first change, since each read after a change propagates
# the activities of the whole design again
set held {}
dict for {name clock_pins} $end_insts {
  foreach pin [get_pins -quiet -of_objects [dict get $sta_insts $name]] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL" || [get_property $pin lib_pin_name] in $clock_pins} {
      continue
    }
    lappend held $pin [lindex [get_property $pin activity] 1]
  }
}
foreach {pin duty} $held {
  sta::set_power_pin_activity $pin 0 $duty
}
set clock_only [dict create]
dict for {name clock_pins} $end_insts {
  dict set clock_only $name [sta::instance_power [dict get $sta_insts $name] $scene]
}
note "[expr {[llength $held] / 2}] pins held"

# Sums by part, clock and unit
set parts [dict create]
set by_clock [dict create]
set by_unit [dict create]
set buffer_rows [dict create]
dict for {name row} $level_of {
  lassign $row kind clock level master net_id
  lassign [dict get $power $name] internal switching leakage
  set out_net [expr {[dict exists $net_of_driver $name] ? [dict get $net_of_driver $name] : ""}]
  switch -- $kind {
    buffer {
      add parts buffers internal [expr {$internal + $leakage}]
      add by_clock $clock buffers [expr {$internal + $leakage}]
      if {$out_net ne ""} {
        share_out by_unit $out_net buffers [expr {$internal + $leakage}]
      }
    }
    gate {
      add parts gates internal [expr {$internal + $leakage}]
      add by_clock $clock gates [expr {$internal + $leakage}]
      if {$out_net ne ""} {
        share_out by_unit $out_net gates [expr {$internal + $leakage}]
      }
    }
    default {
      add parts "$kind cells" internal [expr {$internal + $leakage}]
      add by_clock $clock logic [expr {$internal + $leakage}]
      if {$out_net ne ""} {
        share_out by_unit $out_net logic [expr {$internal + $leakage}]
      }
    }
  }
}
foreach row $net_rows {
  lassign $row id name clock driver fanout total_cap wire_cap density switching shares
  foreach part $cap_parts {
    add parts "switching, $part" switching [dict get $shares $part]
  }
  add by_clock $clock nets $switching
  if {$driver ne ""} {
    share_out by_unit $id nets $switching
  }
}
foreach sink $sinks {
  lassign $sink name pin kind clock net_id
  if {$kind ni {register sram} || ![dict exists $clock_only $name]} {
    continue
  }
  lassign [dict get $clock_only $name] internal switching leakage
  set column [expr {$kind eq "register" ? "registers" : "srams"}]
  set count [llength [dict get $end_insts $name]]
  add parts "$column clock pins" internal [expr {$internal / $count}]
  add by_clock $clock $column [expr {$internal / $count}]
  add by_unit [unit_of $name] $column [expr {$internal / $count}]
}

proc mw {watts} {
  return [format %.2f [expr {$watts * 1e3}]]
}

proc value {table key column} {
  return [getdef $table $key $column 0.0]
}

# Report: whole chip
puts ""
puts "Power at the typical corner, $mode, [file tail $::env(POWER_DEF)] (mW)"
puts [format "  %-28s %10s" internal [mw $total_internal]]
puts [format "  %-28s %10s" switching [mw $total_switching]]
puts [format "  %-28s %10s" leakage [mw $total_leakage]]
puts [format "  %-28s %10s" total [mw $total_power]]
dict for {origin pins} $unset_pins {
  puts "  pins whose activity the timer sets ($origin): [llength $pins], for example [lrange $pins 0 2]"
}
puts ""
puts "Clock network by part (mW)"
set network_sum 0.0
foreach {label key column} {
  "tree buffers, internal" buffers internal
  "switching, wire" "switching, wire" switching
  "switching, register clock pins" "switching, register" switching
  "switching, SRAM clock pins" "switching, sram" switching
  "switching, clock gate pins" "switching, gate" switching
  "switching, buffer inputs" "switching, buffer" switching
  "switching, other pins" "switching, other" switching
} {
  set watts [value $parts $key $column]
  set network_sum [expr {$network_sum + $watts}]
  puts [format "  %-40s %8s" $label [mw $watts]]
}
puts [format "  %-40s %8s" "clock network (buffers and nets)" [mw $network_sum]]
set load_sum 0.0
foreach {label key column} {
  "clock gates, internal" gates internal
  "select, test muxes, restore, internal" "logic cells" internal
  "clock input pads, internal" "pad cells" internal
  "register clock pins, internal" "registers clock pins" internal
  "SRAM clock pins, internal" "srams clock pins" internal
} {
  set watts [value $parts $key $column]
  set load_sum [expr {$load_sum + $watts}]
  puts [format "  %-40s %8s" $label [mw $watts]]
}
puts [format "  %-40s %8s" "all that the clocks draw" [mw [expr {$network_sum + $load_sum}]]]

# Registers and macros, all against their clock pins alone
set sram_names [dict create]
foreach sink $sinks {
  if {[lindex $sink 2] eq "sram"} {
    dict set sram_names [lindex $sink 0] 1
  }
}
set register_all 0.0
set register_clock 0.0
set sram_all 0.0
set sram_clock 0.0
dict for {name clock_pins} $end_insts {
  set internal [lindex [dict get $power $name] 0]
  set clock_internal [lindex [dict get $clock_only $name] 0]
  if {[dict exists $sram_names $name]} {
    set sram_all [expr {$sram_all + $internal}]
    set sram_clock [expr {$sram_clock + $clock_internal}]
  } else {
    set register_all [expr {$register_all + $internal}]
    set register_clock [expr {$register_clock + $clock_internal}]
  }
}
puts [format "  registers' internal power %s mW, of it %s mW with their other pins held" [mw $register_all] [mw $register_clock]]
puts [format "  SRAM internal power %s mW, of it %s mW with their other pins held" [mw $sram_all] [mw $sram_clock]]
set data_sinks [lsearch -all -inline -index 2 $sinks data]
puts "  clock nets that reach a data pin: [llength $data_sinks]"
foreach sink [lrange $data_sinks 0 9] {
  puts "    [lindex $sink 0]/[lindex $sink 1] ([lindex $sink 3])"
}

# By clock
set columns {buffers nets gates logic registers srams}
puts ""
puts "By clock (mW; registers and SRAM by their clock pins)"
puts [format "  %-12s %8s %8s %8s %8s %10s %8s %8s" clock buffers nets gates other registers SRAM total]
foreach clock {core_clk clk_a clk_b up_clk spi_clk} {
  set row {}
  set sum 0.0
  foreach column $columns {
    set watts [value $by_clock $clock $column]
    lappend row [mw $watts]
    set sum [expr {$sum + $watts}]
  }
  puts [format "  %-12s %8s %8s %8s %8s %10s %8s %8s" $clock {*}$row [mw $sum]]
}
set counts [dict create]
dict for {name row} $level_of {
  lassign $row kind clock
  dict incr counts "$clock $kind"
}
foreach sink $sinks {
  lassign $sink name pin kind clock
  dict incr counts "$clock $kind"
}
puts [format "  %-12s %8s %8s %10s %8s %8s" clock buffers gates registers SRAM "pad out"]
foreach clock {core_clk clk_a clk_b up_clk spi_clk} {
  set row {}
  foreach kind {buffer gate register sram "pad out"} {
    lappend row [getdef $counts "$clock $kind" 0]
  }
  puts [format "  %-12s %8s %8s %10s %8s %8s" $clock {*}$row]
}

# By unit
puts ""
puts "By unit (mW; a shared buffer or net is split by the end pins under it)"
puts [format "  %-22s %8s %8s %8s %8s %10s %8s %8s" unit buffers nets gates other registers SRAM total]
set unit_total 0.0
foreach unit {"link group 0" "link group 1" "link group 2" gather scheduler recorder uplink "SPI and register file" "clock and reset" other "no end pin"} {
  if {![dict exists $by_unit $unit]} {
    continue
  }
  set row {}
  set sum 0.0
  foreach column $columns {
    set watts [value $by_unit $unit $column]
    lappend row [mw $watts]
    set sum [expr {$sum + $watts}]
  }
  set unit_total [expr {$unit_total + $sum}]
  puts [format "  %-22s %8s %8s %8s %8s %10s %8s %8s" $unit {*}$row [mw $sum]]
}
puts [format "  %-22s %62s" "sum" [mw $unit_total]]

# Clock gates
puts ""
puts "Clock gates on the workload"
puts [format "  %-42s %-15s %8s %8s %6s %9s %5s %10s" gate cell "CLK MHz" "open %" "GATE" registers SRAM "behind mW"]
set net_by_id [dict create]
foreach net_row $net_rows {
  dict set net_by_id [lindex $net_row 0] $net_row
}
set cells_on [dict create]
dict for {name row} $level_of {
  dict lappend cells_on [lindex $row 4] $name
}
set sinks_on [dict create]
foreach sink $sinks {
  dict lappend sinks_on [lindex $sink 4] $sink
}
dict for {name row} $level_of {
  lassign $row kind clock level master net_id
  if {$kind ne "gate"} {
    continue
  }
  set inst [$block findInst $name]
  set clock_density [lindex [get_property [sta_pin $name CLK] activity] 0]
  set gated_density [lindex [get_property [sta_pin $name GCLK] activity] 0]
  set enable [lindex [get_property [sta_pin $name GATE] activity] 1]
  set out_net [dict get $net_of_driver $name]

  # Everything under the gate: buffers, nets, registers' and macros' clock pins
  set under [list $out_net]
  set watts [expr {[lindex [dict get $power $name] 0] + [lindex [dict get $power $name] 2]}]
  set registers 0
  set srams 0
  while {[llength $under] > 0} {
    set under [lassign $under id]
    set watts [expr {$watts + [lindex [dict get $net_by_id $id] 8]}]
    foreach child [getdef $cells_on $id {}] {
      if {$child ne $name} {
        set watts [expr {$watts + [lindex [dict get $power $child] 0] + [lindex [dict get $power $child] 2]}]
      }
      if {[dict exists $net_of_driver $child]} {
        lappend under [dict get $net_of_driver $child]
      }
    }
    foreach sink [getdef $sinks_on $id {}] {
      lassign $sink sink_name pin kind
      if {$kind in {register sram}} {
        set count [llength [dict get $end_insts $sink_name]]
        set watts [expr {$watts + [lindex [dict get $clock_only $sink_name] 0] / $count}]
        if {$kind eq "register"} {
          incr registers
        } else {
          incr srams
        }
      }
    }
  }
  set open [expr {$clock_density > 0 ? 100.0 * $gated_density / $clock_density : 0.0}]
  puts [format "  %-42s %-15s %8.1f %8.1f %6.3f %9d %5d %10s" $name $master [expr {$clock_density * 0.5e-6}] $open \
    $enable $registers $srams [mw $watts]]
}

# Tree buffers
puts ""
puts "Tree buffers by cell"
puts [format "  %-16s %7s %12s %12s %12s" cell count "internal mW" "mean fanout" "mean load fF"]
set by_cell [dict create]
set by_level [dict create]
set fanouts [dict create]
foreach net_row $net_rows {
  lassign $net_row id name clock driver fanout total_cap
  if {$driver eq "" || [lindex [dict get $level_of $driver] 0] ne "buffer"} {
    continue
  }
  lassign [dict get $level_of $driver] kind clock level master
  set internal [lindex [dict get $power $driver] 0]
  foreach {table key} [list by_cell $master by_level "$clock $level"] {
    set entry [getdef [set $table] $key {0 0.0 0 0.0 0 0}]
    lassign $entry count sum_internal sum_fanout sum_cap big middle
    incr count
    incr sum_fanout $fanout
    if {$master eq "sg13g2_buf_16"} {
      incr big
    } elseif {$master eq "sg13g2_buf_8"} {
      incr middle
    }
    dict set $table $key [list $count [expr {$sum_internal + $internal}] $sum_fanout [expr {$sum_cap + $total_cap}] $big $middle]
  }
  dict incr fanouts [expr {min($fanout, 9)}]
}
dict for {master entry} $by_cell {
  lassign $entry count sum_internal sum_fanout sum_cap
  puts [format "  %-16s %7d %12s %12.2f %12.1f" $master $count [mw $sum_internal] [expr {double($sum_fanout) / $count}] \
    [expr {$sum_cap / $count * 1e15}]]
}
puts ""
puts "Tree buffers by clock and level (level 1 is the first buffer after the pad)"
puts [format "  %-10s %5s %7s %7s %7s %12s %12s %12s" clock level count buf_16 buf_8 "internal mW" "mean fanout" "mean load fF"]
foreach key [lsort -dictionary [dict keys $by_level]] {
  lassign [dict get $by_level $key] count sum_internal sum_fanout sum_cap big middle
  puts [format "  %-10s %5s %7d %7d %7d %12s %12.2f %12.1f" {*}$key $count $big $middle [mw $sum_internal] \
    [expr {double($sum_fanout) / $count}] [expr {$sum_cap / $count * 1e15}]]
}
puts ""
puts "Tree buffers by fanout (9 stands for more than 8)"
foreach fanout [lsort -integer [dict keys $fanouts]] {
  puts [format "  fanout %d: %d" $fanout [dict get $fanouts $fanout]]
}
puts ""
note "done"

# Failing endpoints by unit and path class

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow common.tcl]

set stage $::env(CLASS_STAGE)
set mode $::env(SDC_MODE)
set out $::env(CLASS_REPORT)
set limit [expr {[info exists ::env(CLASS_SLACK)] ? $::env(CLASS_SLACK) : 0.0}]

# Load the stage at the slow corner on an extraction, its global routes, or placement before them
read_design_views
read_db $pnr_dir/$stage.odb
read_constraints
set_corner_rc
set_routing_layers -signal $routing_layers -clock $clock_layers
set_propagated_clock [all_clocks]
if {[info exists ::env(CLASS_SPEF)]} {
  read_spef $::env(CLASS_SPEF)
} elseif {[catch {estimate_parasitics -global_routing}]} {
  puts "path_classes: no global routes in $stage, placement parasitics"
  estimate_parasitics -placement
}

# Name the unit of a pin or port from its instance path
proc unit_of {name} {
  set name [string map {/ .} $name]
  foreach {pattern unit} {
    {u_core.g_grp\[*} {link group}
    {u_core.u_sched.*} scheduler
    {u_core.u_gather.u_mult.*} gather
    {u_core.u_gather.*} gather
    {u_core.u_frec.*} recorder
    {u_core.u_uplink.*} uplink
    {u_core.u_spi.*} spi
    {u_core.u_clkrst.*} clkrst
    {u_core.u_rst_*} {reset hops}
    {u_pad_*} pads
  } {
    if {[string match $pattern $name]} {
      return $unit
    }
  }
  if {![string match *.* $name]} {
    return port
  }
  return other
}

# Sort a path into its class by its ends and the cells that it passes
proc class_of {start end through} {
  set start_name [string map {/ .} $start]
  set end_name [string map {/ .} $end]
  if {[regexp {u_macro\.(A|B)_(CLK|DOUT)} $start_name]} {
    return "SRAM access"
  }
  if {[regexp {u_macro\.[AB]_} $end_name]} {
    return "SRAM input"
  }
  if {[regexp {\.(RESET_B|SET_B)$} $end_name]} {
    return "reset release and recovery"
  }
  if {[string match lnk_tx* $end_name]} {
    return "link transmit output"
  }
  if {[string match *u_mult* $through]} {
    return multiplier
  }
  if {[string match -nocase *crc* $through]} {
    return CRC
  }
  if {[string match *u_sched* $through]} {
    return "scheduler queue"
  }
  if {[string match *u_frec* $through]} {
    return recorder
  }
  if {[string match *u_uplink* $through] || [string match up_* $end_name]} {
    return upstream
  }
  return other
}

# Collect the worst path of every endpoint below the limit
set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $limit -sort_by_slack]
set rows {}
foreach path_end $ends {
  set slack [get_property $path_end slack]
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  set through {}
  set stages 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    lappend through [get_full_name $pin]
    incr stages
  }
  set through [join $through " "]
  lappend rows [list $slack [class_of $start $end $through] [unit_of $end] $start $end [expr {$stages / 2}]]
}
puts "path_classes: $stage $mode slow, [llength $rows] endpoints below $limit ns"

# Count by class and unit, with each class's worst path
set file [open $out w]
puts $file "# $stage $mode slow corner: [llength $rows] endpoints with setup slack below $limit ns"
array set count {}
array set worst {}
array set tns {}
foreach row $rows {
  lassign $row slack class unit start end stages
  set key "$class|$unit"
  incr count($key)
  set tns($class) [expr {[info exists tns($class)] ? $tns($class) + $slack : $slack}]
  if {![info exists worst($class)] || $slack < [lindex $worst($class) 0]} {
    set worst($class) [list $slack $start $end $stages]
  }
}
puts $file "\n## endpoints by class and unit"
foreach key [lsort [array names count]] {
  lassign [split $key |] class unit
  puts $file [format "%-28s %-14s %6d" $class $unit $count($key)]
}
puts $file "\n## worst path of each class"
foreach class [lsort [array names worst]] {
  lassign $worst($class) slack start end stages
  puts $file [format "%-28s %8.3f ns  tns %9.3f  %3d stages  %s -> %s" $class $slack $tns($class) $stages $start $end]
  puts [format "path_classes: %-28s worst %8.3f ns, tns %9.3f" $class $slack $tns($class)]
}

# Give each port group its own worst setup slack
puts $file "\n## port groups"
foreach {group patterns} {
  "link transmit" {lnk_tx*}
  "upstream transmit" {up_tx_d* up_tx_v}
  "upstream receive" {up_rx_d* up_rx_v}
  "link receive" {lnk_rx*}
  "SPI" {spi_miso spi_mosi spi_cs_n}
  "fault and reset" {fault_n rst_n}
} {
  set ports [get_ports -quiet $patterns]
  set paths [concat [find_timing_paths -path_delay max -to $ports] [find_timing_paths -path_delay max -from $ports]]
  set group_worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$group_worst eq "" || $slack < $group_worst} {
      set group_worst $slack
    }
  }
  if {$group_worst eq ""} {
    puts $file [format "%-20s no timed path" $group]
  } else {
    puts $file [format "%-20s %8.3f ns" $group $group_worst]
    puts [format "path_classes: port group %-20s %8.3f ns" $group $group_worst]
  }
}
close $file

# Full reports of each class's worst path
set detail [open $out.paths w]
close $detail
foreach class [lsort [array names worst]] {
  lassign $worst($class) slack start end stages
  set pins [get_pins -quiet $end]
  if {[llength $pins] == 0} {
    set pins [get_ports -quiet $end]
  }
  set detail [open $out.paths a]
  puts $detail "== $class"
  close $detail
  report_checks -path_delay max -to $pins -fields {slew cap fanout} -digits 3 >> $out.paths
}
puts "path_classes: done, $out"

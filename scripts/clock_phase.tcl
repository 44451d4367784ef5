# Clock phases along the clock paths

source [file join [file dirname [info script]] .. flow settings.tcl]

set mode $::env(PHASE_MODE)
set corner $::env(PHASE_CORNER)
set def_file $::env(PHASE_DEF)
set spef_file $::env(PHASE_SPEF)
set sdc_file $::env(PHASE_SDC)
set probe_file [expr {[info exists ::env(PHASE_PROBES)] ? $::env(PHASE_PROBES) : ""}]
set tag "clock_phase: $mode $corner:"

proc fail {text} {
  global tag
  puts "$tag FAIL $text"
  exit 1
}

# Liberty of the corner: cells, pads and the three memories
set io_corner [dict get {
  slow_1p08V_125C slow_1p08V_3p0V_125C
  typ_1p20V_25C typ_1p2V_3p3V_25C
  fast_1p32V_m40C fast_1p32V_3p6V_m40C} $corner]
set sram_corner [dict get {
  slow_1p08V_125C slow_1p08V_125C
  typ_1p20V_25C typ_1p20V_25C
  fast_1p32V_m40C fast_1p32V_m55C} $corner]

# Read the layout
puts "$tag reading $def_file"
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_$io_corner.lib
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_$sram_corner.lib
}
read_def $def_file

# Read the mode, then take the derates off. The phases are compared with an SDF simulation,
# whose delays carry no derate, and a derate on both edges would only scale the difference.
set ::env(SDC_MODE) $mode
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_timing_derate -early 1.0
set_timing_derate -late 1.0

if {![file exists $spef_file]} {
  fail "$spef_file is missing"
}
puts "$tag parasitics from $spef_file"
read_spef $spef_file

# Arrival of the late rising and the falling transition at a pin, in ns. The falling edge is the
# late one, or the early one where fall_arrival is min.
set fall_arrival max
proc arrivals {pin} {
  global fall_arrival
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_${fall_arrival}_fall]
  if {![string is double -strict $rise] || ![string is double -strict $fall] || abs($rise) > 1e6 || abs($fall) > 1e6} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  return [list $rise $fall]
}

# High phase at a pin from its arrivals. A rising edge at the pad gives the rise arrival and
# the falling edge half a period later gives the fall arrival, or the reverse behind an
# inverting stage.
proc high_phase {rise fall period} {
  set high [expr {fmod($fall - $rise, $period)}]
  if {$high < 0} {
    set high [expr {$high + $period}]
  }
  return $high
}

proc pin_of {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    set pin [get_ports -quiet $name]
  }
  if {[llength $pin] != 1} {
    fail "no pin or port named $name"
  }
  return $pin
}

proc cell_of {pin} {
  if {[catch {get_cells -of_objects $pin} cell] || [llength $cell] != 1} {
    return port
  }
  return [get_property $cell ref_name]
}

# Print one pin of a path: arrivals, phases and what the stage before it added
proc report_pin {label pin period previous} {
  global tag
  lassign [arrivals $pin] rise fall
  set high [high_phase $rise $fall $period]
  set low [expr {$period - $high}]
  set line [format "%-10s %-58s %-20s rise %6.3f fall %6.3f high %6.3f low %6.3f" $label [get_full_name $pin] \
    [cell_of $pin] $rise $fall $high $low]
  if {$previous ne ""} {
    lassign $previous previous_rise previous_fall previous_low
    append line [format "  stage rise %+6.3f fall %+6.3f low %+6.3f" [expr {$rise - $previous_rise}] \
      [expr {$fall - $previous_fall}] [expr {$low - $previous_low}]]
  }
  puts "$tag $line"
  return [list $rise $fall $low]
}

# Walk back from a sink's clock pin to a stop pin, through one input of each cell
proc path_to {sink stop} {
  set path [list $sink]
  set pin $sink
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 0} {
      fail "[get_full_name $pin] is on no net"
    }
    set driver {}
    foreach candidate [get_pins -quiet -of_objects $net] {
      if {[get_property $candidate direction] eq "output"} {
        lappend driver $candidate
      }
    }
    if {[llength $driver] != 1} {
      fail "net [get_full_name $net] has [llength $driver] drivers"
    }
    set path [linsert $path 0 $driver]
    if {[get_full_name $driver] eq [get_full_name $stop]} {
      return $path
    }
    set inputs {}
    foreach candidate [get_pins -of_objects [get_cells -of_objects $driver]] {
      if {[get_property $candidate direction] eq "input"} {
        lappend inputs $candidate
      }
    }
    if {[llength $inputs] > 1} {
      set inputs [lmap candidate $inputs {
        expr {[string match */CLK [get_full_name $candidate]] ? $candidate : [continue]}
      }]
    }
    if {[llength $inputs] != 1} {
      fail "cannot follow the clock back through [get_full_name $driver]"
    }
    set pin [lindex $inputs 0]
    set path [linsert $path 0 $pin]
  }
  fail "no way back from [get_full_name $sink] to [get_full_name $stop] within 64 cells"
}

# Clock paths of the mode, from the pad to the root of each tree
set clkrst u_core.u_clkrst
if {$mode eq "func_a"} {
  set core_pad clk_a
  set core_side a
} elseif {$mode eq "func_b"} {
  set core_pad clk_b
  set core_side b
} else {
  fail "mode $mode has no functional clock"
}
set core_period [get_property [get_clocks $core_pad] period]
set up_period [get_property [get_clocks up_clk] period]
set core_root [pin_of $clkrst.u_core_tmux.u_mux/X]
set up_root [pin_of $clkrst.u_upclk_tmux.u_mux/X]
set core_fixed [list \
  port $core_pad \
  pad u_pad_$core_pad/p2c \
  test_mux $clkrst.u_clk${core_side}_tmux.u_mux/X \
  gate $clkrst.u_gate_$core_side/GCLK \
  select $clkrst.u_clk_or/X \
  root $clkrst.u_core_tmux.u_mux/X]
set up_restore $clkrst.u_upclk_restore.u_and/X
set up_fixed [list port up_clk pad u_pad_up_clk/p2c]
if {[llength [get_pins -quiet $up_restore]] == 1} {
  lappend up_fixed restore $up_restore
}
lappend up_fixed root $clkrst.u_upclk_tmux.u_mux/X

# Sinks of each tree, by the arrival of the rising edge
proc sinks_of {clock_name} {
  set found {}
  foreach pin [all_registers -clock [get_clocks $clock_name] -clock_pins] {
    # Skip pins that another clock reaches too, such as a two-port macro's other port
    set clocks [lsort -unique [lmap clock [get_property $pin clocks] {get_full_name $clock}]]
    if {$clocks ne [list $clock_name]} {
      continue
    }
    lassign [arrivals $pin] rise fall
    lappend found [list $pin $rise $fall]
  }
  if {[llength $found] == 0} {
    fail "clock $clock_name reaches no register"
  }
  return [lsort -real -index 1 $found]
}

proc report_chain {name fixed period sinks} {
  global tag
  puts "$tag $name: pad to root"
  set previous ""
  foreach {label pin_name} $fixed {
    set previous [report_pin $label [pin_of $pin_name] $period $previous]
  }
  set root_pin [pin_of [lindex $fixed end]]
  set root [arrivals $root_pin]
  set root_low [lindex $previous 2]

  # spread of the low phase over every sink
  set shortest ""
  set longest ""
  foreach sink $sinks {
    lassign $sink pin rise fall
    set low [expr {$period - [high_phase $rise $fall $period]}]
    if {$shortest eq "" || $low < [lindex $shortest 1]} {
      set shortest [list $pin $low]
    }
    if {$longest eq "" || $low > [lindex $longest 1]} {
      set longest [list $pin $low]
    }
  }
  puts [format "%s %s: %d sinks, low phase %.3f to %.3f ns (root %.3f ns), rising edge at %.3f to %.3f ns" $tag $name \
    [llength $sinks] [lindex $shortest 1] [lindex $longest 1] $root_low [lindex $sinks 0 1] [lindex $sinks end 1]]

  # Pick the earliest sink that no clock gate stops, the latest sink and the one with the
  # shortest low phase. A gated sink may see no clock for a whole run.
  set near ""
  foreach sink $sinks {
    set gated 0
    foreach pin [path_to [lindex $sink 0] $root_pin] {
      if {[regexp {^sg13g2_(slgcp|lgcp)_} [cell_of $pin]]} {
        set gated 1
        break
      }
    }
    if {!$gated} {
      set near [lindex $sink 0]
      break
    }
  }
  if {$near eq ""} {
    fail "every sink of $name lies behind a clock gate"
  }
  set picked [dict create near $near far [lindex $sinks end 0] shortest [lindex $shortest 0]]
  dict for {label sink} $picked {
    puts "$tag $name: root to the $label sink"
    set previous ""
    foreach pin [path_to $sink $root_pin] {
      set previous [report_pin $label $pin $period $previous]
    }
  }
  return $picked
}

set core_sinks [sinks_of core_clk]
set core_picked [report_chain core_clk $core_fixed $core_period $core_sinks]
# Take up_clk's falling edge on its early path. The restore's AND falls with its direct input and
# rises with its delayed one, so the late falling edge through the delay chain never reaches the
# tree. Every other stage of up_clk has one path, where both arrivals are equal without derates.
set fall_arrival min
set up_sinks [sinks_of up_clk]
set up_picked [report_chain up_clk $up_fixed $up_period $up_sinks]

# Forwarded clock at its output pad and pin
puts "$tag up_tx_clk: root to the pin"
set previous ""
foreach pin [path_to [pin_of up_tx_clk] $up_root] {
  set previous [report_pin up_tx_clk $pin $up_period $previous]
}

# Share of each tree cell type in the low phase, over every cell of the core_clk tree
set cell_share [dict create]
set visited [dict create]
set front [list $core_root]
while {[llength $front] > 0} {
  set next {}
  foreach out $front {
    lassign [arrivals $out] out_rise out_fall
    set out_low [expr {$core_period - [high_phase $out_rise $out_fall $core_period]}]
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $out]] {
      if {[get_property $load direction] ne "input"} {
        continue
      }
      set cell [get_cells -of_objects $load]
      set ref [get_property $cell ref_name]
      if {![regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} $ref] || [dict exists $visited [get_full_name $cell]]} {
        continue
      }
      dict set visited [get_full_name $cell] 1
      foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin direction] ne "output"} {
          continue
        }
        lassign [arrivals $pin] rise fall
        set low [expr {$core_period - [high_phase $rise $fall $core_period]}]
        dict lappend cell_share $ref [expr {$low - $out_low}]
        lappend next $pin
      }
    }
  }
  set front $next
}
dict for {ref changes} $cell_share {
  set sum 0.0
  set least [lindex $changes 0]
  set most $least
  foreach change $changes {
    set sum [expr {$sum + $change}]
    set least [expr {min($least, $change)}]
    set most [expr {max($most, $change)}]
  }
  puts [format "%s core_clk tree cells %-16s %5d, low phase change with wire %+6.3f ns mean, %+6.3f to %+6.3f" \
    $tag $ref [llength $changes] [expr {$sum / [llength $changes]}] $least $most]
}

# Sweep the board's transition at the clock pins, when asked. The pads' fall delay grows
# with the transition while their rise delay stays flat.
if {[info exists ::env(PHASE_TRANSITIONS)]} {
  set pad_pins [list u_pad_$core_pad/p2c [get_full_name $core_root] u_pad_up_clk/p2c]
  foreach transition $::env(PHASE_TRANSITIONS) {
    set_input_transition $transition [get_ports [list $core_pad up_clk]]
    foreach pin_name $pad_pins period [list $core_period $core_period $up_period] {
      lassign [arrivals [pin_of $pin_name]] rise fall
      set high [high_phase $rise $fall $period]
      puts [format "%s transition %.2f ns at the pins: %-40s high %6.3f low %6.3f" $tag $transition $pin_name \
        $high [expr {$period - $high}]]
    }
  }
}

# Write the testbench's probes: the picked sinks' clock pins as hierarchical names
proc verilog_name {pin} {
  if {![regexp {^(.*)/([^/]+)$} [get_full_name $pin] -> instance port]} {
    fail "[get_full_name $pin] is not a cell pin"
  }
  if {[regexp {^[A-Za-z_][A-Za-z0-9_]*$} $instance]} {
    return "rate_switch_tb.dut.$instance.$port"
  }
  return "rate_switch_tb.dut.\\$instance .$port"
}

if {$probe_file ne ""} {
  set channel [open $probe_file w]
  puts $channel "// Sinks that the rate-switch testbench watches, written by scripts/clock_phase.tcl from $def_file"
  foreach {tree picked} [list CORE $core_picked UP $up_picked] {
    dict for {label pin} $picked {
      set macro RATE_${tree}_SINK_[string toupper $label]
      puts $channel "`define $macro [verilog_name $pin]"
      puts $channel "`define ${macro}_NAME \"[get_full_name $pin]\""
    }
  }
  if {[llength [get_pins -quiet $up_restore]] == 1} {
    puts $channel "`define RATE_UP_RESTORE [verilog_name [get_pins $up_restore]]"
  }
  close $channel
  puts "$tag probes written to $probe_file"
}
puts "$tag done"

# Power of a simulated workload

source [file join [file dirname [info script]] .. flow settings.tcl]

set tag "power_workload:"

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
set scope [expr {[info exists ::env(POWER_SCOPE)] ? $::env(POWER_SCOPE) : "petrolina_tb/dut"}]
if {$mode ni {func_a func_b}} {
  fail "mode $mode is not a functional mode"
}
set core_master [dict get {func_a clk_a func_b clk_b} $mode]

# The share of pins with simulated activity, and how close the core clock must run to its
# constraint, as the sign-off power check holds them
set min_annotated_pct 95.0
set period_tolerance_pct 1.0

# Typical corner, with the flow platform's cell Liberty, as in the clock power report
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
set ::env(SDC_MODE) $mode
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]
note "reading $::env(POWER_SPEF)"
read_spef $::env(POWER_SPEF)

# Each reader returns the seconds that the activity covers and, for every net of the scope,
# its time low, time high and toggle count. The simulator writes nets, not the pins of kit
# cells, so each net's figures go to every pin on it further down.
proc time_unit {text} {
  if {![regexp {^(\d+)\s*(s|ms|us|ns|ps|fs)$} $text -> count unit]} {
    fail "time scale '$text' is not understood"
  }
  return [expr {$count * [dict get {s 1.0 ms 1e-3 us 1e-6 ns 1e-9 ps 1e-12 fs 1e-15} $unit]}]
}

# SAIF, over the duration that it states
proc read_saif_nets {file scope} {
  set channel [open $file]
  set open_lists {}
  set timescale ""
  set duration ""
  set nets [dict create]
  while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {[regexp {^\(TIMESCALE\s+([^)]*)\)} $line -> text]} {
      set timescale [time_unit [string trim $text]]
    } elseif {[regexp {^\(DURATION\s+(\d+)\)} $line -> duration]} {
    } elseif {[regexp {^\((\S+)\s+\(T0 (\d+)\)\s+\(T1 (\d+)\)\s+\(TX (\d+)\)\s+\(TC (\d+)\)} $line -> name t0 t1 tx tc]} {
      if {[join [lsearch -all -inline -not -exact $open_lists -] /] eq $scope} {
        dict set nets [string map {\\ {}} $name] [list $t0 $t1 $tc]
      }
      continue
    }

    # Follow the nesting of instances, counting brackets outside escaped names
    set bare [regsub -all {\\.} $line {}]
    set depth [expr {[regexp -all {\(} $bare] - [regexp -all {\)} $bare]}]
    if {[regexp {^\(INSTANCE\s+(\S+)} $line -> name]} {
      lappend open_lists [string map {\\ {}} $name]
      incr depth -1
    }
    for {} {$depth > 0} {incr depth -1} {
      lappend open_lists -
    }
    for {} {$depth < 0} {incr depth} {
      set open_lists [lrange $open_lists 0 end-1]
    }
  }
  close $channel
  if {$timescale eq "" || $duration eq "" || $duration == 0} {
    fail "the activity file gives no time scale or duration"
  }
  return [list [expr {$duration * $timescale}] $nets]
}

# VCD, from its first time to its first $dumpoff, else to its last time. A vector's bits
# are taken one by one. Time at x or z counts as neither low nor high, as in SAIF.
proc read_vcd_nets {file scope} {
  set channel [open $file]
  fconfigure $channel -buffersize 1048576
  set path {}
  set timescale ""
  array set names {}

  # Declarations, each up to its $end
  set declaration {}
  while {[gets $channel line] >= 0} {
    lappend declaration {*}[regexp -all -inline {\S+} $line]
    if {[lindex $declaration end] ne {$end}} {
      continue
    }
    set keyword [lindex $declaration 0]
    set words [lrange $declaration 1 end-1]
    set declaration {}
    if {$keyword eq {$enddefinitions}} {
      break
    } elseif {$keyword eq {$timescale}} {
      set timescale [time_unit [join $words ""]]
    } elseif {$keyword eq {$scope}} {
      lappend path [lindex $words 1]
    } elseif {$keyword eq {$upscope}} {
      set path [lrange $path 0 end-1]
    } elseif {$keyword eq {$var} && [join $path /] eq $scope} {
      lassign $words kind width code name range
      set name [string range $name [string equal [string index $name 0] \\] end]
      if {$width == 1} {
        lappend names($code) [list $name$range]
      } elseif {[regexp {^\[(\d+):(\d+)\]$} $range -> msb lsb]} {
        set step [expr {$msb >= $lsb ? -1 : 1}]
        set bits {}
        for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
          lappend bits "$name\[$bit\]"
        }
        lappend names($code) $bits
      } else {
        fail "VCD variable $name of width $width has no range"
      }
    }
  }
  if {$timescale eq ""} {
    fail "the activity file gives no time scale"
  }

  # Changes. For each bit: its state, the time spent high as the sum of falling edge times less
  # rising edge times, its toggles between 0 and 1, and its time at x or z.
  foreach code [array names names] {
    set bit_count($code) [llength [lindex $names($code) 0]]
    if {$bit_count($code) == 1} {
      set state($code) x
      set high($code) 0
      set toggles($code) 0
      set unknown($code) 0
    } else {
      for {set index 0} {$index < $bit_count($code)} {incr index} {
        set state($code/$index) x
        set high($code/$index) 0
        set toggles($code/$index) 0
        set unknown($code/$index) 0
      }
    }
  }
  set now ""
  set start ""
  set end ""
  set rest ""
  while {$end eq "" && ![eof $channel]} {
    set lines [split "$rest[read $channel 16777216]" "\n"]
    set rest [lindex $lines end]
    foreach line [lrange $lines 0 end-1] {
      set first [string index $line 0]
      if {$first eq "1"} {
        set code [string range $line 1 end]
        if {[info exists state($code)]} {
          set high($code) [expr {$high($code) - $now}]
          if {$state($code) eq "0"} {
            incr toggles($code)
          } elseif {$state($code) eq "x"} {
            set unknown($code) [expr {$unknown($code) + $now - $x_since($code)}]
          }
          set state($code) 1
        }
      } elseif {$first eq "0"} {
        set code [string range $line 1 end]
        if {[info exists state($code)]} {
          if {$state($code) eq "1"} {
            set high($code) [expr {$high($code) + $now}]
            incr toggles($code)
          } elseif {$state($code) eq "x"} {
            set unknown($code) [expr {$unknown($code) + $now - $x_since($code)}]
          }
          set state($code) 0
        }
      } elseif {$first eq "#"} {
        set now [string range $line 1 end]
        if {$start eq ""} {
          set start $now
          foreach key [array names state] {
            set x_since($key) $start
          }
        }
      } elseif {$first eq "b" || $first eq "B"} {
        lassign $line bits code
        if {![info exists bit_count($code)] || $bit_count($code) == 1} {
          continue
        }
        set count $bit_count($code)
        set bits [string tolower [string range $bits 1 end]]
        set pad [expr {[string index $bits 0] in {x z} ? [string index $bits 0] : 0}]
        set bits [string range [string repeat $pad $count]$bits end-[expr {$count - 1}] end]
        for {set index 0} {$index < $count} {incr index} {
          set key $code/$index
          set new [string index $bits $index]
          set new [expr {$new in {0 1} ? $new : "x"}]
          set old $state($key)
          if {$new eq $old} {
            continue
          }
          if {$new eq "1"} {
            set high($key) [expr {$high($key) - $now}]
          } elseif {$old eq "1"} {
            set high($key) [expr {$high($key) + $now}]
          }
          if {$new ne "x" && $old ne "x"} {
            incr toggles($key)
          } elseif {$new eq "x"} {
            set x_since($key) $now
          } else {
            set unknown($key) [expr {$unknown($key) + $now - $x_since($key)}]
          }
          set state($key) $new
        }
      } elseif {$first in {x X z Z}} {
        set code [string range $line 1 end]
        if {[info exists state($code)]} {
          if {$state($code) eq "1"} {
            set high($code) [expr {$high($code) + $now}]
          }
          if {$state($code) ne "x"} {
            set x_since($code) $now
          }
          set state($code) x
        }
      } elseif {$first eq "\$" && [string match {$dumpoff*} $line]} {
        set end $now
        break
      }
    }
  }
  close $channel
  if {$end eq ""} {
    set end $now
  }
  if {$start eq "" || $end <= $start} {
    fail "the activity file covers no time"
  }

  # Close the bits that end high, and share each bit's figures out to the names it carries
  set nets [dict create]
  foreach code [array names names] {
    for {set index 0} {$index < $bit_count($code)} {incr index} {
      # Pick the key without expr, which would turn a code such as +0 into the number 0
      if {$bit_count($code) == 1} {
        set key $code
      } else {
        set key $code/$index
      }
      if {$state($key) eq "1"} {
        set high($key) [expr {$high($key) + $end}]
      } elseif {$state($key) eq "x"} {
        set unknown($key) [expr {$unknown($key) + $end - $x_since($key)}]
      }
      set figures [list [expr {$end - $start - $high($key) - $unknown($key)}] $high($key) $toggles($key)]
      foreach bits $names($code) {
        dict set nets [lindex $bits $index] $figures
      }
    }
  }
  return [list [expr {($end - $start) * $timescale}] $nets]
}

set activity $::env(POWER_ACTIVITY)
note "reading $activity, scope $scope"
if {[string match *.saif $activity]} {
  lassign [read_saif_nets $activity $scope] seconds nets_of_scope
} elseif {[string match *.vcd $activity]} {
  lassign [read_vcd_nets $activity $scope] seconds nets_of_scope
} else {
  fail "activity $activity is neither SAIF (.saif) nor VCD (.vcd)"
}
if {[dict size $nets_of_scope] == 0} {
  fail "the activity file has no net in scope $scope"
}
note [format "%d nets over %.3f us" [dict size $nets_of_scope] [expr {$seconds * 1e6}]]

# Give each net's toggle rate and duty to its pins, and each input port's to the port
proc plain {name} {
  return [string map {\\ {}} $name]
}
proc rate_and_duty {figures} {
  global seconds
  lassign $figures t0 t1 tc
  return [list [expr {$tc / $seconds}] [expr {$t0 + $t1 > 0 ? double($t1) / ($t0 + $t1) : 0.0}]]
}
set found [dict create]
set annotated [dict create]
foreach net [get_nets *] {
  set name [plain [get_full_name $net]]
  if {![dict exists $nets_of_scope $name]} {
    continue
  }
  dict set found $name 1
  lassign [rate_and_duty [dict get $nets_of_scope $name]] density duty
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[$pin is_pwr_gnd]} {
      continue
    }
    sta::set_power_pin_activity $pin $density $duty
    dict set annotated [get_full_name $pin] 1
  }
}
set port_rates [dict create]
foreach port [get_ports *] {
  set name [plain [get_full_name $port]]
  if {[get_property $port direction] ni {input output} || ![dict exists $nets_of_scope $name]} {
    continue
  }
  dict set found $name 1
  lassign [rate_and_duty [dict get $nets_of_scope $name]] density duty
  if {[get_property $port direction] eq "input"} {
    sta::set_power_input_port_activity $port $density $duty
  }
  dict set port_rates $name $density
}
set missing {}
foreach name [dict keys $nets_of_scope] {
  if {![dict exists $found $name]} {
    lappend missing $name
  }
}
note "[dict size $found] nets and ports of the layout found in the activity, [llength $missing] of its nets not in the layout"
if {[llength $missing] > 0} {
  note "not in the layout, for example: [lrange $missing 0 4]"
}

# Share of the connected signal pins that the workload sets
set pin_count 0
set unset_pins {}
foreach pin [get_pins -hierarchical *] {
  if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
    continue
  }
  incr pin_count
  if {![dict exists $annotated [get_full_name $pin]]} {
    lappend unset_pins [get_full_name $pin]
  }
}
if {$pin_count == 0} {
  fail "the layout has no connected pin"
}
set annotated_pct [expr {100.0 * ($pin_count - [llength $unset_pins]) / $pin_count}]
note [format "activity on %.2f %% of %d pins (at least %.0f %%)" $annotated_pct $pin_count $min_annotated_pct]
if {[llength $unset_pins] > 0} {
  note "pins without activity, for example: [lrange $unset_pins 0 4]"
}
if {$annotated_pct < $min_annotated_pct} {
  fail [format "activity on only %.2f %% of the pins" $annotated_pct]
}

# The core clock's source must run at its constraint's period
set clock [get_clocks -quiet $core_master]
if {$clock eq ""} {
  fail "mode $mode defines no clock $core_master"
}
set sdc_period [get_property $clock period]
if {![dict exists $port_rates $core_master] || [dict get $port_rates $core_master] == 0} {
  fail "$core_master does not toggle in the workload"
}
foreach port [lsort [dict keys $port_rates]] {
  set port_clock [get_clocks -quiet $port]
  if {$port_clock ne "" && ![get_property $port_clock is_generated] && [dict get $port_rates $port] > 0} {
    note [format "%s runs at a mean period of %.3f ns, and %s times it at %.3f ns" $port \
      [expr {2e9 / [dict get $port_rates $port]}] $mode [get_property $port_clock period]]
  }
}
set run_period [expr {2e9 / [dict get $port_rates $core_master]}]
set deviation [expr {100.0 * abs($run_period - $sdc_period) / $sdc_period}]
if {$deviation > $period_tolerance_pct} {
  fail [format "the workload runs %s at %.3f ns, %.1f %% from the %.3f ns that %s times" $core_master \
    $run_period $deviation $sdc_period $mode]
}

# Power by group: total, then sequential, combinational, clock network, macros and pads
proc mw {watts} {
  return [format %.3f [expr {$watts * 1e3}]]
}
report_power -digits 4
set figures [sta::design_power [sta::cmd_scene]]
if {[llength $figures] < 24} {
  fail "the timer gave no power by group"
}
set groups {total sequential combinational clock macro pad}
puts ""
puts "Power at the typical corner, $mode, [file tail $::env(POWER_DEF)], [file tail $activity] (mW)"
puts [format "  %-16s %10s %10s %10s %10s" group internal switching leakage total]
foreach group $groups {
  set index [expr {4 * [lsearch $groups $group]}]
  lassign [lrange $figures $index [expr {$index + 3}]] internal switching leakage total
  puts [format "  %-16s %10s %10s %10s %10s" $group [mw $internal] [mw $switching] [mw $leakage] [mw $total]]
}
set total_power [lindex $figures 3]
set clock_power [lindex $figures 15]
if {$total_power <= 0.0} {
  fail "the design draws no power"
}
puts ""
note [format "total %s mW, clock network %s mW, %s over %.3f us" [mw $total_power] [mw $clock_power] \
  [format "%.1f nJ" [expr {$total_power * $seconds * 1e9}]] [expr {$seconds * 1e6}]]

# Hold the figures to their limits where the run gives them
foreach {name figure variable} [list total $total_power POWER_MAX_MW clock $clock_power CLOCK_POWER_MAX_MW] {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    if {$figure * 1e3 > $::env($variable)} {
      fail [format "%s power %s mW, over %s mW" $name [mw $figure] $::env($variable)]
    }
    note [format "%s power %s mW, at most %s mW" $name [mw $figure] $::env($variable)]
  }
}
note "done"

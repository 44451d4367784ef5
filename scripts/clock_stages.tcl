# core_clk stages

source [file join [file dirname [info script]] .. flow settings.tcl]

set tag "clock_stages:"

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
foreach {variable what} {STAGES_DEF layout STAGES_SPEF "slow extraction" STAGES_SDC constraints} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    fail "$variable ($what) is not given"
  }
  if {![file isfile $::env($variable)] || [file size $::env($variable)] == 0} {
    fail "$what $::env($variable) is missing or empty"
  }
}
set mode [expr {[info exists ::env(STAGES_MODE)] ? $::env(STAGES_MODE) : "func_a"}]
set source_port [expr {$mode eq "func_b" ? "clk_b" : "clk_a"}]

# Read the layout at the slow corner
note "reading $::env(STAGES_DEF)"
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_def $::env(STAGES_DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set ::env(SDC_MODE) $mode
read_sdc $::env(STAGES_SDC)
set_propagated_clock [all_clocks]
note "reading $::env(STAGES_SPEF)"
read_spef $::env(STAGES_SPEF)

proc plain {name} {
  return [string map {\\ {}} $name]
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

# Walk core_clk from its pad, and up_clk for the upstream transmitter's gate, noting for
# each cell the pin that the clock enters
set entry [dict create]
set registers {}
set srams {}
set visited [dict create]
foreach port [list $source_port up_clk] {
  note "walking the clock network from $port"
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    fail "no port $port"
  }
  set queue [list [$bterm getNet]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $visited [$net getId]]} {
      continue
    }
    dict set visited [$net getId] 1
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master getName] eq "bondpad_70x70" || [dict exists $entry [$inst getId]]} {
        continue
      }
      if {[$master isBlock]} {
        lappend srams $iterm
        continue
      }
      if {[is_register $inst]} {
        if {$pin in {CLK GATE GATE_N}} {
          lappend registers $iterm
        }
        continue
      }
      if {[string match PAD* [$master getType]]} {
        set output [$inst findITerm p2c]
      } elseif {[string match *lgcp* [$master getName]]} {
        if {$pin ne "CLK"} {
          continue
        }
        set output [$inst findITerm GCLK]
      } else {
        set output [$inst getFirstOutput]
      }
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      dict set entry [$inst getId] $iterm
      lappend queue [$output getNet]
    }
  }
}
if {[llength $registers] == 0} {
  fail "$source_port reaches no register"
}
note "[llength $registers] register clock pins, [llength $srams] SRAM clock pins"

# Return the cells from the pad down to a clock pin, each as the pin that the clock enters
proc path_to {iterm} {
  global entry
  set path {}
  set net [$iterm getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![dict exists $entry [$inst getId]]} {
      break
    }
    set input [dict get $entry [$inst getId]]
    set path [linsert $path 0 $input]
    set net [$input getNet]
  }
  return $path
}

proc arrival {iterm} {
  set pin [sta::db_to_sta_pin $iterm]
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value]} {
    fail "no arrival at [plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
  }
  return $value
}

proc wire_um {net} {
  global dbu
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0.0
  }
  return [expr {[$wire getLength] / $dbu}]
}

proc fanout {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "OUTPUT" && [[[$iterm getInst] getMaster] getName] ne "bondpad_70x70"} {
      incr count
    }
  }
  return $count
}

# Group the clock pins: by tap, from the tap branch's net on the path, and by clock gate
note "grouping [llength $registers] register clock pins by tap and gate"
set groups [dict create]
set pins_under [dict create]
foreach iterm [concat $registers $srams] {
  set path [path_to $iterm]
  set keys {}
  foreach stage $path {
    set inst [$stage getInst]
    set name [plain [$inst getName]]
    set output [expr {[string match *lgcp* [[$inst getMaster] getName]] ? [$inst findITerm GCLK] : [$inst getFirstOutput]}]
    set out_net [plain [[$output getNet] getName]]
    if {[regexp {^core_clk_tap_(\d+)_net\d+$} $out_net -> index]} {
      lappend keys "tap $index"
    }
    if {[string match *lgcp* [[$inst getMaster] getName]] && ![string match u_core.u_clkrst.* $name]} {
      set keys [lsearch -all -inline -not -glob $keys "gate *"]
      lappend keys "gate $name"
    }
  }
  foreach key [lsort -unique $keys] {
    dict incr pins_under $key
    dict lappend groups $key $iterm
  }
}
if {[llength [lsearch -all -glob [dict keys $groups] "tap *"]] == 0} {
  fail "no register lies under a core_clk_tap branch"
}

# Print one clock pin's stages
proc print_stages {label iterm} {
  global source_port
  set path [path_to $iterm]
  set register [plain [[$iterm getInst] getName]]
  set end_arrival [arrival $iterm]
  puts [format "  %s %s/%s at %.3f ns" $label $register [[$iterm getMTerm] getName] $end_arrival]
  puts [format "    %-44s %-20s %6s %8s %8s %8s" stage cell fanout "wire um" "delay" arrival]
  set previous [get_property [get_ports $source_port] arrival_max_rise]
  if {![string is double -strict $previous]} {
    set previous 0.0
  }
  set stages [concat $path [list $iterm]]
  set tree_levels 0
  set balancing 0
  set balancing_delay 0.0
  for {set k 0} {$k < [llength $path]} {incr k} {
    set stage [lindex $path $k]
    set next [lindex $stages [expr {$k + 1}]]
    set inst [$stage getInst]
    set name [plain [$inst getName]]
    set master [[$inst getMaster] getName]
    set net [$next getNet]
    set at [arrival $next]
    set delay [expr {$at - $previous}]
    puts [format "    %-44s %-20s %6d %8.0f %8.3f %8.3f" $name $master [fanout $net] [wire_um $net] $delay $at]
    if {[string match core_clk_delay* $name]} {
      incr balancing
      set balancing_delay [expr {$balancing_delay + $delay}]
    }
    if {[string match core_clk_* $name]} {
      set tree_levels 0
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
      incr tree_levels
    }
    set previous $at
  }
  puts [format "    balancing buffers %d (%.3f ns), tree levels below the last branch buffer %d" $balancing $balancing_delay $tree_levels]
  return $tree_levels
}

# Report each tap and gate
set register_pins [dict create]
foreach iterm $registers {
  dict set register_pins $iterm 1
}
set summary {}
foreach key [lsort -dictionary [dict keys $groups]] {
  set timed {}
  set macro_timed {}
  foreach iterm [dict get $groups $key] {
    if {[dict exists $register_pins $iterm]} {
      lappend timed [list [arrival $iterm] $iterm]
    } else {
      lappend macro_timed [list [arrival $iterm] $iterm]
    }
  }
  set what registers
  if {[llength $timed] == 0} {
    set timed $macro_timed
    set what "SRAM clock pins"
  }
  set timed [lsort -real -index 0 $timed]
  set pins [dict get $pins_under $key]
  set least [expr {$pins > 1 ? int(ceil(log($pins) / log(8) - 1e-9)) : 0}]
  puts ""
  puts "[string totitle $key]: [llength $timed] $what, $pins clock pins, least levels $least"
  set early_levels [print_stages earliest [lindex $timed 0 1]]
  set late_levels [print_stages latest [lindex $timed end 1]]
  lappend summary [list $key $pins $least $early_levels $late_levels [lindex $timed 0 0] [lindex $timed end 0]]
}

puts ""
puts "Summary, $mode, slow corner, rising edge at the register clock pins, or the SRAM's where a root has no register (ns)"
puts [format "  %-44s %7s %6s %12s %9s %9s %7s" root "pins" least "levels e/l" earliest latest spread]
foreach row $summary {
  lassign $row key pins least early_levels late_levels earliest latest
  puts [format "  %-44s %7d %6d %12s %9.3f %9.3f %7.3f" $key $pins $least "$early_levels/$late_levels" $earliest $latest \
    [expr {$latest - $earliest}]]
}
puts ""
note "done"

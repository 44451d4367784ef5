# Clock tree check

source [file join [file dirname [info script]] .. flow settings.tcl]

set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set def_file $::env(CHECK_DEF)
set sdc_file $::env(CHECK_SDC)
set insertion_limit $::env(CHECK_INSERTION_NS)
set core_skew_limit $::env(CHECK_CORE_SKEW_NS)
set up_skew_limit $::env(CHECK_UP_SKEW_NS)
set up_tree_limit $::env(CHECK_UP_TREE_NS)
set tag "clock_tree: $mode $corner:"
set misses 0

proc miss {text} {
  global tag misses
  incr misses
  if {$misses <= 50} {
    puts "$tag FAIL $text"
  }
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
set corner_libs [list \
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib \
  $kit/sg13g2_io/lib/sg13g2_io_$io_corner.lib]
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  lappend corner_libs $kit/sg13g2_sram/lib/${macro}_$sram_corner.lib
}

# Read the layout and the corner
puts "$tag reading $def_file"
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib $corner_libs {
  read_liberty $lib
}
read_def $def_file
set block [ord::get_db_block]

# Apply a deliberate fault, for the check's own test
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  puts "$tag applying $::env(CHECK_EDIT)"
  source $::env(CHECK_EDIT)
}

# Record the clock-path transition limits while the constraints are read
set clock_slew_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  global clock_slew_limits
  if {"-clock_path" in $args} {
    lappend clock_slew_limits $args
  }
  uplevel 1 [list sdc_set_max_transition {*}$args]
}
set ::env(SDC_MODE) $mode
read_sdc $sdc_file
rename set_max_transition {}
rename sdc_set_max_transition set_max_transition
set_propagated_clock [all_clocks]

# Annotate the parasitics: the sign-off extraction of this corner, or our own at nominal RC
set spef_file [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
if {$spef_file ne "" && [file exists $spef_file] && [file mtime $spef_file] >= [file mtime $def_file]} {
  puts "$tag parasitics from $spef_file"
  read_spef $spef_file
} else {
  set routed 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  set estimate [expr {[info exists ::env(CHECK_ESTIMATE)] && $::env(CHECK_ESTIMATE) eq "1"}]
  if {$routed && !$estimate} {
    puts "$tag no sign-off parasitics for this corner, so the layout is extracted at nominal RC"
    extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules

    # Read the extraction back through a SPEF file. The timer does not take it from the
    # extractor directly: on R063 it then gave the recorder gates 0.021 ns of slew at
    # typical, against 0.274 ns from the same extraction read back.
    close [file tempfile own_spef clock_tree.spef]
    write_spef $own_spef
    read_spef $own_spef
    file delete $own_spef
  } elseif {$estimate} {
    puts "$tag note: parasitics estimated from placement, as asked"
    source $rc_script
    estimate_parasitics -placement
  } else {
    puts "$tag FAIL the layout has no routed wires to extract"
    exit 1
  }
}

# Split the clock pins that a clock reaches into those of flops and latches, and those of macros
proc clock_sinks {clock} {
  set registers {}
  set macros {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set names {}
    foreach pin_clock [get_property $pin clocks] {
      lappend names [get_name $pin_clock]
    }
    if {$clock ni $names} {
      continue
    }
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
      lappend macros $pin
    } else {
      lappend registers $pin
    }
  }
  return [list $registers $macros]
}

# Return the earliest and latest rising arrival over pins, with the pins that set them
proc arrival_range {pins} {
  set low {}
  set high {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      miss "[get_full_name $pin] has no clock arrival"
      continue
    }
    if {$low eq "" || $arrival < [lindex $low 0]} {
      set low [list $arrival [get_full_name $pin]]
    }
    if {$high eq "" || $arrival > [lindex $high 0]} {
      set high [list $arrival [get_full_name $pin]]
    }
  }
  return [list $low $high]
}

# Measure insertion delay and skew of each clock's tree
if {$mode in {func_a func_b}} {
  set source_pad [expr {$mode eq "func_a" ? "clk_a" : "clk_b"}]
  foreach {clock skew_limit} [list core_clk $core_skew_limit up_clk $up_skew_limit] {
    lassign [clock_sinks $clock] registers macros
    if {[llength $registers] == 0} {
      miss "$clock reaches no register"
      continue
    }
    lassign [arrival_range $registers] low high
    if {$low eq ""} {
      continue
    }
    set skew [expr {[lindex $high 0] - [lindex $low 0]}]
    puts [format "%s %s, %d register clock pins, insertion %.3f to %.3f ns, skew %.3f ns (limit %.3f)" \
      $tag $clock [llength $registers] [lindex $low 0] [lindex $high 0] $skew $skew_limit]
    puts "$tag $clock earliest [lindex $low 1], latest [lindex $high 1]"
    if {$skew > $skew_limit} {
      miss [format "%s skew %.3f ns over %.3f ns, from %s to %s" $clock $skew $skew_limit [lindex $low 1] [lindex $high 1]]
    }
    if {$clock eq "core_clk" && [lindex $high 0] > $insertion_limit} {
      miss [format "core_clk insertion %.3f ns from the %s pad at %s, over %.3f ns" \
        [lindex $high 0] $source_pad [lindex $high 1] $insertion_limit]
    }

    # Give up_clk's tree from the duty-cycle restore's output, whose rising edge the registers use
    set restore [get_pins -quiet -hierarchical *u_upclk_restore.u_and/X]
    if {$clock eq "up_clk" && [llength $restore] == 1} {
      set start [get_property $restore arrival_max_rise]
      set tree_high [expr {[lindex $high 0] - $start}]
      puts [format "%s up_clk tree below the restore %.3f to %.3f ns, restore output at %.3f ns (limit at fast %.3f)" \
        $tag [expr {[lindex $low 0] - $start}] $tree_high $start $up_tree_limit]
      if {[string match fast* $corner] && $tree_high > $up_tree_limit} {
        miss [format "up_clk tree below the restore %.3f ns at fast, over %.3f ns" $tree_high $up_tree_limit]
      }
    }

    # Report macro clock pins on their own, because they tap the tree ahead of their capture flops
    if {[llength $macros] > 0} {
      lassign [arrival_range $macros] macro_low macro_high
      if {$macro_low ne ""} {
        puts [format "%s %s, %d macro clock pins, insertion %.3f to %.3f ns, earliest %s" \
          $tag $clock [llength $macros] [lindex $macro_low 0] [lindex $macro_high 0] [lindex $macro_low 1]]
        if {$clock eq "core_clk" && [lindex $macro_high 0] > $insertion_limit} {
          miss [format "core_clk insertion %.3f ns at macro pin %s, over %.3f ns" \
            [lindex $macro_high 0] [lindex $macro_high 1] $insertion_limit]
        }
      }
    }
  }
}

# Walk each clock from its port through pads, buffers, gates and muxes to the register clock pins.
# Pins of the pad ring are passed but not listed, because their transition is the board's.
proc tree_pins {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return {}
  }
  set pins {}
  set pending [list [$bterm getNet]]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set listed [expr {[$master isCore] || [$master isBlock]}]
      if {$listed} {
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
      if {[$master isBlock] || ([$master isSequential] && ![string match *lgcp* [$master getName]])} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          if {$listed} {
            lappend pins "[$inst getName]/[[$output getMTerm] getName]"
          }
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $pins
}

# Hold every pin of the clock trees to the constraints' clock-path transition limits
if {[llength $clock_slew_limits] == 0} {
  puts "$tag the constraints set no clock-path transition limit in this mode"
} else {
  set limit_of [dict create]
  foreach call $clock_slew_limits {
    set value ""
    set objects {}
    foreach word $call {
      if {[string match -* $word]} {
        continue
      }
      if {$value eq ""} {
        set value $word
      } else {
        set objects $word
      }
    }
    foreach clock $objects {
      set name [get_name $clock]
      if {![dict exists $limit_of $name] || $value < [dict get $limit_of $name]} {
        dict set limit_of $name $value
      }
    }
  }
  puts "$tag clock-path transition limits: $limit_of"
  set checked 0
  set worst 0.0
  set worst_pin ""
  foreach port {clk_a clk_b up_clk spi_clk} {
    foreach name [lsort -unique [tree_pins $port]] {
      set pin [get_pins -quiet $name]
      if {[llength $pin] == 0} {
        miss "$name is on the $port tree but the timer does not know it"
        continue
      }
      set limit ""
      foreach clock [get_property $pin clocks] {
        set clock_name [get_name $clock]
        if {[dict exists $limit_of $clock_name] && ($limit eq "" || [dict get $limit_of $clock_name] < $limit)} {
          set limit [dict get $limit_of $clock_name]
        }
      }
      if {$limit eq ""} {
        continue
      }
      set slew [get_property $pin slew_max]
      incr checked
      if {$slew > $worst} {
        set worst $slew
        set worst_pin $name
      }
      if {$slew > $limit} {
        miss [format "transition %.3f ns at %s, over the clock-path limit %.3f ns" $slew $name $limit]
      }
    }
  }
  puts [format "%s %d clock tree pins checked for transition, worst %.3f ns at %s" $tag $checked $worst $worst_pin]
  if {$checked == 0} {
    miss "no clock tree pin carries a clock with a transition limit"
  }
}

# Hold the clock pins of gates and macros to the clock-pin slew limit at its corner. The gates
# are the cells that the Liberty marks as integrated clock gates, and any logic cell on a tree
# that takes one input from the tree and another from outside it. The macros' BIST clock pins
# are tied off, so only A_CLK and B_CLK are held.
set pin_slew_limit $::env(CHECK_PIN_SLEW_NS)
set pin_slew_corner $::env(CHECK_PIN_SLEW_CORNER)
set macro_clock_ports {A_CLK B_CLK}
set judged [expr {$corner eq $pin_slew_corner}]

# List register clock pins
set register_pins {}
foreach pin [all_registers -clock_pins] {
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
    lappend register_pins [get_full_name $pin]
  }
}

# Find the clock gate cells and their clock inputs in the Liberty
set gate_ports [dict create]
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  set lib_cell [get_lib_cells -quiet */$master]
  if {[llength $lib_cell] == 1 && [get_property $lib_cell is_clock_gate]} {
    foreach port [get_lib_pins -of_objects $lib_cell] {
      if {[get_property $port direction] eq "input" && [get_property $port is_clock]} {
        dict lappend gate_ports $master [get_property $port name]
      }
    }
    if {![dict exists $gate_ports $master]} {
      miss "clock gate cell $master has no clock input in its Liberty"
    }
  }
}

# List the clock pins of integrated gates and macros
set gate_pins {}
set macro_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $gate_ports [$master getName]]} {
    foreach port [dict get $gate_ports [$master getName]] {
      lappend gate_pins "[$inst getName]/$port"
    }
  } elseif {[$master isBlock]} {
    foreach port $macro_clock_ports {
      if {[$inst findITerm $port] ne "NULL"} {
        lappend macro_pins "[$inst getName]/$port"
      }
    }
  }
}
set integrated [llength $gate_pins]

# Find discrete gates from the inputs that the clock trees reach
set tree_inputs [dict create]
foreach port {clk_a clk_b up_clk spi_clk} {
  foreach name [tree_pins $port] {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1 && [get_property $pin direction] eq "input"} {
      dict set tree_inputs [get_full_name $pin] 1
    }
  }
}
set discrete 0
foreach cell [lsort -unique [lmap name [dict keys $tree_inputs] {get_full_name [get_cells -of_objects [get_pins $name]]}]] {
  set lib_cell [get_property [get_cells $cell] liberty_cell]
  set inst [$block findInst $cell]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
    continue
  }
  if {$lib_cell eq "" || [get_property $lib_cell is_sequential] || [get_property $lib_cell is_buffer]
      || [get_property $lib_cell is_inverter] || [get_property $lib_cell is_clock_gate]} {
    continue
  }
  set on_tree {}
  set off_tree 0
  foreach pin [get_pins -of_objects [get_cells $cell] -filter "direction == input"] {
    if {[dict exists $tree_inputs [get_full_name $pin]]} {
      lappend on_tree [get_full_name $pin]
    } else {
      incr off_tree
    }
  }
  if {[llength $on_tree] == 1 && $off_tree > 0} {
    lappend gate_pins [lindex $on_tree 0]
    incr discrete
  }
}

# Return the pins' slews, worst first, and the pins that were never measured: unknown to the
# timer, without a slew or without a clock
proc pin_slews {names} {
  set slews {}
  set unmeasured {}
  foreach name $names {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      lappend unmeasured "$name is unknown to the timer"
      continue
    }
    set name [get_full_name $pin]
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= 0.0 || $slew > 1e6} {
      lappend unmeasured "$name has no slew figure"
    } elseif {[llength $clocks] == 0} {
      lappend unmeasured [format "%s carries no clock (slew %.3f ns)" $name $slew]
    } else {
      lappend slews [list $slew $name [join $clocks ,]]
    }
  }
  return [list [lsort -real -decreasing -index 0 $slews] $unmeasured]
}

# Report the worst pins of each class, and judge gates and macros
foreach {class names held} [list register $register_pins 0 gate $gate_pins 1 macro $macro_pins 1] {
  lassign [pin_slews $names] slews unmeasured
  set text [format "%s %s clock pins: %d, %d measured" $tag $class [llength $names] [llength $slews]]
  if {$class eq "gate"} {
    append text " ($integrated integrated, $discrete discrete)"
  }
  if {[llength $slews] > 0} {
    lassign [lindex $slews 0] worst worst_name
    append text [format ", worst %.3f ns at %s" $worst $worst_name]
  }
  if {!$held} {
    append text ", held by sign-off's clocks check"
  } elseif {$judged} {
    append text [format ", limit %.3f ns" $pin_slew_limit]
  } else {
    append text ", held at $pin_slew_corner only"
  }
  puts $text
  if {!$judged} {
    continue
  }
  foreach entry [lrange $slews 0 4] {
    lassign $entry slew name clocks
    puts [format "%s   %s %.3f ns at %s (%s)" $tag $class $slew $name $clocks]
  }
  if {!$held} {
    foreach text $unmeasured {
      puts "$tag note: register clock pin $text"
    }
    continue
  }
  if {[llength $names] == 0} {
    miss "no $class clock pin found"
  }
  foreach text $unmeasured {
    miss "$class clock pin $text"
  }
  foreach entry $slews {
    lassign $entry slew name
    if {$slew > $pin_slew_limit} {
      miss [format "%s clock pin %s slew %.3f ns, over %.3f ns" $class $name $slew $pin_slew_limit]
    }
  }
}

if {$misses > 0} {
  puts "$tag FAIL $misses misses"
  exit 1
}
puts "$tag PASS"

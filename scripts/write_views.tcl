# Hand-off views

source [file join [file dirname [info script]] .. flow settings.tcl]

set view $::env(VIEWS_KIND)
set out_dir $::env(VIEWS_DIR)
file mkdir $out_dir
set failures 0

proc verdict {name ok detail} {
  global failures
  if {$ok} {
    puts "views: PASS $name: $detail"
  } else {
    puts "views: FAIL $name: $detail"
    incr failures
  }
}

# Return the Liberty files of one corner, slow_1p08V_125C or fast_1p32V_m40C
proc corner_views {corner} {
  global corner_libs
  set key [lindex [split $corner _] 0]
  if {![dict exists $corner_libs $key]} {
    error "views: no libraries for corner $corner"
  }
  return [dict get $corner_libs $key]
}

# Read the technology and the cell, pad and SRAM abstracts
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}

# ---------------------------------------------------------------------------
# Written by the layout tool from the final database

# Abstract and netlists
if {$view eq "abstract"} {
  read_db $::env(VIEWS_DB)
  write_abstract_lef -bloat_occupied_layers $out_dir/petrolina_vbi.lef
  write_verilog $out_dir/petrolina_vbi.v
  write_verilog -include_pwr_gnd $out_dir/petrolina_vbi_pg.v
  puts "views: wrote petrolina_vbi.lef, petrolina_vbi.v, petrolina_vbi_pg.v"
}

# Parasitics. The platform's rules hold one nominal model, so the slow corner takes its
# capacitance times 1.12 (max RC) and the fast corner times 0.88 (min RC), the spread that
# sign-off times the layout with.
if {$view eq "spef"} {
  read_db $::env(VIEWS_DB)
  extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
  set nominal $out_dir/petrolina_vbi_nominal.spef
  write_spef $nominal
  if {[catch {exec grep -m 1 -c {^\*D_NET} $nominal}]} {
    error "views: $nominal holds no net, so the layout has no routed wires"
  }
  foreach {corner scale} {slow_1p08V_125C 1.12 fast_1p32V_m40C 0.88} {
    set source [open $nominal]
    set target [open $out_dir/petrolina_vbi_$corner.spef w]
    set scaled 0
    while {!$scaled && [gets $source line] >= 0} {
      if {[regexp {^\*C_UNIT 1 PF} $line]} {
        set line "*C_UNIT $scale PF"
        set scaled 1
      }
      puts $target $line
    }
    fcopy $source $target
    close $source
    close $target
    if {!$scaled} {
      error "views: $nominal has no *C_UNIT 1 PF line to scale"
    }
    puts "views: wrote petrolina_vbi_$corner.spef, capacitance times $scale"
  }
  file delete $nominal
}

# Timing model and constraints of one mode at one corner, with only that corner's
# libraries loaded. With both loaded, the fast model takes the slow clock-to-output.
if {$view eq "timing"} {
  set mode $::env(VIEWS_MODE)
  set corner $::env(VIEWS_CORNER)
  foreach lib [corner_views $corner] {
    read_liberty $lib
  }
  read_db $::env(VIEWS_DB)

  # Refuse a driving cell, which names one corner's library and adds its delay to every arc
  set sdc_file [open $::env(VIEWS_SDC)]
  set sdc_text [read $sdc_file]
  close $sdc_file
  if {[regexp -line {^\s*set_driving_cell} $sdc_text]} {
    error "views: $::env(VIEWS_SDC) sets a driving cell"
  }

  # Read the mode and the corner's parasitics
  set ::env(SDC_MODE) $mode
  read_sdc $::env(VIEWS_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(VIEWS_SPEF)

  # Write the mode's constraints once, from the slow corner. write_sdc names the library of
  # each cell that it lists, so widen that to any library, or the file would not read at
  # the fast corner.
  if {[string match slow* $corner]} {
    set sdc_path $out_dir/petrolina_vbi_$mode.sdc
    write_sdc -map_hpins $sdc_path
    set sdc_file [open $sdc_path]
    set sdc_text [read $sdc_file]
    close $sdc_file
    set names {}
    foreach library [get_libs *] {
      lappend names "[get_name $library]/" "*/"
    }
    set sdc_text [string map $names $sdc_text]
    set sdc_file [open $sdc_path w]
    puts -nonewline $sdc_file $sdc_text
    close $sdc_file
    puts "views: wrote petrolina_vbi_$mode.sdc"
  }
  if {$mode ne "shift"} {
    write_timing_model -library_name petrolina_vbi_${mode}_$corner $out_dir/petrolina_vbi_${mode}_$corner.lib
    puts "views: wrote petrolina_vbi_${mode}_$corner.lib"
  }
}

# ---------------------------------------------------------------------------
# Read back by the tools that use them

# Abstract: one macro of the die's size with its signal and supply pins
proc read_abstract {} {
  global out_dir die_size
  read_lef $out_dir/petrolina_vbi.lef
  set macro [[ord::get_db] findMaster petrolina_vbi]
  verdict lef [expr {$macro ne "NULL"}] "petrolina_vbi.lef gives macro petrolina_vbi"
  if {$macro eq "NULL"} {
    return {}
  }
  set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  set width [expr {[$macro getWidth] / $dbu}]
  set height [expr {[$macro getHeight] / $dbu}]
  verdict lef_size [expr {abs($width - $die_size) < 0.01 && abs($height - $die_size) < 0.01}] \
    "[format %.2f $width] x [format %.2f $height] um, die $die_size um"
  set pins {}
  set supplies {}
  foreach mterm [$macro getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      lappend supplies [$mterm getName]
    } else {
      lappend pins [list [$mterm getName] [string tolower [$mterm getIoType]]]
    }
  }
  verdict lef_pins [expr {[llength $pins] > 0 && [lsort $supplies] eq {IOVDD IOVSS VDD VSS}}] \
    "[llength $pins] signal pins, supplies [lsort $supplies]"
  return [lsort -index 0 $pins]
}

if {$view eq "read_abstract"} {
  read_abstract
}

# Timing model of one mode at one corner: the same pins as the abstract. Each model is
# read alone, because models of one cell read together are taken for corners of each
# other and warned about where their arcs differ.
if {$view eq "read_model"} {
  set lef_pins [read_abstract]
  set library petrolina_vbi_$::env(VIEWS_MODE)_$::env(VIEWS_CORNER)
  read_liberty $out_dir/$library.lib
  set lib_pins {}
  foreach port [get_lib_pins $library/petrolina_vbi/*] {
    if {![$port is_bus]} {
      lappend lib_pins [list [get_name $port] [get_property $port direction]]
    }
  }
  set lib_pins [lsort -index 0 $lib_pins]
  verdict liberty [expr {[llength $lib_pins] > 0 && $lib_pins eq $lef_pins}] \
    "$library.lib, [llength $lib_pins] pins, [expr {$lib_pins eq $lef_pins ? "as in" : "unlike"}] the abstract"
}

# Netlist with supplies, against the cell abstracts: every supply pin joined
if {$view eq "read_supplies"} {
  read_verilog $out_dir/petrolina_vbi_pg.v
  link_design petrolina_vbi
  set block [ord::get_db_block]
  set joined 0
  set open_pins {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        continue
      }
      if {[$iterm getNet] eq "NULL"} {
        lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
      } else {
        incr joined
      }
    }
  }
  verdict netlist_supplies [expr {$joined > 0 && [llength $open_pins] == 0}] \
    "[llength [$block getInsts]] instances, $joined supply pins joined, [llength $open_pins] open[expr {[llength $open_pins] ? ", first [lrange $open_pins 0 4]" : ""}]"
}

# Netlist, constraints and parasitics of one mode at one corner
if {$view eq "read_timing"} {
  set mode $::env(VIEWS_MODE)
  set corner $::env(VIEWS_CORNER)
  foreach lib [corner_views $corner] {
    read_liberty $lib
  }
  read_verilog $out_dir/petrolina_vbi.v
  link_design petrolina_vbi
  verdict netlist 1 "[llength [get_cells *]] instances, [llength [get_ports *]] ports"

  read_sdc $out_dir/petrolina_vbi_$mode.sdc
  set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
  verdict sdc_$mode [expr {[llength $clocks] > 0}] "clocks $clocks"

  read_spef $out_dir/petrolina_vbi_$corner.spef
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set unannotated -1
  set partial -1
  regexp {Found (\d+) unannotated drivers} $annotation -> unannotated
  regexp {Found (\d+) partially unannotated drivers} $annotation -> partial

  # Count apart the drivers that load nothing, such as a clock buffer whose last load the
  # tree's balancing moved up a level; they have no wire to annotate
  set unloaded 0
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {![regexp {^\S+/\S+$} $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1} {
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $net] == 1 && [llength [get_pins -quiet -of_objects $net -filter "direction==input"]] == 0 &&
          [llength [get_ports -quiet -of_objects $net]] == 0} {
        incr unloaded
      }
    }
  }
  if {$unannotated > 0} {
    set unannotated [expr {$unannotated - $unloaded}]
  }
  verdict spef_$corner [expr {$unannotated == 0 && $partial == 0}] \
    "$unannotated loaded drivers unannotated, $partial in part, $unloaded drivers with no load"
  if {$unannotated != 0 || $partial != 0} {
    puts [join [lrange [split $annotation \n] 0 20] \n]
  }

  puts "views: $mode at $corner"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
}

if {[string match read_* $view]} {
  if {$failures > 0} {
    puts "views: FAIL $failures checks in $view"
    exit 1
  }
  puts "views: PASS $view"
}

# Pulse width and period checks

source [file join [file dirname [info script]] .. flow settings.tcl]

set mode $::env(PULSE_MODE)
set corner $::env(PULSE_CORNER)
set def_file $::env(PULSE_DEF)
set sdc_file $::env(PULSE_SDC)
set spef_file $::env(PULSE_SPEF)
set worst_count [expr {[info exists ::env(PULSE_WORST)] ? $::env(PULSE_WORST) : 5}]
set tag "pulse_width: $mode $corner:"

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
set cell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
if {[info exists ::env(PULSE_CELL_LIB)] && $::env(PULSE_CELL_LIB) ne ""} {
  set cell_lib $::env(PULSE_CELL_LIB)
}
set corner_libs [list $cell_lib $kit/sg13g2_io/lib/sg13g2_io_$io_corner.lib]
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  lappend corner_libs $kit/sg13g2_sram/lib/${macro}_$sram_corner.lib
}

# Count the minimum periods that the Liberty gives, so that an empty period report can be told
# from a missing one
set period_limits 0
foreach lib $corner_libs {
  if {![file exists $lib]} {
    fail "$lib is missing"
  }
  set channel [open $lib]
  set text [read $channel]
  close $channel
  incr period_limits [regexp -all {\m(min_period|minimum_period)\s*[:(]} $text]
}
puts "$tag [llength $corner_libs] Liberty files, $period_limits minimum periods in them"

# Read the layout, the mode and the extraction
puts "$tag reading $def_file"
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib $corner_libs {
  read_liberty $lib
}
read_def $def_file
set ::env(SDC_MODE) $mode
read_sdc $sdc_file
set_propagated_clock [all_clocks]
if {![file exists $spef_file]} {
  fail "$spef_file is missing"
}
puts "$tag parasitics from $spef_file"
read_spef $spef_file

# Sort each line of a check report. Rows go into the named list as {kind pin edge required actual slack verdict}.
proc parse_report {report rows_name} {
  upvar 1 $rows_name rows
  set rows {}
  set number {(-?[0-9]+\.[0-9]+)}
  foreach line [split $report "\n"] {
    set text [string trim $line]
    if {$text eq "" || [regexp {^-+$} $text] || [regexp {^\[(WARNING|INFO) } $text]} {
      continue
    }
    if {[regexp {^Required +Actual$} $text] || [regexp {^Pin +Width +Width +Slack$} $text] ||
        [regexp {^Min$} $text] || [regexp {^Pin +Period +Period +Slack$} $text]} {
      continue
    }
    if {[regexp "^(\\S+) \\((high|low)\\) +$number +$number +$number \\((MET|VIOLATED)\\)$" $text -> pin edge required actual slack verdict]} {
      lappend rows [list width $pin $edge $required $actual $slack $verdict]
    } elseif {[regexp "^(\\S+) +$number +$number +$number \\((MET|VIOLATED)\\)$" $text -> pin period least slack verdict]} {
      lappend rows [list period $pin - $least $period $slack $verdict]
    } else {
      fail "report line not understood: $text"
    }
  }
}

proc print_report {label report} {
  global tag
  puts "$tag $label"
  foreach line [split [string trimright $report] "\n"] {
    puts "$tag   $line"
  }
}

# Report every pulse width and period check that fails
with_output_to_variable violator_report {
  report_check_types -min_pulse_width -min_period -violators -digits 3 -no_line_splits
}
print_report "report_check_types -min_pulse_width -min_period -violators" $violator_report
parse_report $violator_report violators

# Report the worst pins of each kind, met or not
with_output_to_variable worst_report {
  report_check_types -min_pulse_width -min_period -max_count $worst_count -digits 3 -no_line_splits
}
print_report "report_check_types -min_pulse_width -min_period -max_count $worst_count" $worst_report
parse_report $worst_report worst

# Judge the rows. A pulse width report must exist, and a period report wherever the Liberty
# gives a minimum period.
set misses 0
foreach row $violators {
  lassign $row kind pin edge required actual slack verdict
  if {$verdict ne "VIOLATED" || $slack >= 0} {
    fail "the violator report lists $pin with slack $slack ($verdict)"
  }
  incr misses
  if {$misses > 50} {
    continue
  }
  if {$kind eq "width"} {
    puts [format "%s FAIL %s %s pulse %.3f ns, shorter than the %.3f ns it requires" $tag $pin $edge $actual $required]
  } else {
    puts [format "%s FAIL %s clock period %.3f ns, shorter than the %.3f ns it requires" $tag $pin $actual $required]
  }
}
foreach kind {width period} {
  set kind_rows [lsearch -all -inline -exact -index 0 $worst $kind]
  if {[llength $kind_rows] == 0} {
    if {$kind eq "width"} {
      fail "the timer reports no pulse width check"
    }
    if {$period_limits > 0} {
      fail "the timer reports no period check, though the Liberty gives $period_limits minimum periods"
    }
    puts "$tag no period check, because no cell or macro of the Liberty has a minimum period"
    continue
  }
  set worst_row [lindex $kind_rows 0]
  lassign $worst_row - pin edge required actual slack verdict
  if {$slack < 0 && [llength [lsearch -all -inline -exact -index 1 $violators $pin]] == 0} {
    fail "$pin fails in the worst report but is missing from the violator report"
  }
  if {$kind eq "width"} {
    puts [format "%s worst pulse width: %s %s %.3f ns against %.3f ns, slack %+.3f" $tag $pin $edge $actual $required \
      $slack]
  } else {
    puts [format "%s worst period: %s %.3f ns against %.3f ns, slack %+.3f" $tag $pin $actual $required $slack]
  }
}

if {$misses > 0} {
  puts "$tag FAIL $misses pulse width and period checks violated"
  exit 1
}
puts "$tag PASS no pulse width or period check violated"

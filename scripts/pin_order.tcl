# Pad ring pin order

source [file join [file dirname [info script]] .. flow settings.tcl]

set failures 0
proc verdict {name ok detail} {
  global failures
  if {$ok} {
    puts "pin_order: PASS $name: $detail"
  } else {
    puts "pin_order: FAIL $name: $detail"
    incr failures
  }
}

# Read the placed design
puts "pin_order: reading $::env(PIN_ORDER_DEF)"
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $::env(PIN_ORDER_DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

# Find every bonded site: the pad cell, its signal or supply, its side and its bond pad centre
set sites {}
foreach bond [$block getInsts] {
  if {![regexp {^IO_BOND_(.+)$} [$bond getName] -> pad_name]} {
    continue
  }
  set pad [$block findInst $pad_name]
  if {$pad eq "NULL"} {
    verdict bond_pads 0 "[$bond getName] has no pad cell $pad_name"
    continue
  }
  set net [[$bond findITerm pad] getNet]
  set signal [expr {$net eq "NULL" ? "-" : [$net getName]}]

  set pad_box [$pad getBBox]
  set pad_x [expr {([$pad_box xMin] + [$pad_box xMax]) / 2.0}]
  set pad_y [expr {([$pad_box yMin] + [$pad_box yMax]) / 2.0}]
  set distances [list \
    north [expr {[$die yMax] - $pad_y}] east [expr {[$die xMax] - $pad_x}] \
    south [expr {$pad_y - [$die yMin]}] west [expr {$pad_x - [$die xMin]}]]
  set side [lindex [lsort -real -stride 2 -index 1 $distances] 0]

  set bond_box [$bond getBBox]
  set x [expr {([$bond_box xMin] + [$bond_box xMax]) / 2.0 / $dbu}]
  set y [expr {([$bond_box yMin] + [$bond_box yMax]) / 2.0 / $dbu}]
  lappend sites [list $side $signal [[$pad getMaster] getName] $x $y]
}

# Number the sites of each side clockwise: north west to east, east north to south,
# south east to west, west south to north
set rows {}
foreach side {north east south west} key {3 4 3 4} order {-increasing -decreasing -decreasing -increasing} {
  set site 0
  foreach entry [lsort -real -index $key $order [lsearch -all -inline -index 0 $sites $side]] {
    lassign $entry side signal cell x y
    lappend rows [list $side [incr site] $signal $cell [format %.1f $x] [format %.1f $y]]
  }
}

# Write the pin order
set csv_path $::env(PIN_ORDER_CSV)
file mkdir [file dirname $csv_path]
set csv [open $csv_path w]
puts $csv "side,site,signal,pad_cell,x_um,y_um"
foreach row $rows {
  puts $csv [join $row ,]
}
close $csv
puts "pin_order: wrote $csv_path, [llength $rows] sites"

# Count the pads of each side
foreach side {north east south west} {
  set on_side [lsearch -all -inline -index 0 $rows $side]
  set counts {}
  foreach kind {VDD VSS IOVDD IOVSS} {
    lappend counts "$kind [llength [lsearch -all -index 2 $on_side $kind]]"
  }
  set links [llength [lsearch -all -glob -index 2 $on_side lnk_*]]
  set signals [expr {[llength $on_side] - [llength [lsearch -all -regexp -index 2 $on_side {^(IO)?V(DD|SS)$}]]}]
  puts "pin_order: $side [llength $on_side] sites, $signals signal pads ($links of them link pads), [join $counts {, }]"
  verdict core_supplies_$side [expr {[lsearch -index 2 $on_side VDD] >= 0 && [lsearch -index 2 $on_side VSS] >= 0}] \
    "[join [lrange $counts 0 1] { and }] on the $side side, at least one of each"
}

# Check that no supply pad abuts another pad. The kit's VDD and IOVDD pads draw contacts
# 0.085 um from an edge and break the contact space beside another pad, so the pad script
# leaves an I/O filler beside every supply pad.
set abutting {}
set previous {}
foreach row $rows {
  lassign $row side site signal cell x y
  lassign $previous last_side last_site last_signal last_cell last_x last_y
  set supply [regexp {^(IO)?V(DD|SS)$} $signal]
  if {$previous ne "" && $side eq $last_side && ($supply || [regexp {^(IO)?V(DD|SS)$} $last_signal])} {
    set pitch [expr {abs($x - $last_x) + abs($y - $last_y)}]
    if {$pitch < $pad_width + 0.5} {
      lappend abutting "$side $last_site and $site"
    }
  }
  set previous $row
}
verdict supply_spacers [expr {[llength $abutting] == 0}] \
  "[llength $abutting] pairs of pads with a supply pad abut[expr {[llength $abutting] ? ": [join $abutting {, }]" : ""}]"

# Read the pad table of the integration notes
set doc_path $::env(PIN_ORDER_DOC)
set doc [open $doc_path]
set table {}
set in_table 0
while {[gets $doc line] >= 0} {
  if {[regexp {^\.\. csv-table:: Pad sites} $line]} {
    set in_table 1
    continue
  }
  if {!$in_table} {
    continue
  }
  if {[regexp {^\s*$} $line] || [regexp {^\s+:} $line]} {
    continue
  }
  if {![regexp {^\s} $line]} {
    break
  }
  lappend table [lmap field [split $line ,] {string trim $field}]
}
close $doc
if {[llength $table] == 0} {
  verdict table 0 "no csv-table \"Pad sites\" in $doc_path"
} else {
  puts "pin_order: $doc_path lists [llength $table] sites"
}

# Compare the layout with the table site by site
set mismatches {}
foreach row $rows {
  lassign $row side site
  set listed [lsearch -inline -all -index 0 $table $side]
  set found [lsearch -inline -index 1 $listed $site]
  if {$found eq ""} {
    lappend mismatches "$side $site: [join [lrange $row 2 end] { }] is not in the table"
    continue
  }
  lassign $found - - signal cell x y
  set same [expr {$signal eq [lindex $row 2] && $cell eq [lindex $row 3] &&
    [string is double -strict $x] && [string is double -strict $y] &&
    abs($x - [lindex $row 4]) < 0.05 && abs($y - [lindex $row 5]) < 0.05}]
  if {!$same} {
    lappend mismatches "$side $site: layout [join [lrange $row 2 end] { }], table [join [lrange $found 2 end] { }]"
  }
}
foreach entry $table {
  lassign $entry side site
  if {[lsearch -index 1 [lsearch -inline -all -index 0 $rows $side] $site] < 0} {
    lappend mismatches "$side $site: [join [lrange $entry 2 end] { }] is in the table, not in the layout"
  }
}
foreach mismatch [lrange $mismatches 0 19] {
  puts "pin_order: mismatch $mismatch"
}
verdict table [expr {[llength $table] > 0 && [llength $mismatches] == 0}] \
  "[llength $rows] sites in the layout, [llength $table] in the table, [llength $mismatches] differ"

if {$failures > 0} {
  puts "pin_order: FAIL $failures checks"
  exit 1
}
puts "pin_order: PASS"

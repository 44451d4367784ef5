# Hold buffer area check

source [file join [file dirname [info script]] .. flow settings.tcl]

set def_file $::env(CHECK_DEF)
set prefix $::env(CHECK_HOLD_PREFIX)
set limit_pct $::env(CHECK_HOLD_LIMIT_PCT)

# Read the layout
puts "hold_buffers: reading $def_file"
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Apply a deliberate fault, for the check's own test
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  puts "hold_buffers: applying $::env(CHECK_EDIT)"
  source $::env(CHECK_EDIT)
}

# Sum the standard-cell area, without fill and decap, and the part that hold repair added
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set hold_masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [$master isFiller]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match $prefix* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
    dict incr hold_masters [$master getName]
  }
}
if {$cell_area <= 0.0} {
  puts "hold_buffers: FAIL no standard cells in $def_file"
  exit 1
}

# Compare with the limit
set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "hold_buffers: %d cells named %s*, %.0f um2 of %.0f um2 standard-cell area, %.3f %% (limit %.1f %%)" \
  $hold_count $prefix $hold_area $cell_area $share $limit_pct]
dict for {name count} $hold_masters {
  puts "hold_buffers: $count x $name"
}
if {$share >= $limit_pct} {
  puts [format "hold_buffers: FAIL hold buffers take %.3f %% of the cell area, not under %.1f %%" $share $limit_pct]
  exit 1
}
puts "hold_buffers: PASS"

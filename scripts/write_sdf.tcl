# SDF of the routed layout

source [file join [file dirname [info script]] .. flow settings.tcl]

set corner $::env(SDF_CORNER)
set def_file $::env(SDF_DEF)
set spef_file $::env(SDF_SPEF)
set sdf_file $::env(SDF_FILE)
set tag "write_sdf: $corner:"

# Pick the corner's Liberty for cells, pads and the three memories
set io_corner [dict get {
  slow_1p08V_125C slow_1p08V_3p0V_125C
  fast_1p32V_m40C fast_1p32V_3p6V_m40C} $corner]
set sram_corner [dict get {
  slow_1p08V_125C slow_1p08V_125C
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

# Load the board through the constraints. The flow mode sets no case analysis, so every arc
# of the clock select keeps its delay and the file serves both rates.
set ::env(SDC_MODE) flow
read_sdc $flow_root/constraints/petrolina_vbi.sdc
set_propagated_clock [all_clocks]

# Annotate the extracted parasitics
if {![file exists $spef_file]} {
  puts "$tag FAIL $spef_file is missing"
  exit 1
}
puts "$tag parasitics from $spef_file"
read_spef $spef_file

# List the drivers without parasitics. Port nets end at the bond pads and some clock leaves
# drive nothing, so only a driver whose net carries routed wire counts as a miss.
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  puts "$tag FAIL the annotation report was not understood"
  exit 1
}
set block [ord::get_db_block]
set listed 0
set wired {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  incr listed
  set pin [get_pins -quiet $name]
  set port [get_ports -quiet $name]
  if {[llength $pin] == 1} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[llength $port] == 1} {
    set net [get_nets -quiet -of_objects $port]
  } else {
    puts "$tag FAIL the annotation report names $name, which is neither pin nor port"
    exit 1
  }
  if {[llength $net] == 0} {
    continue
  }
  set db_net [$block findNet [get_full_name $net]]
  if {$db_net ne "NULL" && [$db_net getWire] ne "NULL"} {
    lappend wired $name
  }
}
if {$listed != $unannotated} {
  puts "$tag FAIL the annotation report lists $listed of $unannotated drivers"
  exit 1
}
puts "$tag $unannotated drivers without parasitics, [llength $wired] of them on routed nets"
if {[llength $wired] > 0} {
  puts "$tag FAIL routed nets without parasitics, so $spef_file is not of $def_file: [lrange $wired 0 9]"
  exit 1
}

# Count the extraction's nets against the layout's routed nets. With no routed net left
# out above, equal counts mean that the file holds this layout's nets and no others.
set routed 0
foreach db_net [$block getNets] {
  if {![$db_net isSpecial] && [$db_net getWire] ne "NULL"} {
    incr routed
  }
}
set extracted [exec grep -c {^\*D_NET} $spef_file]
puts "$tag $extracted nets in $spef_file, $routed routed nets in $def_file"
if {$extracted != $routed} {
  puts "$tag FAIL $spef_file was not extracted from $def_file"
  exit 1
}

# Write the delays. The timer leaves out the set and reset arcs of the flops unless asked,
# and the file would then give them no delay.
set sta_preset_clear_arcs_enabled 1
file mkdir [file dirname $sdf_file]
write_sdf -divider . -digits 4 -no_timestamp $sdf_file
puts "$tag wrote $sdf_file"

# Chip floorplan

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]

# Read the netlist
read_design_views
read_verilog $netlist
link_design $design

# Size the die and the core inside the pad ring
set pad_inner [expr {$seal_offset + $bond_size + $pad_depth}]
set core_low [expr {$pad_inner + $core_margin}]
set site_master NULL
foreach library [[ord::get_db] getLibs] {
  if {[$library findSite $site] ne "NULL"} {
    set site_master [$library findSite $site]
  }
}
set site_width [expr {[$site_master getWidth] / 1000.0}]
set row_height [expr {[$site_master getHeight] / 1000.0}]
set core_x0 [expr {ceil($core_low / $site_width - 1e-6) * $site_width}]
set core_y0 [expr {ceil($core_low / $row_height - 1e-6) * $row_height}]
set core_width [expr {floor(($die_size - $core_low - $core_x0) / $site_width + 1e-6) * $site_width}]
set core_height [expr {floor(($die_size - $core_low - $core_y0) / $row_height + 1e-6) * $row_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_size $die_size] \
  -core_area [list $core_x0 $core_y0 [expr {$core_x0 + $core_width}] [expr {$core_y0 + $core_height}]]
puts "floorplan: die $die_size um, core [format %.2f $core_width] x [format %.2f $core_height] um"

# Make tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Place the pad ring
source [file join [file dirname [info script]] pads.tcl]

# Place the macros so that no two of them share a horizontal line across the core, apart
# from the south row, below which only pads lie. The macros block Metal1 to Metal4, and
# Metal2 and Metal4 are the only layers that run north-south, so every horizontal line
# keeps about 1,160 um of the core's width for that wiring. Each macro's pin edge faces
# a channel or strip that is open to the logic at both ends.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set placed_macros {}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

proc put_macro {inst x y orientation} {
  global placed_macros
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  lappend placed_macros $inst
  puts "floorplan: [plain_name [$inst getName]] at ($x, $y) $orientation"
}

# Put the transmit buffer in the north-east corner, pins down towards the upstream
# transmitter, with only pads beyond it
set corner [find_one_inst $macro_corner]
lassign [macro_size $corner] width height
set corner_x [format %.3f [expr {$core_x0 + floor(($core_width - $width) / $site_width + 1e-6) * $site_width}]]
set corner_y [format %.3f [expr {$core_y0 + floor(($core_height - $height) / $row_height + 1e-6) * $row_height}]]
put_macro $corner $corner_x $corner_y R0

# Put the south row against the south edge, pins up, one macro at each corner
set south_top $core_y0
foreach pattern $macro_south_row side {west east} {
  set inst [find_one_inst $pattern]
  lassign [macro_size $inst] width height
  if {$side eq "west"} {
    set x $core_x0
  } else {
    set x [format %.3f [expr {$core_x0 + floor(($core_width - $width) / $site_width + 1e-6) * $site_width}]]
  }
  put_macro $inst $x $core_y0 MX
  set south_top [expr {max($south_top, $core_y0 + $height)}]
}

# Share the height between the south strip and the top macro among the column's channels,
# in proportion to each pair's weight. Each pair faces its channel, lower macro pins up
# and upper macro pins down, and pairs stand back to back. The channel unit is the largest
# that still fits once every macro is snapped to the rows.
set top_inst [find_one_inst $macro_column_top]
lassign [macro_size $top_inst] top_width top_height
set column_top [expr {$core_y0 + floor(($core_height - $macro_north_strip - $top_height) / $row_height + 1e-6) * $row_height}]
set column_bottom [snap_up [expr {$south_top + $macro_south_strip - $core_y0}] $row_height $core_y0]
set column_x [snap_up $macro_column_x $site_width $core_x0]
if {$column_x + $top_width + 2.0 * $macro_halo > $corner_x} {
  error "floorplan: the top macro would stand beside the corner macro with no gap"
}

proc stack_pairs {unit place} {
  global macro_column_pairs column_bottom column_x row_height core_y0
  set y $column_bottom
  set channels {}
  foreach pair $macro_column_pairs {
    lassign $pair lower_pattern upper_pattern weight
    set lower [find_one_inst $lower_pattern]
    set upper [find_one_inst $upper_pattern]
    lassign [macro_size $lower] lower_width lower_height
    lassign [macro_size $upper] upper_width upper_height
    if {$place} {
      put_macro $lower $column_x $y MX
    }
    set channel_y0 [expr {$y + $lower_height}]
    set y [snap_up [expr {$channel_y0 + $weight * $unit - $core_y0}] $row_height $core_y0]
    lappend channels [list $column_x $channel_y0 [expr {$column_x + max($lower_width, $upper_width)}] $y]
    if {$place} {
      put_macro $upper $column_x $y R0
    }
    set y [snap_up [expr {$y + $upper_height - $core_y0}] $row_height $core_y0]
  }
  return [list $y $channels]
}

set low 0.0
set high [expr {$column_top - $column_bottom}]
for {set step 0} {$step < 40} {incr step} {
  set unit [expr {($low + $high) / 2.0}]
  if {[lindex [stack_pairs $unit 0] 0] <= $column_top + 1e-3} {
    set low $unit
  } else {
    set high $unit
  }
}
lassign [stack_pairs $low 1] stack_top channel_boxes
puts [format "floorplan: column at x %.1f um, channel unit %.1f um, %.1f um left under the top macro" \
  $macro_column_x $low [expr {$column_top - $stack_top}]]
foreach box $channel_boxes {
  lassign $box x0 y0 x1 y1
  if {$y1 - $y0 < 2.0 * $macro_halo + 8.0 * $row_height} {
    error [format "floorplan: a channel of %.1f um at y %.1f is too narrow" [expr {$y1 - $y0}] $y0]
  }
}
put_macro $top_inst $column_x [format %.3f $column_top] MX
foreach box $channel_boxes {
  lassign $box x0 y0 x1 y1
  puts [format "floorplan: channel x %.1f to %.1f, y %.1f to %.1f (%.1f um)" $x0 $x1 $y0 $y1 [expr {$y1 - $y0}]]
}

# Keep cells off the macro edges, and out of gaps narrower than two halos between a macro
# and the core edge or the next macro
foreach inst $placed_macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / double($dbu) - $macro_halo}]
  set x1 [expr {[$box xMax] / double($dbu) + $macro_halo}]
  set y0 [expr {[$box yMin] / double($dbu) - $macro_halo}]
  set y1 [expr {[$box yMax] / double($dbu) + $macro_halo}]
  if {$x0 - $core_x0 < 2.0 * $macro_halo} {
    set x0 $core_x0
  }
  if {$core_x1 - $x1 < 2.0 * $macro_halo} {
    set x1 $core_x1
  }
  if {$y0 - $core_y0 < 2.0 * $macro_halo} {
    set y0 $core_y0
  }
  if {$core_y1 - $y1 < 2.0 * $macro_halo} {
    set y1 $core_y1
  }
  create_blockage -region [list $x0 $y0 $x1 $y1]
}

# Hold the cell density down just outside the channels' ends, so that the wires of both
# macros have room to leave. Left full, the ends overflowed first. Inside the channels the
# read capture flops stand fixed at the pins and take the rows that a blockage could.
foreach box $channel_boxes {
  lassign $box x0 y0 x1 y1
  foreach {mouth_x0 mouth_x1} [list [expr {$x0 - $channel_mouth}] $x0 $x1 [expr {$x1 + $channel_mouth}]] {
    create_blockage -region [list [expr {max($core_x0, $mouth_x0)}] $y0 [expr {min($core_x1, $mouth_x1)}] $y1] \
      -max_density $channel_density
  }
}

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 20

# Swap the flops for scan flops before the grid is built and the groups are formed
source [file join [file dirname [info script]] scan_insert.tcl]

# Fix the read capture flops at their macro pins
place_capture_flops $macro_halo

# Hold each link group near its pads
source [file join [file dirname [info script]] regions.tcl]

# Build the power grid
source [file join [file dirname [info script]] pdn.tcl]

# Report utilization at the start of placement
report_utilization floorplan

# Save the stage
file mkdir $pnr_dir
write_db $pnr_dir/1_floorplan.odb
write_def $pnr_dir/1_floorplan.def
write_verilog $pnr_dir/1_floorplan.v
puts "floorplan: done"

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

# Place the macros in two columns against the west and east edges of the core, row by
# row from the south strip up. The macros block Metal1 to Metal4, so the north-south
# wiring runs in the channel that the columns leave between them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x1 [expr {$core_x0 + $core_width}]
set row_y [expr {$core_y0 + $macro_south_strip}]
set placed_macros {}
set macro_boxes {}
foreach row $macro_rows {
  lassign $row orientation patterns channel
  set row_top $row_y
  foreach pattern $patterns column {west east} {
    set inst [find_one_inst $pattern]
    set master [$inst getMaster]
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    if {$column eq "west"} {
      set x [snap_up $macro_edge_margin $site_width $core_x0]
    } else {
      set x [format %.3f [expr {$core_x0 + floor(($core_width - $macro_edge_margin - $width) / $site_width + 1e-6) * $site_width}]]
    }
    set y [snap_up [expr {$row_y - $core_y0}] $row_height $core_y0]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    lappend placed_macros $inst
    lappend macro_boxes [list $x $y [expr {$x + $width}] [expr {$y + $height}] $orientation]
    set row_top [expr {max($row_top, $y + $height)}]
    puts "floorplan: [$inst getName] at ($x, $y) $orientation"
  }

  # Close the pocket behind a macro that is lower than its row
  foreach box [lrange $macro_boxes end-1 end] {
    lassign $box x0 y0 x1 y1 orientation
    if {$y1 < $row_top - 1.0 && $orientation eq "R0"} {
      create_blockage -region [list [expr {$x0 - $macro_halo}] $y1 [expr {$x1 + $macro_halo}] $row_top]
    }
  }
  set row_y [expr {$row_top + $channel}]
}
set macro_top $row_y
if {$macro_top > $core_y0 + $core_height - $macro_north_strip} {
  error "floorplan: the macro rows reach $macro_top um, which leaves less than $macro_north_strip um to the north edge"
}

# Keep cells off the macro edges, and out of the narrow gaps between macro backs and
# between the columns and the core edge
foreach inst $placed_macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / double($dbu) - $macro_halo}]
  set x1 [expr {[$box xMax] / double($dbu) + $macro_halo}]
  if {$x0 - $core_x0 < 2.0 * $macro_halo} {
    set x0 $core_x0
  }
  if {$core_x1 - $x1 < 2.0 * $macro_halo} {
    set x1 $core_x1
  }
  create_blockage -region [list $x0 [expr {[$box yMin] / double($dbu) - $macro_halo}] \
    $x1 [expr {[$box yMax] / double($dbu) + $macro_halo}]]
}
set channel_x0 [expr {max([lindex $macro_boxes 0 2], [lindex $macro_boxes 2 2]) + $macro_halo}]
set channel_x1 [expr {min([lindex $macro_boxes 1 0], [lindex $macro_boxes 3 0]) - $macro_halo}]
puts [format "floorplan: central channel x %.1f to %.1f (%.1f um), macro rows y %.1f to %.1f" \
  $channel_x0 $channel_x1 [expr {$channel_x1 - $channel_x0}] [expr {$core_y0 + $macro_south_strip}] $macro_top]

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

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

# Place the macros in rows from the south strip up. The columns meet at a gap that
# carries the north-south wiring, since the macros block Metal1 to Metal4.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set column_split [expr {$core_low + $macro_west_margin + 784.48 + $macro_column_gap / 2.0}]
set row_y [expr {$core_low + $macro_south_strip}]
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
      set x [expr {$column_split - $macro_column_gap / 2.0 - $width}]
    } else {
      set x [expr {$column_split + $macro_column_gap / 2.0}]
    }
    set x [snap_up [expr {$x - $core_x0}] $site_width $core_x0]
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
if {$macro_top > $core_y0 + $core_height - 100.0} {
  error "floorplan: the macro rows reach $macro_top um, too close to the north edge"
}

# Keep cells off the macro edges, and out of the narrow gaps between macro backs
foreach inst $placed_macros {
  set box [$inst getBBox]
  create_blockage -region [list \
    [expr {[$box xMin] / double($dbu) - $macro_halo}] [expr {[$box yMin] / double($dbu) - $macro_halo}] \
    [expr {[$box xMax] / double($dbu) + $macro_halo}] [expr {[$box yMax] / double($dbu) + $macro_halo}]]
}

# Keep the gap between the columns free of cells over the height of the rows, since it
# is the one way through the middle of the rows for the wiring on Metal2 and Metal4
create_blockage -region [list \
  [expr {$column_split - $macro_column_gap / 2.0}] [expr {$core_low + $macro_south_strip - $macro_halo}] \
  [expr {$column_split + $macro_column_gap / 2.0}] [expr {$macro_top + $macro_halo}]]

# Thin the cells in the passages beside the bank and calibration rows, where the buses of
# the south and east link groups climb to the gather
set stack_x0 [tcl::mathfunc::min {*}[lmap box $macro_boxes {lindex $box 0}]]
set stack_x1 [tcl::mathfunc::max {*}[lmap box $macro_boxes {lindex $box 2}]]
set passage_y0 [expr {[lindex $macro_boxes 0 1] - $macro_halo}]
set passage_y1 [expr {max([lindex $macro_boxes 2 3], [lindex $macro_boxes 3 3]) + $macro_halo}]
set passage_width [expr {$stack_x0 - $macro_halo - $core_x0}]
create_blockage -region [list $core_x0 $passage_y0 [expr {$stack_x0 - $macro_halo}] $passage_y1] \
  -max_density $passage_density
create_blockage -region [list [expr {$stack_x1 + $macro_halo}] $passage_y0 \
  [expr {$stack_x1 + $macro_halo + $passage_width}] $passage_y1] -max_density $passage_density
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

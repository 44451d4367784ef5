# Power grid

# Connect the supply pins of cells and macros
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core ring, tied to the pads' core supply pins, and the top mesh. The ring lies
# over the outer rows, since the core reaches nearly to the pads and the top metals carry
# no signals. Every line on TopMetal2 that is wider than 5 um keeps 5 um to its neighbours
# (TM2.bR), rings included, so the mesh starts that far inside the ring. TopMetal1 lines
# stay narrow, because the via stacks under them close the Metal2 and Metal4 tracks across
# their width.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $ring_width -spacings $ring_spacing \
  -pad_offsets [expr {$core_margin + $ring_inset}] -connect_to_pads
set mesh_offset [expr {$ring_inset + 2.0 * $ring_width + $ring_spacing + $mesh_pitch / 4.0}]
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -pitch $mesh_pitch \
  -offset $mesh_offset -spacing [expr {$mesh_pitch / 2.0 - $tm1_width}] -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $tm2_width -pitch $mesh_pitch \
  -offset $mesh_offset -spacing [expr {$mesh_pitch / 2.0 - $tm2_width}] -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Cross the macros' Metal4 supply pins with Metal5 straps, tied up to TopMetal1
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} \
  -halo [lrepeat 4 [expr {$macro_halo / 2.0}]] -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch \
  -offset [expr {$macro_strap_pitch / 4.0}] -spacing [expr {$macro_strap_pitch / 2.0 - $macro_strap_width}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Tie the ring to the pad rails on the north and south sides as well. The ring's straps to
# the pads come out only where they run on a layer's own direction, which leaves these two
# sides without them. Each signal pad there gets a TopMetal2 strap from the VDD ring line
# onto its outer TopMetal1 rail, and a TopMetal1 strap from the VSS ring line, under the VDD
# line, onto its inner rail. Signal pads carry no TopMetal2 inside their rails.
proc ring_line {net side} {
  set found ""
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne "TopMetal2" || [$shape getDX] < 1000000} {
        continue
      }
      if {$found eq "" || ($side eq "north" && [$shape yMin] > [$found yMin]) ||
          ($side eq "south" && [$shape yMax] < [$found yMax])} {
        set found $shape
      }
    }
  }
  return $found
}

proc mesh_via {net} {
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] && [$shape getBlockVia] ne "NULL" &&
          [[[$shape getBlockVia] getBottomLayer] getName] eq "TopMetal1" &&
          abs([$shape getDX] - round($::tm1_width * 1000)) < 10} {
        return [$shape getBlockVia]
      }
    }
  }
  error "pdn: no TopMetal1 to TopMetal2 via of the mesh width on $net"
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set tm1 [$tech findLayer TopMetal1]
set tm2 [$tech findLayer TopMetal2]
set strap_half [expr {round($tm1_width * 500)}]
set tm1_lines {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [$shape getTechLayer] eq $tm1} {
        lappend tm1_lines [list [$shape xMin] [$shape xMax]]
      }
    }
  }
}
set vdd_swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
set vss_swire [odb::dbSWire_create [$block findNet VSS] ROUTED]
set vdd_via [mesh_via VDD]
set vss_via [mesh_via VSS]
set tied 0
foreach side {north south} {
  set vdd_line [ring_line VDD $side]
  set vss_line [ring_line VSS $side]
  foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_IOPad(In|Out)} [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    if {($side eq "north" && [$box yMin] < [$vdd_line yMax]) || ($side eq "south" && [$box yMax] > [$vdd_line yMin])} {
      continue
    }
    if {$side eq "north" && [$inst getOrient] ne "MX" || $side eq "south" && [$inst getOrient] ne "R0"} {
      error "pdn: [$inst getName] on the $side side has orientation [$inst getOrient]"
    }

    # find the rails from the pad's own view: outer VDD rail and inner VSS rail on TopMetal1
    set rails {}
    foreach pin {vdd vss} {
      set mterm [[$inst getMaster] findMTerm $pin]
      foreach mpin [$mterm getMPins] {
        foreach geometry [$mpin getGeometry] {
          if {[$geometry getTechLayer] eq $tm1 && [$geometry getDX] == [[$inst getMaster] getWidth]} {
            if {$side eq "north"} {
              dict set rails $pin [list [expr {[$box yMax] - [$geometry yMax]}] [expr {[$box yMax] - [$geometry yMin]}]]
            } else {
              dict set rails $pin [list [expr {[$box yMin] + [$geometry yMin]}] [expr {[$box yMin] + [$geometry yMax]}]]
            }
          }
        }
      }
    }

    # put the VSS strap between the mesh lines, and the VDD strap a quarter pad away from it
    set vss_x ""
    for {set x [expr {[$box xMin] + 10000}]} {$x <= [$box xMax] - 10000} {incr x 1000} {
      set clear 1
      foreach line $tm1_lines {
        if {$x + $strap_half + 3000 > [lindex $line 0] && $x - $strap_half - 3000 < [lindex $line 1]} {
          set clear 0
          break
        }
      }
      if {$clear} {
        set vss_x $x
        break
      }
    }
    if {$vss_x eq ""} {
      continue
    }
    set middle [expr {([$box xMin] + [$box xMax]) / 2}]
    set vdd_x [expr {$vss_x < $middle ? $vss_x + 20000 : $vss_x - 20000}]

    lassign [dict get $rails vdd] vdd_y0 vdd_y1
    lassign [dict get $rails vss] vss_y0 vss_y1
    if {$side eq "north"} {
      odb::dbSBox_create $vdd_swire $tm2 [expr {$vdd_x - $strap_half}] [$vdd_line yMin] \
        [expr {$vdd_x + $strap_half}] $vdd_y1 STRIPE
      odb::dbSBox_create $vss_swire $tm1 [expr {$vss_x - $strap_half}] [$vss_line yMin] \
        [expr {$vss_x + $strap_half}] $vss_y1 STRIPE
    } else {
      odb::dbSBox_create $vdd_swire $tm2 [expr {$vdd_x - $strap_half}] $vdd_y0 \
        [expr {$vdd_x + $strap_half}] [$vdd_line yMax] STRIPE
      odb::dbSBox_create $vss_swire $tm1 [expr {$vss_x - $strap_half}] $vss_y0 \
        [expr {$vss_x + $strap_half}] [$vss_line yMax] STRIPE
    }
    odb::dbSBox_create $vdd_swire $vdd_via $vdd_x [expr {($vdd_y0 + $vdd_y1) / 2}] STRIPE
    odb::dbSBox_create $vss_swire $vss_via $vss_x [expr {([$vss_line yMin] + [$vss_line yMax]) / 2}] STRIPE
    incr tied
  }
}
puts "pdn: $tied north and south pads tied to the ring"

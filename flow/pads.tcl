# Pad ring

# Return the database name of a port's pad, or of one bit of a bus
proc pad_of {port {bit ""}} {
  set inst [find_pad $port $bit]
  if {$inst eq "NULL"} {
    error "pad of $port $bit is missing from the netlist"
  }
  return [$inst getName]
}

# Return the supply pads of one kind, in index order
proc supply_pads {kind} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [plain_name [$inst getName]]
    if {[regexp "^u_pad_${kind}_(\\d+)$" $name -> index] ||
        [regexp "^u_pad_${kind}\\\[(\\d+)\\\]\\.u_pad$" $name -> index]} {
      lappend names [list $index [$inst getName]]
    }
  }
  return [lmap entry [lsort -integer -index 0 $names] {lindex $entry 1}]
}

# Find the link count from the receive pads
set links 0
while {[find_pad lnk_rx $links] ne "NULL"} {
  incr links
}
puts "pads: $links links"

# Fixed signal pads, each side in ring order (clockwise)
set north_fixed [list \
  [pad_of clk_a] [pad_of clk_b] \
  [pad_of up_clk] [pad_of up_rx_v] [pad_of up_rx_d 3] [pad_of up_rx_d 2] [pad_of up_rx_d 1] [pad_of up_rx_d 0] \
  [pad_of fault_n] \
  [pad_of up_tx_clk] [pad_of up_tx_v] [pad_of up_tx_d 3] [pad_of up_tx_d 2] [pad_of up_tx_d 1] [pad_of up_tx_d 0]]
# rst_n takes the north end of the west side, beside the clock select and the reset
# synchronizers in the north-west corner, so that its path to them stays short
set west_fixed [list \
  [pad_of scan_out 1] [pad_of scan_in 1] [pad_of scan_out 0] [pad_of scan_in 0] [pad_of scan_en] [pad_of test_mode] \
  [pad_of spi_miso] [pad_of spi_mosi] [pad_of spi_cs_n] [pad_of spi_clk] \
  [pad_of rst_n]]

# Share the links between the sides in link_sides, so that each of them keeps about the
# same number of free sites for supply pads. A side without links gives all its free
# sites to supplies. Links run clockwise from the first side's start.
set fixed_count [dict create north [llength $north_fixed] east 0 south 0 west [llength $west_fixed]]
set free_sites [expr {4 * $sites_per_side - [llength $north_fixed] - [llength $west_fixed] - 2 * $links}]
if {$free_sites < 8} {
  error "pads: $links links leave $free_sites sites, fewer than a VDD and a VSS pad on each side"
}
set spare_elsewhere 0
foreach side {north east south west} {
  if {$side ni $link_sides} {
    incr spare_elsewhere [expr {$sites_per_side - [dict get $fixed_count $side]}]
  }
}
set supply_target [expr {double($free_sites - $spare_elsewhere) / [llength $link_sides]}]
set link_share [dict create north 0 east 0 south 0 west 0]
set assigned 0
foreach side $link_sides {
  set share [expr {int(round(($sites_per_side - [dict get $fixed_count $side] - $supply_target) / 2.0))}]
  set share [expr {max(0, min($share, $links - $assigned))}]
  dict set link_share $side $share
  incr assigned $share
}
dict incr link_share [lindex $link_sides end] [expr {$links - $assigned}]

set link_units {}
for {set index 0} {$index < $links} {incr index} {
  lappend link_units [list [pad_of lnk_rx $index] [pad_of lnk_tx $index]]
}
set next_link 0
foreach side {north east south west} {
  set count [dict get $link_share $side]
  dict set side_links $side [lrange $link_units $next_link [expr {$next_link + $count - 1}]]
  incr next_link $count
}

# Signal units of each side in clockwise order: a link's receive and transmit pads travel together
set units(north) [concat [lmap pad $north_fixed {list $pad}] [dict get $side_links north]]
set units(east) [dict get $side_links east]
set units(south) [dict get $side_links south]
set units(west) [concat [dict get $side_links west] [lmap pad $west_fixed {list $pad}]]

# Deal the supply pads to the sides: each pad goes to the side with the most free sites,
# and among those to the one with the fewest pads of its kind, so that every side gets
# a VDD and a VSS pad before any side gets a second.
set vdd [supply_pads vdd]
set vss [supply_pads vss]
set iovdd [supply_pads iovdd]
set iovss [supply_pads iovss]
puts "pads: [llength $vdd] VDD, [llength $vss] VSS, [llength $iovdd] IOVDD, [llength $iovss] IOVSS"
set supply_queue {}
set most [expr {max([llength $vdd], [llength $vss], [llength $iovdd], [llength $iovss])}]
for {set index 0} {$index < $most} {incr index} {
  foreach kind {vdd vss iovdd iovss} {
    set pad [lindex [set $kind] $index]
    if {$pad ne ""} {
      lappend supply_queue [list $kind $pad]
    }
  }
}
foreach side {north east south west} {
  set room($side) [expr {$sites_per_side - [llength [join $units($side)]]}]
  set supplies($side) {}
  foreach kind {vdd vss iovdd iovss} {
    set held($side,$kind) 0
  }
}
foreach entry $supply_queue {
  lassign $entry kind pad
  set best ""
  foreach side {north east south west} {
    if {$room($side) == 0} {
      continue
    }
    if {$best eq "" || $held($side,$kind) < $held($best,$kind) ||
        ($held($side,$kind) == $held($best,$kind) && $room($side) > $room($best))} {
      set best $side
    }
  }
  if {$best eq ""} {
    error "pads: no site is left for $pad"
  }
  lappend supplies($best) $pad
  incr room($best) -1
  incr held($best,$kind)
}

# Spread each side's supply pads evenly between its signal units
proc merge_side {signal_units supply_pads} {
  set gaps [expr {[llength $signal_units] + 1}]
  set order {}
  set count [llength $supply_pads]
  for {set gap 0} {$gap < $gaps} {incr gap} {
    set here [expr {int(($gap + 1) * $count / double($gaps)) - int($gap * $count / double($gaps))}]
    for {set index 0} {$index < $here} {incr index} {
      lappend order [list supply [lindex $supply_pads 0]]
      set supply_pads [lrange $supply_pads 1 end]
    }
    if {$gap < [llength $signal_units]} {
      foreach pad [lindex $signal_units $gap] {
        lappend order [list signal $pad]
      }
    }
  }
  return $order
}

# Join the pads' supply pins to the chip supplies before the rails are joined by abutment
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# Make the pad rows
set ring_offset_die [expr {$seal_offset + $bond_size}]
make_fake_io_site -name IOLibSite -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $ring_offset_die

# Place the pads of each side. Rows run west to east and south to north, so the
# clockwise lists of the east and south sides are reversed. A supply pad never abuts
# another pad: a 1 um I/O filler stands between them, taken from the slack at the side's
# ends. The kit's VDD and IOVDD pads draw contacts 0.085 um from an edge, and every pad
# draws them 0.09 um or more from its edges, so two abutting pads may have contacts
# 0.175 um apart, below the contact space of 0.18 um (Cnt.b).
set side_start [expr {$ring_offset_die + $pad_depth}]
set side_length [expr {$die_size - 2.0 * $side_start}]
set pad_spacer 1.0
foreach side {north east south west} row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  set order [merge_side $units($side) $supplies($side)]
  if {$side in {east south}} {
    set order [lreverse $order]
  }
  set spacers 0
  for {set index 1} {$index < [llength $order]} {incr index} {
    if {[lindex $order $index 0] eq "supply" || [lindex $order [expr {$index - 1}] 0] eq "supply"} {
      incr spacers
    }
  }
  set slack [expr {$side_length - [llength $order] * $pad_width - $spacers * $pad_spacer}]
  if {$slack < 0} {
    error "pads: the $side side needs [expr {-$slack}] um more"
  }
  set position [expr {$side_start + floor($slack / 2.0)}]
  set previous ""
  foreach entry $order {
    lassign $entry kind pad
    if {$previous ne "" && ($kind eq "supply" || $previous eq "supply")} {
      set position [expr {$position + $pad_spacer}]
    }
    place_pad -row $row -location $position $pad
    set position [expr {$position + $pad_width}]
    set previous $kind
  }
  puts "pads: $side [llength $order] pads, [llength $supplies($side)] of them supplies, $spacers spacers"
}

# Place corners, fillers and bond pads
place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
global_connect
connect_by_abutment
place_bondpad -bond bondpad_70x70 u_pad_* -offset [list 5.0 [expr {-$bond_size}]]

# Declare each signal port on its bond pad's Metal5 shape. The bond pad carries the stack up
# to TopMetal2 for the bond wire, but no signal of the chip is routed above Metal5, and
# the ports count as signal shapes.
set block [ord::get_db_block]
set port_layer [[[ord::get_db] getTech] findLayer Metal5]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    odb::dbBPin_destroy $bpin
  }
  foreach box $boxes {
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $port_layer {*}$box
    $bpin setPlacementStatus FIRM
  }
}
remove_io_rows

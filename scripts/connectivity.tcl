# Block connectivity and cut lines

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow common.tcl]

set started [clock milliseconds]
set database [expr {[info exists ::env(CONNECTIVITY_DB)] ? $::env(CONNECTIVITY_DB) : "$pnr_dir/2_place.odb"}]
set report_dir [expr {[info exists ::env(CONNECTIVITY_REPORTS)] ? $::env(CONNECTIVITY_REPORTS) : "$pnr_dir/reports"}]

# Check the extra cut lines before the long steps
set given_cuts {}
if {[info exists ::env(CONNECTIVITY_CUTS)]} {
  foreach {axis position} $::env(CONNECTIVITY_CUTS) {
    if {$axis ni {x y} || ![string is double -strict $position]} {
      error "connectivity: CONNECTIVITY_CUTS takes pairs of x or y and a position in um, not '$axis $position'"
    }
    lappend given_cuts [list $axis [format %.2f $position]]
  }
}

# Read the database
if {![file exists $database]} {
  error "connectivity: no database at $database"
}
puts "connectivity: reading $database"
read_db $database
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / $dbu}]
set core_y0 [expr {[$core yMin] / $dbu}]
set core_x1 [expr {[$core xMax] / $dbu}]
set core_y1 [expr {[$core yMax] / $dbu}]
set die [$block getDieArea]
set die_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set die_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]

# Blocks by instance name. The macro rules are tried first, because the banks, the
# calibration and the queue lie inside the gather and the scheduler.
set macro_rules {
  SB {status banks} {^u_core\.u_gather\.u_bank[01]\.u_macro$}
  QC {queue and calibration} {^u_core\.(u_sched\.u_queue|u_gather\.u_cal)\.u_macro$}
  R01 {recorders 0-1} {^u_core\.u_frec\.g_rec\[[01]\]\.u_ram\.u_macro$}
  R23 {recorders 2-3} {^u_core\.u_frec\.g_rec\[[23]\]\.u_ram\.u_macro$}
  R45 {recorders 4-5} {^u_core\.u_frec\.g_rec\[[45]\]\.u_ram\.u_macro$}
  R67 {recorders 6-7} {^u_core\.u_frec\.g_rec\[[67]\]\.u_ram\.u_macro$}
  UB {upstream buffers} {^u_core\.u_uplink\.u_(rx|tx)buf\.u_macro$}
}
set logic_rules {
  GA gather {^u_core\.u_gather\.}
  SC scheduler {^u_core\.u_sched\.}
  RP {register port} {^u_core\.u_spi\.}
  UL uplink {^u_core\.u_uplink\.}
  RC {recorder control} {^u_core\.u_frec\.}
  CR {clock and reset} {^u_core\.(u_clkrst|u_rst_\w+)\.}
}
set pad_labels {north PN east PE south PS west PW}
set block_names [dict create PN {north pads} PE {east pads} PS {south pads} PW {west pads} TL {top level}]
foreach {label name pattern} [concat $macro_rules $logic_rules] {
  dict set block_names $label $name
}

# Sort the pins of every cell type once
proc pin_kind {mterm} {
  global pin_kinds
  if {![info exists pin_kinds($mterm)]} {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
      set kind supply
    } elseif {[regexp {^(CLK|GATE_N|[AB]_(BIST_)?CLK)$} $name]} {
      set kind clock
    } elseif {[regexp {^(RESET_B|SET_B)$} $name]} {
      set kind reset
    } elseif {$name eq "SCE"} {
      set kind scan_enable
    } elseif {$name eq "SCD"} {
      set kind scan_data
    } elseif {$name in {L_HI L_LO}} {
      set kind tie
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      set kind output
    } else {
      set kind input
    }
    set pin_kinds($mterm) $kind
  }
  return $pin_kinds($mterm)
}

# Count the signal inputs and outputs of every cell type once
proc pin_counts {master} {
  global master_pins
  if {![info exists master_pins($master)]} {
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
      switch [pin_kind $mterm] {
        supply {}
        output - tie {incr outputs}
        default {incr inputs}
      }
    }
    set master_pins($master) [list $inputs $outputs]
  }
  return $master_pins($master)
}

# Find the block of every instance
set cell_counts [dict create]
set unplaced 0
set buffers {}
set loose_logic {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [plain_name [$inst getName]]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set center($inst) [list $x $y]
  if {![$inst isPlaced]} {
    incr unplaced
  }
  set label ""
  if {[$master isBlock]} {
    foreach {rule_label rule_name pattern} $macro_rules {
      if {[regexp $pattern $name]} {
        set label $rule_label
        break
      }
    }
    if {$label eq ""} {
      error "connectivity: macro $name belongs to no macro pair"
    }
    lappend macros [list $name [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
      [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
    set pin_exact($inst) 1
  } elseif {![$master isCore] && ($x < $core_x0 || $x > $core_x1 || $y < $core_y0 || $y > $core_y1)} {
    set dx [expr {$x - $die_x}]
    set dy [expr {$y - $die_y}]
    if {abs($dx) > abs($dy)} {
      set side [expr {$dx > 0 ? "east" : "west"}]
    } else {
      set side [expr {$dy > 0 ? "north" : "south"}]
    }
    set label [dict get $pad_labels $side]
    set pin_exact($inst) 1
  } elseif {[regexp {^u_core\.g_grp\[(\d+)\]\.} $name -> group]} {
    set label G$group
    dict set block_names $label "link group $group"
  } elseif {[string match u_core.* $name]} {
    foreach {rule_label rule_name pattern} $logic_rules {
      if {[regexp $pattern $name]} {
        set label $rule_label
        break
      }
    }
    if {$label eq ""} {
      error "connectivity: $name belongs to no block"
    }
  }
  set owner($inst) $label

  # keep the nets of every buffer and inverter, and of the gates outside the blocks
  if {[$master isCore]} {
    lassign [pin_counts $master] input_count output_count
    if {$output_count == 1 && ($input_count == 1 || ($input_count > 1 && $label eq ""))} {
      set inputs {}
      set output NULL
      foreach iterm [$inst getITerms] {
        set kind [pin_kind [$iterm getMTerm]]
        if {$kind eq "supply" || [$iterm getNet] eq "NULL"} {
          continue
        }
        if {$kind in {output tie}} {
          set output [$iterm getNet]
        } else {
          lappend inputs [$iterm getNet]
        }
      }
      if {$output ne "NULL" && [llength $inputs] == 1 && $input_count == 1} {
        lappend buffers [list [lindex $inputs 0] $output $label]
      } elseif {$output ne "NULL" && [llength $inputs] > 0} {
        lappend loose_logic $inst
        set logic_nets($inst) [list $inputs $output]
      }
    }
  }
  if {$label ne ""} {
    dict incr cell_counts $label
  }
}
if {[llength $macros] == 0} {
  error "connectivity: the database holds no macros"
}
set loose_buffers [llength [lsearch -all -index 2 -exact $buffers ""]]
puts "connectivity: [llength $macros] macros, $loose_buffers buffers and inverters and [llength $loose_logic] gates outside the blocks"

# Join the nets on both sides of every buffer and inverter
proc find_root {net} {
  global parent
  set root $net
  while {$parent($root) ne $root} {
    set root $parent($root)
  }
  while {$parent($net) ne $root} {
    set next $parent($net)
    set parent($net) $root
    set net $next
  }
  return $root
}
set signal_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    set parent($net) $net
    lappend signal_nets $net
  }
}
foreach entry $buffers {
  lassign $entry input output label
  if {[info exists parent($input)] && [info exists parent($output)]} {
    set parent([find_root $output]) [find_root $input]
  }
}

# Walk every net once for its pin box and what its pins say about it
set net_boxes {}
foreach net $signal_nets {
  set root [find_root $net]
  if {[$net getSigType] eq "CLOCK"} {
    set excluded($root) clock
  }
  set pins 0
  set x0 1e9
  set y0 1e9
  set x1 -1e9
  set y1 -1e9
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set kind [pin_kind [$iterm getMTerm]]
    if {$kind in {clock reset scan_enable tie}} {
      set excluded($root) $kind
    }

    # Leave the scan inputs out of the blocks, since the chains are stitched in
    # placement order and a hop between two blocks says nothing about the floorplan
    if {$kind ne "scan_data"} {
      lappend root_insts($root) $inst
      if {$owner($inst) eq "" && [info exists logic_nets($inst)] && $kind ne "output"} {
        incr pending_loads($root)
      } elseif {$owner($inst) ne "" && $kind ne "output"} {
        lappend load_blocks($root) $owner($inst)
      }
    }
    if {[info exists pin_exact($inst)]} {
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    } else {
      lassign $center($inst) x y
    }
    set x0 [expr {min($x0, $x)}]
    set y0 [expr {min($y0, $y)}]
    set x1 [expr {max($x1, $x)}]
    set y1 [expr {max($y1, $y)}]
    incr pins
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set x0 [expr {min($x0, $x)}]
    set y0 [expr {min($y0, $y)}]
    set x1 [expr {max($x1, $x)}]
    set y1 [expr {max($y1, $y)}]
    incr pins
  }
  if {$pins >= 2} {
    lappend net_boxes [list $x0 $y0 $x1 $y1]
  }
}
puts "connectivity: [llength $signal_nets] signal nets, [llength $net_boxes] with two or more pins"
if {$unplaced > 0} {
  puts "connectivity: $unplaced cells are not placed, so the nets across the cut lines are not counted"
}

# Give each gate outside the blocks to the one block that all its loads belong to, level
# by level back from the loads. Synthesis leaves a few such gates at the top (for
# example the OR of the three link groups' buses), and repair adds more.
set pending $loose_logic
while {[llength $pending] > 0} {
  set left {}
  foreach inst $pending {
    lassign $logic_nets($inst) inputs output
    if {![info exists parent($output)]} {
      lappend left $inst
      continue
    }
    set root [find_root $output]
    set blocks [expr {[info exists load_blocks($root)] ? [lsort -unique $load_blocks($root)] : {}}]
    if {[info exists pending_loads($root)] || [llength $blocks] != 1} {
      lappend left $inst
      continue
    }
    set owner($inst) [lindex $blocks 0]
    dict incr cell_counts $owner($inst)
    foreach input $inputs {
      if {![info exists parent($input)]} {
        continue
      }
      set input_root [find_root $input]
      lappend load_blocks($input_root) $owner($inst)
      if {[incr pending_loads($input_root) -1] == 0} {
        unset pending_loads($input_root)
      }
    }
  }
  if {[llength $left] == [llength $pending]} {
    break
  }
  set pending $left
}
foreach inst $pending {
  set owner($inst) TL
  dict incr cell_counts TL
}
puts "connectivity: [expr {[llength $loose_logic] - [llength $pending]}] gates joined the block of their loads, [llength $pending] stay at the top level"

# Count each joined net once for every pair of blocks it reaches
set order {}
foreach label [lsort -dictionary [dict keys $cell_counts]] {
  if {[regexp {^G\d+$} $label]} {
    lappend order $label
  }
}
foreach label {GA SC RP UL RC CR SB QC R01 R23 R45 R67 UB PN PE PS PW TL} {
  if {[dict exists $cell_counts $label]} {
    lappend order $label
  } elseif {$label ne "TL"} {
    error "connectivity: no instance of [dict get $block_names $label] was found"
  }
}
set pairs [dict create]
set leaving [dict create]
set left_out [dict create clock {0 0} reset {0 0} scan_enable {0 0} tie {0 0}]
set joined 0
foreach root [array names root_insts] {
  set blocks {}
  foreach inst [lsort -unique $root_insts($root)] {
    if {$owner($inst) ne ""} {
      lappend blocks $owner($inst)
    }
  }
  set blocks [lsort -unique $blocks]
  if {[info exists excluded($root)]} {
    lassign [dict get $left_out $excluded($root)] nets crossing
    dict set left_out $excluded($root) [list [incr nets] [expr {$crossing + ([llength $blocks] > 1)}]]
    continue
  }
  if {[llength $blocks] < 2} {
    continue
  }
  incr joined
  foreach first $blocks {
    dict incr leaving $first
    foreach second $blocks {
      if {[lsearch $order $first] < [lsearch $order $second]} {
        dict incr pairs "$first $second"
      }
    }
  }
}
set pair_list {}
dict for {pair nets} $pairs {
  lappend pair_list [list {*}$pair $nets]
}
foreach entry [lsort -integer -decreasing -index 2 $pair_list] {
  lassign $entry first second nets
  puts "connectivity: pair $first $second $nets"
}
puts "connectivity: $joined nets join two or more blocks"

# Format a simple reStructuredText table, text to the left and figures to the right
proc rst_table {header rows} {
  set widths [lmap cell $header {string length $cell}]
  foreach row $rows {
    set index 0
    foreach cell $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set lines [list $rule]
  foreach row [concat [list $header] $rows] {
    set cells {}
    foreach cell $row width $widths {
      if {[regexp {^[-+]?[0-9.,]+$} $cell] && $row ne $header} {
        lappend cells [format %*s $width $cell]
      } else {
        lappend cells [format %-*s $width $cell]
      }
    }
    lappend lines [string trimright [join $cells "  "]]
    if {$row eq $header} {
      lappend lines $rule
    }
  }
  lappend lines $rule
  return [join $lines \n]
}

# Write the connectivity table
file mkdir $report_dir
set block_rows {}
foreach label $order {
  lappend block_rows [list $label [dict get $block_names $label] [dict get $cell_counts $label] \
    [expr {[dict exists $leaving $label] ? [dict get $leaving $label] : 0}]]
}
set matrix_rows {}
foreach first $order {
  set row [list $first]
  foreach second $order {
    if {$first eq $second} {
      lappend row -
    } elseif {[dict exists $pairs "$first $second"]} {
      lappend row [dict get $pairs "$first $second"]
    } elseif {[dict exists $pairs "$second $first"]} {
      lappend row [dict get $pairs "$second $first"]
    } else {
      lappend row 0
    }
  }
  lappend matrix_rows $row
}
set source [string map [list $flow_root/ ""] $database]
if {[info exists ::env(CONNECTIVITY_RUN)]} {
  set source "the placement of $::env(CONNECTIVITY_RUN) ($source)"
}
set left_out_rows {}
foreach {kind words} {
  clock {reach a clock pin (CLK, GATE_N, [AB]_CLK, [AB]_BIST_CLK) or are marked as clocks}
  reset {reach an asynchronous reset or set pin (RESET_B, SET_B)}
  scan_enable {reach a scan-enable pin (SCE)}
  tie {are driven by a tie cell (L_HI, L_LO)}
} {
  lassign [dict get $left_out $kind] nets crossing
  lappend left_out_rows [list "Nets that $words" $nets $crossing]
}
set file [open $report_dir/connectivity.rst w]
puts $file "Block connectivity
==================

Generated by scripts/connectivity.tcl from $source.

The table counts the signal nets of petrolina_vbi between every pair of blocks. A net
is traced through every buffer and inverter, inside a block or not, and counts once for
each pair of blocks that it joins, so a net that reaches three blocks adds to three
pairs. Scan inputs (SCD) do not join a net to a block, because the chains are stitched
in placement order. Each gate outside the blocks joins the block that all its loads
are in. That was true of [expr {[llength $loose_logic] - [llength $pending]}] of the [llength $loose_logic] such gates, and the others form the top
level (TL). Pads belong to the side of the die that they stand on.

Supply nets and the bond-pad nets of the pad ring are left out, and so are the nets in
the next table.

[rst_table {{Left out} Nets {Between blocks}} $left_out_rows]

Blocks
------

The last column counts the nets that join the block to at least one other block.

[rst_table {Label Block Cells {Nets leaving}} $block_rows]

Nets between blocks
-------------------

[rst_table [concat Block $order] $matrix_rows]"
close $file
puts "connectivity: wrote $report_dir/connectivity.rst"

# Measure free length along a line, less the intervals that cover it
proc open_length {intervals low high} {
  set covered 0.0
  set reach $low
  foreach interval [lsort -real -index 0 $intervals] {
    lassign $interval start end
    set start [expr {max($start, $reach)}]
    set end [expr {min($end, $high)}]
    if {$end > $start} {
      set covered [expr {$covered + $end - $start}]
      set reach $end
    }
  }
  return [expr {$high - $low - $covered}]
}

# Find the cut lines, through the middle of every macro and at quarters of the core
set cuts [dict create]
foreach macro $macros {
  lassign $macro name x0 y0 x1 y1
  if {[regexp {([a-z]+\d?)(\[(\d)\])?\.(u_ram\.)?u_macro$} $name -> short - index]} {
    set short [string cat $short $index]
  } else {
    set short $name
  }
  dict lappend cuts [list y [format %.2f [expr {($y0 + $y1) / 2.0}]]] $short
  dict lappend cuts [list x [format %.2f [expr {($x0 + $x1) / 2.0}]]] $short
}
foreach share {0.25 0.50 0.75} {
  dict lappend cuts [list y [format %.2f [expr {$core_y0 + $share * ($core_y1 - $core_y0)}]]] \
    "[expr {round(100 * $share)}] % of core"
  dict lappend cuts [list x [format %.2f [expr {$core_x0 + $share * ($core_x1 - $core_x0)}]]] \
    "[expr {round(100 * $share)}] % of core"
}
foreach key $given_cuts {
  dict lappend cuts $key given
}

# Take the track pitch of each layer from the database's track grid
set tech [[ord::get_db] getTech]
foreach layer_name {Metal2 Metal3 Metal4 Metal5} {
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    error "connectivity: no track grid on $layer_name"
  }
  if {[$layer getDirection] eq "VERTICAL"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  dict set pitch $layer_name [expr {$step / $dbu}]
  dict set usable $layer_name [expr {1.0 - [dict get $route_layer_adjustments $layer_name]}]
}

# Each strap pitch over a macro holds one VDD and one VSS strap on Metal5
set strap_share [expr {2.0 * $macro_strap_width / $macro_strap_pitch}]

# Count nets and tracks across every line
set rows [dict create x {} y {}]
set worst [dict create]
foreach key [lsort -index 0 -decreasing [lsort -index 1 -real [dict keys $cuts]]] {
  lassign $key axis position
  set through [join [lsort -unique [dict get $cuts $key]] ", "]
  set nets 0
  if {$axis eq "y"} {
    foreach box $net_boxes {
      lassign $box x0 y0 x1 y1
      if {$y0 < $position && $y1 > $position && $x1 > $core_x0 && $x0 < $core_x1} {
        incr nets
      }
    }
    set covered {}
    foreach macro $macros {
      lassign $macro name x0 y0 x1 y1
      if {$y0 - $macro_halo < $position && $y1 + $macro_halo > $position} {
        lappend covered [list [expr {$x0 - $macro_halo}] [expr {$x1 + $macro_halo}]]
      }
    }
    set open [open_length $covered $core_x0 $core_x1]
    set first [expr {$open / [dict get $pitch Metal2] * [dict get $usable Metal2]}]
    set second [expr {$open / [dict get $pitch Metal4] * [dict get $usable Metal4]}]
    set layers {Metal2 Metal4}
  } else {
    foreach box $net_boxes {
      lassign $box x0 y0 x1 y1
      if {$x0 < $position && $x1 > $position && $y1 > $core_y0 && $y0 < $core_y1} {
        incr nets
      }
    }
    set covered {}
    set bodies {}
    foreach macro $macros {
      lassign $macro name x0 y0 x1 y1
      if {$x0 - $macro_halo < $position && $x1 + $macro_halo > $position} {
        lappend covered [list [expr {$y0 - $macro_halo}] [expr {$y1 + $macro_halo}]]
      }
      if {$x0 < $position && $x1 > $position} {
        lappend bodies [list $y0 $y1]
      }
    }
    set open [open_length $covered $core_y0 $core_y1]
    set over_macros [expr {$core_y1 - $core_y0 - [open_length $bodies $core_y0 $core_y1]}]
    set first [expr {$open / [dict get $pitch Metal3] * [dict get $usable Metal3]}]
    set second [expr {($core_y1 - $core_y0 - $strap_share * $over_macros) / [dict get $pitch Metal5] * [dict get $usable Metal5]}]
    set layers {Metal3 Metal5}
  }
  set tracks [expr {round($first) + round($second)}]
  if {$unplaced > 0} {
    set nets "not counted"
    set ratio -
  } else {
    set ratio [format %.2f [expr {$tracks > 0 ? double($nets) / $tracks : 1e9}]]
  }
  dict lappend rows $axis [list $position $through $nets [format %.1f $open] [expr {round($first)}] \
    [expr {round($second)}] $tracks $ratio]
  puts [format "connectivity: cut %s = %.2f um (%s) nets %s, %d tracks (%s %d, %s %d), ratio %s" \
    $axis $position $through $nets $tracks [lindex $layers 0] [expr {round($first)}] \
    [lindex $layers 1] [expr {round($second)}] $ratio]
  if {$unplaced == 0 && (![dict exists $worst $axis] || $ratio > [lindex [dict get $worst $axis] 3])} {
    dict set worst $axis [list $position $nets $tracks $ratio]
  }
}
foreach {axis direction} {y horizontal x vertical} {
  if {[dict exists $worst $axis]} {
    lassign [dict get $worst $axis] position nets tracks ratio
    puts [format "connectivity: worst %s cut %s = %.2f um, %d nets over %d tracks, ratio %.2f" \
      $direction $axis $position $nets $tracks $ratio]
  }
}

# Write the cut table
set adjustments [join [lmap layer {Metal2 Metal3 Metal4 Metal5} {
  string cat "$layer " [dict get $route_layer_adjustments $layer]}] ", "]
set file [open $report_dir/cuts.rst w]
puts $file "Cut lines
=========

Generated by scripts/connectivity.tcl from $source.

Each line runs across the core of petrolina_vbi (x = [format %.2f $core_x0] to [format %.2f $core_x1] um,
y = [format %.2f $core_y0] to [format %.2f $core_y1] um), through the middle of a macro or at a quarter,
half or three quarters of the core. A net crosses a line when its pins lie on both
sides of it. Every net with two or more pins counts, clock, reset and scan-enable nets
included. Supply nets and the bond-pad nets are left out.[expr {[info exists ::env(CONNECTIVITY_CUTS)] ? "
Lines marked given were asked for in CONNECTIVITY_CUTS." : ""}][expr {$unplaced > 0 ? "

The nets are not counted, because $unplaced cells of this database are not placed." : ""}]

A horizontal line is crossed by Metal2 and Metal4 (pitch [dict get $pitch Metal2] um) along the part
that no macro or its [format %g $macro_halo] um halo covers. A vertical line is crossed by Metal3
(pitch [dict get $pitch Metal3] um) where no macro or halo is, and by Metal5 (pitch [dict get $pitch Metal5] um) along
its whole length, less [format %.0f [expr {100 * $strap_share}]] % over each macro for the supply straps. Each
layer's tracks are multiplied by one less its global-route adjustment ($adjustments).
The ratio is nets over tracks.

Horizontal lines
----------------

[rst_table {{y (um)} Through Nets {Open (um)} Metal2 Metal4 Tracks Ratio} [dict get $rows y]]

Vertical lines
--------------

[rst_table {{x (um)} Through Nets {Open (um)} Metal3 Metal5 Tracks Ratio} [dict get $rows x]]"
close $file
puts "connectivity: wrote $report_dir/cuts.rst"
puts "connectivity: done in [expr {([clock milliseconds] - $started) / 1000.0}] s"

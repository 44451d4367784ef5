# High-fanout net trees

# Return the signal nets with more loads than the limit, leaving out clock nets
proc high_fanout_nets {limit} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] <= $limit} {
      continue
    }
    set clock 0
    foreach iterm $iterms {
      if {[[$iterm getMTerm] getName] in {CLK A_CLK B_CLK GATE_N}} {
        set clock 1
        break
      }
    }
    if {!$clock} {
      lappend nets $net
    }
  }
  return $nets
}

# Split located pins into groups of at most limit, cutting across the wider side each
# time in the ratio that leaves the fewest groups. Where a span is given, a group whose
# width and height add up to more is cut in two as well.
proc split_by_place {points limit {span 0}} {
  set groups [list $points]
  set done {}
  while {[llength $groups] > 0} {
    set group [lindex $groups 0]
    set groups [lrange $groups 1 end]
    set xs [lmap point $group {lindex $point 1}]
    set ys [lmap point $group {lindex $point 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set wide [expr {$span > 0 && $width + $height > $span && [llength $group] > 1}]
    if {[llength $group] <= $limit && !$wide} {
      lappend done $group
      continue
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $group]
    set count [llength $sorted]
    set parts [expr {max(2, ($count + $limit - 1) / $limit)}]
    set cut [expr {int(round(double($count) * ($parts / 2) / $parts))}]
    lappend groups [lrange $sorted 0 [expr {$cut - 1}]] [lrange $sorted $cut end]
  }
  return $done
}

# Rebuild the buffers behind one net as a balanced tree: take out the plain buffers that
# earlier steps put on it, split the loads by place into groups of at most eight, drive
# each group from a buffer at its middle, and repeat on the buffers.
proc build_fanout_tree {root_net buffer_master prefix {sig_type SIGNAL} {upper_limit 8} {leaf_span 0}} {
  set block [ord::get_db_block]
  $root_net setDoNotTouch 0

  # collect the loads behind the net's own buffers
  set sinks {}
  set nets [list $root_net]
  set doomed {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set out_net NULL
      if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
        set out_net [[$inst getFirstOutput] getNet]
      }

      # a buffer that drives another waiting net is a load here, since that net gets its own tree
      if {$out_net ne "NULL" && ![$out_net isDoNotTouch]} {
        lappend nets $out_net
        lappend doomed $inst
      } else {
        lassign [$inst getLocation] x y
        lappend sinks [list $iterm $x $y]
      }
    }
  }
  foreach inst $doomed {
    set out_net [[$inst getFirstOutput] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
  }
  foreach sink $sinks {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $root_net
  }

  # build the tree from the loads up
  set level 0
  set buffers 0
  set limit 8
  while {[llength $sinks] > $limit} {
    incr level
    set drivers {}
    set index 0
    foreach group [split_by_place $sinks $limit [expr {$level == 1 ? $leaf_span : 0}]] {
      set name ${prefix}_${level}_$index
      set buffer [odb::dbInst_create $block $buffer_master $name]
      set net [odb::dbNet_create $block ${name}_net]
      $net setSigType $sig_type
      [$buffer findITerm X] connect $net
      set x_sum 0
      set y_sum 0
      foreach sink $group {
        lassign $sink iterm x y
        $iterm disconnect
        $iterm connect $net
        incr x_sum $x
        incr y_sum $y
      }
      $buffer setLocation [expr {$x_sum / [llength $group]}] [expr {$y_sum / [llength $group]}]
      $buffer setPlacementStatus PLACED
      lassign [$buffer getLocation] x y
      lappend drivers [list [$buffer findITerm A] $x $y]
      incr index
      incr buffers
    }
    set sinks $drivers
    set limit $upper_limit
  }
  foreach sink $sinks {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $root_net
  }
  return [list [llength $doomed] $buffers $level]
}

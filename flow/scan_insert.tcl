# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_twin {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

# Find the scan enable behind its pad
set scan_en_pad [$block findInst u_pad_scan_en]
if {$scan_en_pad eq "NULL"} {
  error "scan: pad u_pad_scan_en is missing"
}
set scan_en_net [[$scan_en_pad findITerm p2c] getNet]
if {$scan_en_net eq "NULL"} {
  error "scan: the scan_en pad drives no net"
}

# Replace each flop by its scan twin under the same name. The scan input shares the
# data input until the chains are stitched after global placement.
set swapped 0
set kept [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twin $master_name]} {
    if {[string match *sdf* $master_name] || [string match *dfrb* $master_name]} {
      dict incr kept $master_name
    }
    continue
  }
  set twin [$db findMaster [dict get $scan_twin $master_name]]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set do_not_touch [$inst isDoNotTouch]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_en_net
  [$scan_inst findITerm SCD] connect [dict get $connections D]
  if {$do_not_touch} {
    $scan_inst setDoNotTouch 1
  }
  incr swapped
}
puts "scan: $swapped flops swapped for scan flops"
dict for {master count} $kept {
  puts "scan: $count instances of $master left as they are"
}
if {$swapped == 0} {
  error "scan: no flop was swapped"
}

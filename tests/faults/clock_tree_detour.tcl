# Deliberate bad input: puts four delay cells in front of one core_clk register's clock pin.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set flop NULL
foreach inst [$block getInsts] {
  if {[string match *u_core.u_sched.delay_left_q* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
    set flop $inst
    break
  }
}
set clock_pin [$flop findITerm CLK]
set net [$clock_pin getNet]
$clock_pin disconnect
lassign [$flop getLocation] x y
for {set stage 0} {$stage < 4} {incr stage} {
  set cell [odb::dbInst_create $block $master detour_$stage]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
  set net [odb::dbNet_create $block detour_net_$stage]
  [$cell findITerm X] connect $net
}
$clock_pin connect $net
puts "fault: [$flop getName] clocked through four delay cells"

# Deliberate bad input: puts two delay cells between the up_clk test mux and its root buffer.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set mux NULL
foreach inst [$block getInsts] {
  if {[string match *u_clkrst.u_upclk_tmux.u_mux [$inst getName]]} {
    set mux $inst
    break
  }
}
set output [$mux findITerm X]
set net [$output getNet]
$output disconnect
lassign [$mux getLocation] x y
set driver $output
for {set stage 0} {$stage < 2} {incr stage} {
  set cell [odb::dbInst_create $block $master up_detour_$stage]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  set stage_net [odb::dbNet_create $block up_detour_net_$stage]
  $driver connect $stage_net
  [$cell findITerm A] connect $stage_net
  set driver [$cell findITerm X]
}
$driver connect $net
puts "fault: up_clk passes two delay cells after [$mux getName]"

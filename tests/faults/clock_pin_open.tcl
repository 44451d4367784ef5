# Deliberate bad input: opens the scheduler queue's clock pin, and gates one register's clock through an AND.
set block [ord::get_db_block]

# Open the macro's clock pin
set macro NULL
foreach inst [$block getInsts] {
  if {[string match *u_sched.u_queue.u_macro [$inst getName]]} {
    set macro $inst
    break
  }
}
[$macro findITerm A_CLK] disconnect
puts "fault: [$macro getName]/A_CLK left open"

# Gate a register's clock with its own output
set flop NULL
foreach inst [$block getInsts] {
  if {[string match *u_core.u_sched.delay_left_q* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
    set flop $inst
    break
  }
}
set clock_pin [$flop findITerm CLK]
set clock_net [$clock_pin getNet]
$clock_pin disconnect
set gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_and2_1] planted_gate]
lassign [$flop getLocation] x y
$gate setLocation $x $y
$gate setPlacementStatus PLACED
[$gate findITerm A] connect $clock_net
[$gate findITerm B] connect [[$flop findITerm Q] getNet]
set gated_net [odb::dbNet_create $block planted_gate_net]
[$gate findITerm X] connect $gated_net
$clock_pin connect $gated_net
puts "fault: [$flop getName] clocked through planted_gate"

# Deliberate bad input: adds 3,000 delay cells under the hold repair's name prefix, about 3.5 % of the cell area.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
for {set index 0} {$index < 3000} {incr index} {
  odb::dbInst_create $block $master $::env(CHECK_HOLD_PREFIX)fault_$index
}
puts "fault: 3000 delay cells named $::env(CHECK_HOLD_PREFIX)fault_*"

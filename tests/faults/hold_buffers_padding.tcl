set block [ord::get_db_block]
set delay [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]

# FIVE THOUSAND HOLD BUFFERS ADDED
for { set i 0 } { $i < 5000 } { incr i } {
  odb::dbInst_create $block $delay hold_fault$i
}
puts "fault: 5000 delay cells added"

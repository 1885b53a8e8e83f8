set block [ord::get_db_block]
set delay [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]

# DELAY CELLS IN FRONT OF A TILE'S SCAN INPUT
# Some 40 ns at the slow corner, where shift mode leaves a scan input about 30 ns after its
# input delay, so that u_tile0's entry on chain 0 misses setup.
set pin [[$block findInst u_tile0] findITerm {scan_in[0]}]
set previous [$pin getNet]
$pin disconnect
for { set stage 0 } { $stage < 64 } { incr stage } {
  set cell [odb::dbInst_create $block $delay "fault_scan_delay_$stage"]
  [$cell findITerm A] connect $previous
  set previous [odb::dbNet_create $block "fault_scan_delay_net_$stage"]
  [$cell findITerm X] connect $previous
}
$pin connect $previous
puts "fault: 64 delay cells in front of u_tile0/scan_in\[0\]"

set block [ord::get_db_block]
set delay [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]

# DELAY CELLS IN PLACE OF THE TILE'S DATA BUFFERS
# The clock tree keeps its buffers, so every buffered data path grows by the delay cells on it.
# Spare buffers have no output net and stay as they are.
set swapped 0
foreach inst [$block getInsts] {
  if { ![string match sg13g2_buf_* [[$inst getMaster] getName]] } {
    continue
  }
  set net [[$inst findITerm X] getNet]
  if { $net != "NULL" && [$net getSigType] != "CLOCK" } {
    $inst swapMaster $delay
    incr swapped
  }
}
puts "fault: $swapped data buffers made delay cells"

set block [ord::get_db_block]
set db [ord::get_db]

# EVERY DRIVE 2 CELL OF THE TILE AT DRIVE 1
set weakened 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { [regexp {^(sg13g2_\w+)_2$} $name -> base] && [$db findMaster ${base}_1] != "NULL" } {
    $inst swapMaster [$db findMaster ${base}_1]
    incr weakened
  }
}
puts "fault: $weakened cells weakened to drive 1"

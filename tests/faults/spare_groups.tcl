# Deliberate test fault: every other spare group of the tile is removed.
set removed 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [regexp {^spare_(\d+)_} [$inst getName] -> group] && [scan $group %d] % 2 == 1 } {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "fault: $removed cells of the odd spare groups removed"

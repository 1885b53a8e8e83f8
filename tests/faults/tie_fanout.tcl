set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_tiehi]

proc tie_net { inst } {
  [$inst findITerm L_HI] getNet
}

proc tie_loads { inst } {
  set net [tie_net $inst]
  expr { $net == "NULL" ? 0 : [llength [$net getITerms]] - 1 }
}

# LOADS OF THE NEAREST TIES ON ONE TIE
# The loads of the nearest tiehi cells move onto the first one until it holds twice the bound.
# The emptied ties are removed, so that only the fanout is wrong.
set ties {}
foreach inst [$block getInsts] {
  if { [$inst getMaster] != $master } {
    continue
  }
  set net [tie_net $inst]
  if { $net != "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] > 1 } {
    lappend ties $inst
  }
}
if { [llength $ties] < 2 } {
  error "fewer than two loaded tiehi cells"
}
set target [lindex $ties 0]
set target_net [tie_net $target]
lassign [$target getLocation] target_x target_y
set others [lmap inst [lrange $ties 1 end] {
  lassign [$inst getLocation] x y
  list [expr { abs($x - $target_x) + abs($y - $target_y) }] $inst
}]

set emptied 0
foreach pair [lsort -integer -index 0 $others] {
  if { [tie_loads $target] >= 2 * $::env(TIE_MAX_FANOUT) } {
    break
  }
  set inst [lindex $pair 1]
  set net [tie_net $inst]
  foreach iterm [$net getITerms] {
    if { [$iterm getInst] != $inst } {
      $iterm disconnect
      $iterm connect $target_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr emptied
}
puts "fault: loads of $emptied tiehi cells moved onto [$target getName], now [tie_loads $target] loads"

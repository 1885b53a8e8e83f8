set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_tielo]
set reach [expr { 2 * $::env(TIE_MAX_DISTANCE) * [$block getDbUnitsPerMicron] }]

# SPARES IN USE
set in_use {}
foreach inst [$block getInsts] {
  if { ![string match spare_* [$inst getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      foreach load [[$iterm getNet] getITerms] {
        if { $load != $iterm && [[$load getMTerm] getName] ne "SCD" } {
          lappend in_use [$inst getLocation]
          break
        }
      }
    }
  }
}

# ONE TIE EMPTIED FAR FROM THEM
# Its output is taken off its net, so that the tie has no load and its loads no driver.
set chosen ""
foreach inst [$block getInsts] {
  if { [$inst getMaster] != $master } {
    continue
  }
  set net [[$inst findITerm L_LO] getNet]
  if { $net == "NULL" || [llength [$net getBTerms]] > 0 || [llength [$net getITerms]] < 2 } {
    continue
  }
  lassign [$inst getLocation] x y
  set near 0
  foreach place $in_use {
    if { abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y) <= $reach } {
      set near 1
    }
  }
  if { !$near } {
    set chosen $inst
    break
  }
}
if { $chosen eq "" } {
  error "no loaded tielo cell beyond twice the tie distance from every spare in use"
}
set net [[$chosen findITerm L_LO] getNet]
[$chosen findITerm L_LO] disconnect
puts "fault: tie [$chosen getName] taken off its net [$net getName]"

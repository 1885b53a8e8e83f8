set block [ord::get_db_block]
set supply [$block findNet VDD]

# RESET OF A TIED FLOP ON VDD
# The scan swap makes every sg13g2_dfrbp_* an sg13g2_sdfrbpq_*, so both are taken. The flop is
# one whose tie holds other loads too, to avoid leaving that tie without a load.
set moved ""
foreach inst [$block getInsts] {
  if { ![regexp {^sg13g2_(dfrbp|sdfrbpq)_} [[$inst getMaster] getName]] } {
    continue
  }
  set reset [$inst findITerm RESET_B]
  set net [$reset getNet]
  if { $net == "NULL" || [llength [$net getITerms]] < 3 } {
    continue
  }
  foreach iterm [$net getITerms] {
    if { [[[$iterm getInst] getMaster] getName] == "sg13g2_tiehi" } {
      $reset disconnect
      $reset connect $supply
      set moved "[$inst getName]/RESET_B from [$net getName]"
      break
    }
  }
  if { $moved != "" } {
    break
  }
}
if { $moved == "" } {
  error "no tied flop reset found"
}
puts "fault: $moved to VDD"

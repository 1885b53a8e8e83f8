set block [ord::get_db_block]

# TEST ENABLE OF ONE CLOCK GATE TAKEN OFF scan_en
# Its gated flops then hold in shift mode unless the functional enable happens to be high.
foreach inst [$block getInsts] {
  if { [string match sg13g2_slgcp_* [[$inst getMaster] getName]] } {
    set enable [$inst findITerm SCE]
    $enable disconnect
    $enable connect [[$inst findITerm GATE] getNet]
    puts "fault: [$inst getName]/SCE on [[[$inst findITerm GATE] getNet] getName]"
    break
  }
}

# SWAP FLOPS FOR SCAN FLOPS
# Each sg13g2_dfrbp* flop becomes the sg13g2_sdfrbp* of the same drive, under its own name.
# A new instance is made because the masters' pin lists differ. SCE goes to scan_en now,
# SCD is joined when the chains are stitched after the first global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0

foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { ![regexp {^sg13g2_dfrbp(q?)_(\d)$} $name -> q_only drive] } {
    continue
  }
  set scan_master [$db findMaster sg13g2_sdfrbp${q_only}_$drive]
  set inst_name [$inst getName]
  set scan_inst [odb::dbInst_create $block $scan_master ${inst_name}__scan]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" } {
      [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_inst rename $inst_name
  incr swapped
}
utl::info FLW 902 "Scan flops swapped in: $swapped"

set left {}
foreach inst [$block getInsts] {
  if { [regexp {^sg13g2_(df|dlh|dll)} [[$inst getMaster] getName]] } {
    lappend left [$inst getName]
  }
}
if { [llength $left] > 0 } {
  utl::error FLW 903 "Registers without a scan twin: [lrange $left 0 9]"
}

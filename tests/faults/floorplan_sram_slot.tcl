# SAMPLE SRAM HALOS AS AT RELEASE 2.0
# Each sample SRAM's box grown by the halo and cut to the core, off the site grid, which leaves
# one site free between the two halos at the centre line.
set block [ord::get_db_block]
set core [$block getCoreArea]
set halo [expr { round($::env(SRAM_HALO) * [$block getDbUnitsPerMicron]) }]
set srams [lsearch -all -inline [lmap inst [$block getInsts] {
  expr { [string match RM_IHPSG13_* [[$inst getMaster] getName]] ? $inst : "" } }] ?*]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach inst $srams {
    set macro [$inst getBBox]
    if { ![$blockage isSoft] && [$box xMin] <= [$macro xMin] && [$box xMax] >= [$macro xMax]
         && [$box yMin] <= [$macro yMin] && [$box yMax] >= [$macro yMax] } {
      odb::dbBlockage_destroy $blockage
      break
    }
  }
}
foreach inst $srams {
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr { max([$core xMin], [$box xMin] - $halo) }] [expr { max([$core yMin], [$box yMin] - $halo) }] \
    [expr { min([$core xMax], [$box xMax] + $halo) }] [expr { min([$core yMax], [$box yMax] + $halo) }]
}
puts "fault: [llength $srams] sample SRAM halos as separate blockages off the site grid"

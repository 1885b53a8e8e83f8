# POWER RECOVERY AT PLACEMENT
# Cells on paths with more slack than the placement margin are sized down, and buffers that
# those paths no longer need are taken out. The step is judged on its own figures, with the
# tool's default switching activity, and it stays in a level's flow only where it gains 1%
# or more of cell area or power (RECOVER_POWER).
proc recovery_figures { label } {
  set block [ord::get_db_block]
  set square [expr { double([$block getDbUnitsPerMicron]) ** 2 }]
  set area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isCore] && [$master getType] ni { CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL } } {
      set area [expr { $area + [$master getWidth] * [$master getHeight] / $square }]
    }
  }
  lassign [sta::design_power [sta::cmd_scene]] internal switching leakage total
  set line [format "power recovery %s %s: cell area %.0f um2, power %.3f mW, leakage %.4f mW" \
    [$block getName] $label $area [expr { $total * 1e3 }] [expr { $leakage * 1e3 }]]
  puts $line
  set file [open $::env(REPORTS_DIR)/3_power_recovery.rpt a]
  puts $file $line
  close $file
}

if { $::env(RECOVER_POWER) } {
  set margin [dict get $::stage_margins [[ord::get_db_block] getName] placement]
  recovery_figures before
  repair_timing -recover_power 100 -setup_margin $margin
  estimate_parasitics -placement
  recovery_figures after
}

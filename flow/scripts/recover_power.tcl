# POWER RECOVERY
# Cells on paths with more slack than the stage's written margin are sized down, and buffers
# that those paths no longer need are taken out. POWER_RECOVERY names the stages of a level
# that run it, placement or global_route. A stage keeps it only where it gains 1% or more of
# cell area or power, judged on its own figures with the tool's default switching activity.
proc recovery_figures { stage label } {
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
  set line [format "power recovery %s %s %s: cell area %.0f um2, power %.3f mW, leakage %.4f mW" \
    [$block getName] $stage $label $area [expr { $total * 1e3 }] [expr { $leakage * 1e3 }]]
  puts $line
  set file [open $::env(REPORTS_DIR)/power_recovery.rpt a]
  puts $file $line
  close $file
}

if { $recovery_stage in $::env(POWER_RECOVERY) } {
  set margin [dict get $::stage_margins [[ord::get_db_block] getName] $recovery_stage]
  if { $recovery_stage == "global_route" } {
    global_route -start_incremental
  }
  recovery_figures $recovery_stage before
  repair_timing -recover_power 100 -setup_margin $margin
  if { $recovery_stage == "global_route" } {
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
  recovery_figures $recovery_stage after
}

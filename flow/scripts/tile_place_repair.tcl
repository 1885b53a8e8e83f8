source [file join [file dirname [info script]] tile_clock_plan.tcl]

# SETUP REPAIR AT PLACEMENT
# Repair aims at the stage's written setup margin, on ideal clocks with the SRAMs' advance.
source [file join [file dirname [info script]] .. rc stage_margin.tcl]
estimate_parasitics -placement
repair_timing -setup -setup_margin [dict get $::stage_margins acq_tile placement] \
  -repair_tns $::env(TNS_END_PERCENT)
set recovery_stage placement
source [file join [file dirname [info script]] recover_power.tcl]

# TIES ON THE REPAIRED PLACEMENT
# Repair moves cells and splits ties, so the groups are drawn again before legalisation.
source [file join [file dirname [info script]] tie_groups.tcl]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source [file join [file dirname [info script]] place_reports.tcl]

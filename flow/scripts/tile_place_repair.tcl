# SETUP REPAIR AT PLACEMENT
# Repair aims at the stage's written setup margin, on ideal clocks.
source [file join [file dirname [info script]] .. rc stage_margin.tcl]
estimate_parasitics -placement
repair_timing -setup -setup_margin [dict get $::stage_margins acq_tile placement] \
  -repair_tns $::env(TNS_END_PERCENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source [file join [file dirname [info script]] place_reports.tcl]

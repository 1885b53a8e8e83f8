# HOLD IN SHIFT MODE
# The flow's constraints are those of func mode, where the scan ports are false paths. A
# session of its own reads the shift mode's constraints alone and repairs hold there, with the
# delay cells freed for this step, so that the scan inputs keep their hold at sign-off.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_1_cts.odb
set ::env(SIGNOFF_MODE) shift
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set before [expr { [sta::worst_slack_cmd min] * 1e9 }]

set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(SHIFT_HOLD_MARGIN) -verbose
set_dont_use $::env(HOLD_CELLS)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
utl::info FLW 971 [format "Shift mode hold slack %.3f ns before, %.3f ns after" $before [expr { [sta::worst_slack_cmd min] * 1e9 }]]
write_db $::env(RESULTS_DIR)/4_cts.odb

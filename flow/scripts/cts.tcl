# TIMING WITH THE CLOCK TREE
# Port budgets count from the tree's mean arrival, so the SDC is read again once it is built.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper -setup

# HOLD REPAIR
# The delay cells are freed for this step alone.
unset_dont_use $::env(HOLD_CELLS)
repair_timing_helper -hold
set_dont_use $::env(HOLD_CELLS)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_checks -path_delay min_max -group_path_count 5 -format end -digits 3 > $::env(REPORTS_DIR)/4_timing.rpt

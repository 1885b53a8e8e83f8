source [file join [file dirname [info script]] .. rc stage_margin.tcl]
set recovery_stage global_route
source [file join [file dirname [info script]] recover_power.tcl]

# ANTENNA REPAIR
# Global routes understate the detailed wires, so diodes go in at 30% under the limit, which
# spares a second detailed route.
repair_antennas sg13g2_antennanp -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# TIMING AT GLOBAL ROUTE
# Parasitics are estimated again from the routes as they now stand, after the diodes and the
# legalization that followed them.
estimate_parasitics -global_routing
set report $::env(REPORTS_DIR)/5_timing.rpt
report_wns -digits 3 > $report
report_tns -digits 3 >> $report
report_stage_margin global_route $report
report_worst_slack -min -digits 3 >> $report
report_checks -path_delay min_max -group_path_count 5 -format end -digits 3 >> $report

# SUPPLIES OF THE LEGAL PLACEMENT
# Each check stops the flow where a supply shape is not joined to the grid.
foreach net { VDD VSS } {
  check_power_grid -net $net
}

# TIMING AT PLACEMENT
# Ideal clocks and placement parasitics, with the SDC's derates and uncertainty.
set report $::env(REPORTS_DIR)/3_timing.rpt
report_wns -digits 3 > $report
report_tns -digits 3 >> $report
report_checks -corner slow -path_delay max -group_path_count 1 -format end -digits 3 >> $report
report_checks -corner slow -path_group clk -group_path_count 20 -endpoint_path_count 1 -format end -digits 3 >> $report
report_checks -corner slow -path_group clk -group_path_count 3 -fields { fanout capacitance slew } -digits 3 >> $report
source [file join [file dirname [info script]] .. rc stage_margin.tcl]
report_stage_margin placement $report

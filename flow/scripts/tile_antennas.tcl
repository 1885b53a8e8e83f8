# ANTENNA REPAIR
# Global routes understate the detailed wires, so diodes go in at 30% under the limit, which
# spares a second detailed route.
repair_antennas sg13g2_antennanp -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# TILE ABSTRACT
# One corner in each session, so that a view takes only its own corner's delays. The SDC is
# read with timing_model set, which leaves out the port drivers that would count into every arc.
foreach lib $::env(VIEW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DB)
set ::timing_model 1
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]
write_timing_model $::env(VIEW)
if { [info exists ::env(LEF)] } {
  write_abstract_lef -bloat_occupied_layers $::env(LEF)
}

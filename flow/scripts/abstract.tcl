# TILE VIEWS
# One corner in each session, so that a view takes only its own corner's delays. The SDC is
# read with timing_model set, which leaves out the port drivers that would count into every arc.
foreach lib $::env(VIEW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DB)
set ::timing_model 1
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_spef $::env(SPEF)
write_timing_model $::env(VIEW)
if { [info exists ::env(LEF)] } {
  write_abstract_lef -bloat_occupied_layers $::env(LEF)
}

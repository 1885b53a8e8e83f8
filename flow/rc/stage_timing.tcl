foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DB)
set ::clock_tree_built [expr { $::env(STAGE) ne "placement" }]
read_sdc $::env(SDC)
source $::env(RC_TABLE)

# PARASITICS OF THE STAGE
switch $::env(STAGE) {
  placement -
  cts {
    estimate_parasitics -placement
  }
  global_route {
    source $::env(ROUTE_LAYERS_TCL)
    global_route
    estimate_parasitics -global_routing
  }
  extracted {
    read_spef $::env(SPEF)
  }
}

report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -format end \
  -digits 4 > $::env(OUT)

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DB)
set ::clock_tree_built [expr { $::env(STAGE) ne "placement" }]
read_sdc $::env(SDC)
source $::env(RC_TABLE)

# CLOCK PLAN AT PLACEMENT
# A level whose placement is timed with the clock plan's arrivals is judged with them too. The
# flow's settings are read as text, because some platform values cannot be sourced.
if { $::env(STAGE) eq "placement" && [info exists ::env(CLOCK_PLAN_TCL)] } {
  set stream [open $::env(FLOW_VARS)]
  foreach line [split [read $stream] "\n"] {
    if { [regexp {^set env\((CLOCK_\w+|TILE_CLOCK_INSERTION|SRAM_CLOCK_ADVANCE)\) "(.*)"$} $line -> name value] } {
      set ::env($name) $value
    }
  }
  close $stream
  source $::env(CLOCK_PLAN_TCL)
}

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

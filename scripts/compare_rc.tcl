foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(RC_TABLE)

# PARASITICS
if { $::env(PARASITICS) eq "extracted" } {
  read_spef $::env(SPEF)
} else {
  source $::env(ROUTE_LAYERS_TCL)
  global_route
  estimate_parasitics -global_routing
}

proc terminal { name } {
  if { [get_ports -quiet $name] ne "" } {
    return [get_ports $name]
  }
  return [get_pins $name]
}

# PATHS
# The extracted session reports the worst path to each of the worst endpoints. The other
# session times the same paths, each held to its pins by -through.
if { ![info exists ::env(PATH_LIST)] } {
  report_checks -path_delay max -group_path_count $::env(PATH_COUNT) -endpoint_path_count 1 \
    -format json > $::env(OUT)/paths.json
} else {
  set list [open $::env(PATH_LIST)]
  set index 0
  while { [gets $list line] >= 0 } {
    set through {}
    foreach pin [lrange $line 0 end-1] {
      lappend through -through [terminal $pin]
    }
    report_checks -path_delay max {*}$through -to [terminal [lindex $line end]] \
      -format json > $::env(OUT)/path_$index.json
    incr index
  }
  close $list
}

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# Hold from the scan inputs, which only shift mode times, is judged here too.
unset_path_exceptions -from [get_ports scan_in*]
set_false_path -setup -from [get_ports scan_in*]

# EXTRACTED WIRES
# The SPEF comes from a session of its own, because extraction drops the router's patches
# from the database that this stage writes. Each corner reads it scaled as sign-off times it.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ROUTED_SPEF_[string toupper $corner])
}
foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  utl::info FLW 936 [format "Routed, %s corner: setup slack %.3f ns, hold slack %.3f ns" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
utl::info FLW 930 [format "Routed setup slack %.3f ns, hold slack %.3f ns" $setup $hold]

# REPAIR
# Only the nets whose pins changed or moved lose their wires, so the router redoes them alone.
proc net_pins { block } {
  set pins {}
  foreach net [$block getNets] {
    if { [$net getSigType] in { POWER GROUND } } {
      continue
    }
    set places {}
    foreach iterm [$net getITerms] {
      lappend places [[$iterm getInst] getName]/[[$iterm getMTerm] getName]@[[$iterm getInst] getLocation]
    }
    dict set pins [$net getName] [lsort $places]
  }
  return $pins
}

# Below its margin, setup is repaired first, then hold with the delay cells freed for that step
# alone. The margins are the level's, as at the top.
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
if { $setup < $setup_margin || $hold < $hold_margin } {
  set block [ord::get_db_block]
  set before [net_pins $block]
  remove_fillers
  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
  unset_dont_use $::env(HOLD_CELLS)
  repair_timing -hold -hold_margin $hold_margin -verbose
  set_dont_use $::env(HOLD_CELLS)
  detailed_placement
  set changed 0
  dict for { name places } [net_pins $block] {
    if { ![dict exists $before $name] || [dict get $before $name] != $places } {
      set net [$block findNet $name]
      if { [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
      incr changed
    }
  }
  utl::info FLW 931 "ECO changed $changed nets"
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
} else {
  utl::info FLW 932 [format "No setup slack below %.3f ns or hold slack below %.3f ns on the routed tile" \
    $setup_margin $hold_margin]
}
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# EXTRACTED WIRES
# Each corner reads the extraction scaled as sign-off times it.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ROUTED_SPEF_[string toupper $corner])
}
foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  utl::info FLW 964 [format "Routed, %s corner: setup slack %.3f ns, hold slack %.3f ns" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
# The timer gives worst slacks in seconds.
set setup [expr { [sta::worst_slack_cmd max] * 1e9 }]
set hold [expr { [sta::worst_slack_cmd min] * 1e9 }]
utl::info FLW 961 [format "Routed: setup slack %.3f ns, hold slack %.3f ns" $setup $hold]
report_checks -path_delay min_max -group_path_count 5 -format end -digits 3 > $::env(REPORTS_DIR)/6_eco_before.rpt

# PINS OF EACH NET
# A net whose pins changed or moved loses its wires, so that the router redoes it alone.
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

# REPAIR
# Below its margin, setup is repaired first, then hold with the delay cells freed for that step
# alone. The margins are the level's.
set block [ord::get_db_block]
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
if { $setup < $setup_margin || $hold < $hold_margin } {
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
  global_route -end_incremental
  utl::info FLW 962 "ECO: $changed nets routed again"

  set drc_report $::env(REPORTS_DIR)/6_eco_drc.rpt
  detailed_route -output_drc $drc_report -verbose 1
  if { [check_antennas] > 0 } {
    repair_antennas sg13g2_antennanp
    detailed_route -output_drc $drc_report -verbose 1
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
}
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log
utl::info FLW 963 "ECO: [llength [lsearch -all -glob [lmap inst [$block getInsts] { [$inst getMaster] getName }] sg13g2_dlygate*]] delay cells in the design"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

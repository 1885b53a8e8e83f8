# TIMING WITH THE CLOCK TREE
# Port budgets count from the tree's mean arrival, so the SDC is read again once it is built.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc arrival { pin } {
  return [get_property $pin arrival_max_rise]
}

proc arrivals { pins } {
  set values [lmap pin $pins { arrival $pin }]
  set sum [::tcl::mathop::+ {*}$values]
  return [list [tcl::mathfunc::min {*}$values] [expr { $sum / [llength $values] }] [tcl::mathfunc::max {*}$values]]
}

proc register_pins { clock } {
  set pins {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    if { [string match sg13g2_* [get_property [get_cells -of_objects $pin] ref_name]] } {
      lappend pins $pin
    }
  }
  return $pins
}

proc centre_of { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron] }] \
    [expr { ([$box yMin] + [$box yMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron] }]]
}

# The clock cells that the trunk script built are freed for the edits below.
keep_clock_cells 0

set tile_pins [get_pins -of_objects [get_cells -filter "ref_name == acq_tile" *] -filter "name == clk"]
set top_pins [register_pins clk]

# TOP REGISTERS AT THE TILE REGISTERS
# The tile's registers see the clock TILE_CLOCK_INSERTION after its pin. Buffers go in ahead of
# the local tree's root until the top's registers see it at the same time on average.
set tile_arrival [lindex [arrivals $tile_pins] 1]
set target [expr { $tile_arrival + $::env(TILE_CLOCK_INSERTION) }]
set root [$block findInst clock_top_root]
lassign [centre_of $root] root_x root_y
set stages 0
lassign [arrivals $top_pins] low mean high
set stage_delay 0.1
set master [[ord::get_db] findMaster sg13g2_buf_4]
set root_input [$root findITerm A]
while { $mean < $target - $stage_delay / 2 && $stages < 40 } {
  set buffer [odb::dbInst_create $block $master clock_delay_$stages]
  set net [odb::dbNet_create $block clock_delay_${stages}_out]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [$root_input getNet]
  $root_input disconnect
  $root_input connect $net
  [$buffer findITerm X] connect $net
  $buffer setLocation [expr { round($root_x * $dbu) }] [expr { round(($root_y + 3.78) * $dbu) }]
  $buffer setPlacementStatus PLACED
  lappend ::clock_cells [$buffer getName]
  incr stages
  estimate_parasitics -placement
  set before $mean
  lassign [arrivals $top_pins] low mean high
  set stage_delay [expr { max(0.02, $mean - $before) }]
}
utl::info FLW 943 "clk: $stages delay stages ahead of the local tree; top registers [format %.3f $mean] ns against [format %.3f $target] ns"

# SRAM CLOCK
# Each sample SRAM is clocked CLOCK_SRAM_LEAD ahead of the registers' mean. A buffer beside its
# pin is fed from the net of the chain or the local tree that brings it closest to that time,
# among nets with a free fanout slot. The eight likeliest nets are tried in turn.
set sram_target [expr { $mean - $::env(CLOCK_SRAM_LEAD) }]
set nets [list [$block findNet clock_tap]]
set candidates {}
while { [llength $nets] > 0 } {
  set nets [lassign $nets net]
  set driver [lindex [lmap iterm [$net getITerms] { expr { [$iterm isOutputSignal] ? $iterm : [continue] } }] 0]
  set loads [expr { [llength [$net getITerms]] - 1 }]
  set net_arrival [arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]]
  if { $loads < 8 && $net_arrival < $sram_target } {
    lappend candidates [list $net [expr { abs($net_arrival + 0.15 - $sram_target) }]]
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]] } {
      lappend nets [[$inst findITerm X] getNet]
    }
  }
}
set candidates [lrange [lsort -real -index 1 $candidates] 0 7]

set master [[ord::get_db] findMaster sg13g2_buf_8]
foreach inst [$block getInsts] {
  if { ![string match RM_IHPSG13_* [[$inst getMaster] getName]] } {
    continue
  }
  set pin [$inst findITerm A_CLK]
  set sram_pin [get_pins [$inst getName]/A_CLK]
  lassign [$pin getAvgXY] found x y
  set name clock_sram_[llength [lsearch -all -glob $::clock_cells clock_sram_*]]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  $pin connect $net
  $buffer setLocation [expr { $x - [$master getWidth] / 2 }] [expr { $y - 30 * $dbu }]
  $buffer setPlacementStatus PLACED
  set best ""
  foreach candidate $candidates {
    set node [lindex $candidate 0]
    if { [llength [$node getITerms]] > 8 } {
      continue
    }
    [$buffer findITerm A] connect $node
    estimate_parasitics -placement
    set miss [expr { abs([arrival $sram_pin] - $sram_target) }]
    if { $best == "" || $miss < [lindex $best 1] } {
      set best [list $node $miss]
    }
    [$buffer findITerm A] disconnect
  }
  [$buffer findITerm A] connect [lindex $best 0]
  lappend ::clock_cells $name
  estimate_parasitics -placement
  utl::info FLW 944 [format "%s from %s at %.3f ns against %.3f ns" [$inst getName] [[lindex $best 0] getName] \
    [arrival $sram_pin] $sram_target]
}
keep_clock_cells 1
global_connect

# CLOCK REPORT
set report $::env(REPORTS_DIR)/4_clock.rpt
set channel [open $report w]
puts $channel "Clock arrivals, slow corner, late, ns"
puts $channel [format "%-28s %8.3f" "clock tap" [arrival [get_pins -of_objects [get_nets clock_tap] -filter "direction == output"]]]
foreach pin $tile_pins {
  puts $channel [format "%-28s %8.3f" [get_full_name $pin] [arrival $pin]]
}
puts $channel [format "%-28s %8.3f" "tile registers (planned)" $target]
foreach name { clk hclk } {
  lassign [arrivals [register_pins $name]] low mean high
  puts $channel [format "%-28s %8.3f %8.3f %8.3f (min mean max)" "$name registers" $low $mean $high]
}
foreach pin [get_pins -of_objects [get_cells u_buffer*u_macro] -filter "name == A_CLK"] {
  puts $channel [format "%-28s %8.3f" [get_full_name $pin] [arrival $pin]]
}
close $channel
report_clock_latency >> $report
report_clock_skew >> $report

# SETUP REPAIR
# Repair aims at the stage's written setup margin, so that the extracted layout keeps its slack.
source [file join [file dirname [info script]] .. rc stage_margin.tcl]
set ::env(SETUP_SLACK_MARGIN) [dict get $::stage_margins acq_top cts]
repair_timing_helper -setup

# HOLD REPAIR
# The delay cells are freed for this step alone.
unset_dont_use $::env(HOLD_CELLS)
repair_timing_helper -hold
set_dont_use $::env(HOLD_CELLS)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_checks -path_delay min_max -group_path_count 5 -format end -digits 3 > $::env(REPORTS_DIR)/4_timing.rpt
report_wns -digits 3 >> $::env(REPORTS_DIR)/4_timing.rpt
report_tns -digits 3 >> $::env(REPORTS_DIR)/4_timing.rpt
report_stage_margin cts $::env(REPORTS_DIR)/4_timing.rpt

# TIMING WITH THE CLOCK TREE
# Port budgets count from the tree's mean arrival, so the SDC is read again once it is built.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# FLOP ARRIVALS
# Skew is counted at flops only, so clock gates and SRAMs stay out of the spread.
proc flop_arrivals { } {
  set block [ord::get_db_block]
  set arrivals {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [$block findInst [get_property [get_property $pin instance] full_name]]
    if { [string match sg13g2_*df* [[$inst getMaster] getName]] } {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
    [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]]
}
lassign [flop_arrivals] earliest latest flop_mean
utl::info FLW 921 [format "Flop clock arrival %.3f to %.3f ns, mean %.3f ns" $earliest $latest $flop_mean]

# SRAM CLOCK TAPS
# Each SRAM is clocked SRAM_CLOCK_ADVANCE ahead of the flops' mean arrival, which buys read time
# and cuts hold repair on its inputs. Its clock pin gets a buffer of its own beside it, fed from the
# ungated tree cell that brings it nearest that arrival. Only cells with a free fanout slot
# are tried, the six nearest first.
set advance $::env(SRAM_CLOCK_ADVANCE)
set tap_buffer sg13g2_buf_8
set target [expr { $flop_mean - $advance }]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc ungated_tree_cells { block } {
  set cells {}
  set nets [list [$block findNet clk]]
  while { [llength $nets] > 0 } {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isOutputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]
           || [string match *_clock_tap [$inst getName]] } {
        continue
      }
      lappend cells $inst
      lappend nets [[$inst findITerm X] getNet]
    }
  }
  return $cells
}

set sram_pins {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [[$inst findITerm A_CLK] getNet] == "NULL" } {
    lappend sram_pins [$inst findITerm A_CLK]
  }
}
foreach sram_pin $sram_pins {
  set sram [$sram_pin getInst]
  lassign [$sram_pin getAvgXY] found pin_x pin_y
  set candidates {}
  foreach cell [ungated_tree_cells $block] {
    set output [$cell findITerm X]
    set arrival [get_property [get_pins [$cell getName]/X] arrival_max_rise]
    if { $arrival >= $target || [llength [[$output getNet] getITerms]] > 8 } {
      continue
    }
    lassign [$output getAvgXY] found x y
    lappend candidates [list $cell [expr { hypot($x - $pin_x, $y - $pin_y) }] $x $y]
  }

  # The buffer stands 30 um from the pin towards the tap, clear of the SRAM's halo.
  set best {}
  foreach candidate [lrange [lsort -real -index 1 $candidates] 0 5] {
    lassign $candidate cell distance x y
    set step [expr { min(1.0, 30.0 * $dbu / max($distance, 1.0)) }]
    set name [$sram getName]_clock_tap
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $tap_buffer] $name]
    $buffer setLocation [expr { round($pin_x + ($x - $pin_x) * $step) }] [expr { round($pin_y + ($y - $pin_y) * $step) }]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$cell findITerm X] getNet]
    [$buffer findITerm X] connect $net
    $sram_pin connect $net
    estimate_parasitics -placement
    set arrival [get_property [get_pins [$sram getName]/A_CLK] arrival_max_rise]
    utl::info FLW 922 [format "%s/A_CLK from %s: %.3f ns, %.0f um" [$sram getName] [$cell getName] \
      $arrival [expr { $distance / $dbu }]]
    if { $best == {} || abs($arrival - $target) < abs([lindex $best 1] - $target) } {
      set best [list $cell $arrival]
    }
    $sram_pin disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
  if { $best == {} } {
    utl::error FLW 923 "No tree cell can clock [$sram getName] ahead of the flops"
  }

  lassign $best cell arrival
  lassign [[$cell findITerm X] getAvgXY] found x y
  set distance [expr { hypot($x - $pin_x, $y - $pin_y) }]
  set step [expr { min(1.0, 30.0 * $dbu / max($distance, 1.0)) }]
  set name [$sram getName]_clock_tap
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $tap_buffer] $name]
  $buffer setLocation [expr { round($pin_x + ($x - $pin_x) * $step) }] [expr { round($pin_y + ($y - $pin_y) * $step) }]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$cell findITerm X] getNet]
  [$buffer findITerm X] connect $net
  $sram_pin connect $net
  utl::info FLW 924 [format "%s/A_CLK from %s, %.3f ns against a target of %.3f ns" [$sram getName] \
    [$cell getName] $arrival $target]
}
global_connect
detailed_placement
estimate_parasitics -placement

# SETUP REPAIR
# Repair aims at the stage's written setup margin.
source [file join [file dirname [info script]] .. rc stage_margin.tcl]
set ::env(SETUP_SLACK_MARGIN) [dict get $::stage_margins acq_tile cts]
repair_timing_helper -setup

# HOLD REPAIR
# The delay cells are freed for this step alone. The scan inputs are false paths in func mode,
# the only one that the flow times, and keep their hold check in shift mode. Their hold is
# opened here, setup left out, and the written SDC carries that on to the later stages.
unset_path_exceptions -from [get_ports scan_in*]
set_false_path -setup -from [get_ports scan_in*]
unset_dont_use $::env(HOLD_CELLS)
repair_timing_helper -hold
set_dont_use $::env(HOLD_CELLS)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
set report $::env(REPORTS_DIR)/4_timing.rpt
set stream [open $report w]
puts $stream [format "flop clock arrival: %.3f to %.3f ns, mean %.3f ns" {*}[flop_arrivals]]
foreach sram_pin $sram_pins {
  set name [[$sram_pin getInst] getName]/A_CLK
  puts $stream [format "%s: %.3f ns" $name [get_property [get_pins $name] arrival_max_rise]]
}
close $stream
report_worst_slack -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_tns -digits 3 >> $report
report_checks -path_delay min_max -group_path_count 5 -format end -digits 3 >> $report
report_checks -corner slow -path_group clk -group_path_count 3 -digits 3 >> $report
report_stage_margin cts $report

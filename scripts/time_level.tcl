foreach lib $::env(LIBERTY) {
  read_liberty $lib
}
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design $::env(DESIGN)

# PARASITICS
# Pairs of instance and file. A tile's file is read once for each of its instances. Each read is
# logged with the file's capacitance unit, which carries the corner's scale.
proc capacitance_unit { spef } {
  set channel [open $spef]
  set unit ""
  while { [gets $channel line] >= 0 } {
    if { [regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> scale name] } {
      set unit "$scale $name"
      break
    }
    if { [regexp {^\*(NAME_MAP|PORTS|D_NET)} $line] } {
      break
    }
  }
  close $channel
  if { $unit == "" } {
    error "$spef: no *C_UNIT line in the header"
  }
  return $unit
}

proc unannotated_drivers {} {
  sta::redirect_string_begin
  report_parasitic_annotation
  set text [sta::redirect_string_end]
  if { ![regexp -line {^Found (\d+) unannotated drivers} $text -> count] } {
    error "no count of unannotated drivers in: $text"
  }
  return $count
}

# Before the first read every driver counts as unannotated.
puts "figure drivers [unannotated_drivers]"
foreach { instance spef } $::env(PARASITICS) {
  set unit [capacitance_unit $spef]
  if { $instance == "-" } {
    read_spef $spef
  } else {
    read_spef -path $instance $spef
  }
  puts "parasitics $instance $spef C_UNIT $unit"
}
puts "figure drivers_unannotated [unannotated_drivers]"

# CLOCKS
# A clock port that still drives its sinks directly has no tree, and is then timed ideal, as
# the flow does before clock-tree synthesis.
set clock_sinks [llength [get_pins -of_objects [get_nets -of_objects [get_ports clk]]]]
set clock_tree_built [expr { $clock_sinks <= 16 }]
puts "figure clock_tree_built $clock_tree_built"
puts "figure clock_port_sinks $clock_sinks"
read_sdc $::env(SDC)

proc figure { name value } {
  puts [format "figure %s %s" $name $value]
}

proc worst { pins side } {
  set least ""
  set where ""
  foreach pin $pins {
    set slack [get_property $pin slack_$side]
    if { [string is double -strict $slack] && ($least == "" || $slack < $least) } {
      set least $slack
      set where [get_full_name $pin]
    }
  }
  return [list $least $where]
}

# SLACK
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
set endpoints [concat [all_registers -data_pins] [all_outputs]]
foreach side { max min } {
  lassign [worst $endpoints $side] slack where
  figure "slack_$side" $slack
  figure "slack_${side}_at" $where
}

# SLACK BY LEVEL
# Endpoints inside a tile instance count for the tile, all others for the top.
if { [info exists ::env(INSTANCES)] } {
  set inside {}
  set outside {}
  foreach pin $endpoints {
    set name [get_full_name $pin]
    set found 0
    foreach instance $::env(INSTANCES) {
      if { [string match "$instance/*" $name] } {
        set found 1
      }
    }
    if { $found } {
      lappend inside $pin
    } else {
      lappend outside $pin
    }
  }
  foreach side { max min } {
    lassign [worst $inside $side] slack where
    figure "slack_${side}_tile" $slack
    figure "slack_${side}_tile_at" $where
    lassign [worst $outside $side] slack where
    figure "slack_${side}_top" $slack
    figure "slack_${side}_top_at" $where
  }
}

report_checks -path_delay max -group_path_count 3 -digits 3
report_checks -path_delay min -group_path_count 3 -digits 3

# SCAN ENTRY AND EXIT OF THE TILES
# The worst path through each tile's scan pins: from the top's scan_in ports to the tile's
# first scan flops, and from its last ones to the scan_out ports. A pin that no constrained
# path crosses counts as untimed.
if { [info exists ::env(SCAN_FIGURES)] } {
  figure clock_period_clk [get_property [get_clocks clk] period]
  foreach { kind direction } { entry scan_in exit scan_out } {
    set pins [get_pins -quiet [lmap instance $::env(INSTANCES) { string cat $instance / $direction * }]]
    foreach side { max min } {
      set timed 0
      set least ""
      foreach pin $pins {
        set ends [find_timing_paths -through $pin -path_delay $side]
        if { [llength $ends] == 0 } {
          puts "untimed $side [get_full_name $pin]"
          continue
        }
        incr timed
        set end [lindex $ends 0]
        set slack [get_property $end slack]
        if { $least == "" || $slack < $least } {
          set least $slack
          set worst_pin $pin
          set from [get_full_name [get_property $end startpoint]]
          set to [get_full_name [get_property $end endpoint]]
        }
      }
      figure "scan_${kind}_${side}_pins" [llength $pins]
      figure "scan_${kind}_${side}_timed" $timed
      if { $least != "" } {
        figure "scan_${kind}_$side" $least
        figure "scan_${kind}_${side}_from" $from
        figure "scan_${kind}_${side}_to" $to
        figure "scan_${kind}_${side}_through" [get_full_name $worst_pin]
        puts "worst scan $kind path, $side"
        report_checks -through $worst_pin -path_delay $side -fields { cap slew } -digits 3
      }
    }
  }
}

# CLOCK ARRIVALS
# Rising arrivals of clk, late derate, at every flop and SRAM clock pin of the engine.
if { [info exists ::env(CLOCK_FIGURES)] } {
  set flops {}
  set srams {}
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if { ![string is double -strict $arrival] } {
      puts "no arrival at [get_full_name $pin]"
      continue
    }
    if { [get_property $pin name] == "A_CLK" } {
      lappend srams [list $arrival [get_full_name $pin]]
    } else {
      lappend flops [list $arrival [get_full_name $pin]]
    }
  }
  set flops [lsort -real -index 0 $flops]
  set srams [lsort -real -index 0 $srams]
  figure clock_flops [llength $flops]
  figure clock_srams [llength $srams]
  if { [llength $flops] > 0 } {
    figure clock_flop_earliest [lindex $flops 0 0]
    figure clock_flop_earliest_at [lindex $flops 0 1]
    figure clock_flop_latest [lindex $flops end 0]
    figure clock_flop_latest_at [lindex $flops end 1]
  }
  if { [llength $srams] > 0 } {
    figure clock_sram_earliest [lindex $srams 0 0]
    figure clock_sram_earliest_at [lindex $srams 0 1]
    figure clock_sram_latest [lindex $srams end 0]
    figure clock_sram_latest_at [lindex $srams end 1]
  }
  foreach pin [get_pins -quiet u_tile*/clk] {
    figure "clock_tile_pin [get_full_name $pin]" [get_property $pin arrival_max_rise]
  }
  report_clock_latency -clock clk -digits 3
}

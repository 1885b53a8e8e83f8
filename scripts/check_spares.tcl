# BOUNDS
foreach name { SPARE_PITCH SPARE_SHARE_MIN SPARE_SHARE_MAX } {
  if { ![info exists ::env($name)] || ![string is double -strict $::env($name)] } {
    puts "FAIL spare cells: $name is not a number"
    exit 1
  }
}
set reach $::env(SPARE_PITCH)

read_db $::env(DB)
if { [info exists ::env(FAULT)] } {
  source $::env(FAULT)
}
set block [ord::get_db_block]
set design [$block getName]
set micron [expr { double([$block getDbUnitsPerMicron]) }]

proc clock_root { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 64 && $net != "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver == "NULL" } {
      break
    }
    set source [$driver getInst]
    set input [$source findITerm CLK]
    if { $input == "NULL" } {
      set input [$source findITerm A]
    }
    if { $input == "NULL" } {
      break
    }
    set net [$input getNet]
  }
  return "none"
}

# A spare is in use once an output drives a load off the scan path. A scan path runs into SCD
# pins and scan_out ports, through buffers and delay cells.
proc scan_only { net depth } {
  foreach bterm [$net getBTerms] {
    if { ![string match scan_out* [$bterm getName]] } {
      return 0
    }
  }
  foreach load [$net getITerms] {
    if { [$load isOutputSignal] } {
      continue
    }
    if { [[$load getMTerm] getName] eq "SCD" } {
      continue
    }
    set inst [$load getInst]
    set output [$inst findITerm X]
    if { $depth < 8 && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]] && $output != "NULL"
         && [$output getNet] != "NULL" && [scan_only [$output getNet] [expr { $depth + 1 }]] } {
      continue
    }
    return 0
  }
  return 1
}

proc in_use { inst } {
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] || [$iterm getNet] == "NULL" } {
      continue
    }
    if { ![scan_only [$iterm getNet] 0] } {
      return 1
    }
  }
  if { [[$inst getMaster] getType] == "CORE_ANTENNACELL" } {
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] != "NULL" && [[$iterm getMTerm] getSigType] ni { POWER GROUND } } {
        return 1
      }
    }
  }
  return 0
}

# CELLS
set cell_area 0.0
set spare_area 0.0
set by_function [dict create]
set area_of [dict create]
set tie_share 0.0
set groups [dict create]
set free_groups [dict create]
set used_area 0.0
set logic {}
set used {}
set unplaced {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] in { CORE_SPACER CORE_WELLTAP ENDCAP } } {
    continue
  }
  set area [expr { [$master getWidth] * double([$master getHeight]) / ($micron * $micron) }]
  set cell_area [expr { $cell_area + $area }]
  set box [$inst getBBox]
  set centre [list [expr { ([$box xMin] + [$box xMax]) / 2.0 }] [expr { ([$box yMin] + [$box yMax]) / 2.0 }]]
  if { [regexp {^spare_(\d+)_} [$inst getName] -> group] } {
    if { [$inst getPlacementStatus] ni { FIRM LOCKED } } {
      lappend unplaced [$inst getName]
    }
    set function [$master getName]
    if { [$inst findITerm CLK] != "NULL" } {
      append function " on [clock_root [$inst findITerm CLK]]"
    }
    dict incr by_function $function
    dict set area_of $function [expr { [dict exists $area_of $function] ? [dict get $area_of $function] + $area : $area }]
    dict lappend groups $group $centre
    # A spare that a change has taken counts as logic, and the share and reach are the free ones'
    if { [in_use $inst] } {
      lappend used [$inst getName]
      set used_area [expr { $used_area + $area }]
      continue
    }
    set spare_area [expr { $spare_area + $area }]
    dict lappend free_groups $group $centre
    continue
  }
  # The ties that hold a spare's inputs count with the spares
  set type [$master getType]
  set name [$master getName]
  if { [string match sg13g2_tie* $name] } {
    set output [lindex [lmap iterm [$inst getITerms] { expr { [$iterm isOutputSignal] ? $iterm : [continue] } }] 0]
    set net [$output getNet]
    set loads 0
    set spares 0
    if { $net != "NULL" } {
      foreach load [$net getITerms] {
        if { $load == $output } {
          continue
        }
        incr loads
        incr spares [string match spare_* [[$load getInst] getName]]
      }
    }
    if { $loads > 0 } {
      set spare_area [expr { $spare_area + $area * $spares / double($loads) }]
      set tie_share [expr { $tie_share + $area * $spares / double($loads) }]
    }
    continue
  }
  if { $type == "CORE_ANTENNACELL" || [string match sg13g2_antenna* $name] } {
    continue
  }
  # The clock tree needs no spares, since a change leaves it as it is
  set clock 0
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" } {
      set clock 1
    }
  }
  if { !$clock } {
    lappend logic $centre
  }
}

# SPREAD
# Each group that still holds a free cell counts, at the centre of all its cells
set centres {}
dict for { group points } $groups {
  if { ![dict exists $free_groups $group] } {
    continue
  }
  set x [expr { [tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points] }]
  set y [expr { [tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points] }]
  lappend centres [list $x $y]
}
set farthest 0.0
set farthest_at {}
foreach point $logic {
  set nearest 1e12
  foreach centre $centres {
    set nearest [expr { min($nearest, abs([lindex $point 0] - [lindex $centre 0]) + abs([lindex $point 1] - [lindex $centre 1])) }]
  }
  if { $nearest > $farthest } {
    set farthest $nearest
    set farthest_at $point
  }
}
set farthest [expr { $farthest / $micron }]

# REPORT
set share [expr { $cell_area > 0 ? 100 * $spare_area / $cell_area : 0 }]
puts [format "      %s: %d spare groups, %d cells, %.0f um2 free with their share of the ties, of %.0f um2 of cells" \
  $design [dict size $groups] [tcl::mathop::+ 0 {*}[dict values $by_function]] $spare_area $cell_area]
foreach function [lsort [dict keys $by_function]] {
  puts [format "        %4d %-32s %8.1f um2" [dict get $by_function $function] $function [dict get $area_of $function]]
}
puts [format "             %-32s %8.1f um2" "share of the ties" $tie_share]
puts [format "      %d spares in use, %.0f um2, left out of the share and the reach%s" [llength $used] $used_area \
  [expr { [llength $used] ? ": [join [lrange $used 0 9] {, }][expr { [llength $used] > 10 ? ", ..." : "" }]" : "" }]]
if { [llength $farthest_at] } {
  puts [format "      farthest logic cell from a group: %.1f um, at (%.0f, %.0f) um" $farthest \
    [expr { [lindex $farthest_at 0] / $micron }] [expr { [lindex $farthest_at 1] / $micron }]]
}

set failed 0
if { [dict size $groups] == 0 } {
  puts "FAIL $design spare cells: none"
  exit 1
}
if { $share >= $::env(SPARE_SHARE_MIN) && $share <= $::env(SPARE_SHARE_MAX) } {
  puts [format "PASS %s spare share %.2f%% of cell area, within %s%% to %s%%" $design $share $::env(SPARE_SHARE_MIN) $::env(SPARE_SHARE_MAX)]
} else {
  puts [format "FAIL %s spare share %.2f%% of cell area, within %s%% to %s%%" $design $share $::env(SPARE_SHARE_MIN) $::env(SPARE_SHARE_MAX)]
  set failed 1
}
if { $farthest <= $reach } {
  puts [format "PASS %s spare reach %.1f um, at most %s um" $design $farthest $reach]
} else {
  puts [format "FAIL %s spare reach %.1f um, at most %s um" $design $farthest $reach]
  set failed 1
}
if { [llength $unplaced] == 0 } {
  puts "PASS $design every spare fixed in place"
} else {
  puts "FAIL $design spares not fixed: [join [lrange $unplaced 0 4] {, }]"
  set failed 1
}
exit $failed

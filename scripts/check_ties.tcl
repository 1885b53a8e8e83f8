# BOUNDS
if { ![info exists ::env(TIE_MAX_FANOUT)] || ![regexp {^[1-9][0-9]*$} $::env(TIE_MAX_FANOUT)] } {
  puts "FAIL tie bounds: TIE_MAX_FANOUT is not a whole number above 0"
  exit 1
}
if { ![info exists ::env(TIE_MAX_DISTANCE)] || ![regexp {^([0-9]+\.?[0-9]*|\.[0-9]+)$} $::env(TIE_MAX_DISTANCE)]
     || $::env(TIE_MAX_DISTANCE) == 0 } {
  puts "FAIL tie bounds: TIE_MAX_DISTANCE is not a distance in um above 0"
  exit 1
}
set max_fanout $::env(TIE_MAX_FANOUT)
set max_distance $::env(TIE_MAX_DISTANCE)

read_db $::env(DB)
if { [info exists ::env(FAULT)] } {
  source $::env(FAULT)
}
set block [ord::get_db_block]
set design [$block getName]
set micron [expr { double([$block getDbUnitsPerMicron]) }]

proc centre { box } {
  list [expr { ([$box xMin] + [$box xMax]) / 2.0 }] [expr { ([$box yMin] + [$box yMax]) / 2.0 }]
}

proc placed { inst } {
  expr { [$inst getPlacementStatus] ni { NONE UNPLACED } }
}

proc pin_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc supply { net } {
  expr { [$net getSigType] in { POWER GROUND } || [$net isSpecial] }
}

# Up to five names of a list, for a detail line
proc some { names } {
  set shown [join [lrange $names 0 4] ", "]
  if { [llength $names] > 5 } {
    append shown ", ..."
  }
  return $shown
}

set failed 0
proc fail { rule message details } {
  global design failed
  puts "FAIL $design $rule: $message"
  if { $details != {} } {
    puts "        [some $details]"
  }
  incr failed
}

# TIE CELLS AND THEIR LOADS
set tie_masters {}
foreach name { sg13g2_tiehi sg13g2_tielo } {
  set master [[ord::get_db] findMaster $name]
  if { $master == "NULL" } {
    puts "FAIL $design tie cells: no master $name in the database"
    exit 1
  }
  lappend tie_masters $master
  set count($name) 0
}

set ties {}
set tie_count 0
set area 0.0
set loads 0
set diodes 0
set unplaced {}
set unloaded {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { $master ni $tie_masters } {
    continue
  }
  incr count([$master getName])
  incr tie_count
  set area [expr { $area + [$master getWidth] * double([$master getHeight]) / ($micron * $micron) }]
  if { ![placed $inst] } {
    lappend unplaced [$inst getName]
    continue
  }

  set output "NULL"
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] ni { POWER GROUND } } {
      set output $iterm
    }
  }
  set net [$output getNet]
  if { $net == "NULL" } {
    lappend unloaded [$inst getName]
    continue
  }
  lassign [centre [$output getBBox]] tie_x tie_y

  # Antenna diodes are left out of the loads. The router adds them to tie nets after the groups
  # are drawn, and a diode is no logic load.
  set fanout 0
  set farthest 0.0
  set farthest_pin ""
  set pins {}
  foreach iterm [$net getITerms] {
    if { $iterm == $output } {
      continue
    }
    if { [[[$iterm getInst] getMaster] getType] == "CORE_ANTENNACELL" } {
      incr diodes
      continue
    }
    if { ![placed [$iterm getInst]] } {
      lappend unplaced [pin_name $iterm]
      continue
    }
    lappend pins [pin_name $iterm] [centre [$iterm getBBox]]
  }
  foreach bterm [$net getBTerms] {
    if { [llength [$bterm getBPins]] == 0 } {
      lappend unplaced [$bterm getName]
      continue
    }
    lappend pins [$bterm getName] [centre [$bterm getBBox]]
  }
  foreach { pin place } $pins {
    lassign $place x y
    set distance [expr { (abs($x - $tie_x) + abs($y - $tie_y)) / $micron }]
    if { $distance > $farthest } {
      set farthest $distance
      set farthest_pin $pin
    }
    incr fanout
  }
  if { $fanout == 0 } {
    lappend unloaded [$inst getName]
    continue
  }
  incr loads $fanout
  lappend ties [list [$inst getName] [$master getName] $fanout $farthest $farthest_pin]
}

# INPUTS ON SUPPLY NETS
set on_supply {}
foreach net [$block getNets] {
  if { ![supply $net] } {
    continue
  }
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getSigType] ni { POWER GROUND } } {
      lappend on_supply "[pin_name $iterm] on [$net getName]"
    }
  }
}

# INPUTS WITHOUT A DRIVER
# A net is driven by an output or bidirectional pin of a cell, or by an input port of the block.
set undriven {}
foreach net [$block getNets] {
  if { [supply $net] } {
    continue
  }
  set driven 0
  set inputs {}
  foreach iterm [$net getITerms] {
    set direction [[$iterm getMTerm] getIoType]
    if { $direction in { OUTPUT INOUT } } {
      set driven 1
      break
    }
    if { $direction == "INPUT" && [[$iterm getMTerm] getSigType] ni { POWER GROUND } } {
      lappend inputs [pin_name $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] in { INPUT INOUT } } {
      set driven 1
    }
  }
  if { !$driven } {
    lappend undriven {*}$inputs
  }
}
# A spare antenna diode is left open until a change connects it, and is left out only while open.
set open_diodes 0
foreach inst [$block getInsts] {
  set spare_diode [expr { [string match spare_* [$inst getName]] && [[$inst getMaster] getType] == "CORE_ANTENNACELL" }]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if { [$mterm getIoType] == "INPUT" && [$mterm getSigType] ni { POWER GROUND } && [$iterm getNet] == "NULL" } {
      if { $spare_diode } {
        incr open_diodes
      } else {
        lappend undriven "[pin_name $iterm] unconnected"
      }
    }
  }
}

# REPORT
set largest_fanout 0
set largest_distance 0.0
set ranked {}
foreach tie $ties {
  lassign $tie name master fanout farthest
  set largest_fanout [expr { max($largest_fanout, $fanout) }]
  set largest_distance [expr { max($largest_distance, $farthest) }]
  lappend ranked [list [expr { max($fanout / double($max_fanout), $farthest / $max_distance) }] {*}$tie]
}
set over_fanout {}
foreach tie [lsort -integer -decreasing -index 2 $ties] {
  lassign $tie name master fanout
  if { $fanout > $max_fanout } {
    lappend over_fanout "$name ($fanout loads)"
  }
}
set over_distance {}
foreach tie [lsort -real -decreasing -index 3 $ties] {
  lassign $tie name master fanout farthest
  if { $farthest > $max_distance } {
    lappend over_distance [format "%s (%.1f um)" $name $farthest]
  }
}

puts [format "      %s: %d tie cells (%d sg13g2_tiehi, %d sg13g2_tielo), %.0f um2, %d loads" $design \
  $tie_count $count(sg13g2_tiehi) $count(sg13g2_tielo) $area $loads]
puts [format "      largest fanout %d against %d, largest distance %.1f um against %s um" \
  $largest_fanout $max_fanout $largest_distance $max_distance]
if { $open_diodes > 0 } {
  puts "      $open_diodes spare antenna diodes left out while unconnected"
}
if { $diodes > 0 } {
  puts "      $diodes antenna diodes on tie nets, not counted as loads"
}
puts "      worst ties:"
set ranked [lsort -real -decreasing -index 0 [lsort -real -decreasing -index 4 $ranked]]
foreach tie [lrange $ranked 0 4] {
  lassign $tie ratio name master fanout farthest pin
  puts [format "        %s %s, %d loads, farthest %.1f um (%s)" $name $master $fanout $farthest $pin]
}

# Both levels hold tied inputs, so a level without ties means renamed cells or a wrong database.
if { $tie_count == 0 } {
  fail "tie cells" "none found" {}
}
if { $unplaced != {} } {
  fail "unplaced ties or loads" [llength $unplaced] $unplaced
}
if { $over_fanout != {} } {
  fail "tie fanout" "above $max_fanout loads at [llength $over_fanout] of $tie_count ties" $over_fanout
}
if { $over_distance != {} } {
  fail "tie distance" "a load beyond $max_distance um at [llength $over_distance] of $tie_count ties" $over_distance
}
# A metal-only change that takes spares frees the ties that held only their inputs, and can
# remove no cell. Such a tie, within the tie distance of a spare in use, is listed apart.
set spares_in_use {}
foreach inst [$block getInsts] {
  if { ![string match spare_* [$inst getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [$iterm isOutputSignal] && $net != "NULL" } {
      foreach load [$net getITerms] {
        if { $load != $iterm && [[$load getMTerm] getName] ne "SCD" } {
          lappend spares_in_use [centre [$inst getBBox]]
          break
        }
      }
    }
  }
}
set freed {}
set left {}
foreach name $unloaded {
  lassign [centre [[$block findInst $name] getBBox]] x y
  set near 0
  foreach place $spares_in_use {
    if { (abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)) / $micron <= $max_distance } {
      set near 1
    }
  }
  if { $near } {
    lappend freed $name
  } else {
    lappend left $name
  }
}
if { $freed != {} } {
  puts "      [llength $freed] ties freed by spares in use, without a load: [some $freed]"
}

# A change that drives a port which a tie held frees that tie. The change's report names it
# with the port, and it is listed apart while the port is driven by a buffer.
if { [info exists ::env(CHANGE_REPORT)] && $::env(CHANGE_REPORT) ne "" } {
  set report [open $::env(CHANGE_REPORT)]
  set named {}
  while { [gets $report line] >= 0 } {
    if { [lindex $line 0] eq "freed_tie" } {
      lassign $line word tie port
      set net [[$block findBTerm $port] getNet]
      set source ""
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          set source [[[$iterm getInst] getMaster] getName]
        }
      }
      if { $tie ni $left || ![string match sg13g2_buf* $source] } {
        fail "ties freed by the change" "$tie for port $port is not an unloaded tie beside a port buffer" {}
        continue
      }
      set left [lsearch -all -inline -not -exact $left $tie]
      lappend named "$tie (port $port)"
    }
  }
  close $report
  puts "      [llength $named] ties freed by the change's ports, without a load: [some $named]"
}
if { $left != {} } {
  fail "unloaded ties" "[llength $left] of $tie_count" $left
}
if { $on_supply != {} } {
  fail "inputs on supply nets" [llength $on_supply] $on_supply
}
if { $undriven != {} } {
  fail "undriven inputs" [llength $undriven] $undriven
}

if { $failed } {
  puts "FAIL $design ties: $failed of 8 rules broken"
  exit 1
}
puts "PASS $design ties: every tie within $max_fanout loads and $max_distance um, no input on a rail"

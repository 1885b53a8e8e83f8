# SPARE CELL GROUPS
# Groups of unused cells for metal-only changes, on a grid over the placed logic. The grid is
# a checkerboard of pitch SPARE_PITCH, so that every point lies within SPARE_PITCH um
# (Manhattan) of a grid point, and a point gets a group when logic lies within that reach.
# Inputs are tied, outputs open. The combinational spares are fixed and dont_touch, so that no
# repair sizes, moves, uses or removes them. The spare flops are clocked from the clock roots
# and go on the scan chains with the other flops.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set pitch [expr { round($::env(SPARE_PITCH) * $dbu) }]
set core [$block getCoreArea]

# CELLS OF A GROUP
set group_cells {}
foreach item $::env(SPARE_CELLS) {
  lassign [split $item :] name count
  set master [$db findMaster $name]
  if { $master == "NULL" } {
    utl::error FLW 940 "Spare cell $name is not in the libraries."
  }
  regsub {^sg13g2_} $name {} function
  regsub {_\d+$} $function {} function
  for { set k 0 } { $k < $count } { incr k } {
    lappend group_cells [list $master "${function}_$k"]
  }
}
set flop_master [$db findMaster $::env(SPARE_FLOP)]
set tie_low [$db findMaster [lindex $::env(SPARE_TIE_LOW) 0]]
set tie_low_port [lindex $::env(SPARE_TIE_LOW) 1]
set tie_high [$db findMaster [lindex $::env(SPARE_TIE_HIGH) 0]]
set tie_high_port [lindex $::env(SPARE_TIE_HIGH) 1]

# Two rows of cells, filled widest first, so that a group is about half as wide
set rows { {} {} }
set widths { 0 0 }
foreach cell [lsort -integer -decreasing -index 2 [lmap cell [concat $group_cells [list [list $flop_master flop_0]]] {
  list {*}$cell [[lindex $cell 0] getWidth]
}]] {
  set row [expr { [lindex $widths 0] <= [lindex $widths 1] ? 0 : 1 }]
  lset rows $row [concat [lindex $rows $row] [list $cell]]
  lset widths $row [expr { [lindex $widths $row] + [lindex $cell 2] }]
}
set group_width [tcl::mathfunc::max {*}$widths]

# PLACES TAKEN
# Soft blockages, such as the top's channels, take repair buffers and so spares too.
set ::taken {}
foreach blockage [$block getBlockages] {
  if { [$blockage isSoft] } {
    continue
  }
  set box [$blockage getBBox]
  lappend ::taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] || [$inst isFixed] } {
    set box [$inst getBBox]
    lappend ::taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# A fence region takes only its own cells, so the ties of a group inside it could not follow.
set fences {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc spare_free { left bottom right top } {
  foreach box $::taken {
    lassign $box x0 y0 x1 y1
    if { $left < $x1 && $right > $x0 && $bottom < $y1 && $top > $y0 } {
      return 0
    }
  }
  return 1
}

# LOGIC TO COVER
# Every placed cell but ties, diodes, fill and the clock tree, at its centre. A change needs no
# edit of the clock tree, so its buffers need no spares.
proc spare_centre { inst } {
  set box [$inst getBBox]
  list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
}
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] in { CORE_SPACER CORE_ANTENNACELL CORE_TIEHIGH CORE_TIELOW }
       || [string match sg13g2_tie* [$master getName]] || [string match sg13g2_antenna* [$master getName]] } {
    continue
  }
  set clock 0
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" } {
      set clock 1
    }
  }
  if { !$clock } {
    lappend logic [spare_centre $inst]
  }
}

# The repairs after placement put repeaters on long nets from the ports, such as the sample
# inputs through the channel between the tiles, where no logic stands yet. Points one pitch
# apart on the way from each port to its nearest load count as logic too, except where a
# block lies, since the wire crosses a block on its top layers and its repeaters stand beside,
# and a point where no group fits is dropped, since no repeater fits there either.
proc spare_on_block { x y } {
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      if { $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax] } {
        return 1
      }
    }
  }
  return 0
}
set route_points {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net == "NULL" || [$net getSigType] in { POWER GROUND CLOCK } } {
    continue
  }
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  if { !$found } {
    continue
  }
  set nearest {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { $nearest eq "" || $distance < [lindex $nearest 0] } {
      set nearest [list $distance $x $y]
    }
  }
  if { $nearest eq "" || [lindex $nearest 0] <= $pitch } {
    continue
  }
  lassign $nearest distance load_x load_y
  for { set along $pitch } { $along < $distance } { incr along $pitch } {
    set run_x [expr { min($along, abs($load_x - $pin_x)) }]
    set x [expr { $pin_x + ($load_x >= $pin_x ? $run_x : -$run_x) }]
    set run_y [expr { $along - $run_x }]
    set y [expr { $pin_y + ($load_y >= $pin_y ? $run_y : -$run_y) }]
    set x [expr { min(max($x, [$core xMin]), [$core xMax]) }]
    set y [expr { min(max($y, [$core yMin]), [$core yMax]) }]
    if { ![spare_on_block $x $y] } {
      lappend route_points [list $x $y]
    }
  }
}
set route_points [lsort -unique $route_points]

lappend ::taken {*}$fences

# Row segments by their bottom edge
set ::row_list {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend ::row_list [list [$box yMin] [$box xMin] [$box xMax] $row]
}
set ::row_list [lsort -integer -index 0 $::row_list]

# A group fits where two rows, one above the other, both hold its span clear of other cells.
# The row that holds the point is the lower one.
proc spare_fit { x y width } {
  foreach item $::row_list {
    lassign $item bottom left right row
    set height [[$row getSite] getHeight]
    if { $y < $bottom || $y >= $bottom + $height } {
      continue
    }
    set site [[$row getSite] getWidth]
    set start [expr { $left + (($x - $width / 2 - $left) / $site) * $site }]
    if { $start < $left || $start + $width > $right } {
      continue
    }
    foreach other $::row_list {
      lassign $other other_bottom other_left other_right above
      if { $other_bottom == $bottom + $height && $other_left <= $start && $other_right >= $start + $width
           && [spare_free $start $bottom [expr { $start + $width }] [expr { $bottom + 2 * $height }]] } {
        return [list $start $row $above]
      }
    }
  }
  return {}
}

# GRID POINTS WITH LOGIC IN REACH
set points {}
set columns [expr { ([$core xMax] - [$core xMin]) / $pitch + 1 }]
set lines [expr { ([$core yMax] - [$core yMin]) / $pitch + 1 }]
for { set i 0 } { $i <= $columns } { incr i } {
  for { set j 0 } { $j <= $lines } { incr j } {
    if { ($i + $j) % 2 } {
      continue
    }
    set x [expr { [$core xMin] + $i * $pitch }]
    set y [expr { [$core yMin] + $j * $pitch }]
    foreach point [concat $logic $route_points] {
      if { abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) <= $pitch } {
        lappend points [list $x $y]
        break
      }
    }
  }
}

# PLACES OF THE GROUPS
# A grid point on an SRAM, its halo or outside the rows moves to the nearest place that fits,
# searched outwards in steps of 5 um. Logic that is still out of reach then gets a group of
# its own, at the place that fits nearest to it.
set step [expr { 5 * $dbu }]
proc spare_place { x y } {
  for { set ring 0 } { $ring * $::step <= $::pitch / 2 } { incr ring } {
    for { set dx -$ring } { $dx <= $ring } { incr dx } {
      foreach dy [lsort -unique [list [expr { $ring - abs($dx) }] [expr { abs($dx) - $ring }]]] {
        set fit [spare_fit [expr { $x + $dx * $::step }] [expr { $y + $dy * $::step }] $::group_width]
        if { $fit ne "" } {
          lassign $fit start row above
          lappend ::taken [list $start [[$row getBBox] yMin] [expr { $start + $::group_width }] [[$above getBBox] yMax]]
          return $fit
        }
      }
    }
  }
  return {}
}

proc spare_centres { places } {
  lmap place $places {
    lassign $place start row
    list [expr { $start + $::group_width / 2 }] [[$row getBBox] yMax]
  }
}

# Distance from each logic cell to its nearest group
proc spare_reach { points centres } {
  lmap point $points {
    set nearest 1e12
    foreach centre $centres {
      set nearest [expr { min($nearest, abs([lindex $point 0] - [lindex $centre 0]) + abs([lindex $point 1] - [lindex $centre 1])) }]
    }
    set nearest
  }
}

set ::step $step
set ::pitch $pitch
set ::group_width $group_width
set places {}
foreach point $points {
  lassign $point x y
  set x [expr { min(max($x, [$core xMin]), [$core xMax]) }]
  set y [expr { min(max($y, [$core yMin]), [$core yMax]) }]
  set fit [spare_place $x $y]
  if { $fit ne "" } {
    lappend places $fit
  }
}
set unplaced {}
set dropped 0
while { 1 } {
  set uncovered {}
  set targets [concat $logic $route_points]
  foreach point $targets distance [spare_reach $targets [spare_centres $places]] {
    if { $distance > $pitch && $point ni $unplaced } {
      lappend uncovered $point
    }
  }
  if { [llength $uncovered] == 0 } {
    break
  }
  set point [lindex [lsort -integer -index 0 $uncovered] 0]
  set fit [spare_place {*}$point]
  if { $fit eq "" && $point in $route_points } {
    lappend unplaced $point
    incr dropped
  } elseif { $fit eq "" } {
    utl::warn FLW 941 "No place for a spare group near ([expr { [lindex $point 0] / $dbu }], [expr { [lindex $point 1] / $dbu }]) um"
    lappend unplaced $point
  } else {
    lappend places $fit
  }
}

utl::info FLW 944 "[llength $route_points] points on the way from ports to their loads covered, $dropped of them where no group fits"

# CLOCK OF EACH SPARE FLOP
# Flops are counted by the clock port at the root of their clock pin. Each clock gets spare
# flops in proportion to its flops, in the groups where its flops are densest.
proc spare_clock_root { iterm } {
  set net [$iterm getNet]
  while { $net != "NULL" } {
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
  return ""
}

set clocks $::env(SPARE_CLOCKS)
set flops_of [dict create]
foreach clock $clocks {
  dict set flops_of $clock {}
}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if { $clock_pin == "NULL" || [$inst findITerm Q] == "NULL" } {
    continue
  }
  set root [spare_clock_root $clock_pin]
  if { [dict exists $flops_of $root] } {
    dict lappend flops_of $root [spare_centre $inst]
  }
}
set total 0
dict for { clock flops } $flops_of {
  incr total [llength $flops]
}
set clock_of [lrepeat [llength $places] [lindex $clocks 0]]
foreach clock [lrange $clocks 1 end] {
  set wanted [expr { round([llength $places] * [llength [dict get $flops_of $clock]] / double($total)) }]
  set ranked {}
  set index 0
  foreach place $places {
    lassign $place start row
    set x [expr { $start + $group_width / 2 }]
    set y [[$row getBBox] yMax]
    set counts [dict create]
    dict for { other flops } $flops_of {
      dict set counts $other 0
      foreach point $flops {
        if { abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) <= $pitch } {
          dict incr counts $other
        }
      }
    }
    set near [tcl::mathop::+ {*}[dict values $counts]]
    lappend ranked [list $index [expr { $near ? [dict get $counts $clock] / double($near) : 0 }]]
    incr index
  }
  foreach item [lrange [lsort -real -decreasing -index 1 $ranked] 0 [expr { $wanted - 1 }]] {
    lset clock_of [lindex $item 0] $clock
  }
}

# GROUPS
proc spare_tie { block master name } {
  set tie [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  return [list $tie $net]
}

set group 0
foreach place $places clock $clock_of {
  lassign $place start row above
  set label [format "spare_%02d" $group]
  lassign [spare_tie $block $tie_low "${label}_tie_low"] low_tie low_net
  [$low_tie findITerm $tie_low_port] connect $low_net
  lassign [spare_tie $block $tie_high "${label}_tie_high"] high_tie high_net
  [$high_tie findITerm $tie_high_port] connect $high_net
  foreach tie [list $low_tie $high_tie] {
    $tie setLocation $start [[$row getBBox] yMin]
    $tie setPlacementStatus PLACED
  }
  set clock_net [[$block findBTerm $clock] getNet]

  foreach cells $rows site_row [list $row $above] {
    set x $start
    foreach cell $cells {
      lassign $cell master function
      if { $master == $flop_master } {
        set function "flop_${clock}_0"
      }
      set inst [odb::dbInst_create $block $master "${label}_$function"]
      $inst setOrient [$site_row getOrient]
      $inst setLocation $x [[$site_row getBBox] yMin]
      $inst setPlacementStatus FIRM
      set x [expr { $x + [$master getWidth] }]
      foreach iterm [$inst getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set pin [[$iterm getMTerm] getName]
        if { $master == $flop_master } {
          switch -- $pin {
            CLK { $iterm connect $clock_net }
            RESET_B { $iterm connect $high_net }
            D { $iterm connect $low_net }
          }
        } elseif { [$master getType] ne "CORE_ANTENNACELL" && ![string match sg13g2_antenna* [$master getName]] } {
          $iterm connect $low_net
        }
      }
      if { $master != $flop_master } {
        $inst setDoNotTouch 1
      }
    }
  }
  incr group
}

# SPREAD
set farthest [tcl::mathfunc::max 0 {*}[spare_reach $logic [spare_centres $places]]]
set by_clock [dict create]
foreach clock $clock_of {
  dict incr by_clock $clock
}
utl::info FLW 942 [format "%d spare groups of %d cells, %.1f um wide; flops by clock: %s; farthest logic %.1f um from a group" \
  $group [expr { [llength $group_cells] + 1 }] [expr { $group_width / double($dbu) }] $by_clock [expr { $farthest / double($dbu) }]]

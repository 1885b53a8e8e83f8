# TIE GROUPS
# The floor plan gives every tied input its own tie cell, since no cell has a place yet. Once
# the global placement has placed the loads, the ties are drawn again: one tie for each group of
# at most TIE_MAX_FANOUT nearby pins, each within TIE_MAX_DISTANCE um of it. Groups are formed
# within a tighter radius, so that legalisation and repair moves keep the bound.
set tie_fanout $::env(TIE_MAX_FANOUT)
set tie_reach [expr { 0.7 * $::env(TIE_MAX_DISTANCE) }]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set reach [expr { round($tie_reach * $micron) }]

proc tie_distance { a b } {
  expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }
}

# Middle of the group's pins, by the median along each axis
proc tie_median { points } {
  set xs [lsort -integer [lmap point $points { lindex $point 0 }]]
  set ys [lsort -integer [lmap point $points { lindex $point 1 }]]
  set middle [expr { [llength $points] / 2 }]
  list [lindex $xs $middle] [lindex $ys $middle]
}

# PLACES THAT A TIE CAN TAKE
# A tie for an SRAM's pins would land on the SRAM or in its halo, and legalisation would then
# push it 20 um or more away. Such a point is moved out to the nearest free edge first.
set ::keepouts {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend ::keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend ::keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set ::step [expr { 2 * $micron }]

proc tie_free_point { point } {
  lassign $point x y
  foreach round { 1 2 } {
    foreach box $::keepouts {
      lassign $box left bottom right top
      if { $x <= $left || $x >= $right || $y <= $bottom || $y >= $top } {
        continue
      }
      set moves [list [list [expr { $x - $left }] [expr { $left - $::step }] $y] \
                      [list [expr { $right - $x }] [expr { $right + $::step }] $y] \
                      [list [expr { $y - $bottom }] $x [expr { $bottom - $::step }]] \
                      [list [expr { $top - $y }] $x [expr { $top + $::step }]]]
      lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
    }
  }
  list $x $y
}

# TIE MASTERS
# A core cell whose one signal pin is an output can only be a tie cell.
set tie_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals [lmap mterm [$master getMTerms] {
      expr { [$mterm getSigType] eq "SIGNAL" ? [$mterm getIoType] : [continue] }
    }]
    if { [$master isCore] && $signals eq "OUTPUT" } {
      lappend tie_masters $master
    }
  }
}
if { [llength $tie_masters] == 0 } {
  utl::error FLW 920 "No tie cell in the libraries."
}

# The spare cells are dont_touch, which bars any change to their pins. They are released while
# their inputs move to the new ties, and held again afterwards.
set held {}
foreach inst [$block getInsts] {
  if { [$inst isDoNotTouch] } {
    $inst setDoNotTouch 0
    lappend held $inst
  }
}

foreach master $tie_masters {
  set cell_name [$master getName]
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT" } {
      set port_name [$mterm getName]
    }
  }

  # LOADS OF THE FLOOR PLAN'S TIES
  # A tie that drives a port or a net under dont_touch keeps its net as it is.
  set loads {}
  set ties {}
  foreach inst [$block getInsts] {
    if { [$inst getMaster] != $master } {
      continue
    }
    set net [[$inst findITerm $port_name] getNet]
    if { $net == "NULL" || [llength [$net getBTerms]] > 0 || [$net isDoNotTouch] } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { [$iterm getInst] != $inst } {
        lappend loads $iterm
      }
    }
    lappend ties $inst
  }
  set before [llength $ties]
  foreach inst $ties {
    set net [[$inst findITerm $port_name] getNet]
    foreach iterm [$net getITerms] {
      $iterm disconnect
    }
    odb::dbNet_destroy $net
    odb::dbInst_destroy $inst
  }

  # BINS OF THE LOAD PINS
  set places {}
  set bins [dict create]
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    if { !$found } {
      set box [[$iterm getInst] getBBox]
      set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    }
    dict set places $iterm [list $x $y]
    dict lappend bins [list [expr { $x / $reach }] [expr { $y / $reach }]] $iterm
  }

  # GROUPS
  # Loads are taken from left to right. Each group takes the nearest free loads within reach of
  # its first, and then sheds the farthest until every load lies within reach of its median.
  set order [lmap pair [lsort -integer -index 0 [lmap iterm $loads {
    list [lindex [dict get $places $iterm] 0] $iterm
  }]] { lindex $pair 1 }]
  set free [dict create]
  foreach iterm $loads {
    dict set free $iterm 1
  }
  set groups 0
  foreach seed $order {
    if { ![dict exists $free $seed] } {
      continue
    }
    lassign [dict get $places $seed] seed_x seed_y
    set column [expr { $seed_x / $reach }]
    set row [expr { $seed_y / $reach }]
    set near {}
    for { set i -1 } { $i <= 1 } { incr i } {
      for { set j -1 } { $j <= 1 } { incr j } {
        set key [list [expr { $column + $i }] [expr { $row + $j }]]
        if { ![dict exists $bins $key] } {
          continue
        }
        foreach iterm [dict get $bins $key] {
          if { [dict exists $free $iterm] } {
            set distance [tie_distance [dict get $places $seed] [dict get $places $iterm]]
            if { $distance <= $reach } {
              lappend near [list $distance $iterm]
            }
          }
        }
      }
    }
    set group [lmap pair [lrange [lsort -integer -index 0 $near] 0 [expr { $tie_fanout - 1 }]] { lindex $pair 1 }]
    while { 1 } {
      set centre [tie_free_point [tie_median [lmap iterm $group { dict get $places $iterm }]]]
      set distances [lsort -integer -index 0 -decreasing [lmap iterm $group {
        list [tie_distance $centre [dict get $places $iterm]] $iterm
      }]]
      if { [llength $group] == 1 || [lindex $distances 0 0] <= $reach } {
        break
      }
      set farthest [lindex [lsearch -inline -not -exact -index 1 $distances $seed] 1]
      set group [lsearch -all -inline -not -exact $group $farthest]
    }

    # TIE AND ITS NET
    set name "tie_group_${cell_name}_$groups"
    set tie [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    [$tie findITerm $port_name] connect $net
    foreach iterm $group {
      $iterm connect $net
      dict unset free $iterm
    }
    $tie setLocation [expr { [lindex $centre 0] - [$master getWidth] / 2 }] \
      [expr { [lindex $centre 1] - [$master getHeight] / 2 }]
    $tie setPlacementStatus PLACED

    # Loads that all lie in one fence region keep their tie in it, since legalisation would
    # otherwise push the tie out of the region and away from them.
    set fences [lsort -unique [lmap iterm $group { [$iterm getInst] getGroup }]]
    if { [llength $fences] == 1 && [lindex $fences 0] != "NULL" && [[lindex $fences 0] getRegion] != "NULL" } {
      [lindex $fences 0] addInst $tie
    }
    incr groups
  }
  if { [dict size $free] > 0 } {
    utl::error FLW 923 "[dict size $free] loads of $cell_name were left without a tie."
  }
  puts [format "tie groups: %s %d loads, %d ties before, %d after" $cell_name [llength $loads] $before $groups]
}
foreach inst $held {
  $inst setDoNotTouch 1
}
global_connect

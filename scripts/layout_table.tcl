read_db $::env(DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set square [expr { double($dbu) ** 2 }]
set out [open $::env(FIGURES) w]

proc record { args } {
  puts $::out [join $args \t]
}

proc box_area { box } {
  return [format %.4f [expr { [$box dx] * double([$box dy]) / $::square }]]
}

# OUTLINE
record design [$block getName]
record area die [box_area [$block getDieArea]]
record area core [box_area [$block getCoreArea]]

# CELLS BY MASTER
# The classes follow the utilization of scripts/check_floorplan.tcl, where a standard cell is
# any instance but a block, fill, tap, end cap or antenna diode.
set left_out { CORE_SPACER filler CORE_WELLTAP tap ENDCAP endcap CORE_ANTENNACELL antenna }
set tie_masters { sg13g2_tiehi sg13g2_tielo }
set buffer_pattern {^sg13g2_(buf|inv|dlygate)}

set instances 0
set counts [dict create]
set masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  dict incr counts $name
  dict set masters $name $master
  incr instances
  if { [$master isBlock] || [dict exists $left_out [$master getType]] } {
    continue
  }
  # An antenna diode on a tie cell's net is not counted as one of its loads.
  if { $name in $tie_masters } {
    set sinks 0
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
        set net [$iterm getNet]
        incr sinks [llength [$net getBTerms]]
        foreach load [$net getITerms] {
          if { [$load isInputSignal] && [[[$load getInst] getMaster] getType] != "CORE_ANTENNACELL" } {
            incr sinks
          }
        }
      }
    }
    record tie [$inst getName] $name $sinks
  } elseif { [regexp $buffer_pattern $name] } {
    record buffer [$inst getName] $name
  }
}

record instances $instances
dict for { name count } $counts {
  set master [dict get $masters $name]
  if { [$master isBlock] } {
    set class block
  } elseif { [dict exists $left_out [$master getType]] } {
    set class [dict get $left_out [$master getType]]
  } else {
    set class standard
  }
  record master $name $class $count [format %.4f [expr { [$master getWidth] * double([$master getHeight]) / $square }]]
}

# ROUTED WIRE
# Clock nets are those that the clock tree marks as such.
set lengths [dict create signal 0 clock 0]
set nets [dict create signal 0 clock 0]
foreach net [$block getNets] {
  if { [$net getSigType] in { POWER GROUND } || [$net getWire] == "NULL" } {
    continue
  }
  set kind [expr { [$net getSigType] == "CLOCK" ? "clock" : "signal" }]
  dict set lengths $kind [expr { [dict get $lengths $kind] + [[$net getWire] getLength] }]
  dict incr nets $kind
}
foreach kind { signal clock } {
  record wire $kind [dict get $nets $kind] [format %.3f [expr { [dict get $lengths $kind] / double($dbu) }]]
}

record end
close $out

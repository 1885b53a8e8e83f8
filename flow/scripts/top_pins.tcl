set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc ports_like { block patterns } {
  set found {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if { [string match $pattern [$bterm getName]] } {
        lappend found [$bterm getName]
        break
      }
    }
  }
  return $found
}

# COLUMN
# The column lies between the east edge of the west tiles and the west edge of the east tiles.
set middle_x [expr { ([$die xMin] + [$die xMax]) / 2 }]
set column_left [$die xMin]
set column_right [$die xMax]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "acq_tile" } {
    continue
  }
  set box [$inst getBBox]
  if { [$box xMax] < $middle_x } {
    set column_left [expr { max($column_left, [$box xMax]) }]
  } else {
    set column_right [expr { min($column_right, [$box xMin]) }]
  }
}
set column_left [expr { $column_left / double($dbu) }]
set column_right [expr { $column_right / double($dbu) }]

# CLOCK AND RESET
# clk at the south-west corner, rst_n at the west end of the column's south edge.
place_pin -pin_name clk -layer $::env(IO_PLACER_V) -force_to_die_boundary \
  -location [list [expr { [$core xMin] / double($dbu) + 2.0 }] 0]
place_pin -pin_name rst_n -layer $::env(IO_PLACER_V) -force_to_die_boundary \
  -location [list [expr { $column_left + 5.0 }] 0]

# SAMPLES AND DETECTIONS
# In front of the west and east channels, whose rows alone leave vertical tracks free at the
# die edge. The pins take Metal3 and Metal5 in turn on the 0.42 um track grid, so that each
# layer keeps two tracks a pin and all of them fit within the channel's height.
set channel_low [$die yMin]
set channel_high [$die yMax]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "acq_tile" || [[$inst getBBox] xMax] > $middle_x } {
    continue
  }
  set box [$inst getBBox]
  if { [$box yMax] < ([$die yMin] + [$die yMax]) / 2 } {
    set channel_low [expr { max($channel_low, [$box yMax]) }]
  } else {
    set channel_high [expr { min($channel_high, [$box yMin]) }]
  }
}
set track 0.42
set channel_middle [expr { round(($channel_low + $channel_high) / 2.0 / $dbu / $track) * $track }]

proc place_channel_pins { names edge_x middle track } {
  set names [lsort -dictionary $names]
  set first [expr { $middle - ([llength $names] / 2) * $track }]
  for { set k 0 } { $k < [llength $names] } { incr k } {
    place_pin -pin_name [lindex $names $k] -layer [expr { $k % 2 ? "Metal5" : "Metal3" }] \
      -location [list $edge_x [format %.2f [expr { $first + $k * $track }]]] -force_to_die_boundary
  }
}
place_channel_pins [ports_like $block smp_*] [expr { [$die xMin] / double($dbu) }] $channel_middle $track
place_channel_pins [ports_like $block det_*] [expr { [$die xMax] / double($dbu) }] $channel_middle $track

# AHB-LITE AND TEST
set_io_pin_constraint -region top:[expr { $column_left + 10 }]-[expr { $column_right - 10 }] \
  -pin_names [ports_like $block { hclk hresetn ahb_* }]
set_io_pin_constraint -region bottom:[expr { $column_left + 10 }]-[expr { $column_right - 10 }] \
  -pin_names [ports_like $block { scan_* test_mode }]

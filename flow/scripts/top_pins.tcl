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
set middle_y [expr { ([$die yMin] + [$die yMax]) / 2.0 / $dbu }]

# CLOCK AND RESET
# clk at the south-west corner, rst_n at the west end of the column's south edge.
place_pin -pin_name clk -layer $::env(IO_PLACER_V) -force_to_die_boundary \
  -location [list [expr { [$core xMin] / double($dbu) + 2.0 }] 0]
place_pin -pin_name rst_n -layer $::env(IO_PLACER_V) -force_to_die_boundary \
  -location [list [expr { $column_left + 5.0 }] 0]

# SAMPLES AND DETECTIONS
# Mid-height on the west and east edges, in front of the channels.
set_io_pin_constraint -region left:[expr { $middle_y - 60 }]-[expr { $middle_y + 60 }] \
  -pin_names [ports_like $block smp_*]
set_io_pin_constraint -region right:[expr { $middle_y - 60 }]-[expr { $middle_y + 60 }] \
  -pin_names [ports_like $block det_*]

# AHB-LITE AND TEST
set_io_pin_constraint -region top:[expr { $column_left + 10 }]-[expr { $column_right - 10 }] \
  -pin_names [ports_like $block { hclk hresetn ahb_* }]
set_io_pin_constraint -region bottom:[expr { $column_left + 10 }]-[expr { $column_right - 10 }] \
  -pin_names [ports_like $block { scan_* test_mode }]

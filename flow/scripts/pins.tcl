# CLOCK PIN AT THE SOUTH-WEST CORNER
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
place_pin -pin_name clk -layer $::env(IO_PLACER_H) -force_to_die_boundary \
  -location [list 0 [expr { [$core yMin] / double($dbu) + 2.0 }]]

# EVERY OTHER PIN ON THE WEST EDGE
set others {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] == "SIGNAL" && [$bterm getName] != "clk" } {
    lappend others [$bterm getName]
  }
}
set_io_pin_constraint -region left:* -pin_names $others

# LAYER ADJUSTMENTS
# The placer saw a uniform 0.3. Routing takes Metal2 crowding under the pins into account.
source $::env(ROUTE_LAYERS_TCL)

# REPAIR AIM
# The repairs after global routing aim at the stage's written setup margin.
source [file join [file dirname [info script]] .. rc stage_margin.tcl]
set ::env(SETUP_SLACK_MARGIN) [dict get $::stage_margins acq_tile global_route]

# ANTENNA DIODES AT THE INPUTS
# The tile's abstract states no antenna area, so the top's wires into an input would count
# against the tile's gates in the merged layout. Each input gets a diode beside its pin.
set block [ord::get_db_block]
set core [$block getCoreArea]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
foreach bterm [$block getBTerms] {
  if { [$bterm getIoType] != "INPUT" } {
    continue
  }
  lassign [$bterm getFirstPinLocation] found x y
  set inst [odb::dbInst_create $block $diode antenna_[regsub -all {[][]} [$bterm getName] _]]
  $inst setLocation [expr { max([$core xMin], min($x, [$core xMax])) }] [expr { max([$core yMin], min($y, [$core yMax])) }]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect [$bterm getNet]
}
global_connect
detailed_placement
check_placement -verbose

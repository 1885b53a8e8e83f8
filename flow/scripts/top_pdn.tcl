# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set tiles {}
set srams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { $master == "acq_tile" } {
    lappend tiles $inst
  } elseif { [string match RM_IHPSG13_* $master] } {
    lappend srams $master
  }
}

# SIDE MARGINS
# The rows between the die edge and the west and east tiles hold the clock trunk, and only a
# TopMetal1 pair inside each margin reaches their rails. The strap pitch is therefore stretched
# from 75.6 um until the first and the last pair stand in the middle of these rows. A strap
# closer than about 4.5 um to a tile is cut away.
set row_gap [expr { round($::env(TILE_HALO) * $dbu) }]
set west_edge [$core xMax]
set east_edge [$core xMin]
foreach inst $tiles {
  set west_edge [expr { min($west_edge, [[$inst getBBox] xMin] - $row_gap) }]
  set east_edge [expr { max($east_edge, [[$inst getBBox] xMax] + $row_gap) }]
}
set strap_width 2.2
set strap_gap 2.0
set west_middle [expr { ([$core xMin] + $west_edge) / 2.0 / $dbu }]
set east_middle [expr { ($east_edge + [$core xMax]) / 2.0 / $dbu }]
set pairs [expr { round(($east_middle - $west_middle) / 75.6) }]
set strap_pitch [format %.2f [expr { ($east_middle - $west_middle) / $pairs }]]
set strap_offset [format %.2f [expr { $west_middle - [$core xMin] / double($dbu) - ($strap_width + $strap_gap) / 2 }]]

# CORE GRID
# TopMetal2 straps over the whole die are the supply pins. TopMetal1 straps and Metal1 rails
# stop at the tiles, whose own TopMetal1 straps take their place.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $strap_gap \
  -pitch $strap_pitch -offset $strap_offset -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal2 -width 6.0 -pitch 75.6 -offset 20.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# TILE GRID
# Vias alone, from the tiles' TopMetal1 supply pins up to the TopMetal2 straps.
define_pdn_grid -name tile -macro -cells acq_tile -voltage_domains CORE -halo 0
add_pdn_connect -grid tile -layers {TopMetal1 TopMetal2}

# SRAM GRID
# Horizontal Metal5 stripes cross every upright Metal4 supply pin of the sample SRAMs, the
# VDDARRAY! band and the 38.8 um VDD! stubs included, and join the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells [lsort -unique $srams] -voltage_domains CORE -halo 0 -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 4.0 -spacing 8.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

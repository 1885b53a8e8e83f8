set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc masters_like { block pattern } {
  set found {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] && [string match $pattern [[$inst getMaster] getName]] } {
      lappend found $inst
    }
  }
  return [lsort -command { apply { { a b } { string compare [$a getName] [$b getName] } } } $found]
}

proc place_sram { inst x y orient } {
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  utl::info FLW 901 "[$inst getName] at [expr { $x / 1000.0 }] [expr { $y / 1000.0 }] $orient"
}

# STATISTICS SRAMS ON THE NORTH AND SOUTH EDGES
# Both sit in the east corners, pins towards the logic: R0 on the north edge and MX on the
# south edge, whose pins then lie on its upper side.
lassign [masters_like $block *_256x32_*] north south
set width [[$north getMaster] getWidth]
set height [[$north getMaster] getHeight]
place_sram $north [expr { [$core xMax] - $width }] [expr { [$core yMax] - $height }] R0
place_sram $south [expr { [$core xMax] - $width }] [$core yMin] MX

# NOISE SRAM ON THE SOUTH EDGE
# Its output registers drive cell_noise as well as the noise pass, so it sits near the west
# end, pins up (MX), clear of the pin edge by the cell stream strip and a halo.
set noise [lindex [masters_like $block *_256x16_*] 0]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set offset [expr { 60 * $dbu / $site * $site }]
place_sram $noise [expr { [$core xMin] + $offset }] [$core yMin] MX

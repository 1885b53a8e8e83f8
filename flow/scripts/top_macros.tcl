set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc instances_of { block pattern } {
  set found {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] && [string match $pattern [[$inst getMaster] getName]] } {
      lappend found $inst
    }
  }
  return [lsort -command { apply { { a b } { string compare [$a getName] [$b getName] } } } $found]
}

proc microns { value } {
  return [format %.3f [expr { $value / double([[ord::get_db_block] getDbUnitsPerMicron]) }]]
}

proc place_at { inst x y orient } {
  place_macro -macro_name [$inst getName] -location [list [microns $x] [microns $y]] \
    -orientation $orient -exact
  $inst setPlacementStatus FIRM
  utl::info FLW 921 "[$inst getName] at [microns $x] [microns $y] $orient"
}

# TRACK GRIDS
# The tile's pins lie on its own Metal3 tracks, so each placed tile must keep them on the
# top's, mirrored copies too. Site columns give the same grid in x.
set pin_layer [[ord::get_db_tech] findLayer Metal3]
set tracks [[$block findTrackGrid $pin_layer] getGridY]
set track_pitch [expr { [lindex $tracks 1] - [lindex $tracks 0] }]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set margin [expr { round($::env(TILE_MARGIN) * $dbu) }]
set channel [expr { round($::env(TILE_CHANNEL) * $dbu) }]

# TILES
# u_tile0 and u_tile1 form the west pair, u_tile2 and u_tile3 the east pair, each with its
# lower index on the north side. MY, R180, R0 and MX turn every pin edge to the column and
# bring the four clock pins next to the centre of the die.
lassign [instances_of $block acq_tile] north_west south_west north_east south_east
set tile_width [[$north_west getMaster] getWidth]
set tile_height [[$north_west getMaster] getHeight]

set south [expr { int(ceil(double($margin + $tile_height) / $track_pitch)) * $track_pitch - $tile_height }]
set north [expr { int(($south + $tile_height + $channel) / $track_pitch) * $track_pitch }]
set west [expr { int(ceil(double($margin) / $site_width)) * $site_width }]
set east [expr { int(([$die xMax] - $margin - $tile_width) / $site_width) * $site_width }]

if { $north + $tile_height > [$die yMax] - $margin || $east < $west + $tile_width } {
  utl::error FLW 922 "The tiles do not fit the outline with their margins: size the die again"
}

place_at $north_west $west $north MY
place_at $south_west $west $south R180
place_at $north_east $east $north R0
place_at $south_east $east $south MX

# SAMPLE SRAMS
# Side by side in the column, unrotated, so that their pins on the lower edge face the logic
# round the centre of the die. Their lower edges stand four halos above that centre, which
# leaves the logic room under their pins.
set column_left [expr { $west + $tile_width }]
set column_right $east
set centre_x [expr { ($column_left + $column_right) / 2 }]
set centre_y [expr { ([$die yMin] + [$die yMax]) / 2 }]
set halo [expr { round($::env(SRAM_HALO) * $dbu) }]

lassign [instances_of $block RM_IHPSG13_1P_256x16*] west_bank east_bank
set sram_width [[$west_bank getMaster] getWidth]
set bottom [expr { [$core yMin] + int(ceil(double($centre_y + 4 * $halo - [$core yMin]) / $row_height)) * $row_height }]
set west_x [expr { int(($centre_x - $halo - $sram_width) / $site_width) * $site_width }]
set east_x [expr { int(ceil(double($centre_x + $halo) / $site_width)) * $site_width }]
place_at $west_bank $west_x $bottom R0
place_at $east_bank $east_x $bottom R0

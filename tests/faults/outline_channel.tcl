set block [ord::get_db_block]

# NORTH-WEST TILE 10 UM FURTHER NORTH
# The west channel widens from 39.90 to 49.90 um.
set tile [$block findInst u_tile0]
set box [$tile getBBox]
$tile setPlacementStatus PLACED
$tile setLocation [$box xMin] [expr { [$box yMin] + 10 * [$block getDbUnitsPerMicron] }]

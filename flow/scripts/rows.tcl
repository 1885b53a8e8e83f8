# ROWS AROUND THE SRAMS
# IHP has no tap or end cap cells. The halo is kept free of cells by cutting the rows, and
# hard blockages keep global placement out of it too.
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

set block [ord::get_db_block]
set core [$block getCoreArea]
set halo [expr { round($::env(MACRO_HALO) * [$block getDbUnitsPerMicron]) }]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set blockage [odb::dbBlockage_create $block \
    [expr { max([$core xMin], [$box xMin] - $halo) }] [expr { max([$core yMin], [$box yMin] - $halo) }] \
    [expr { min([$core xMax], [$box xMax] + $halo) }] [expr { min([$core yMax], [$box yMax] + $halo) }]]
}

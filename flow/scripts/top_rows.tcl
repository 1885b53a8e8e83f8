# ROWS AROUND THE MACROS
# The tiles keep only a narrow gap, so that the channels and margins keep their rows for the
# clock trunk and the buffers of long wires. The sample SRAMs get their full halo, which hard
# blockages keep free of cells, global placement included.
cut_rows -halo_width_x $::env(TILE_HALO) -halo_width_y $::env(TILE_HALO)

set block [ord::get_db_block]
set core [$block getCoreArea]
set halo [expr { round($::env(SRAM_HALO) * [$block getDbUnitsPerMicron]) }]
foreach inst [$block getInsts] {
  if { ![string match RM_IHPSG13_* [[$inst getMaster] getName]] } {
    continue
  }
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr { max([$core xMin], [$box xMin] - $halo) }] [expr { max([$core yMin], [$box yMin] - $halo) }] \
    [expr { min([$core xMax], [$box xMax] + $halo) }] [expr { min([$core yMax], [$box yMax] + $halo) }]
}

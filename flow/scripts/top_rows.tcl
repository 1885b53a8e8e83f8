# ROWS AROUND THE MACROS
# The tiles keep only a narrow gap, so that the channels and margins keep their rows for the
# clock trunk and the buffers of long wires. The sample SRAMs get their full halo, which hard
# blockages keep free of cells, global placement included.
cut_rows -halo_width_x $::env(TILE_HALO) -halo_width_y $::env(TILE_HALO)

set block [ord::get_db_block]
set core [$block getCoreArea]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set halo [expr { round($::env(SRAM_HALO) * [$block getDbUnitsPerMicron]) }]
set boxes {}
foreach inst [$block getInsts] {
  if { ![string match RM_IHPSG13_* [[$inst getMaster] getName]] } {
    continue
  }
  set box [$inst getBBox]
  lappend boxes [list \
    [expr { max([$core xMin], [$core xMin] + ([$box xMin] - $halo - [$core xMin]) / $site * $site) }] \
    [expr { max([$core yMin], [$box yMin] - $halo) }] \
    [expr { min([$core xMax], [$core xMin] + ([$box xMax] + $halo - [$core xMin] + $site - 1) / $site * $site) }] \
    [expr { min([$core yMax], [$box yMax] + $halo) }]]
}

# NO ONE-SITE FILL RUNS
# A free run of one site takes only sg13g2_fill_1, whose pSD island across a row boundary is
# 0.62 x 0.36 um, under the 0.25 um2 of pSD.k. With the halo edges on whole sites, a gap of
# under two sites to the core edge or to the next halo in the same rows is closed.
set closed {}
foreach box $boxes {
  lassign $box x0 y0 x1 y1
  if { $x0 - [$core xMin] < 2 * $site } {
    set x0 [$core xMin]
  }
  if { [$core xMax] - $x1 < 2 * $site } {
    set x1 [$core xMax]
  }
  foreach other $boxes {
    lassign $other left bottom right top
    if { $bottom < $y1 && $y0 < $top && $left >= $x1 && $left - $x1 < 2 * $site } {
      set x1 $left
    }
  }
  lappend closed [list $x0 $y0 $x1 $y1]
}
foreach box $closed {
  odb::dbBlockage_create $block {*}$box
}

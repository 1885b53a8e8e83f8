# RESET BRANCH TO THE TILES
# The synchronized reset reaches every top register and the four tile reset pins. On one net,
# repair chains its buffers through the top's registers, and the farthest tile pin ends up
# behind a dozen of them. The tile pins get a branch of their own, from a buffer at their
# centre in the column, which repair then drives and buffers apart from the rest. The
# placer's buffers between the reset's driver and the tile pins go first, so that the pins
# share one net again.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tile_reset_pins {}
set placer_buffers {}
set sum_x 0
set sum_y 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "acq_tile" } {
    continue
  }
  set pin [$inst findITerm rst_n]
  lassign [$pin getAvgXY] found x y
  set sum_x [expr { $sum_x + $x }]
  set sum_y [expr { $sum_y + $y }]
  lappend tile_reset_pins [$inst getName]/rst_n

  set driver [[$pin getNet] getFirstOutput]
  while { [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]] } {
    lappend placer_buffers [[$driver getInst] getName]
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
}
if { [llength $tile_reset_pins] != 4 } {
  utl::error FLW 990 "Found [llength $tile_reset_pins] tile reset pins, expected 4"
}
set placer_buffers [lsort -unique $placer_buffers]
if { [llength $placer_buffers] > 0 } {
  remove_buffers {*}$placer_buffers
}

set centre [list [expr { $sum_x / 4.0 / $dbu }] [expr { $sum_y / 4.0 / $dbu }]]
insert_buffer -load_pins [get_pins $tile_reset_pins] -buffer_cell sg13g2_buf_8 -location $centre \
  -buffer_name tile_reset_buffer -net_name tile_reset_n
utl::info FLW 991 [format "Tile reset branch from a buffer at %.1f, %.1f um, %d placer buffers removed" \
  {*}$centre [llength $placer_buffers]]

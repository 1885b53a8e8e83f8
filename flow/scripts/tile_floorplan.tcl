source [file join [file dirname [info script]] scan_swap.tcl]

# CELL STREAM REGISTERS AT THE PIN EDGE
# The registers that drive only a cell_* port are held in a strip along the west core edge,
# beside their pins. Left free, they sit by the statistics SRAMs in the east, and each output
# crosses the tile on a long net bundled with its neighbours on Metal5, whose coupling the
# placement and global-route estimates miss by up to a fifth. In the strip the long nets lie
# inside register paths of a whole period instead of the output budget. The noise SRAM's
# output registers also feed the noise pass, and stay by that SRAM (macros.tcl).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set strip_width 40

set registers {}
foreach bterm [$block getBTerms] {
  if { ![string match cell_* [$bterm getName]] } {
    continue
  }
  set iterms [[$bterm getNet] getITerms]
  set driver [lindex $iterms 0]
  if { [llength $iterms] == 1 && [$driver isOutputSignal] && [[[$driver getInst] getMaster] isSequential] } {
    lappend registers [$driver getInst]
  }
}
if { [llength $registers] == 0 } {
  utl::error FLW 980 "No register drives a cell_* output"
}

set region [odb::dbRegion_create $block cell_stream]
odb::dbBox_create $region [$core xMin] [$core yMin] \
  [expr { [$core xMin] + $strip_width * $dbu }] [$core yMax]
set group [odb::dbGroup_create $region cell_stream]
foreach inst $registers {
  $group addInst $inst
}
utl::info FLW 981 "[llength $registers] cell_* registers held within $strip_width um of the west core edge"

set block [ord::get_db_block]
set die [$block getDieArea]

# NOISE SRAM TURNED BY 90 DEGREES
foreach inst [$block getInsts] {
  if { [string match *_256x16_* [[$inst getMaster] getName]] } {
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    $inst setLocation [$box xMin] [$box yMin]
  }
}

# SIGNAL PIN ON THE NORTH EDGE
foreach bpin [[$block findBTerm cell_valid] getBPins] {
  set box [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  odb::dbBox_destroy $box
  set x [expr { ([$die xMin] + [$die xMax]) / 2 }]
  odb::dbBox_create $bpin $layer $x [expr { [$die yMax] - 400 }] [expr { $x + 400 }] [$die yMax]
}

# SECOND LINK OF CHAIN 2 CUT
set first [lindex [lmap iterm [[[$block findBTerm {scan_in[2]}] getNet] getITerms] { $iterm getInst }] 0]
foreach iterm [[[$first findITerm X] getNet] getITerms] {
  if { [[$iterm getMTerm] getName] == "SCD" } {
    set second [[[$iterm getInst] findITerm Q] getNet]
    foreach load [$second getITerms] {
      if { [[$load getMTerm] getName] == "SCD" } {
        $load disconnect
      }
    }
  }
}

# CELL STREAM REGISTER OUT OF ITS STRIP
set held [lindex [[lindex [[$block findRegion cell_stream] getGroups] 0] getInsts] 0]
set core [$block getCoreArea]
$held setLocation [expr { ([$core xMin] + [$core xMax]) / 2 }] [expr { ([$core yMin] + [$core yMax]) / 2 }]

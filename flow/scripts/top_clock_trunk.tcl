set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc centre_of { box } {
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# A clock cell is placed by its centre and drives a net of its own.
proc clock_cell { name master_name x y input } {
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  set net [odb::dbNet_create [ord::get_db_block] "${name}_out"]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $net
  $inst setLocation [expr { round($x - [$master getWidth] / 2.0) }] [expr { round($y - [$master getHeight] / 2.0) }]
  $inst setPlacementStatus PLACED
  lappend ::clock_cells [$inst getName]
  return $net
}
set ::clock_cells {}

# CLOCK SINKS
# Every sink is taken off the port's net, and hangs on the trunk, a branch or the local tree below.
set port_net [[$block findBTerm clk] getNet]
set tile_pins {}
set sram_pins {}
set flop_pins {}
foreach iterm [$port_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if { [$master getName] == "acq_tile" } {
    lappend tile_pins $iterm
  } elseif { [string match RM_IHPSG13_* [$master getName]] } {
    lappend sram_pins $iterm
  } else {
    lappend flop_pins $iterm
  }
}
foreach iterm [concat $tile_pins $sram_pins $flop_pins] {
  $iterm disconnect
}
utl::info FLW 941 "clk: [llength $tile_pins] tile pins, [llength $sram_pins] SRAM pins, [llength $flop_pins] register pins"

# GEOMETRY
# The trunk runs up the middle of the west margin's rows, then along the middle of the west
# channel to the centre of the column, where the tap sits.
set west_tiles {}
set east_tiles {}
foreach iterm $tile_pins {
  set inst [$iterm getInst]
  if { [[$inst getBBox] xMin] < ([$core xMin] + [$core xMax]) / 2 } {
    lappend west_tiles $inst
  } else {
    lappend east_tiles $inst
  }
}
set row_gap [expr { round($::env(TILE_HALO) * $dbu) }]
set margin_x [expr { ([$core xMin] + [tcl::mathfunc::min {*}[lmap t $west_tiles { [$t getBBox] xMin }]] - $row_gap) / 2 }]
set channel_y [expr { ([tcl::mathfunc::max {*}[lmap t $west_tiles { [$t getBBox] yMin }]] + [tcl::mathfunc::min {*}[lmap t $west_tiles { [$t getBBox] yMax }]]) / 2 }]
set column_left [tcl::mathfunc::max {*}[lmap t $west_tiles { [$t getBBox] xMax }]]
set column_right [tcl::mathfunc::min {*}[lmap t $east_tiles { [$t getBBox] xMin }]]
set tap_x [expr { ($column_left + $column_right) / 2 }]
set port_x [lindex [centre_of [[$block findBTerm clk] getBBox]] 0]

# TRUNK
# Buffers stand at equal steps along the path, the first beside the pin and the last at the tap.
set path [list [list $port_x [$core yMin]] [list $margin_x [$core yMin]] [list $margin_x $channel_y] [list $tap_x $channel_y]]
set lengths {}
set total 0
for { set k 1 } { $k < [llength $path] } { incr k } {
  lassign [lindex $path [expr { $k - 1 }]] x0 y0
  lassign [lindex $path $k] x1 y1
  set length [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
  lappend lengths $length
  set total [expr { $total + $length }]
}
set step [expr { round($::env(CLOCK_TRUNK_STEP) * $dbu) }]
set stages [expr { int(ceil(double($total) / $step)) }]

proc point_on { path lengths distance } {
  for { set k 0 } { $k < [llength $lengths] } { incr k } {
    set length [lindex $lengths $k]
    if { $distance <= $length || $k == [llength $lengths] - 1 } {
      lassign [lindex $path $k] x0 y0
      lassign [lindex $path [expr { $k + 1 }]] x1 y1
      set share [expr { $length > 0 ? min(1.0, double($distance) / $length) : 0 }]
      return [list [expr { round($x0 + $share * ($x1 - $x0)) }] [expr { round($y0 + $share * ($y1 - $y0)) }]]
    }
    set distance [expr { $distance - $length }]
  }
}

set net $port_net
for { set k 0 } { $k <= $stages } { incr k } {
  lassign [point_on $path $lengths [expr { $k * $total / $stages }]] x y
  if { $k == 0 } {
    set y [expr { $y + [[$db findMaster sg13g2_buf_16] getHeight] }]
  }
  set net [clock_cell clock_trunk_$k sg13g2_buf_16 $x $y $net]
}
$net rename clock_tap
utl::info FLW 942 "Clock trunk: [expr { $stages + 1 }] buffers over [expr { $total / $dbu }] um, tap at [expr { $tap_x / double($dbu) }] [expr { $channel_y / double($dbu) }]"

# TILE BRANCHES
# One buffer at the tap for each pair, a long wire to the pair's channel mouth, and there one
# buffer for each tile's pin, so that all four pins see the same stages and lengths.
set row_height [[$db findMaster sg13g2_buf_16] getHeight]
set leaf_offset [expr { 2 * $row_gap + round(3.0 * $dbu) }]
foreach side { west east } tiles [list $west_tiles $east_tiles] {
  set branch_y [expr { $side == "west" ? $channel_y + $row_height : $channel_y - $row_height }]
  set branch [clock_cell clock_branch_$side sg13g2_buf_16 $tap_x $branch_y [$block findNet clock_tap]]
  foreach tile $tiles {
    set pin [$tile findITerm clk]
    lassign [$pin getAvgXY] found pin_x pin_y
    set leaf_x [expr { $side == "west" ? $column_left + $leaf_offset : $column_right - $leaf_offset }]
    set leaf [clock_cell clock_leaf_[$tile getName] sg13g2_buf_8 $leaf_x $pin_y $branch]
    $pin connect $leaf
  }
}

# LOCAL TREE
# The top's registers hang on clock_top, whose tree the tree builder makes. The SRAMs stay
# off it until the tree stands, and then get buffers of their own fed from it.
set local [clock_cell clock_top_root sg13g2_buf_8 $tap_x [expr { $channel_y + 3 * $row_height }] [$block findNet clock_tap]]
$local rename clock_top
foreach iterm $flop_pins {
  $iterm connect $local
}

# KEEP AS BUILT
# Every clock cell of the script and the net that it drives are kept from the repairs. The
# clock stage frees them for its own edits.
proc keep_clock_cells { keep } {
  set command [expr { $keep ? "set_dont_touch" : "unset_dont_touch" }]
  foreach name $::clock_cells {
    set net [[[[ord::get_db_block] findInst $name] findITerm X] getNet]
    $command $name
    if { [$net getName] != "clock_top" } {
      $command [$net getName]
    }
  }
}
keep_clock_cells 1
global_connect

# TILE CHAINS
# Tile t carries top chains 4t to 4t+3 through its own scan ports, as the RTL connects them.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Port buffers may stand between a tile's scan pin and its port.
proc port_on { iterm } {
  set input [$iterm isInputSignal]
  set net [$iterm getNet]
  while { $net != "NULL" } {
    if { [llength [$net getBTerms]] > 0 } {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set next "NULL"
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if { [string match sg13g2_buf_* [[$inst getMaster] getName]] && [$other isOutputSignal] == $input } {
        set next [[$inst findITerm [expr { $input ? "A" : "X" }]] getNet]
      }
    }
    set net $next
  }
  return ""
}

foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "acq_tile" } {
    continue
  }
  regexp {(\d+)$} [$inst getName] -> tile
  for { set c 0 } { $c < 4 } { incr c } {
    set chain [expr { 4 * $tile + $c }]
    foreach direction { scan_in scan_out } {
      set port [port_on [$inst findITerm "$direction\[$c\]"]]
      if { $port != "$direction\[$chain\]" } {
        utl::error FLW 931 "[$inst getName]/$direction\[$c\] reaches '$port', not $direction\[$chain\]"
      }
    }
  }
}

# TOP FLOPS BY CLOCK
# The top's own chains hold one clock each: clk on chains 16 to 18, hclk on chain 19. They are
# stitched after the global placement with the pins, whose places they follow, so that no
# scan net pulls a flop away from its logic.
proc clock_root { iterm } {
  set net [$iterm getNet]
  while { $net != "NULL" } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver == "NULL" } {
      break
    }
    set source [$driver getInst]
    set input [$source findITerm CLK]
    if { $input == "NULL" } {
      set input [$source findITerm A]
    }
    if { $input == "NULL" } {
      break
    }
    set net [$input getNet]
  }
  return ""
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

proc drop_unloaded { inst } {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [$iterm isOutputSignal] && $net != "NULL" && ([llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1) } {
      return
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set driver [driver_of $net]
    if { $driver != "NULL" } {
      drop_unloaded [$driver getInst]
    }
  }
}

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

set chains_of { clk { 16 17 18 } hclk { 19 } }
set flops_of [dict create clk {} hclk {}]
foreach inst [$block getInsts] {
  if { [$inst findITerm SCD] == "NULL" } {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if { ![dict exists $flops_of $root] } {
    utl::error FLW 932 "Scan flop [$inst getName] is clocked from '$root', not from clk or hclk"
  }
  dict lappend flops_of $root [list $inst {*}[centre $inst]]
}

# STITCH BY LOCATION
# Each clock's flops are cut into vertical bands of equal flop count, one a chain, taken in the
# order of the chains' input pins from west to east. A band is walked over strips of about
# 20 um, up one strip and down the next, an even number of them, so that every chain starts
# and ends at the south edge beside its pins.
set scan_enable [[$block findBTerm scan_en] getNet]
set buffer_master [$db findMaster sg13g2_buf_2]

dict for { clock chains } $chains_of {
  set pins {}
  foreach chain $chains {
    lappend pins [list $chain [[[$block findBTerm "scan_in\[$chain\]"] getBBox] xMin]]
  }
  set chains [lmap pin [lsort -integer -index 1 $pins] { lindex $pin 0 }]
  set by_x [lsort -integer -index 1 [dict get $flops_of $clock]]
  set count [llength $by_x]
  set bands [llength $chains]
  for { set k 0 } { $k < $bands } { incr k } {
    set chain [lindex $chains $k]
    set band [lrange $by_x [expr { $k * $count / $bands }] [expr { ($k + 1) * $count / $bands - 1 }]]
    set low [lindex $band 0 1]
    set high [lindex $band end 1]
    set strips [expr { max(2, 2 * int(($high - $low) / (40.0 * $dbu))) }]
    set step [expr { max(1, ($high - $low + 1) / double($strips)) }]

    set order {}
    for { set s 0 } { $s < $strips } { incr s } {
      set strip {}
      foreach item $band {
        if { min($strips - 1, int(([lindex $item 1] - $low) / $step)) == $s } {
          lappend strip $item
        }
      }
      set strip [lsort -integer -index 2 $strip]
      if { $s % 2 == 1 } {
        set strip [lreverse $strip]
      }
      lappend order {*}$strip
    }

    # A chain must not end on a synchronizer's first stage, whose output may still settle. The
    # last flop that is not one is moved to the end.
    for { set last [expr { [llength $order] - 1 }] } { $last >= 0 } { incr last -1 } {
      if { ![string match *first_stage* [[lindex $order $last 0] getName]] } {
        break
      }
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

    # SCAN INPUT AND SHIFT PATH
    # A port buffer that the unused input got before is dropped, and a new one beside the pin
    # drives the chain's first flop. Repairs keep it, since sign-off wants a buffer at every port
    # that switches.
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set port_net [$scan_in getNet]
    if { $port_net == "NULL" } {
      set port_net [odb::dbNet_create $block "scan_in_$chain"]
      $scan_in connect $port_net
    }
    foreach iterm [$port_net getITerms] {
      drop_unloaded [$iterm getInst]
    }
    set in_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
    set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$in_buffer findITerm A] connect $port_net
    [$in_buffer findITerm X] connect $previous
    set core [$block getCoreArea]
    lassign [centre $scan_in] x y
    $in_buffer setLocation [expr { max([$core xMin], min($x, [$core xMax])) }] [expr { max([$core yMin], min($y, [$core yMax])) }]
    $in_buffer setPlacementStatus PLACED
    $in_buffer setDoNotTouch 1
    foreach item $order {
      set inst [lindex $item 0]
      [$inst findITerm SCD] connect $previous
      [$inst findITerm SCE] connect $scan_enable
      set previous [[$inst findITerm Q] getNet]
      if { $previous == "NULL" } {
        set previous [odb::dbNet_create $block "[$inst getName]__scan_q"]
        [$inst findITerm Q] connect $previous
      }
    }

    # SCAN OUTPUT
    # The RTL ties the top's own scan outputs low. The tie and the buffers behind the port are
    # dropped, and a new buffer drives the port from the chain's last flop.
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver [driver_of $out_net]
    if { $driver != "NULL" } {
      $driver disconnect
      drop_unloaded [$driver getInst]
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $out_net
    lassign [centre [lindex $order end 0]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    utl::info FLW 933 "Scan chain $chain on $clock: [llength $order] flops, the last [[lindex $order end 0] getName]"
  }
}

# SCAN ENABLE TREE
# Global placement buffers scan_en into a chain some thirty cells deep. That tree is taken out
# and a balanced one is built instead: the enable pins are cut in halves across the wider side
# until eight or fewer remain, each group gets a buffer at its centre, and so on up to the port.
proc tree_cells { net parity } {
  set cells {}
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^sg13g2_(buf|inv)_\d+$} $master -> kind] } {
      set output [lindex [lmap pin [$inst getITerms] { expr { [$pin isOutputSignal] ? $pin : [continue] } }] 0]
      lassign [tree_cells [$output getNet] [expr { $parity ^ ($kind == "inv") }]] below_cells below_sinks
      lappend cells $inst {*}$below_cells
      lappend sinks {*}$below_sinks
    } elseif { $parity } {
      utl::error FLW 934 "[$inst getName]/[[$iterm getMTerm] getName] reads scan_en inverted"
    } else {
      lappend sinks $iterm
    }
  }
  return [list $cells $sinks]
}

proc halves { items size } {
  if { [llength $items] <= $size } {
    return [list $items]
  }
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set axis [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2 }]
  set items [lsort -integer -index $axis $items]
  set half [expr { int(ceil([llength $items] / 2.0 / $size)) * $size }]
  return [concat [halves [lrange $items 0 [expr { $half - 1 }]] $size] [halves [lrange $items $half end] $size]]
}

proc mean { values } {
  return [expr { round(double([::tcl::mathop::+ {*}$values]) / [llength $values]) }]
}

set root [[$block findBTerm scan_en] getNet]
lassign [tree_cells $root 0] cells sinks
set level {}
foreach iterm $sinks {
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    lassign [centre [$iterm getInst]] x y
  }
  $iterm disconnect
  lappend level [list $iterm $x $y]
}
foreach inst $cells {
  set nets [lmap pin [$inst getITerms] { expr { [$pin getNet] != "NULL" && [$pin getSigType] == "SIGNAL" ? [$pin getNet] : [continue] } }]
  odb::dbInst_destroy $inst
  foreach net $nets {
    if { $net != $root && [llength [$net getITerms]] == 0 } {
      odb::dbNet_destroy $net
    }
  }
}

set fanout 8
set tree_buffer [$db findMaster sg13g2_buf_4]
set depth 0
while { [llength $level] > $fanout } {
  set next {}
  foreach group [halves $level $fanout] {
    set x [mean [lmap item $group { lindex $item 1 }]]
    set y [mean [lmap item $group { lindex $item 2 }]]
    set buffer [odb::dbInst_create $block $tree_buffer "scan_enable_[llength $next]_$depth"]
    set net [odb::dbNet_create $block "scan_enable_net_[llength $next]_$depth"]
    [$buffer findITerm X] connect $net
    foreach item $group {
      [lindex $item 0] connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend next [list [$buffer findITerm A] $x $y]
  }
  set level $next
  incr depth
}
foreach item $level {
  [lindex $item 0] connect $root
}
utl::info FLW 935 "scan_en: [llength $sinks] enable pins under $depth levels of buffers, [llength $cells] cells of the placer's tree removed"

# SUPPLIES OF THE NEW BUFFERS
global_connect

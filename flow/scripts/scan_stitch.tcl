# STITCH THE SCAN CHAINS BY LOCATION
# Every scan flop of one clock goes on one of SCAN_CHAINS chains, scan_in[k] to scan_out[k].
# The tile is cut into as many horizontal bands of equal flop count, and each band is walked
# in a serpentine over strips of about 20 um, an even number of them, so that every chain
# starts and ends at the west edge, next to its pins.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)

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

set flops {}
set roots {}
foreach inst [$block getInsts] {
  if { [$inst findITerm SCD] == "NULL" } {
    continue
  }
  lappend flops $inst
  dict incr roots [clock_root [$inst findITerm CLK]]
}
if { [dict size $roots] != 1 } {
  utl::error FLW 904 "Scan flops on more than one clock root: $roots"
}

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

set by_height [lsort -integer -index 2 [lmap inst $flops { list $inst {*}[centre $inst] }]]
set count [llength $by_height]
set scan_enable [[$block findBTerm scan_en] getNet]
set buffer_master [$db findMaster sg13g2_buf_2]

for { set k 0 } { $k < $chains } { incr k } {
  set band [lrange $by_height [expr { $k * $count / $chains }] [expr { ($k + 1) * $count / $chains - 1 }]]
  set low [lindex $band 0 2]
  set high [lindex $band end 2]
  set strips [expr { max(2, 2 * int(($high - $low) / (40.0 * $dbu))) }]
  set step [expr { max(1, ($high - $low + 1) / double($strips)) }]

  set order {}
  for { set s 0 } { $s < $strips } { incr s } {
    set strip {}
    foreach item $band {
      set index [expr { min($strips - 1, int(([lindex $item 2] - $low) / $step)) }]
      if { $index == $s } {
        lappend strip $item
      }
    }
    set strip [lsort -integer -index 1 $strip]
    if { $s % 2 == 1 } {
      set strip [lreverse $strip]
    }
    lappend order {*}$strip
  }

  # SCAN INPUT AND SHIFT PATH
  set previous [[$block findBTerm "scan_in\[$k\]"] getNet]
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
  # The RTL ties scan_out low. The tie is taken off the port, and a buffer drives it from
  # the chain's last flop.
  set out_net [[$block findBTerm "scan_out\[$k\]"] getNet]
  foreach iterm [$out_net getITerms] {
    if { [$iterm isOutputSignal] } {
      set tie [$iterm getInst]
      $iterm disconnect
      set loads 0
      foreach other [$tie getITerms] {
        if { [$other isOutputSignal] && [$other getNet] != "NULL" } {
          incr loads
        }
      }
      if { $loads == 0 } {
        odb::dbInst_destroy $tie
      }
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$k"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $out_net
  lassign [centre [lindex $order end 0]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 905 "Scan chain $k: [llength $order] flops"
}

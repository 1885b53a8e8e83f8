# FLOW SETTINGS
# Read as text, because some of the platform's values hold quotes that Tcl cannot source.
set stream [open $::env(FLOW_VARS)]
foreach line [split [read $stream] "\n"] {
  if { [regexp {^set env\((\w+)\) "(.*)"$} $line -> name value] } {
    set ::env($name) $value
  }
}
close $stream

read_db $::env(DB)
if { [info exists ::env(FAULT)] } {
  source $::env(FAULT)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc um { value } {
  return [format %.2f [expr { $value / double($::dbu) }]]
}

proc judge { ok text } {
  if { $ok } {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr ::failures
  }
}

# ONE-SITE FILL RUNS
# A run of free sites between row ends, hard blockages and macros is filled, and a run of one
# site takes only sg13g2_fill_1, whose pSD island across a row boundary breaks pSD.k. Runs of
# none or of at least two sites are allowed.
proc fill_runs { block } {
  set obstacles {}
  foreach blockage [$block getBlockages] {
    if { ![$blockage isSoft] } {
      set box [$blockage getBBox]
      lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set runs 0
  set single {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set origin [$box xMin]
    set site [[$row getSite] getWidth]
    set sites [$row getSiteCount]
    set taken {}
    foreach obstacle $obstacles {
      lassign $obstacle x0 y0 x1 y1
      if { $y0 < [$box yMax] && [$box yMin] < $y1 && $x0 < [$box xMax] && [$box xMin] < $x1 } {
        lappend taken [list [expr { max(0, ($x0 - $origin) / $site) }] \
                            [expr { min($sites, ($x1 - $origin + $site - 1) / $site) }]]
      }
    }
    set next 0
    foreach span [concat [lsort -integer -index 0 $taken] [list [list $sites $sites]]] {
      lassign $span first after
      if { $first > $next } {
        incr runs
        if { $first - $next == 1 } {
          lappend single [format "(%.2f, %.2f)" [expr { ($origin + $next * $site) / double($::dbu) }] \
                                                 [expr { [$box yMin] / double($::dbu) }]]
        }
      }
      set next [expr { max($next, $after) }]
    }
  }
  judge [expr { $runs > 0 && [llength $single] == 0 }] \
    "no free run of one site among $runs runs between row ends, hard blockages and macros ([llength $single] found [lrange $single 0 4])"
}

# TOP OUTLINE AND CHANNELS
# Two tiles one above the other form a pair, and the gap between their boxes is the channel.
if { [$block getName] == "acq_top" } {
  set ratio [expr { [$die dx] / double([$die dy]) }]
  judge [expr { abs($ratio - 2.0) <= 0.001 }] "die [um [$die dx]] x [um [$die dy]] um, [format %.4f $ratio]:1, 2:1"
  set tiles {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] == "acq_tile" } {
      lappend tiles $inst
    }
  }
  judge [expr { [llength $tiles] == 4 }] "[llength $tiles] tiles, 4"
  foreach tile $tiles {
    set box [$tile getBBox]
    judge [expr { [$tile isPlaced] && [$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] &&
                  [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax] }] \
      "[$tile getName] [$tile getOrient] at ([um [$box xMin]], [um [$box yMin]]) inside the die"
  }
  set channels 0
  foreach upper $tiles {
    foreach lower $tiles {
      set high [$upper getBBox]
      set low [$lower getBBox]
      if { $upper != $lower && [$high yMin] >= [$low yMax] && [$high xMin] < [$low xMax] && [$low xMin] < [$high xMax] } {
        set width [expr { [$high yMin] - [$low yMax] }]
        judge [expr { $width > 0 && $width <= 40 * $dbu }] \
          "channel of [um $width] um between [$upper getName] and [$lower getName], at most 40 um"
        incr channels
      }
    }
  }
  judge [expr { $channels == 2 }] "$channels channels, 2"
  fill_runs $block
  if { $failures > 0 } {
    puts "$failures floor-plan checks failed"
    exit 1
  }
  puts "All floor-plan checks passed"
  exit 0
}

# OUTLINE
set ratio [expr { [$die dx] / double([$die dy]) }]
judge [expr { $ratio >= 1.0 && $ratio <= 1.4 }] "die [um [$die dx]] x [um [$die dy]] um, landscape at [format %.3f $ratio]:1, at most 1.4:1"
set margins [list [expr { [$core xMin] - [$die xMin] }] [expr { [$core yMin] - [$die yMin] }] \
  [expr { [$die xMax] - [$core xMax] }] [expr { [$die yMax] - [$core yMax] }]]
# The rows snap the core to the site and row grid, so a margin may be up to a row above 5 um.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
judge [expr { [tcl::mathfunc::min {*}$margins] >= 5 * $dbu && [tcl::mathfunc::max {*}$margins] < 5 * $dbu + $row_height }] \
  "core margins [lmap m $margins { um $m }] um, 5 um on the grid"

# ROUTING LAYERS
judge [expr { $::env(MAX_ROUTING_LAYER) == "Metal5" }] "signal routing up to $::env(MAX_ROUTING_LAYER), Metal5"
judge [expr { $::env(MIN_ROUTING_LAYER) in { Metal1 Metal2 } }] "signal routing from $::env(MIN_ROUTING_LAYER), Metal1 or Metal2"
set supply_pins {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in { POWER GROUND } } {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend supply_pins [[$box getTechLayer] getName]
      }
    }
  }
}
judge [expr { [llength $supply_pins] > 0 && [lsort -unique $supply_pins] == "TopMetal1" }] \
  "supply pins on [lsort -unique $supply_pins], TopMetal1"

# SRAMS
set halo [expr { round($::env(MACRO_HALO) * $dbu) }]
judge [expr { $halo >= 20 * $dbu }] "halo $::env(MACRO_HALO) um, at least 20 um"
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
judge [expr { [llength $macros] == 3 }] "[llength $macros] SRAMs, 3"
set region [$block findRegion cell_stream]
set pin_strip_edge [$core xMin]
if { $region != "NULL" } {
  set pin_strip_edge [[lindex [$region getBoundaries] 0] xMax]
}
set edges {}
set statistics_edges {}
foreach inst $macros {
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set name [$inst getName]
  set touches {}
  if { [$box yMax] == [$core yMax] } { lappend touches north }
  if { [$box yMin] == [$core yMin] } { lappend touches south }
  if { [$box xMax] == [$core xMax] } { lappend touches east }
  if { [$box xMin] == [$core xMin] } { lappend touches west }
  judge [expr { $orient in { R0 MX MY R180 } }] "$name $orient, unrotated or mirrored"
  judge [expr { "west" ni $touches && [$box xMin] >= $pin_strip_edge + $halo }] "$name off the west pin edge and its strip"
  judge [expr { [llength $touches] > 0 }] "$name flush with the core edge on [join $touches { and }]"
  if { "north" in $touches } {
    judge [expr { $orient in { R0 MY } }] "$name on the north edge with its pins facing south"
    lappend edges north
  } elseif { "south" in $touches } {
    judge [expr { $orient in { MX R180 } }] "$name on the south edge with its pins facing north"
    lappend edges south
  } elseif { "east" in $touches } {
    lappend edges east
  }
  if { [string match *_256x32_* [[$inst getMaster] getName]] } {
    lappend statistics_edges [lindex $edges end]
  }
}
judge [expr { [lsort $statistics_edges] == {north south} }] "statistics SRAMs on the [lsort $statistics_edges] edges, one each on north and south"

# CELL STREAM STRIP
# The registers that drive only a cell_* port lie in a strip along the west core edge. The
# ties of those registers are kept in the strip too, and are counted apart.
judge [expr { $region != "NULL" }] "cell_stream region along the west edge"
if { $region != "NULL" } {
  set strip [lindex [$region getBoundaries] 0]
  judge [expr { [$strip xMin] == [$core xMin] && [$strip yMin] == [$core yMin] && [$strip yMax] == [$core yMax] }] \
    "cell_stream strip [um [$strip dx]] um wide along the whole west core edge"
  set outside {}
  set held 0
  set ties 0
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      if { [string match sg13g2_tie* [[$inst getMaster] getName]] } {
        incr ties
      } else {
        incr held
      }
      lassign [$inst getLocation] x y
      if { $x < [$strip xMin] || $x + [[$inst getMaster] getWidth] > [$strip xMax] } {
        lappend outside [$inst getName]
      }
    }
  }
  # The port buffers of global placement stand between a register and its pin, and the scan
  # chain reads the register too, at the next flop's SCD or, for a chain's last flop, at the
  # scan_out buffer.
  set port_buffers {}
  foreach bterm [$block getBTerms] {
    if { [string match cell_* [$bterm getName]] || [string match scan_out* [$bterm getName]] } {
      set driver [[lindex [[$bterm getNet] getITerms] 0] getInst]
      if { [string match sg13g2_buf_* [[$driver getMaster] getName]] } {
        lappend port_buffers [$driver getName]
      }
    }
  }
  set port_registers {}
  foreach bterm [$block getBTerms] {
    if { ![string match cell_* [$bterm getName]] } {
      continue
    }
    set iterms [[$bterm getNet] getITerms]
    set driver [[lindex $iterms 0] getInst]
    if { [llength $iterms] == 1 && [string match sg13g2_buf_* [[$driver getMaster] getName]] } {
      set iterms [lsearch -all -inline -not [lmap iterm [[[$driver findITerm A] getNet] getITerms] {
        expr { [[$iterm getMTerm] getName] == "SCD" || [[$iterm getInst] getName] in $port_buffers ? "" : $iterm } }] ""]
      set driver [[lindex $iterms 0] getInst]
    }
    if { [llength $iterms] == 1 && [[$driver getMaster] isSequential] } {
      lappend port_registers [$driver getName]
    }
  }
  set port_registers [llength [lsort -unique $port_registers]]
  judge [expr { $held > 0 && $held == $port_registers && [llength $outside] == 0 }] \
    "$held registers and $ties ties held in the strip, $port_registers registers drive only cell_* ports, [llength $outside] cells outside it"
}

# HALOS
# Each SRAM's box grown by the halo and cut to the core. No cell and no row may enter it.
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend keepouts [list \
    [expr { max([$core xMin], [$box xMin] - $halo) }] [expr { max([$core yMin], [$box yMin] - $halo) }] \
    [expr { min([$core xMax], [$box xMax] + $halo) }] [expr { min([$core yMax], [$box yMax] + $halo) }]]
}

proc inside { box keepout } {
  lassign $keepout x0 y0 x1 y1
  return [expr { [$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax] }]
}

# The spare cells count, their diodes too, and so do the ties that hold their inputs, by the
# share of each tie's loads that are spares.
set intruders {}
set cell_area 0
set spare_area 0
set cells 0
set row_heights [lsort -unique [lmap row [$block getRows] { [$row getBBox] yMin }]]
set off_rows 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set spare [string match spare_* [$inst getName]]
  if { [$master isBlock] || [$master getType] in { CORE_SPACER CORE_WELLTAP ENDCAP }
       || ([$master getType] == "CORE_ANTENNACELL" && !$spare) } {
    continue
  }
  set area [expr { [$master getWidth] * double([$master getHeight]) }]
  set cell_area [expr { $cell_area + $area }]
  if { $spare } {
    set spare_area [expr { $spare_area + $area }]
  } elseif { [string match sg13g2_tie* [$master getName]] } {
    set loads 0
    set spares 0
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
        foreach load [[$iterm getNet] getITerms] {
          if { $load != $iterm } {
            incr loads
            incr spares [string match spare_* [[$load getInst] getName]]
          }
        }
      }
    }
    if { $loads > 0 } {
      set spare_area [expr { $spare_area + $area * $spares / double($loads) }]
    }
  }
  incr cells
  if { [lsearch -sorted -integer $row_heights [[$inst getBBox] yMin]] < 0 } {
    incr off_rows
  }
  foreach keepout $keepouts {
    if { [inside [$inst getBBox] $keepout] } {
      lappend intruders [$inst getName]
    }
  }
}

# Global placement does not yet hold cells to rows, and pulls some to the SRAMs' pins. Its
# halos are then judged by the hard blockages that cover them, and the cells once legal.
if { $off_rows > 0 } {
  puts "      $off_rows cells not yet on rows, [llength $intruders] of them over a halo"
  foreach keepout $keepouts {
    set covered 0
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      lassign $keepout x0 y0 x1 y1
      if { ![$blockage isSoft] && [$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1 } {
        set covered 1
      }
    }
    judge $covered "halo [lmap value $keepout { um $value }] covered by a placement blockage"
  }
} else {
  judge [expr { [llength $intruders] == 0 }] "no cell in a halo ([llength $intruders] found [lrange $intruders 0 4])"
}
set rows_in 0
foreach row [$block getRows] {
  foreach keepout $keepouts {
    incr rows_in [inside [$row getBBox] $keepout]
  }
}
judge [expr { $rows_in == 0 }] "no row in a halo ($rows_in found)"
fill_runs $block

# UTILIZATION
# Standard-cell area over the core less the union of the SRAMs and their halos.
set xs [lsort -integer -unique [concat {*}[lmap k $keepouts { list [lindex $k 0] [lindex $k 2] }]]]
set ys [lsort -integer -unique [concat {*}[lmap k $keepouts { list [lindex $k 1] [lindex $k 3] }]]]
set blocked 0
for { set i 0 } { $i < [llength $xs] - 1 } { incr i } {
  for { set j 0 } { $j < [llength $ys] - 1 } { incr j } {
    set x [expr { ([lindex $xs $i] + [lindex $xs $i+1]) / 2.0 }]
    set y [expr { ([lindex $ys $j] + [lindex $ys $j+1]) / 2.0 }]
    foreach k $keepouts {
      lassign $k x0 y0 x1 y1
      if { $x > $x0 && $x < $x1 && $y > $y0 && $y < $y1 } {
        set blocked [expr { $blocked + ([lindex $xs $i+1] - [lindex $xs $i]) * double([lindex $ys $j+1] - [lindex $ys $j]) }]
        break
      }
    }
  }
}
set core_area [expr { [$core dx] * double([$core dy]) }]
set macro_area 0
foreach inst $macros {
  set macro_area [expr { $macro_area + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight]) }]
}
set utilization [expr { 100 * $cell_area / ($core_area - $blocked) }]
set overall [expr { 100 * ($cell_area + $macro_area) / $core_area }]
set square [expr { double($dbu) * $dbu }]
puts [format "      %d cells, %.0f um2, over %.0f um2 of core less %.0f um2 of SRAMs and halos" \
  $cells [expr { $cell_area / $square }] [expr { $core_area / $square }] [expr { $blocked / $square }]]
puts [format "      cells and SRAMs over the core (as sign-off counts it): %.1f%%" $overall]
puts [format "      spare cells with their share of the ties: %.0f um2; utilization without them %.1f%%" \
  [expr { $spare_area / $square }] [expr { 100 * ($cell_area - $spare_area) / ($core_area - $blocked) }]]
judge [expr { abs($utilization - 52.0) <= 1.5 }] [format "utilization %.1f%%, 52%% within 1.5 points" $utilization]

# PINS
set off_west {}
set clock_height ""
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in { POWER GROUND } } {
    continue
  }
  set placed 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set placed 1
      if { [$box xMin] != [$die xMin] } {
        lappend off_west [$bterm getName]
      }
      if { [$bterm getName] == "clk" } {
        set clock_height [expr { [$box yMin] - [$die yMin] }]
      }
    }
  }
  if { !$placed } {
    lappend off_west [$bterm getName]
  }
}
judge [expr { [llength $off_west] == 0 }] "every signal pin on the west edge ([llength $off_west] not: [lrange $off_west 0 4])"
judge [expr { $clock_height != "" && $clock_height <= 20 * $dbu }] "clk at the south-west corner, [um $clock_height] um up the west edge"

# SCAN CHAINS
# Each chain is walked from scan_in[k] through SCD and Q to scan_out[k]. Buffers that
# placement put on the ports and nets are walked through.
proc is_buffer { inst } {
  return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
}

proc is_inverter { inst } {
  return [regexp {^sg13g2_inv_} [[$inst getMaster] getName]]
}

proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc reached { net } {
  set found {}
  set nets [list $net]
  while { [llength $nets] > 0 } {
    set nets [lassign $nets net]
    if { $net == "NULL" } {
      continue
    }
    foreach bterm [$net getBTerms] {
      if { [string match scan_out* [$bterm getName]] } {
        lappend found [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [is_buffer $inst] } {
        lappend nets [output_net $inst]
      } elseif { [[$iterm getMTerm] getName] == "SCD" } {
        lappend found $inst
      }
    }
  }
  return $found
}

# The port that drives a net through buffers, inverters and clock gates, and whether an odd
# number of inverters lies between.
proc source_port { net } {
  set inverted 0
  while { $net != "NULL" } {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $inverted]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set inst [$iterm getInst]
        if { [is_buffer $inst] } {
          set next [[$inst findITerm A] getNet]
          set inverted [expr { $inverted ^ [is_inverter $inst] }]
        } elseif { [regexp {^sg13g2_s?lgcp_} [[$inst getMaster] getName]] } {
          set next [[$inst findITerm CLK] getNet]
        }
      }
    }
    set net $next
  }
  return {}
}

set scan_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
  if { [$inst findITerm SCD] != "NULL" } {
    lappend scan_flops $inst
  } elseif { [regexp {^sg13g2_(df|dlh|dll)} [[$inst getMaster] getName]] } {
    lappend plain_flops [$inst getName]
  }
}
judge [expr { [llength $plain_flops] == 0 }] "every register a scan flop ([llength $plain_flops] not: [lrange $plain_flops 0 4])"

set on_chain [dict create]
set lengths {}
set bad_enable {}
for { set k 0 } { $k < $::env(SCAN_CHAINS) } { incr k } {
  set net [[$block findBTerm "scan_in\[$k\]"] getNet]
  set length 0
  set ends {}
  set roots {}
  while { 1 } {
    set next {}
    set ends {}
    foreach item [reached $net] {
      if { [string match scan_out* $item] } {
        lappend ends $item
      } elseif { ![dict exists $on_chain [$item getName]] } {
        lappend next $item
      }
    }
    if { [llength $next] != 1 } {
      break
    }
    set flop [lindex $next 0]
    dict set on_chain [$flop getName] $k
    lappend roots [lindex [source_port [[$flop findITerm CLK] getNet]] 0]
    if { [source_port [[$flop findITerm SCE] getNet]] != {scan_en 0} } {
      lappend bad_enable [$flop getName]
    }
    incr length
    set net [[$flop findITerm Q] getNet]
  }
  set roots [lsort -unique $roots]
  set end [expr { [llength $ends] == 1 ? [lindex $ends 0] : "[llength $ends] ports" }]
  judge [expr { $end eq "scan_out\[$k\]" && [llength $next] == 0 }] "chain $k: scan_in\[$k\] through $length flops to $end"
  judge [expr { [llength $roots] == 1 }] "chain $k on one clock ([join $roots])"
  lappend lengths $length
}
judge [expr { [llength $bad_enable] == 0 }] "every scan enable on scan_en ([llength $bad_enable] not: [lrange $bad_enable 0 4])"
judge [expr { [dict size $on_chain] == [llength $scan_flops] }] "[dict size $on_chain] of [llength $scan_flops] scan flops on a chain"
judge [expr { [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1 }] "chain lengths $lengths balanced"

if { $failures > 0 } {
  puts "$failures floor-plan checks failed"
  exit 1
}
puts "All floor-plan checks passed"

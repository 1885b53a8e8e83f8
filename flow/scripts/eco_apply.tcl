source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_release.odb 6_0_release.sdc
source $::env(ECO_CONES)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set max_fanout $::env(TIE_MAX_FANOUT)
set tie_reach [expr { $::env(TIE_MAX_DISTANCE) * $dbu }]
set ::touched [dict create]

proc touch { net } {
  if { $net != "NULL" } {
    dict set ::touched [$net getName] 1
  }
}

proc place_of { inst } {
  set box [$inst getBBox]
  list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

proc distance { a b } {
  expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }
}

proc loads { net } {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      incr count
    }
  }
  return $count
}

proc driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

# SPARES FREE FOR USE
# A spare is free while no output drives a load off the scan path, as the spare check counts.
proc scan_only { net } {
  foreach bterm [$net getBTerms] {
    if { ![string match scan_out* [$bterm getName]] } {
      return 0
    }
  }
  foreach load [$net getITerms] {
    if { [$load isOutputSignal] || [[$load getMTerm] getName] eq "SCD" } {
      continue
    }
    set inst [$load getInst]
    set output [$inst findITerm X]
    if { [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]] && $output != "NULL" && [$output getNet] != "NULL"
         && [scan_only [$output getNet]] } {
      continue
    }
    return 0
  }
  return 1
}

set free [dict create]
foreach inst [$block getInsts] {
  if { ![string match spare_* [$inst getName]] } {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" && ![scan_only [$iterm getNet]] } {
      set used 1
    }
  }
  if { [[$inst getMaster] getType] == "CORE_ANTENNACELL" } {
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] != "NULL" && [[$iterm getMTerm] getSigType] ni { POWER GROUND } } {
        set used 1
      }
    }
  }
  if { !$used } {
    set kind [[$inst getMaster] getName]
    if { [regexp {_flop_(\w+)_\d+$} [$inst getName] -> clock] } {
      set kind "flop $clock"
    }
    dict lappend free $kind $inst
  }
}

proc take_spare { kind near } {
  if { ![dict exists $::free $kind] || [llength [dict get $::free $kind]] == 0 } {
    utl::error FLW 950 "No free spare $kind is left."
  }
  set best ""
  foreach inst [dict get $::free $kind] {
    set gap [distance [place_of $inst] $near]
    if { $best eq "" || $gap < [lindex $best 0] } {
      set best [list $gap $inst]
    }
  }
  set inst [lindex $best 1]
  dict set ::free $kind [lsearch -all -inline -not -exact [dict get $::free $kind] $inst]
  $inst setDoNotTouch 0
  return $inst
}

# NETS THAT CARRY A SIGNAL
# A signal may be taken from its own net or from any net behind buffers on it, whichever lies
# nearest with a load to spare, so that no net goes over the fanout limit.
proc signal_nets { net } {
  set found [list $net]
  set queue [list $net]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isOutputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]] } {
        continue
      }
      set next [[$inst findITerm X] getNet]
      if { $next != "NULL" && $next ni $found && [llength $found] < 64 } {
        lappend found $next
        lappend queue $next
      }
    }
  }
  return $found
}

# A net that reaches a port of the block is left as it is where another carries the signal, so
# that the pin's antenna figures in the abstract stay the release's.
proc nearest_net { nets near } {
  set inside [lmap net $nets { expr { [llength [$net getBTerms]] == 0 ? $net : [continue] } }]
  if { [llength $inside] > 0 } {
    set nets $inside
  }
  set best ""
  foreach net $nets {
    if { [loads $net] >= $::max_fanout } {
      continue
    }
    set source [driver $net]
    set place [expr { $source == "NULL" ? $near : [place_of [$source getInst]] }]
    set gap [distance $place $near]
    if { $best eq "" || $gap < [lindex $best 0] } {
      set best [list $gap $net]
    }
  }
  if { $best eq "" } {
    utl::error FLW 951 "No net of [[lindex $nets 0] getName] has a load to spare."
  }
  return [lindex $best 1]
}

# A tie of the wanted value within the bounds, with a load to spare
proc nearest_tie { value near } {
  set master [expr { $value ? "sg13g2_tiehi" : "sg13g2_tielo" }]
  set best ""
  foreach inst [$::block getInsts] {
    if { [[$inst getMaster] getName] ne $master } {
      continue
    }
    set net [[lindex [lmap iterm [$inst getITerms] { expr { [$iterm isOutputSignal] ? $iterm : [continue] } }] 0] getNet]
    if { $net == "NULL" || [loads $net] >= $::max_fanout } {
      continue
    }
    set gap [distance [place_of $inst] $near]
    if { $gap <= $::tie_reach && ($best eq "" || $gap < [lindex $best 0]) } {
      set best [list $gap $net]
    }
  }
  if { $best eq "" } {
    utl::error FLW 952 "No $master within $::env(TIE_MAX_DISTANCE) um has a load to spare."
  }
  return [lindex $best 1]
}

proc reconnect { iterm net } {
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

# PLACE OF THE CHANGE
# The centre of the registers that the cones read and write
set anchors {}
foreach leaf $eco_leaves {
  lassign $leaf net kind what
  if { $kind eq "register" } {
    set inst [$block findInst $what]
    if { $inst == "NULL" } {
      utl::error FLW 953 "Register $what of the change is not in the layout."
    }
    lappend anchors [place_of $inst]
  }
}
foreach register $eco_registers {
  lassign $register kind name
  if { $kind eq "changed" } {
    set inst [$block findInst $name]
    if { $inst == "NULL" } {
      utl::error FLW 953 "Register $name of the change is not in the layout."
    }
    lappend anchors [place_of $inst]
  }
}
set centre [list [expr { [tcl::mathop::+ 0 {*}[lmap point $anchors { lindex $point 0 }]] / max(1, [llength $anchors]) }] \
                 [expr { [tcl::mathop::+ 0 {*}[lmap point $anchors { lindex $point 1 }]] / max(1, [llength $anchors]) }]]

global_route -start_incremental

# NEW REGISTERS ON SPARE FLOPS
set flop_of [dict create]
set used {}
foreach register $eco_registers {
  lassign $register kind name data clock reset
  if { $kind ne "new" } {
    continue
  }
  set flop [take_spare "flop $clock" $centre]
  dict set flop_of $name $flop
  lappend used "[$flop getName] for $name"
}

# NETS OF THE CONES
# Each cone net is a net of the layout: a leaf's own, or a new one for a gate's output.
set net_of [dict create]
proc cone_net { name near } {
  if { [dict exists $::net_of $name] } {
    return [dict get $::net_of $name]
  }
  foreach leaf $::eco_leaves {
    lassign $leaf net kind what
    if { $net ne $name } {
      continue
    }
    switch -- $kind {
      register {
        set source [[$::block findInst $what] findITerm Q]
        return [nearest_net [signal_nets [$source getNet]] $near]
      }
      new_register {
        set source [[dict get $::flop_of $what] findITerm Q]
        if { [$source getNet] == "NULL" } {
          set fresh [odb::dbNet_create $::block "eco_[[$source getInst] getName]_q"]
          $source connect $fresh
        }
        return [nearest_net [signal_nets [$source getNet]] $near]
      }
      port {
        return [nearest_net [signal_nets [[$::block findBTerm $what] getNet]] $near]
      }
      constant {
        return [nearest_tie $what $near]
      }
      macro {
        lassign [split $what /] inst pin
        return [nearest_net [signal_nets [[[$::block findInst $inst] findITerm $pin] getNet]] $near]
      }
    }
  }
  set fresh [odb::dbNet_create $::block "eco_$name"]
  dict set ::net_of $name $fresh
  return $fresh
}

# GATES ON SPARE CELLS
set gate_of [dict create]
foreach gate $eco_gates {
  lassign $gate name master output net pins
  set spare [take_spare $master $centre]
  dict set gate_of $name $spare
  lappend used "[$spare getName] for $master $name"
}
foreach gate $eco_gates {
  lassign $gate name master output net pins
  set spare [dict get $gate_of $name]
  set near [place_of $spare]
  [$spare findITerm $output] connect [cone_net $net $near]
  touch [[$spare findITerm $output] getNet]
  foreach { pin input } $pins {
    reconnect [$spare findITerm $pin] [cone_net $input $near]
  }
}

# REGISTERS TAKE THEIR NEW NEXT STATE
# A changed register's old next-state logic is left without a load. Its gates are tied off
# from the inputs back, within the tie bounds, so that they draw nothing and load no net.
set dead 0
proc tie_off { net } {
  if { [loads $net] > 0 } {
    return
  }
  set source [driver $net]
  if { $source == "NULL" } {
    return
  }
  set inst [$source getInst]
  if { [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] || [string match sg13g2_tie* [[$inst getMaster] getName]] } {
    return
  }
  incr ::dead
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] ni { POWER GROUND CLOCK } } {
      set old [$iterm getNet]
      reconnect $iterm [nearest_tie 0 [place_of $inst]]
      tie_off $old
    }
  }
}

foreach register $eco_registers {
  lassign $register kind name data clock reset
  if { $kind eq "new" } {
    set flop [dict get $flop_of $name]
    set near [place_of $flop]
    reconnect [$flop findITerm D] [cone_net $data $near]
    # The reset comes from the tree of a register that shares it
    lassign $reset reset_kind reset_source
    if { $reset_kind eq "like" } {
      set net [[[$block findInst $reset_source] findITerm RESET_B] getNet]
      while { [set source [driver $net]] != "NULL" && [string match sg13g2_buf_* [[[$source getInst] getMaster] getName]] } {
        set net [[[$source getInst] findITerm A] getNet]
      }
      reconnect [$flop findITerm RESET_B] [nearest_net [signal_nets $net] $near]
    }
  } else {
    set inst [$block findInst $name]
    set pin [$inst findITerm D]
    set old [$pin getNet]
    reconnect $pin [cone_net $data [place_of $inst]]
    tie_off $old
  }
}

# SPARE INPUTS LEFT ON TIES
# The ties that held the spares now taken keep their other loads.
foreach line $used {
  utl::info FLW 954 "ECO uses $line"
}
utl::info FLW 955 "ECO ties off $dead gates left without a load"

# ROUTES OF THE CHANGED NETS
# Only the nets whose pins changed lose their wires. Every cell keeps its place, fill too.
proc reroute { } {
  dict for { name flag } $::touched {
    set net [$::block findNet $name]
    if { $net != "NULL" && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -bridge_antennas -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
}
reroute
utl::info FLW 956 "ECO rerouted [dict size $::touched] nets"

# ANTENNAS
# The router mends antenna faults with metal bridges first. A fault that is left gets a spare
# diode on its net.
set faults [check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antenna.rpt]
set diodes 0
if { $faults > 0 } {
  set ::touched [dict create]
  global_route -start_incremental
  set report [open $::env(REPORTS_DIR)/6_eco_antenna.rpt]
  set nets {}
  foreach { line name } [regexp -all -inline -line {^\s*Net:?\s+(\S+)} [read $report]] {
    lappend nets $name
  }
  set nets [lsort -unique $nets]
  close $report
  foreach name $nets {
    set net [$block findNet $name]
    if { $net == "NULL" } {
      continue
    }
    set source [driver $net]
    set near [expr { $source == "NULL" ? $centre : [place_of [$source getInst]] }]
    set diode [take_spare sg13g2_antennanp $near]
    [lindex [lmap iterm [$diode getITerms] { expr { [[$iterm getMTerm] getSigType] ni { POWER GROUND } ? $iterm : [continue] } }] 0] connect $net
    touch $net
    incr diodes
  }
  reroute
  set faults [check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antenna.rpt]
}
utl::info FLW 957 "ECO antenna faults left: $faults, spare diodes used: $diodes"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_release.odb 6_0_release.sdc
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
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

# The database escapes the brackets of a bus bit's name, and the register list does not.
proc release_register { name } {
  foreach inst [$::block getInsts] {
    if { [lindex [split [string map { \\ "" } [$inst getName]] $] 0] eq $name && [[$inst getMaster] isSequential]
         && [$inst findITerm D] != "NULL" } {
      return $inst
    }
  }
  utl::error FLW 953 "Register $name of the release is not in the layout."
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
  release $inst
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

# A tie of the wanted value within the bounds, with a load to spare, or none where it may lack
proc nearest_tie { value near { required 1 } } {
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
  if { $best eq "" && $required } {
    utl::error FLW 952 "No $master within $::env(TIE_MAX_DISTANCE) um has a load to spare."
  }
  return [lindex $best 1]
}

# Every connection that the wiring makes is logged, so that a trial wiring can be taken back.
set journal {}
set created {}
set released {}
proc reconnect { iterm net } {
  touch [$iterm getNet]
  lappend ::journal [list $iterm [$iterm getNet]]
  $iterm disconnect
  $iterm connect $net
  touch $net
}
proc detach { iterm } {
  lappend ::journal [list $iterm [$iterm getNet]]
  $iterm disconnect
}
proc new_net { name } {
  set net [odb::dbNet_create $::block $name]
  lappend ::created $net
  return $net
}
proc release { inst } {
  if { [$inst isDoNotTouch] } {
    lappend ::released $inst
  }
  $inst setDoNotTouch 0
}
proc take_back { } {
  foreach entry [lreverse $::journal] {
    lassign $entry iterm net
    $iterm disconnect
    if { $net != "NULL" } {
      $iterm connect $net
    }
  }
  foreach net $::created {
    odb::dbNet_destroy $net
  }
  foreach inst $::released {
    $inst setDoNotTouch 1
  }
  set ::journal {}
  set ::created {}
  set ::released {}
}

# REGISTERS OF THE CHANGE
foreach leaf $eco_leaves {
  lassign $leaf net kind what
  if { $kind eq "register" && [$block findInst $what] == "NULL" } {
    utl::error FLW 953 "Register $what of the change is not in the layout."
  }
}
foreach register $eco_registers {
  lassign $register kind name
  if { $kind eq "changed" && [$block findInst $name] == "NULL" } {
    utl::error FLW 953 "Register $name of the change is not in the layout."
  }
}
proc pin_place { name } {
  set box [[$::block findBTerm $name] getBBox]
  list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

# NETS OF THE RELEASE IN FRONT OF ITS PORTS
# Read before any port is rewired, since the port's buffer then takes the change's net.
proc port_driver { name } {
  set net [[$::block findBTerm $name] getNet]
  if { $net == "NULL" } {
    return "NULL"
  }
  return [driver $net]
}
set base_net_of [dict create]
foreach leaf $eco_leaves {
  lassign $leaf net kind what
  if { $kind ne "base_port" } {
    continue
  }
  set source [port_driver $what]
  if { $source == "NULL" || ![string match sg13g2_buf_* [[[$source getInst] getMaster] getName]] } {
    utl::error FLW 959 "Port $what has no buffer whose input carries the release's function."
  }
  dict set base_net_of $what [[[$source getInst] findITerm A] getNet]
}
foreach leaf $eco_leaves {
  lassign $leaf net kind what
  if { $kind eq "base_next" } {
    dict set base_net_of $what [[[release_register $what] findITerm D] getNet]
  }
}

global_route -start_incremental

# NEW LOGIC
# Each gate and new register of the change is a node: its kind of spare, inputs and output.
set nodes [dict create]
foreach register $eco_registers {
  lassign $register kind name data clock reset
  if { $kind eq "new" } {
    set q [lindex [lmap leaf $eco_leaves { expr { [lindex $leaf 2] eq $name ? [lindex $leaf 0] : [continue] } }] 0]
    dict set nodes "flop $name" [list "flop $clock" [list $data] $q]
  }
}
foreach gate $eco_gates {
  lassign $gate name master output net pins
  dict set nodes "gate $name" [list $master [dict values $pins] $net]
}
set flop_of [dict create]
set gate_of [dict create]
set used {}
set used_insts {}

# SPARES CHOSEN BY TIMING
# The gates, the new registers and the buffers of ports without one are given spares by a
# search on a model of the changed paths (scripts/eco_assign.py): each net a star from its
# driver, its delay growing with its wire, the leaves' arrivals and the ends' required times
# taken from the release's timing at the slow corner. The timer then checks the result below.
proc pin_arrival { pin } {
  set paths [find_timing_paths -through $pin -corner slow -path_delay max -group_path_count 1]
  foreach point [get_property [lindex $paths 0] points] {
    if { [get_full_name [get_property $point pin]] eq [get_full_name $pin] } {
      return [get_property $point arrival]
    }
  }
  return ""
}
proc end_required { object } {
  set paths [find_timing_paths -to $object -corner slow -path_delay max -group_path_count 1]
  get_property [lindex [get_property [lindex $paths 0] points] end] required
}
proc um { point } {
  format "%.1f %.1f" [expr { [lindex $point 0] / double($::dbu) }] [expr { [lindex $point 1] / double($::dbu) }]
}
proc tilde { text } {
  string map { " " ~ } $text
}
estimate_parasitics -placement
set port_buffer [dict create]
set problem_file $::env(REPORTS_DIR)/6_eco_assign.problem
set problem [open $problem_file w]
# A new register is held to the required time of the release's register that shares its reset,
# one of its own clock's.
foreach register $eco_registers {
  lassign $register kind name data clock reset
  if { $kind eq "new" } {
    lassign $reset reset_kind reset_source
    if { $reset_kind ne "like" } {
      utl::error FLW 972 "New register $name has no register of the release beside it to take its timing from."
    }
    set required [end_required [get_pins [[$block findInst $reset_source] getName]/D]]
    puts $problem "required [tilde "flop $name"] [format %.3f $required]"
  }
}
dict for { kind insts } $free {
  foreach inst $insts {
    puts $problem "spare [$inst getName] [tilde $kind] [um [place_of $inst]]"
  }
}
dict for { node what } $nodes {
  lassign $what kind inputs output
  puts $problem "node [tilde $node] [tilde $kind] $output [join $inputs]"
}
foreach leaf $eco_leaves {
  lassign $leaf net kind what
  switch -- $kind {
    port {
      set start [expr { [pin_arrival [get_ports $what]] + 0.35 }]
      puts $problem "leaf $net [um [pin_place $what]] [format %.3f $start]"
    }
    base_port {
      set buffer [[port_driver $what] getInst]
      puts $problem "leaf $net [um [place_of $buffer]] [format %.3f [pin_arrival [get_pins [$buffer getName]/A]]]"
    }
    base_next {
      set register [release_register $what]
      puts $problem "leaf $net [um [place_of $register]] [format %.3f [pin_arrival [get_pins [$register getName]/D]]]"
    }
    register {
      puts $problem "leaf $net [um [place_of [$block findInst $what]]] 1.50"
    }
    macro {
      puts $problem "leaf $net [um [place_of [$block findInst [lindex [split $what /] 0]]]] 2.00"
    }
  }
}
# A port that the release holds constant has no timed path, and takes the required time of an
# output of its own interface, named with the same prefix.
proc port_required { name } {
  set prefix [lindex [split $name _] 0]
  foreach port [concat [get_ports $name] [get_ports -filter "direction == output" ${prefix}_*]] {
    if { [llength [find_timing_paths -to $port -corner slow -path_delay max -group_path_count 1]] > 0 } {
      return [end_required $port]
    }
  }
  utl::error FLW 975 "No output of the interface of $name has a timed path to take its required time from."
}
foreach port $eco_ports {
  lassign $port name data
  set port_required [port_required $name]
  set source [port_driver $name]
  set master [expr { $source == "NULL" ? "" : [[[$source getInst] getMaster] getName] }]
  if { [string match sg13g2_buf_* $master] && ![string match spare_* [[$source getInst] getName]] } {
    puts $problem "end $data [um [place_of [$source getInst]]] [format %.3f [expr { $port_required - 0.35 }]]"
  } else {
    # The buffer is the free spare buffer nearest the pin, so that the port's own wire is short
    set buffer [take_spare sg13g2_buf_2 [pin_place $name]]
    dict set port_buffer $name $buffer
    lappend used_insts $buffer
    dict set nodes "buffer $name" [list sg13g2_buf_2 [list $data] "port:$name"]
    puts $problem "node buffer~$name sg13g2_buf_2 port:$name $data"
    puts $problem "fixed buffer~$name [um [place_of $buffer]]"
    puts $problem "end port:$name [um [pin_place $name]] [format %.3f $port_required]"
  }
}
foreach register $eco_registers {
  lassign $register kind name data
  if { $kind eq "changed" } {
    set required [end_required [get_pins [[$block findInst $name] getName]/D]]
    puts $problem "end $data [um [place_of [$block findInst $name]]] [format %.3f $required]"
  }
}
close $problem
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
          reconnect $source [new_net "eco_[[$source getInst] getName]_q"]
        }
        return [nearest_net [signal_nets [$source getNet]] $near]
      }
      port {
        return [nearest_net [signal_nets [[$::block findBTerm $what] getNet]] $near]
      }
      constant {
        return [nearest_tie $what $near]
      }
      base_port {
        return [dict get $::base_net_of $what]
      }
      base_next {
        return [nearest_net [signal_nets [dict get $::base_net_of $what]] $near]
      }
      macro {
        lassign [split $what /] inst pin
        return [nearest_net [signal_nets [[[$::block findInst $inst] findITerm $pin] getNet]] $near]
      }
    }
  }
  set fresh [new_net "eco_$name"]
  dict set ::net_of $name $fresh
  return $fresh
}

# WIRING OF A CHOICE OF SPARES
# The search gives several choices, one for each seed. Each is wired and timed on wires
# estimated from the placement, and taken back, and the one with the best worst setup slack
# at the slow corner is wired for good.
# REGISTERS TAKE THEIR NEW NEXT STATE
# A changed register's old next-state logic is left without a load. Its gates are tied off
# from the inputs back, within the tie bounds, so that they draw nothing and load no net.
# The top's ties lie by the spare groups, so an input with no tie in reach keeps its net,
# and the gate, which loads nothing, is named instead of stopping the change.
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
  set tied 1
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] ni { POWER GROUND CLOCK } } {
      set old [$iterm getNet]
      set source [driver $old]
      if { $source != "NULL" && [string match sg13g2_tie* [[[$source getInst] getMaster] getName]] } {
        continue
      }
      set tie [nearest_tie 0 [place_of $inst] 0]
      if { $tie eq "" } {
        set tied 0
        continue
      }
      reconnect $iterm $tie
      tie_off $old
    }
  }
  if { $tied } {
    incr ::dead
  } else {
    lappend ::untied [$inst getName]
  }
}

set wire_change {
set free $free_before
set net_of [dict create]
set flop_of [dict create]
set gate_of [dict create]
set used {}
set used_insts $port_buffers
set dead 0
set untied {}
set freed_ties {}
set ends {}
set answer [open $answer_file]
while { [gets $answer line] >= 0 } {
  lassign $line word node name
  set node [string map { ~ " " } $node]
  set spare [$block findInst $name]
  lassign [dict get $nodes $node] kind
  dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $spare]
  release $spare
  switch -glob -- $node {
    "flop *" { dict set flop_of [lindex $node 1] $spare }
    "gate *" { dict set gate_of [lindex $node 1] $spare }
  }
  lappend used "[$spare getName] for [lindex $node 0] [lindex $node 1]"
  lappend used_insts $spare
}
close $answer

# GATES ON SPARE CELLS
foreach gate $eco_gates {
  lassign $gate name master output net pins
  set spare [dict get $gate_of $name]
  set near [place_of $spare]
  reconnect [$spare findITerm $output] [cone_net $net $near]
  foreach { pin input } $pins {
    reconnect [$spare findITerm $pin] [cone_net $input $near]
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

# PORTS THAT THE CHANGE DRIVES
# A port is driven through a buffer: the release's port buffer takes the change's net, and a
# port without one (a constant output, held by a tie) gets the spare buffer chosen for it by
# timing. A tie left without a load that way is named for the tie check.
set freed_ties {}
set ends {}
foreach port $eco_ports {
  lassign $port name data
  set source [port_driver $name]
  set master [expr { $source == "NULL" ? "" : [[[$source getInst] getMaster] getName] }]
  if { [string match sg13g2_buf_* $master] && ![string match spare_* [[$source getInst] getName]] } {
    set buffer [$source getInst]
    reconnect [$buffer findITerm A] [cone_net $data [place_of $buffer]]
    lappend used "[$buffer getName] (the port's own buffer) for port $name"
  } else {
    set pin [pin_place $name]
    set buffer [dict get $port_buffer $name]
    set net [[$block findBTerm $name] getNet]
    # A freed tie keeps its output on a net of its own, with no load and no wire, so that the
    # netlist still holds the cell, which stays in place.
    if { $source != "NULL" } {
      touch $net
      detach $source
      if { [string match sg13g2_tie* $master] } {
        lappend freed_ties [list [[$source getInst] getName] $name]
        $source connect [new_net "eco_freed_[[$source getInst] getName]"]
      }
    }
    reconnect [$buffer findITerm X] $net
    reconnect [$buffer findITerm A] [cone_net $data [place_of $buffer]]
    set gap [expr { [distance $pin [place_of $buffer]] / double($dbu) }]
    lappend used [format "%s for the buffer of port %s, %.0f um from its pin" [$buffer getName] $name $gap]
  }
  lappend ends [list port $name $name]
}
foreach register $eco_registers {
  lassign $register kind name
  set inst [expr { $kind eq "new" ? [dict get $flop_of $name] : [$block findInst $name] }]
  lappend ends [list pin [$inst getName]/D $name]
}
}

proc end_slack { end corner kind } {
  lassign $end what name
  set object [expr { $what eq "port" ? [get_ports $name] : [get_pins $name] }]
  set paths [find_timing_paths -to $object -corner $corner -path_delay $kind -group_path_count 1]
  if { [llength $paths] == 0 } {
    return ""
  }
  get_property [lindex $paths 0] slack
}
proc worst_setup { } {
  estimate_parasitics -placement
  set worst ""
  foreach end $::ends {
    set slack [end_slack $end slow max]
    if { $slack ne "" && ($worst eq "" || $slack < $worst) } {
      set worst $slack
    }
  }
  return $worst
}

set free_before $free
set touched_before $::touched
set released {}
set port_buffers [dict values $port_buffer]
set seeds $::env(CHANGE_SEEDS)
utl::info FLW 971 [exec python3 $::env(ECO_ASSIGN) $problem_file $::env(REPORTS_DIR)/6_eco_assign.answer [join $seeds ,]]
set best ""
foreach seed $seeds {
  set answer_file $::env(REPORTS_DIR)/6_eco_assign.answer.$seed
  eval $wire_change
  set worst [worst_setup]
  utl::info FLW 973 [format "ECO choice of seed %s: worst setup slack %.3f ns on estimated wires" $seed $worst]
  if { $best eq "" || $worst > [lindex $best 0] } {
    set best [list $worst $seed]
  }
  take_back
  set ::touched $touched_before
}
set answer_file $::env(REPORTS_DIR)/6_eco_assign.answer.[lindex $best 1]
eval $wire_change
utl::info FLW 974 "ECO wires the choice of seed [lindex $best 1]"
foreach tie $freed_ties {
  utl::info FLW 966 "ECO frees tie [lindex $tie 0], whose only load was port [lindex $tie 1], which the change drives"
}

foreach line $used {
  utl::info FLW 954 "ECO uses $line"
}
utl::info FLW 955 "ECO ties off $dead gates left without a load"
if { [llength $untied] > 0 } {
  utl::info FLW 958 "ECO leaves [llength $untied] gates without a load on their inputs, with no sg13g2_tielo\
    within $::env(TIE_MAX_DISTANCE) um that has a load to spare: [join $untied {, }]"
}

# TIMING ON THE CHOSEN SPARES
# Each changed path is timed before any wire is drawn, on wires estimated from the placement:
# setup at the slow corner and hold at the fast one. A setup miss stops the stage, since only a
# new design of the change may mend it. A hold miss is repaired below with spare delay cells.
proc time_ends { title } {
  estimate_parasitics -placement
  set report [open $::env(REPORTS_DIR)/6_eco_timing.rpt a]
  puts $report "$title, estimated wires: slack in ns, setup at the slow corner, hold at the fast one"
  set misses 0
  foreach end $::ends {
    lassign $end what name label
    set setup [end_slack $end slow max]
    set hold [end_slack $end fast min]
    if { $setup eq "" || $hold eq "" } {
      utl::error FLW 967 "No timed path ends at $name ($label)."
    }
    puts $report [format "  %-40s %-36s setup %7.3f  hold %7.3f" $name $label $setup $hold]
    if { $setup < 0 } {
      incr misses
    }
  }
  close $report
  if { $misses > 0 } {
    foreach end $::ends {
      lassign $end what name
      set object [expr { $what eq "port" ? [get_ports $name] : [get_pins $name] }]
      report_checks -to $object -corner slow -path_delay max -fields { capacitance slew fanout } -digits 3 \
        >> $::env(REPORTS_DIR)/6_eco_timing.rpt
    }
  }
  return $misses
}
file delete $::env(REPORTS_DIR)/6_eco_timing.rpt
if { [time_ends "Changed ends on their spares"] > 0 } {
  utl::error FLW 968 "A changed path misses setup on its chosen spares (6_eco_timing.rpt): the change needs a new design."
}

# HOLD REPAIR WITH SPARE DELAY CELLS
# A register fed from the bus inputs, with their 0 ns minimum delay, may miss hold. The nearest
# free spare delay cell goes in front of its D pin, one at a time, until the estimate holds the
# margin. No cell is added and none is resized.
set hold_margin $::env(CHANGE_HOLD_MARGIN)
set delays 0
foreach end $ends {
  lassign $end what name label
  if { $what ne "pin" } {
    continue
  }
  lassign [split $name /] inst_name pin_name
  set inst [$block findInst $inst_name]
  for { set step 0 } { $step < 4 } { incr step } {
    estimate_parasitics -placement
    set hold [end_slack $end fast min]
    if { $hold >= $hold_margin } {
      break
    }
    set delay [take_spare sg13g2_dlygate4sd3_1 [place_of $inst]]
    lappend used_insts $delay
    set pin [$inst findITerm $pin_name]
    set old [$pin getNet]
    set fresh [new_net "eco_hold_[$delay getName]"]
    reconnect [$delay findITerm A] $old
    reconnect [$delay findITerm X] $fresh
    reconnect $pin $fresh
    incr delays
    utl::info FLW 969 [format "ECO puts spare %s in front of %s (%s): hold slack %.3f ns, margin %.3f ns" \
      [$delay getName] $name $label $hold $hold_margin]
  }
}
utl::info FLW 970 "ECO hold repair: $delays spare delay cells"
if { $delays > 0 && [time_ends "Changed ends after hold repair"] > 0 } {
  utl::error FLW 968 "Hold repair left a setup miss (6_eco_timing.rpt): the change needs a new design."
}

# ENDS FOR THE REPORTS
set channel [open $::env(REPORTS_DIR)/6_eco_ends.txt w]
foreach end $ends {
  puts $channel [join $end " "]
}
foreach tie $freed_ties {
  puts $channel "freed_tie [join $tie]"
}
close $channel

# ROUTES OF THE CHANGED NETS
# Only the nets whose pins changed lose their wires. Every cell keeps its place, fill too.
source $::env(ECO_ROUTE_TCL)
proc reroute { } {
  dict for { name flag } $::touched {
    set net [$::block findNet $name]
    if { $net != "NULL" && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  eco_detailed_route $::env(REPORTS_DIR)/6_eco_drc.rpt $::env(CHANGE_ANTENNA_BRIDGES)
}
reroute
utl::info FLW 956 "ECO rerouted [dict size $::touched] nets"

# ANTENNAS
# The router mends antenna faults with metal bridges first. Each pin that still breaks a rule
# gets the free spare diode nearest to it on its net, since a diode by the driver does not
# guard a gate at the far end of a long wire, and the net is routed again.
set faults [check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antenna.rpt]
set diodes 0
if { $faults > 0 } {
  set ::touched [dict create]
  global_route -start_incremental
  set report [open $::env(REPORTS_DIR)/6_eco_antenna.rpt]
  set violations {}
  set name ""
  set pin ""
  while { [gets $report line] >= 0 } {
    if { [regexp {^\s*Net:?\s+(\S+)} $line -> name] || [regexp {^\s*Pin:?\s+(\S+)} $line -> pin] } {
      continue
    }
    if { [string match *VIOLATED* $line] } {
      lappend violations [list $name $pin]
    }
  }
  close $report
  if { [llength $violations] == 0 } {
    utl::error FLW 961 "The router counts $faults antenna faults, and 6_eco_antenna.rpt names no violated pin."
  }
  foreach violation [lsort -unique $violations] {
    lassign $violation name pin
    set net [$block findNet $name]
    set inst [$block findInst [string range $pin 0 [expr { [string last / $pin] - 1 }]]]
    if { $net == "NULL" || $inst == "NULL" } {
      utl::error FLW 961 "Pin $pin on net $name of 6_eco_antenna.rpt is not in the layout."
    }
    set diode [take_spare sg13g2_antennanp [place_of $inst]]
    [lindex [lmap iterm [$diode getITerms] { expr { [[$iterm getMTerm] getSigType] ni { POWER GROUND } ? $iterm : [continue] } }] 0] connect $net
    touch $net
    lappend used_insts $diode
    incr diodes
    utl::info FLW 960 [format "ECO puts spare diode %s on net %s, %.1f um from pin %s" [$diode getName] $name \
      [expr { [distance [place_of $diode] [place_of $inst]] / double($dbu) }] $pin]
  }
  reroute
  set faults [check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antenna.rpt]
}
utl::info FLW 957 "ECO antenna faults left: $faults, spare diodes used: $diodes"

# SPARES FOR THE REPORTS
# Each spare taken, with its place and its longest connection to another cell of its nets
set channel [open $::env(REPORTS_DIR)/6_eco_spares.txt w]
foreach inst [lsort -unique $used_insts] {
  set reach 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] in { POWER GROUND CLOCK RESET SCAN } || [$iterm getMTerm] == "NULL"
         || [[$iterm getMTerm] getName] in { SCD SCE CLK RESET_B } } {
      continue
    }
    foreach other [$net getITerms] {
      if { [$other getInst] != $inst } {
        set reach [expr { max($reach, [distance [place_of $inst] [place_of [$other getInst]]]) }]
      }
    }
  }
  lassign [place_of $inst] x y
  puts $channel [format "%-28s %-22s at %7.1f %7.1f um, longest connection %6.1f um" [$inst getName] \
    [[$inst getMaster] getName] [expr { $x / double($dbu) }] [expr { $y / double($dbu) }] [expr { $reach / double($dbu) }]]
}
close $channel

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

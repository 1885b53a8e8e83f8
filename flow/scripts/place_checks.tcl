# CONSTRAINTS THAT MATCH NOTHING
# The SDC is read once more, with each query made to fail where it finds no object.
foreach query { get_ports get_pins get_cells get_nets get_clocks get_lib_cells } {
  rename $query __all_$query
  proc $query { args } [string map [list QUERY $query] {
    set found [__all_QUERY {*}$args]
    if { [llength $found] == 0 && [lsearch -exact $args -quiet] < 0 } {
      error "QUERY $args matches nothing"
    }
    return $found
  }]
}
set unmatched [catch { read_sdc $::env(FLOW_SDC) } message]
foreach query { get_ports get_pins get_cells get_nets get_clocks get_lib_cells } {
  rename $query {}
  rename __all_$query $query
}
if { $unmatched } {
  utl::error FLW 910 "Constraint matches nothing: $message"
}

# UNCONSTRAINED ENDPOINTS
# The first flop of each chain reads scan_in on SCD, which is timed in shift mode only.
set report $::env(REPORTS_DIR)/3_unconstrained.rpt
check_setup -verbose -unconstrained_endpoints -no_clock > $report
set stream [open $report]
set unconstrained {}
foreach line [split [read $stream] "\n"] {
  if { ![regexp {^\s+(\S+)$} $line -> name] } {
    continue
  }
  set inst [[ord::get_db_block] findInst [file dirname $name]]
  if { [file tail $name] == "SCD" && $inst != "NULL" } {
    set net [[$inst findITerm SCD] getNet]
    while { $net != "NULL" && [llength [$net getBTerms]] == 0 } {
      set driver [lsearch -inline -all -not [lmap iterm [$net getITerms] { expr { [$iterm isOutputSignal] ? [$iterm getInst] : "" } }] ""]
      if { [llength $driver] != 1 || ![string match sg13g2_buf_* [[$driver getMaster] getName]] } {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
    if { $net != "NULL" && [string match scan_in* [lindex [lmap bterm [$net getBTerms] { $bterm getName }] 0]] } {
      continue
    }
  }
  lappend unconstrained $name
}
close $stream
if { [llength $unconstrained] > 0 } {
  utl::error FLW 911 "Unconstrained endpoints or unclocked registers: [lrange $unconstrained 0 9]"
}

# MACROS
set block [ord::get_db_block]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if { ![$inst isFixed] } {
    utl::error FLW 912 "Macro [$inst getName] is not fixed"
  }
  if { [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax] } {
    utl::error FLW 913 "Macro [$inst getName] lies outside the die"
  }
  foreach other $macros {
    set with [$other getBBox]
    if { $other != $inst && [$box xMin] < [$with xMax] && [$with xMin] < [$box xMax] && [$box yMin] < [$with yMax] && [$with yMin] < [$box yMax] } {
      utl::error FLW 914 "Macros [$inst getName] and [$other getName] overlap"
    }
  }
}

# SUPPLIES
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in { POWER GROUND } && [$iterm getNet] == "NULL" } {
      utl::error FLW 915 "Supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
foreach net { VDD VSS } {
  check_power_grid -net $net -floorplanning
}

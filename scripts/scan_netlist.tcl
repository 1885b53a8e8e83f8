read_db $::env(DB)
if { [info exists ::env(FAULT)] } {
  source $::env(FAULT)
}
set block [ord::get_db_block]

# TILE CHAIN LENGTHS
# A top chain that runs through a tile takes the length of the tile's own chain.
set tile_lengths [dict create]
if { [info exists ::env(TILE_LENGTHS)] } {
  set stream [open $::env(TILE_LENGTHS)]
  foreach line [split [read $stream] "\n"] {
    if { [regexp {^\+length(\d+)=(\d+)$} $line -> chain length] } {
      dict set tile_lengths $chain $length
    }
  }
  close $stream
}

# CHAIN WALK
# From scan_in[k] through SCD and Q to scan_out[k]. Buffers, inverters and delay cells are
# walked through, and a tile is crossed from its scan_in[c] to its scan_out[c].
proc passes_through { inst } {
  return [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]
}

proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Every link that a net reaches: {port NAME}, {flop INST} or {tile ITERM}, and the number of
# inverters on the way.
proc links { net } {
  set found {}
  set queue [list [list $net 0]]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue entry]
    lassign $entry net inverted
    if { $net == "NULL" } {
      continue
    }
    foreach bterm [$net getBTerms] {
      if { [string match scan_out* [$bterm getName]] } {
        lappend found [list port [$bterm getName] $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if { [[$inst getMaster] isBlock] } {
        if { [string match scan_in* $pin] } {
          lappend found [list tile $iterm $inverted]
        }
      } elseif { [passes_through $inst] } {
        lappend queue [list [output_net $inst] [expr { $inverted ^ [string match sg13g2_inv* [[$inst getMaster] getName]] }]]
      } elseif { $pin == "SCD" } {
        lappend found [list flop $inst $inverted]
      }
    }
  }
  return $found
}

set failures 0
set chains 0
set plusargs {}
while { [$block findBTerm "scan_in\[$chains\]"] != "NULL" } {
  incr chains
}
for { set k 0 } { $k < $chains } { incr k } {
  set net [[$block findBTerm "scan_in\[$k\]"] getNet]
  set length 0
  set inversions 0
  set end ""
  set visited [dict create]
  while { $end == "" } {
    set found [links $net]
    if { [llength $found] != 1 } {
      set end "[llength $found] links after $length flops"
      break
    }
    lassign [lindex $found 0] kind item inverted
    incr inversions $inverted
    switch $kind {
      port {
        set end $item
      }
      flop {
        if { [dict exists $visited [$item getName]] } {
          set end "a loop at [$item getName]"
          break
        }
        dict set visited [$item getName] 1
        incr length
        set net [[$item findITerm Q] getNet]
      }
      tile {
        regexp {\[(\d+)\]} [[$item getMTerm] getName] -> c
        set inst [$item getInst]
        if { ![dict exists $tile_lengths $c] } {
          set end "[$inst getName] with no length for its chain $c"
          break
        }
        incr length [dict get $tile_lengths $c]
        set net [[$inst findITerm "scan_out\[$c\]"] getNet]
      }
    }
  }
  if { $end == "scan_out\[$k\]" && $inversions % 2 == 0 } {
    puts "chain $k: scan_in\[$k\] through $length flops to $end"
  } else {
    puts "FAIL chain $k: scan_in\[$k\] through $length flops to $end, $inversions inverters"
    incr failures
  }
  lappend plusargs "+length$k=$length"
}

set stream [open $::env(LENGTHS) w]
puts $stream [join $plusargs "\n"]
close $stream
write_verilog $::env(NETLIST)
if { $chains == 0 || $failures > 0 } {
  puts "FAIL [expr { $chains == 0 ? "no scan_in port" : "$failures chains broken" }]"
  exit 1
}

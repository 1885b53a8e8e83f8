# LAYER ADJUSTMENTS
# The placer saw a uniform 0.3. Routing takes Metal2 crowding under the pins into account.
source $::env(ROUTE_LAYERS_TCL)

# ROUTER SETTINGS
# Settings that only this tool has lie with the tools.
source $::env(ROUTER_SETTINGS_TCL)

# REPAIR AIM
# The repairs after global routing aim at the stage's written setup margin.
source [file join [file dirname [info script]] .. rc stage_margin.tcl]
set ::env(SETUP_SLACK_MARGIN) [dict get $::stage_margins acq_top global_route]

# ANTENNA DIODES AT THE TILES
# The tile's abstract states no antenna area, so the router cannot see the tile's gates behind
# an input, nor its drivers behind an output. A diode goes beside every tile input, and beside
# every gate of the top that a tile output drives. The clock nets of the trunk script are left
# out, since their few microns of wire next to the pin can't break the rule.
set block [ord::get_db_block]
set core [$block getCoreArea]
set diode [[ord::get_db] findMaster sg13g2_antennanp]

proc add_diode { block diode net x y } {
  set core [$block getCoreArea]
  set inst [odb::dbInst_create $block $diode tile_antenna_[incr ::tile_antennas]]
  $inst setLocation [expr { max([$core xMin], min($x, [$core xMax] - [$diode getWidth])) }] \
    [expr { max([$core yMin], min($y, [$core yMax] - [$diode getHeight])) }]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

# A tie cell's output diffusion already drains its net, so a tied tile input needs no diode.
# With one, the repair gives the pin a tie of its own and leaves the diode on the old one.
proc driven_by_tie { net } {
  foreach iterm [$net getITerms] {
    set signals [lmap mterm [[[$iterm getInst] getMaster] getMTerms] {
      expr { [$mterm getSigType] eq "SIGNAL" ? [$mterm getIoType] : [continue] }
    }]
    if { [$iterm isOutputSignal] && $signals eq "OUTPUT" } {
      return 1
    }
  }
  return 0
}

set ::tile_antennas 0
set inputs 0
set gates 0
foreach tile [$block getInsts] {
  if { [[$tile getMaster] getName] != "acq_tile" } {
    continue
  }
  foreach iterm [$tile getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] ni { SIGNAL CLOCK } || [$net isDoNotTouch] } {
      continue
    }
    if { [$iterm isInputSignal] && ![driven_by_tie $net] } {
      lassign [$iterm getAvgXY] found x y
      add_diode $block $diode $net $x $y
      incr inputs
    } elseif { [$iterm isOutputSignal] } {
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if { [$load isInputSignal] && ![[$inst getMaster] isBlock] } {
          set box [$inst getBBox]
          add_diode $block $diode $net [$box xMax] [$box yMin]
          incr gates
        }
      }
    }
  }
}
utl::info FLW 951 "Antenna diodes: $inputs at tile inputs, $gates at gates that the tiles drive"

global_connect
detailed_placement
check_placement -verbose

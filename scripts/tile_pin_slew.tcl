# INPUTS
foreach name { LIBERTY TILE_LIBERTY DB SPEF SDC SIGNOFF_MODE REPORT CSV } {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    error "$name is not set"
  }
}
foreach file [concat $::env(LIBERTY) $::env(TILE_LIBERTY) $::env(DB) $::env(SPEF) $::env(SDC)] {
  if { ![file readable $file] } {
    error "cannot read $file"
  }
}
set tile_cell acq_tile

# SLOW CORNER
foreach lib [concat $::env(LIBERTY) $::env(TILE_LIBERTY)] {
  read_liberty $lib
}
read_db $::env(DB)
read_spef $::env(SPEF)
set_cmd_units -time ns

# Every driver with a load must be annotated, since a net without parasitics is timed with no
# wire at all. Unread input ports have no wire and may be missing from the file.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if { [regexp -all {Found \d+ } $annotation] != 2 } {
  error "cannot read the parasitic annotation report"
}
foreach line [split $annotation \n] {
  if { ![regexp {^\s+(\S+)$} $line -> name] } {
    continue
  }
  set driver [get_pins -quiet $name]
  if { $driver == "" } {
    set driver [get_ports -quiet $name]
  }
  if { $driver == "" } {
    error "cannot find $name, which has no parasitics in $::env(SPEF)"
  }
  set net [get_nets -quiet -of_objects $driver]
  if { $net != "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0 } {
    error "$name drives loads and has no parasitics in $::env(SPEF)"
  }
}

# The constraints propagate the clocks and take the mode from SIGNOFF_MODE.
set ::clock_tree_built 1
read_sdc $::env(SDC)

set written [file join [file dirname $::env(REPORT)] constraints.sdc]
write_sdc -no_timestamp $written
set stream [open $written]
set top_limits [lsearch -all -inline -regexp [split [read $stream] \n] {^set_max_transition}]
close $stream

# TILE VIEW LIMITS
# Limits in ns by pin or bus name, with the library default under the empty name.
proc liberty_slew_limits { file } {
  set stream [open $file]
  set text [read $stream]
  close $stream
  regsub -all {/\*.*?\*/} $text {} text

  set scale ""
  set limits [dict create]
  set groups {}
  foreach line [split $text \n] {
    if { [regexp {^\s*time_unit\s*:\s*"?([0-9.]+)\s*(ps|ns|us)"?} $line -> number unit] } {
      set scale [expr { $number * [dict get { ps 0.001 ns 1.0 us 1000.0 } $unit] }]
    } elseif { [regexp {^\s*default_max_transition\s*:\s*([-0-9.eE+]+)} $line -> value] } {
      dict set limits "" $value
    } elseif { [regexp {^\s*max_transition\s*:\s*([-0-9.eE+]+)} $line -> value] } {
      lassign [lindex $groups end] kind name
      if { $kind in { pin bus } } {
        dict set limits $name $value
      }
    }
    set opened [regexp {^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{} $line -> kind name]
    if { $opened } {
      lappend groups [list $kind $name]
    }
    set opens [expr { [regexp -all {\{} $line] - $opened }]
    for { set count 0 } { $count < $opens } { incr count } {
      lappend groups { other "" }
    }
    set closes [regexp -all {\}} $line]
    set groups [lrange $groups 0 end-$closes]
  }
  if { $scale == "" } {
    error "no time_unit in $file"
  }
  dict for { name value } $limits {
    dict set limits $name [expr { $value * $scale }]
  }
  return $limits
}

set tile_limits [liberty_slew_limits $::env(TILE_LIBERTY)]

proc tile_limit { port } {
  global tile_limits
  set bus [regsub {\[\d+\]$} $port {}]
  foreach { name source } [list $port pin $bus bus "" default] {
    if { [dict exists $tile_limits $name] } {
      return [list [dict get $tile_limits $name] $source]
    }
  }
  error "$::env(TILE_LIBERTY) gives no max_transition for $port and no default_max_transition"
}

# SIGN-OFF LIMITS
# The timer's own limit at every pin of a net, as its max-slew check reports it. A pin that
# the report leaves out has no limit, and sign-off does not judge its slew.
proc signoff_limits { net } {
  with_output_to_variable text {
    report_check_types -max_slew -net $net -max_count 1000000 -digits 6 -no_line_splits
  }
  if { ![regexp {max slew\s+Pin\s+Limit\s+Slew\s+Slack} $text] } {
    error "cannot read the max-slew report of net [get_full_name $net]"
  }
  set limits [dict create]
  foreach line [split $text \n] {
    if { [regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)} $line -> pin limit] } {
      dict set limits $pin $limit
    }
  }
  return $limits
}

# TILE INPUT PINS
set tiles [get_cells -quiet * -filter "ref_name == $tile_cell"]
if { [llength $tiles] == 0 } {
  error "no instance of $tile_cell in $::env(DB)"
}

proc driver_of { net } {
  set pins [get_pins -quiet -of_objects $net -filter "direction == output"]
  if { [llength $pins] > 0 } {
    set pin [lindex $pins 0]
    return [list [get_full_name $pin] [get_property [get_property $pin instance] ref_name]]
  }
  set ports [get_ports -quiet -of_objects $net -filter "direction == input"]
  if { [llength $ports] > 0 } {
    return [list [get_full_name [lindex $ports 0]] port]
  }
  return { "" "" }
}

set rows {}
set clock_pins 0
set net_limits [dict create]
foreach tile $tiles {
  foreach pin [get_pins -of_objects $tile -filter "direction == input"] {
    set name [get_full_name $pin]
    set port [get_property $pin liberty_port]
    if { $port == "" } {
      error "$name has no port in the timing view"
    }
    if { [get_property $port is_clock] } {
      incr clock_pins
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if { $net == "" } {
      error "$name is not connected"
    }
    set net_name [get_full_name $net]

    lassign [driver_of $net] driver driver_cell
    if { $driver == "" } {
      error "$name is on net $net_name, which has no driver"
    }

    # The timer gives an undriven or unreached pin a slew of 0.
    set rise [get_property $pin slew_max_rise]
    set fall [get_property $pin slew_max_fall]
    if { ![string is double -strict $rise] || ![string is double -strict $fall] || $rise <= 0 || $fall <= 0 } {
      error "$name has no slew (rise '$rise', fall '$fall')"
    }
    set slew [expr { max($rise, $fall) }]

    lassign [tile_limit [get_property $port name]] tile_limit tile_source
    if { ![dict exists $net_limits $net_name] } {
      dict set net_limits $net_name [signoff_limits $net]
    }
    set signoff_limit ""
    set signoff_margin ""
    if { [dict exists $net_limits $net_name $name] } {
      set signoff_limit [dict get $net_limits $net_name $name]
      set signoff_margin [expr { $signoff_limit - $slew }]
    }

    lappend rows [dict create instance [get_full_name $tile] pin [get_property $pin name] name $name \
      net $net_name driver $driver driver_cell $driver_cell rise $rise fall $fall slew $slew \
      tile_limit $tile_limit tile_source $tile_source tile_margin [expr { $tile_limit - $slew }] \
      signoff_limit $signoff_limit signoff_margin $signoff_margin]
  }
}
if { [llength $rows] == 0 } {
  error "no input pins on the instances of $tile_cell"
}

# BUFFERS NAMED load_slew
# Each net as it was before buffering is the tree from its first driver through these
# buffers alone, and is classed by the first of: reaches a tile input pin, is driven by a
# tile output pin, has a wire over a tile, none of these.
set block [ord::get_db_block]
set square [expr { double([$block getDbUnitsPerMicron]) ** 2 }]
set tile_boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == $tile_cell } {
    set box [$inst getBBox]
    lappend tile_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc signal_iterm { inst direction } {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] == "SIGNAL" && [$iterm getIoType] == $direction } {
      return $iterm
    }
  }
  error "[$inst getName] has no signal $direction pin"
}

proc driving_iterm { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] in { OUTPUT INOUT } } {
      return $iterm
    }
  }
  return ""
}

proc is_slew_buffer { inst } {
  return [string match load_slew* [$inst getName]]
}

proc root_net { net } {
  while { 1 } {
    set driver [driving_iterm $net]
    if { $driver == "" || ![is_slew_buffer [$driver getInst]] } {
      return $net
    }
    set net [[signal_iterm [$driver getInst] INPUT] getNet]
  }
}

proc crosses_tile { nets } {
  global tile_boxes
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [dict values $nets] {
    set wire [$net getWire]
    if { $wire == "NULL" } {
      continue
    }
    $shapes begin $wire
    while { [$shapes next $shape] } {
      foreach box $tile_boxes {
        lassign $box left bottom right top
        if { [$shape xMin] < $right && [$shape xMax] > $left && [$shape yMin] < $top && [$shape yMax] > $bottom } {
          return 1
        }
      }
    }
  }
  return 0
}

set trees [dict create]
set buffer_count 0
set buffer_area 0.0
foreach inst [$block getInsts] {
  if { ![is_slew_buffer $inst] } {
    continue
  }
  set master [$inst getMaster]
  set area [expr { [$master getWidth] * double([$master getHeight]) / $square }]
  incr buffer_count
  set buffer_area [expr { $buffer_area + $area }]
  set input [[signal_iterm $inst INPUT] getNet]
  set output [[signal_iterm $inst OUTPUT] getNet]
  set root [[root_net $input] getName]
  dict lappend trees $root $area
  dict set tree_nets $root [$input getName] $input
  dict set tree_nets $root [$output getName] $output
}
if { $buffer_count == 0 } {
  puts "no buffers named load_slew* in $::env(DB)"
}

# The others are split by what else they reach, to show why the router may have buffered them.
proc other_kind { nets } {
  global tile_boxes
  set port 0
  set xs {}
  set ys {}
  dict for { name net } $nets {
    if { [llength [$net getBTerms]] > 0 } {
      set port 1
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [[$inst getMaster] isBlock] } {
        return macro
      }
      lassign [$iterm getAvgXY] found x y
      if { $found && ![is_slew_buffer $inst] } {
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if { $port } {
    return port
  }
  if { [llength $xs] > 0 } {
    set left [tcl::mathfunc::min {*}$xs]
    set right [tcl::mathfunc::max {*}$xs]
    set bottom [tcl::mathfunc::min {*}$ys]
    set top [tcl::mathfunc::max {*}$ys]
    foreach box $tile_boxes {
      lassign $box tile_left tile_bottom tile_right tile_top
      if { $left < $tile_right && $right > $tile_left && $bottom < $tile_top && $top > $tile_bottom } {
        return around
      }
    }
  }
  return plain
}

set classes {
  into "reach a tile input pin"
  out "driven by a tile output pin"
  over "only pass over a tile"
  other "others"
  macro "  reach an SRAM pin"
  port "  reach a top-level port"
  around "  have pins either side of a tile"
  plain "  none of these"
}
foreach class [dict keys $classes] {
  dict set class_nets $class 0
  dict set class_buffers $class 0
  dict set class_area $class 0.0
}
set tile_to_tile 0
dict for { root areas } $trees {
  set nets [dict get $tree_nets $root]
  set into 0
  set out 0
  dict for { name net } $nets {
    foreach iterm [$net getITerms] {
      if { [[[$iterm getInst] getMaster] getName] != $tile_cell } {
        continue
      }
      if { [$iterm getIoType] == "INPUT" } {
        set into 1
      } elseif { $name == $root } {
        set out 1
      }
    }
  }
  if { $into && $out } {
    incr tile_to_tile
  }

  if { $into } {
    set tree_classes into
  } elseif { $out } {
    set tree_classes out
  } elseif { [crosses_tile $nets] } {
    set tree_classes over
  } else {
    set tree_classes [list other [other_kind $nets]]
  }
  foreach class $tree_classes {
    dict incr class_nets $class
    dict incr class_buffers $class [llength $areas]
    dict set class_area $class [expr { [dict get $class_area $class] + [tcl::mathop::+ {*}$areas] }]
  }
}

# SUMMARY
proc sorted { rows key { order -increasing } } {
  set keyed [lmap row $rows { list [dict get $row $key] $row }]
  return [lmap pair [lsort -real $order -index 0 $keyed] { lindex $pair 1 }]
}

proc number { value { empty none } { digits 4 } } {
  if { $value == "" } {
    return $empty
  }
  return [format %.${digits}f $value]
}

# Figures against one limit, over the pins that have it.
proc against { rows key } {
  set limited [lmap row $rows { if { [dict get $row ${key}_limit] == "" } continue else { set row } }]
  set figures [dict create range none least none at "" over 0 within10 0 within20 0 \
    without [expr { [llength $rows] - [llength $limited] }]]
  if { [llength $limited] == 0 } {
    return $figures
  }
  set limits [lmap row $limited { dict get $row ${key}_limit }]
  dict set figures range [format "%.4f to %.4f" [tcl::mathfunc::min {*}$limits] [tcl::mathfunc::max {*}$limits]]
  set least [lindex [sorted $limited ${key}_margin] 0]
  dict set figures least [format %.4f [dict get $least ${key}_margin]]
  dict set figures at [dict get $least name]
  foreach row $limited {
    set margin [dict get $row ${key}_margin]
    set limit [dict get $row ${key}_limit]
    if { $margin < 0 } {
      dict incr figures over
    } elseif { $margin < 0.1 * $limit } {
      dict incr figures within10
      dict incr figures within20
    } elseif { $margin < 0.2 * $limit } {
      dict incr figures within20
    }
  }
  return $figures
}

set rows [sorted $rows tile_margin]
set worst [lindex [sorted $rows slew -decreasing] 0]
set fed [llength [lsearch -all [lmap row $rows { string match load_slew* [dict get $row driver] }] 1]]
set tile [against $rows tile]
set signoff [against $rows signoff]

set lines {}
lappend lines "Slew at the tile input pins, slow corner, mode $::env(SIGNOFF_MODE)"
lappend lines ""
lappend lines [format "%-14s %s" Database $::env(DB)]
lappend lines [format "%-14s %s" Parasitics $::env(SPEF)]
lappend lines [format "%-14s %s" "Tile view" $::env(TILE_LIBERTY)]
lappend lines [format "%-14s %s" Constraints $::env(SDC)]
if { [llength $top_limits] == 0 } {
  lappend lines [format "%-14s %s" "Top limit" "none, the constraints set no max_transition"]
} else {
  foreach line $top_limits {
    lappend lines [format "%-14s %s" "Top limit" $line]
  }
}
lappend lines ""
lappend lines [format "Pins measured  %d on %d instances of %s (%d clock pins left out)" \
  [llength $rows] [llength $tiles] $tile_cell $clock_pins]
lappend lines [format "Worst slew     %.4f ns at %s, net %s, driver %s (%s)" [dict get $worst slew] \
  [dict get $worst name] [dict get $worst net] [dict get $worst driver] [dict get $worst driver_cell]]
lappend lines [format "Driven by a load_slew buffer  %d of %d pins" $fed [llength $rows]]
lappend lines ""
set layout "%-22s %-28s %s"
lappend lines [format $layout "" "Tile view max_transition" "Sign-off limit"]
foreach { label key } { "Limit (ns)" range "Least margin (ns)" least "  at" at "Pins over the limit" over
                        "Pins within 10%" within10 "Pins within 20%" within20 "Pins without a limit" without } {
  lappend lines [format $layout $label [dict get $tile $key] [dict get $signoff $key]]
}
lappend lines "A pin within 10% (20%) has a slew of at least 90% (80%) of the limit and is not over it."
lappend lines "The sign-off limit is the timer's max-slew limit at the pin, which the electrical check reads."
set sources [lmap row $rows { dict get $row tile_source }]
lappend lines [format "Tile limits from the pin's own max_transition %d, the bus's %d, the library default %d" \
  [llength [lsearch -all $sources pin]] [llength [lsearch -all $sources bus]] [llength [lsearch -all $sources default]]]
lappend lines ""

lappend lines "Worst 20 pins by margin to the tile view's limit (ns)"
set layout "%-26s %7s %7s %7s %7s %7s  %-18s %s"
lappend lines [format $layout Pin Slew "Tile" Margin "Sign-off" Margin Net Driver]
foreach row [lrange $rows 0 19] {
  lappend lines [format $layout [dict get $row name] [format %.4f [dict get $row slew]] \
    [format %.4f [dict get $row tile_limit]] [format %.4f [dict get $row tile_margin]] \
    [number [dict get $row signoff_limit]] [number [dict get $row signoff_margin]] \
    [dict get $row net] "[dict get $row driver] ([dict get $row driver_cell])"]
}
lappend lines ""

lappend lines [format "Buffers named load_slew*  %d, %.0f um2, on %d nets" $buffer_count $buffer_area [dict size $trees]]
lappend lines "A net is counted from its first driver that is not one of these buffers."
set layout "%-36s %6s %8s %11s"
lappend lines [format $layout "" Nets Buffers "Area (um2)"]
dict for { class words } $classes {
  lappend lines [format $layout $words [dict get $class_nets $class] [dict get $class_buffers $class] \
    [format %.0f [dict get $class_area $class]]]
}
lappend lines "Of the nets that reach a tile input pin, $tile_to_tile are driven by a tile output pin."

set stream [open $::env(REPORT) w]
puts $stream [join $lines \n]
close $stream
puts [join $lines \n]

# EVERY PIN
proc csv_field { value } {
  if { [regexp {[,"]} $value] } {
    return "\"[string map {\" \"\"} $value]\""
  }
  return $value
}

set stream [open $::env(CSV) w]
puts $stream "instance,pin,net,driver,driver_cell,slew_rise_ns,slew_fall_ns,slew_ns,tile_limit_ns,tile_limit_from,tile_margin_ns,signoff_limit_ns,signoff_margin_ns"
foreach row $rows {
  set fields [lmap key { instance pin net driver driver_cell } { csv_field [dict get $row $key] }]
  foreach key { rise fall slew tile_limit } {
    lappend fields [format %.6f [dict get $row $key]]
  }
  lappend fields [dict get $row tile_source]
  lappend fields [format %.6f [dict get $row tile_margin]]
  foreach key { signoff_limit signoff_margin } {
    lappend fields [number [dict get $row $key] "" 6]
  }
  puts $stream [join $fields ,]
}
close $stream

# CHANGED ENDS AT ONE CORNER
# One session for each corner and layout, on the extracted wires scaled for the corner.
foreach lib $::env(CORNER_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_spef $::env(SPEF)

proc slack_to { object kind } {
  set paths [find_timing_paths -to $object -path_delay $kind -group_path_count 1]
  if { [llength $paths] == 0 } {
    return "unconstrained"
  }
  format %.3f [get_property [lindex $paths 0] slack]
}

proc slack_to_group { group kind } {
  set paths [find_timing_paths -path_group $group -path_delay $kind -group_path_count 1]
  if { [llength $paths] == 0 } {
    return "unconstrained"
  }
  format %.3f [get_property [lindex $paths 0] slack]
}

set ends [open $::env(ENDS)]
while { [gets $ends line] >= 0 } {
  lassign $line what name label
  switch -- $what {
    port { set object [get_ports $name] }
    pin { set object [get_pins $name] }
    default { continue }
  }
  puts "end $::env(CORNER) $name $label setup [slack_to $object max] hold [slack_to $object min]"
}
close $ends

# WORST OF EACH CLOCK
foreach clock [get_clocks *] {
  set name [get_name $clock]
  puts "clock $::env(CORNER) $name setup [slack_to_group $name max] hold [slack_to_group $name min]"
}

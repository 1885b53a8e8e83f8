# CORNERS
# The three corners share one session, so that each port budget counts from the register that
# is nearest the mean clock arrival at every corner, and one SDC serves all three.
define_corners slow typ fast
foreach corner {slow typ fast} {
  foreach lib $::env(LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(DB)
foreach corner {slow typ fast} {
  read_spef -corner $corner $::env(SPEF_$corner)
}

# CONSTRAINTS OF THE MODE
# SIGNOFF_MODE selects the mode. With the tree built the clocks are propagated, and the port
# budgets take a reference pin at the mean arrival instead of the ideal edge.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach corner {slow typ fast} {
    puts [format "mean arrival %s %s %.3f ns" $name $corner [mean_clock_arrival $name $corner]]
  }
}

write_sdc -no_timestamp $::env(SDC)

# DRIVING CELLS
# With several corners loaded, the written driving cells name the slow library, which a session
# of another corner does not hold. The name is dropped, so that each corner takes its own cell.
set file [open $::env(SDC)]
set constraints [read $file]
close $file
regsub -all {(set_driving_cell) -library \S+} $constraints {\1} constraints
set file [open $::env(SDC) w]
puts -nonewline $file $constraints
close $file

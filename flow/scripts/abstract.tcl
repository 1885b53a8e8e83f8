# TILE VIEWS
# One corner in each session, so that a view takes only its own corner's delays. The SDC is
# read with timing_model set, which leaves out the port drivers that would count into every arc.
foreach lib $::env(VIEW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DB)
set ::timing_model 1
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_spef $::env(SPEF)
write_timing_model $::env(VIEW)
if { [info exists ::env(LEF)] } {
  write_abstract_lef -bloat_occupied_layers $::env(LEF)
}

# TILE CLOCK INSERTION
# The mean clock arrival at the tile's flops after its clock pin, which the top's clock tree
# balances its own registers to. Clock gates and SRAMs are left out, as in the skew.
if { [info exists ::env(INSERTION)] } {
  set block [ord::get_db_block]
  set arrivals {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [$block findInst [get_property [get_property $pin instance] full_name]]
    if { [string match sg13g2_*df* [[$inst getMaster] getName]] } {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  if { [llength $arrivals] == 0 } {
    error "no flop clock pins found for the tile's clock insertion"
  }
  set mean [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
  set file [open $::env(INSERTION) w]
  puts $file [format "%.3f" $mean]
  close $file
  puts [format "tile clock insertion %.3f ns, mean of %d flops, from %.3f to %.3f ns" $mean [llength $arrivals] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

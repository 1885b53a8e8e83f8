foreach lib $::env(LIBS_$::env(CORNER)) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_sdc $::env(SDC)
read_spef $::env(SPEF)

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "%s %s %s: setup %+.3f ns, hold %+.3f ns" $::env(DESIGN) $::env(MODE) $::env(CORNER) $setup $hold]
if { $setup < 0 || $hold < 0 } {
  error "$::env(SDC) fails timing at the $::env(CORNER) corner"
}

read_db $::env(DB)
if { [info exists ::env(FAULT)] } {
  source $::env(FAULT)
}
write_verilog $::env(NETLIST)

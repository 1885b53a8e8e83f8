# SRAM CLOCK PINS OFF THE REGISTER TREE
# The SRAMs are clocked ahead of the flops from an early tap of the tree, which cts.tcl picks
# once the tree is built. Left on the clock net, they would be balanced with the flops.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set pin [$inst findITerm A_CLK]
  utl::info FLW 920 "[$inst getName]/A_CLK taken off [[$pin getNet] getName]"
  $pin disconnect
}

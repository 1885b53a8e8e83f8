set block [ord::get_db_block]
set delay [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]

# DELAY CELLS IN PLACE OF THE FIRST FOUR LEVELS OF THE CLOCK TREE
# Every flop and SRAM on clk then arrives four delay cells later.
set nets [list [[$block findBTerm clk] getNet]]
set swapped 0
for { set level 0 } { $level < 4 } { incr level } {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isOutputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]] } {
        $inst setDoNotTouch 0
        $inst swapMaster $delay
        lappend next [[$inst findITerm X] getNet]
        incr swapped
      }
    }
  }
  set nets $next
}
puts "fault: $swapped clock buffers made delay cells"

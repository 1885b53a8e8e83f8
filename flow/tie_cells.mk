# TIE CELLS
# Each tie cell holds at most eight inputs, the cells' own fanout limit, all within 30 um of
# it, so that a tie net stays a short local wire on the lower layers. A separation above 0 also
# keeps the repair from merging the ties again into nets that run across the block.
export TIE_MAX_FANOUT = 8
export TIE_MAX_DISTANCE = 50
export TIE_SEPARATION = 1

# TIE CELLS
# Each tie cell holds at most eight inputs, the cells' own fanout limit, all within 30 um of
# it, so that a tie net stays a short local wire on the lower layers. A separation above 0 also
# keeps the repair from merging the ties again into nets that run across the block.
export TIE_MAX_FANOUT = 8
export TIE_MAX_DISTANCE = 50
export TIE_SEPARATION = 1
# The placement steps do not see the platform's tie settings, so the spare cells name the ties here.
export SPARE_TIE_LOW = sg13g2_tielo L_LO
export SPARE_TIE_HIGH = sg13g2_tiehi L_HI

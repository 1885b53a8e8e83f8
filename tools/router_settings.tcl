# CROSSTALK BUFFERS
# Estimated with one corner, the global-route repair buffers nets into and over hardened
# blocks for sharper edges. No limit asks for these buffers, and every tile input keeps its
# slew far below the tile view's limit without them (run xt-1), so that cure is left out.
set_signoff_parts -noise_cures 0

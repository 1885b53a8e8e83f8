# The top trial's change with the router's metal bridges turned off, so that an antenna fault
# of a rerouted net is left to the spare diodes. With bridges off, u_engine.clear, rerouted to
# about 1,030 um, breaks the Metal4 cumulative area ratio at spare_25_inv_0/A.
CHANGE_ANTENNA_BRIDGES = 0

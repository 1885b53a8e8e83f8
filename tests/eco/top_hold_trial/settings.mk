# The top trial with a hold margin above the slack that its changed registers reach on their
# spares (0.29 and 0.36 ns at the fast corner in run eco-trial-2), so that the hold repair
# with spare delay cells must act.
CHANGE_HOLD_MARGIN = 0.5

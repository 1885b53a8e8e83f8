# The engine counts a low request from its first edge out of reset.
s/^\(\s*\)if (!request_sync && settle_count == 2'd0) request_low_seen <= 1'b1;/\1if (!request_sync) request_low_seen <= 1'b1;/

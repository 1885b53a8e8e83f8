# The engine reset clears the status sender's acknowledge synchronizer, and the sender loads in reset.
s/^\(\s*\)\.rst_n    (1'b1),/\1.rst_n    (rst_sync_n),/
s/^\(\s*\)assign load = settle_count == 3'd0 && !request && !acknowledge_sync;/\1assign load = !request \&\& !acknowledge_sync;/

# With test_mode high the engine is held in reset whatever rst_n does.
s/^\(\s*\)assign rst_sync_n = test_mode ? rst_n : released;/\1assign rst_sync_n = test_mode ? 1'b0 : released;/

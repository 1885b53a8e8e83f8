# The slave waits 2 hclk cycles after a reset, too short for the acknowledge of a request that it dropped.
s/^\(\s*\)settle_count <= 3'd4;/\1settle_count <= 3'd2;/

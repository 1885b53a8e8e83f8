# The slave waits 1 hclk cycle after a reset, so the acknowledge of the request that hresetn cut short can drop the next one.
s/^\(\s*\)settle_count <= 3'd4;/\1settle_count <= 3'd1;/

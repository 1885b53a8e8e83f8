# The queue's valid flags lose their reset value.
s/^\(\s*\)entry_valid <= '0;/\1entry_valid <= entry_valid;/

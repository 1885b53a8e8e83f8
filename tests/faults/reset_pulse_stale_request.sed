# The engine takes a request that was already high when its reset ended.
s/^\(\s*\)assign capture = request_sync && !request_seen && request_low_seen;/\1assign capture = request_sync \&\& !request_seen;/

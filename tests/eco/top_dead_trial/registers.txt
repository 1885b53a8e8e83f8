changed u_tong.crossings_seen[0]
changed u_tong.crossings_seen[1]
changed u_tong.crossings_seen[2]

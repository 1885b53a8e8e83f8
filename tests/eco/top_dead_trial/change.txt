Fixes: CROSSINGS counted every search crossing, those that the bar of the last candidate held back included, so CROSSINGS was above CANDIDATES + DROPPED by a count that software could not read.
Change: CROSSINGS counts the crossings that raise a candidate or are dropped while the Tong unit is busy, one cycle after DROPPED and CANDIDATES take them, so that CROSSINGS is CANDIDATES + DROPPED.
Changed registers u_tong.crossings_seen[2:0] (clk, rst_sync_n): u_tong.dropped_seen + u_tong.raise_seen.
Gates, about 8: a 3-bit adder of the two seen registers on inverters, NAND, NOR, OAI21 and XNOR spares. The release's count of the four search crossings, 10 gates by the Tong unit, is left without a load. The stage ties off those within 50 um of a tielo with a load to spare, 9 of them, and names the last one, an AND2 64 um from the nearest such tie.

Grade 160 MHz, placement 2
==========================

Fixes of run grade-1 at the clock and at placement, judged at placement first.

Tile
----

The constraints give each SRAM clock pin a latency of minus the clock-tree step's advance
while the clock is ideal, so that synthesis and placement repair time the SRAM paths as the
tree will build them. With the advance of 0.6 ns placement kept +0.754 ns, still on the read
paths of ``u_energy.g_bank[0]``, whose SRAM output drives more wire (clock to output
5.57 ns). The advance became 0.8 ns in both the constraints and the clock-tree step. The
SRAM inputs keep about 2.7 ns of setup slack, and their hold gains the same 0.8 ns.

============================ ============ ============ ============
Stage                        Slack, ns    Margin, ns   Verdict
============================ ============ ============ ============
placement                    +0.870       0.85         met
clock tree                   +0.603       0.45         met
global route                 +0.615       0.40         met
============================ ============ ============ ============

The next ends at placement were ``in_chip`` (+0.846 ns before repair) and the ``cell_noise``
outputs (+0.849 ns), which the repair then took above the margin.

Top
---

The four tile reset pins now get a branch of their own after global placement: the
placer's buffers between the reset's driver and the tile pins are removed, and one
``sg13g2_buf_8`` at the centre of the four pins (1730.6, 865.4 um) drives them, which the
repair then buffers apart from the top's registers. The tile pins left the list of the worst
ends, and placement kept +0.843 ns against 1.00 ns:

========================================== ========= =====
End                                        Slack, ns Ends
========================================== ========= =====
``u_queue.entry_data[*]``                  +0.84     256
``u_cfar.threshold[*]``                    +0.94     38
``u_buffer.bank_sample[*][*]``             +1.05     32
``u_queue.lost_seen``                      +1.06     1
========================================== ========= =====

Both remaining classes are long logic, fixed in the RTL (run grade-3).

Top route 1
===========

The first run of ``acq_top`` from placement to GDS, with the routed tile's views (tile flow of
17:24, clock pin capacitance 20 fF) and the wire table fitted to the tile's extraction. The
whole flow, synthesis to merged GDS, takes about four minutes on four threads.

Clock tree
----------

The clock tree is built by script and by the tree builder together. Ten ``sg13g2_buf_16``
stand at equal steps of 265 um along 2,647 um of trunk, up the west margin and along the west
channel, to the tap at the centre of the column. Two ``sg13g2_buf_16`` at the tap drive the
west and east branches to the channel mouths, where one ``sg13g2_buf_8`` drives each tile's
clock pin. The tree builder makes only the local trees, on ``clock_top`` (2,332 registers,
four levels) and on ``hclk`` (931 registers). Four ``sg13g2_buf_4`` between the tap and the
local root bring the top's registers to the mean arrival of the tile's registers, taken as
the pin arrival plus 1.27 ns, the mean of the routed tile (1.209 to 1.334 ns). Each sample
SRAM has its own buffer, fed from the root of the local tree.

============================== =============== ==============
Point, slow corner, late       Arrival, ns     Budget, ns
============================== =============== ==============
centre tap                     1.297           2.0
tile clock pins                1.578 to 1.579  2.5
tile registers (from the tile) 2.787 to 2.913  4.3
top ``clk`` registers          2.776 to 2.841  4.3
sample SRAM clock pins         2.217 to 2.222  0.6 ahead
``hclk`` registers             0.898 to 0.957  \-
============================== =============== ==============

The SRAMs are clocked 0.59 to 0.61 ns ahead of the top registers' mean of 2.816 ns. The
spread over every register of the engine, taken from these figures, is 0.14 ns against the
limit of 0.7 ns. Sign-off reads a latency of 2.647 ns and a skew of 0.076 ns at the top's own
registers, with a clock slew of 56 ps.

Stages
------

================== ========== ========= ========== ================== ========
Stage              Setup, ns  Margin    Hold, ns   Overflow           DRC
================== ========== ========= ========== ================== ========
placement          +0.771     0.55      \-         \-                 \-
clock tree         +1.168     0.45      \-         \-                 \-
global route       +0.642     0.35      +0.102     11 tracks, 8 edges \-
routed, extracted  +0.887     \-        +0.067     \-                 0
sign-off           +0.864     \-        +0.056     \-                 0
================== ========== ========= ========== ================== ========

TNS is 0 at every stage. The overflow left by global routing is against the adjusted
capacity only, and every edge still has free tracks. It lies in the 40 um gap between the
sample SRAMs, whose halos close it to cells, and at the north-east tile's corner beside the
east channel. The detailed router ended with no violation.

The layout holds 1,483 repair buffers and 829 repair inverters. Four of the buffers are for
hold, one after the clock tree and three at global route, and there is no delay cell. Hold in shift mode, repaired in a session of its own, was 0.113 ns
before repair and needed none. The ECO stage found setup and hold above its margins of 0.05
and 0.03 ns and changed nothing. A trial of the ECO with a hold margin of 0.12 ns added 69
hold cells, routed 130 nets again and ended clean.

Antennas
--------

803 diodes stand beside the tiles: 524 at tile inputs and 279 at gates that the tiles drive.
Antenna repair after global route added one diode, and the router's own repair bridged 89
nets with jumpers. The router and sign-off then find no violation by the LEF's rules.

Fixes during the run
--------------------

- Samples and detections had pins over 120 um of the edge, most of them in front of the
  tiles, and their wires overflowed the 20 um margins at the east edge. They now stand in
  front of the channels on Metal3 and Metal5 in turn.
- The top's scan inputs reached their first flop with no buffer, which sign-off fails, and
  the first shift hold missed by 0.5 ps. A buffer beside each pin, kept from the repairs, and
  hold repair in shift mode mend both.
- The first SRAM clock taps were picked on the chain ahead of the local root, one stage too
  coarse, which left the SRAMs 0.98 ns early. They now take the tree net nearest their target.

Sign-off, partial
-----------------

``signoff run signoff/acq_top.toml --only timing,structure,electrical,power,ir,macros,grid,routing,antenna,placement``
passed all 16 groups. Power is 26.9 mW, of which the tiles add 1.24 mW by their Liberty
alone, and the static drop is 0.1% with the supply fed over every TopMetal2 strap. Not yet run
then: drc, lvs, levels and the function checks.

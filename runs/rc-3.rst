Wire table and margins 3
========================

Runs rc-1 and rc-2 left the comparison of global-route and extracted delay failing on the
tile's output paths alone, and the top's placement margin missed. This record covers the
floor-plan attempt on the first and the new placement timing on the second, over three builds
of both levels.

================ ======== ================================================================
Build            Commit   Change
================ ======== ================================================================
rc-3             ea59f22  cell stream strip and noise SRAM by the pin edge; top placement
                          repaired and timed with the clock plan, margin 1.20 ns
rc-4             ea59f22  repairs of the tile aim at its margins, parasitics estimated
                 + edits  again after the diodes, top placement margin 0.60 ns (not
                          committed)
rc-5             9fcfc34  top placement margin 0.85 ns
================ ======== ================================================================

Cause and fix on the tile
-------------------------

In rc-2 the 34 failing paths ended at ``cell_*`` ports, each with one 0.7 to 1.06 mm
westward net bundled with its neighbours on Metal5. The statistic is formed beside the
statistics SRAMs in the east corners, and the registers that drive the ports sat there too,
so the long nets lay inside the output budget. The floor plan now holds the 49 registers that
drive only a ``cell_*`` port in a 40 um strip along the west core edge, and the noise SRAM,
whose output registers drive ``cell_noise`` and the noise update both, moves from the east
edge to the south edge 60 um from the west edge. No RTL changed.

``make rc-compare`` on the 500 worst setup endpoints of the extracted tile:

=================================== ================ ================ ================
Item                                rc-2             rc-3             rc-4, rc-5
=================================== ================ ================ ================
data delay, sum of 500 paths        -0.68%           -0.16%           -0.13%
register and SRAM paths, range      -3.3% to +2.7%   -2.43% to +2.28% -1.75% to +1.35%
output paths among the 500          61               5                13
paths beyond 5%                     34               3                5
worst path                          -20.7%           -9.52%           +7.67%
                                                     cell_noise[9]    cell_noise[11]
verdict                             FAIL             FAIL             FAIL
=================================== ================ ================ ================

Every path beyond 5% is now a ``cell_noise`` path of 0.8 to 1.2 ns. The noise SRAM's output
register (``sg13g2_sdfrbpq_1``) drives 71 fF through six loads and a ``sg13g2_buf_1`` port
buffer, so a few tens of picoseconds of capacitance error on short nets are 5 to 10% of the
path. Rc-4 and rc-5 differ from rc-3 only in the tile's repairs, which moved the errors from
-9.5% to +7.7%. The comparison stays open with rc-5's figure.

Cause and fix on the top
------------------------

At placement the top was timed on one ideal edge, and its flow repaired no setup before the
tree. Its worst path had an unsized XOR driving 49 fF, and the reset into the tiles lost
1.199 ns from placement to extraction, which is the tiles' clock arriving 1.27 ns before the
top's registers. The placement hook now sets the clock plan's arrivals (tile pins 1.59 ns,
registers 2.86 ns, sample SRAMs 2.26 ns) and repairs setup to the placement margin.

``make rc-margins`` (and ``RC_LEVEL=top``), largest loss among the 500 worst extracted
endpoints:

============= ========== ========== ========== ========== ========== ==========
Stage         Tile rc-3  Tile rc-4  Top rc-3   Top rc-4   Top rc-5   Margin,
                         and rc-5                                    tile, top
============= ========== ========== ========== ========== ========== ==========
placement     0.504      0.470      0.597      0.815      0.798      0.55, 0.85
clock tree    0.368      0.141      0.537      0.736      0.690      0.45, 0.75
global route  0.127      0.108      0.583      0.525      0.563      0.40, 0.65
extracted WNS +0.763     +1.061     +1.141     +1.177     +1.224
============= ========== ========== ========== ========== ========== ==========

The largest top losses fall on ``det_data`` outputs, whose nets run about 1.2 mm through the
east channel. With the repair at placement aimed at 0.60 ns (rc-4) the loss rose to 0.815,
so the margin became 0.85 and rc-5 repaired to it.

Stage figures printed by the flow against the margins:

============= ================== ================== ==================
Stage         rc-3               rc-4               rc-5
============= ================== ================== ==================
tile place    +0.638, met        +0.638, met        +0.638, met
tile tree     +0.791, met        +0.791, met        +0.791, met
tile GR       +0.364, MISSED     +0.655, met        +0.655, met
top place     +1.399 / 1.20 met  +1.483 / 0.60 met  +1.275 / 0.85 met
top tree      +1.374, met        +1.222, met        +1.266, met
top GR        +0.875, met        +0.974, met        +0.955, met
============= ================== ================== ==================

In rc-3 the tile's global-route figure was read with parasitics from before the antenna
diodes and the legalization after them, and its repairs aimed at zero. Timed afresh on the
same database it was +0.795. Both hooks now estimate again before the report, and the tile's
repairs aim at its margins.

Open
----

- ``rc-compare``: 5 ``cell_noise`` paths beyond 5% (worst +7.67%), listed in signoff/pending.
- The tile's own figure at global route (+0.655 ns) reads 0.40 ns lower than the same
  database timed afresh (+1.059 ns). The flow's figure is the one held to the margin.

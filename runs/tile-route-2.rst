Tile route 2
============

The second pass of ``acq_tile`` to GDS, views and a whole sign-off run
(``build/signoff/acq_tile-full-2``). Two things changed after tile route 1:

- Every estimate before extraction takes the per-layer wire values fitted to the tile's own
  extraction (``flow/rc/layer_rc.tcl``) in place of the platform's. The whole layout was
  rebuilt from placement.
- The scan inputs keep their hold check in the flow. They are false paths in ``func`` mode,
  the only mode that the flow times, so the clock-tree stage takes the exception off for hold
  (setup stays false) and the ECO stage judges them the same way. The stage after the tree
  repaired 104 hold ends in all.

Clock tree
----------

The tree holds 3,653 flops on ``sg13g2_buf_4``, ``_8`` and ``_16`` cells, 8 sinks at most on a
leaf. The three SRAM clock pins hang on ``clkbuf_leaf_1_clk`` through a buffer each.

=============================================== ================== ==================
Clock figure                                    Flow, slow corner  Sign-off
=============================================== ================== ==================
flop arrival (late derate), ns                  1.450 to 1.573     \-
flop mean arrival (insertion), ns               1.498              1.393
spread at flops (skew), ns                      0.123              0.141
SRAM clock pins, ns                             0.894 to 0.907     \-
SRAM lead on the flop mean, ns                  0.59 to 0.60       \-
clock-pin slew at typical, ps                   \-                 60.5
=============================================== ================== ==================

The insertion lies within the tile's 1.8 ns and the skew within the 0.3 ns aimed at. The
slow view gives 0.71 to 1.35 ns of clock tree path: the shortest is a clock gate's, the
longest a flop's.

Stages
------

========================= ========= ======== ========= ========== ===== ============
Stage                     WNS, ns   TNS, ns  Hold, ns  Overflow   DRC   Run time, s
========================= ========= ======== ========= ========== ===== ============
detailed placement        +0.696    0        \-        \-         \-    8
clock tree, repaired      +0.671    0        +0.100    \-         \-    7
global route, repaired    +0.31     0        +0.10     0          \-    5
detailed route            \-        \-       \-        \-         0     4
routed, extracted         +0.715    0        +0.085    \-         0     3
sign-off, whole run       +0.722    0        +0.073    \-         0     2,732
========================= ========= ======== ========= ========== ===== ============

Global routing started with 1,462 tracks of overflow on 862 gcell edges and ended with none.
The tightest area, beside the noise SRAM, reached 91% of what detailed routing can fill.
Detailed routing cleared 145 markers in three passes. Its antenna check found 19 nets
over the ratio, which one round of repair and routing cleared. The ECO stage found no setup
or hold miss on the extracted tile and left it as routed. The fitted wire values read setup
0.40 ns more pessimistic at global route than the extraction does, against 0.21 ns more
optimistic with the platform's values in tile route 1.

The tile holds 22,425 placed cells over 414,536 um2 of cell area (55.8% of the core with
the SRAMs). Hold repair used 88 delay cells (1,277 um2, 0.3% of cell area). Each of the 132
inputs has an ``sg13g2_antennanp`` beside its pin.

Sign-off
--------

======================= ============
Figure                  Value
======================= ============
setup slack             +0.722 ns
hold slack              +0.073 ns
port skew               0.062 ns
router violations       0
wire length             1,035,189 um
power                   23.14 mW
IR drop                 1.03 mV (0.09%)
======================= ============

Every check of function, logic, timing, layout and the decks passed, the extra DRC rules
included (45 minutes of the run). ``mutants`` is open (80% and 65% caught) and ``record``
fails because ``runs/signoff.csv`` has no row for the tile.

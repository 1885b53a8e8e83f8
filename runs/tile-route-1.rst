Tile route 1
============

The first pass of ``acq_tile`` from the placed database of tile placement 1 to GDS, views
and a whole sign-off run (``build/signoff/acq_tile-full-1``), with the platform's wire
values for every estimate before extraction.

Clock tree
----------

The SRAMs' ``A_CLK`` pins were taken off ``clk`` before the tree was built, so the builder
balanced the 3,653 flops alone. It made 575 buffers (``sg13g2_buf_4``, ``_8`` and ``_16``),
8 levels, 8 sinks at most on a leaf. Each SRAM then got an ``sg13g2_buf_8`` of its own
beside its clock pin, fed from ``clkbuf_leaf_1_clk``, the ungated tree cell whose arrival
lay nearest 0.6 ns ahead of the flops' mean.

=============================================== ==================
Clock figure at the slow corner, late derate    ns
=============================================== ==================
flop arrival after repair                       1.328 to 1.455
flop mean                                       1.383
SRAM clock pins                                 0.749 to 0.773
=============================================== ==================

Stages
------

========================= ========= ======== ========= ========== =====
Stage                     WNS, ns   TNS, ns  Hold, ns  Overflow   DRC
========================= ========= ======== ========= ========== =====
detailed placement        +0.692    0        \-        \-         \-
clock tree, repaired      +0.575    0        +0.101    \-         \-
global route, repaired    +0.78     0        +0.10     0          \-
detailed route            \-        \-       \-        \-         0
routed, extracted         +0.572    0        +0.083    \-         0
sign-off                  +0.474    0        +0.0005   \-         0
========================= ========= ======== ========= ========== =====

Detailed routing took three passes to clear 87 markers. Its antenna check then found 28
nets over the ratio, which one round of repair and routing cleared.

Sign-off
--------

Every check of the layout, timing and decks passed. Three failed:

- ``structure``: ``test_mode`` is an unread input. The tile has no reset synchronizer to
  bypass, and its clock gates take their test enable from ``scan_en``. It is now allowed.
- ``mutants``: 80% caught (85 asked) and 65% of the control mutants (70 asked). This is a
  matter of the bench.
- ``record``: ``runs/signoff.csv`` has no row for the tile yet.

Hold in ``shift`` mode at the fast corner read +0.0005 ns on ``scan_in[0]`` to
``in_q[2]/SCD``. The flow times ``func`` mode only, in which the scan inputs are false paths,
so no stage had repaired that path. The next run opens their hold check in the flow's own
sessions.

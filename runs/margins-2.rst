Stage margins at 160 MHz
========================

``make rc-margins`` and ``make rc-margins RC_LEVEL=top`` on release 2.0's layouts: the tile
of run grade-4 and the top built after it with the spares on the ports' ways (commit
9dd8c8f). Each stage's database is timed alone with the wire table and compared
endpoint by endpoint with the extracted level.

The first derivation, with every one of the 500 worst extracted endpoints counted, gave a
top placement margin of 2.45 ns:

======================================================= ============ ============= ========
End                                                     Placement    Extracted     Loss
======================================================= ============ ============= ========
``u_ctrl.u_status_sender.payload[33]``                  +3.820       +1.397        2.423
``u_ctrl.u_status_sender.payload[7]``                   +3.523       +1.391        2.131
``u_ctrl.u_config_sender.payload[20]``                  +2.864       +1.332        1.531
======================================================= ============ ============= ========

The path to these payload registers runs from the acknowledge synchronizer through the load
enable, which drives some 200 registers. At placement its buffers form a tree; the
clock-tree step's repair, which aims at its own 0.75 ns margin, removed 481 buffers and
downsized 769 cells over the top, and the enable became a chain of nine ``sg13g2_buf_1``
(+1.79 ns at the clock tree). The loss is slack spent for area on paths far above the
margin, which the clock-tree check then holds. At 7.14 ns these endpoints lay outside the
500 worst.

The derivation now counts an endpoint only where its slack at the stage lies within the
stage's written margin of the stage's worst:

=============== =========================== =========================== ============
Stage           Tile (ends counted, loss)   Top (ends counted, loss)    Derived
=============== =========================== =========================== ============
placement       500, 0.492 ns               479, 0.442 ns               0.50, 0.45
clock tree      364, 0.296 ns               447, 0.233 ns               0.30, 0.25
global route    365, 0.137 ns               429, 0.259 ns               0.15, 0.30
=============== =========================== =========================== ============

Worst slack of each stage timed alone, against the extracted layout: tile +0.863, +0.582,
+0.598, extracted +0.574 ns; top +1.042, +0.843, +0.941, extracted +0.925 ns. Every derived
margin lies within the written one (tile 0.85, 0.45, 0.40; top 1.00, 0.75, 0.65 ns), which
stay.

Wire table and margins 2
========================

The first tile built with the derived table (DEF ``0c077a6644ef``) was extracted, compared
and measured in the same way as in Wire table and margins 1. It raised the tile's
global-route margin from 0.35 to 0.40 ns, and it shows that the delay comparison fails on
the tile's output ports alone.

Global route against extraction
-------------------------------

``make rc-compare`` on the 500 worst setup endpoints (extracted slack +0.627 to +1.344 ns):

=================================== ============== ==============
Item                                Run 1          Run 2
=================================== ============== ==============
data delay, sum of 500 paths        -0.25%         -0.68%
data delay per path, mean           -0.45%         -1.09%
register and SRAM paths, range      -2.6% to +2.3% -3.3% to +2.7%
output paths among the 500          13 of 18 fail  34 of 61 fail
worst path                          -18.3%         -20.7%
slack, global route minus extracted -0.141 to      -0.153 to
                                    +0.269 ns      +0.262 ns
verdict                             FAIL           FAIL
=================================== ============== ==============

With the internal paths faster (worst extracted slack +0.627 ns against +0.440), more of
the output paths fall among the 500 worst. The 34 that fail end at ``cell_stat``,
``cell_noise``, ``cell_phase``, ``cell_group``, ``cell_last``, ``cell_update`` and
``cell_valid``, whose long westward nets lie side by side as in run 1. Every register and
SRAM path agrees within 3.3%.

Stage margins
-------------

``make rc-margins``, setup checks only:

============= ======== ============================= ==============
Stage         WNS, ns  Loss, WNS and worst 500, ns   Margin, ns
============= ======== ============================= ==============
placement     +0.696   0.069, 0.470                  0.55, met
clock tree    +0.704   0.077, 0.297                  0.45, met
global route  +0.576   -0.051, 0.363                 0.40, met
extracted     +0.627
============= ======== ============================= ==============

The global-route loss of 0.363 ns, on ``u_noise.scaled_high[44:47]``, is more than run 1's
0.311, so the tile's global-route margin is now 0.40 ns. The stage reports of this run
printed no margin line yet.

The next tile (DEF ``01552f537efe``, a hold change) gave the same picture: register and SRAM
paths within -2.2% and +3.8%, 36 of 62 output paths beyond 5%, stage losses of 0.460,
0.264 and 0.382 ns, and stage figures of +0.696, +0.704 and +0.753 ns, each above its
margin.

Open
----

- The output paths fail the 5% comparison (34 of them here), as in run 1. Their data delay
  is about 1.2 ns, and most of it is the one long net, so its low global-route estimate
  is a large share. Placed beside their pins on the west edge, the registers that drive
  ``cell_*`` would carry the long nets inside register paths of the full period instead.
- The tile's flow hooks do not yet print the stage figures against the margins.

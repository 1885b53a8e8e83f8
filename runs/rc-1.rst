Wire table and margins 1
========================

The first routed tile (DEF ``731802eced50``, built with the platform's stock wire estimate)
was extracted at the slow corner, and the per-layer table and the comparison of
global-route and extracted delay were derived from it. The table replaces the stock estimate
in the technology set-up from commit ``7044c30`` on. The top's first run with it (DEF
``2d7fac87820f``) then checked the test route, and each level's stage margins were measured
on its own stages. The method is in Wire parasitics and setup margins.

Table
-----

``make rc-table`` fitted 22,125 signal nets (931,021 um of wire, 152,466 vias). The
resistance fit leaves 0.7% rms per net and gives 20.0 to 20.1 ohm per via on Via1 to
Via4, the LEF's 20. The capacitance fit leaves 18% rms per net. Metal1 and TopMetal1 carry
no signal wire in the tile and were measured on a test route of 1,821 and 265 wires of
100 um. Slow-corner values in fF/um: Metal1 0.118, Metal2 0.144, Metal3 0.171, Metal4
0.136, Metal5 0.132, TopMetal1 0.126. The stock table had 0.166 to 0.183 on Metal2 to
Metal4, 0.086 on Metal5, nothing on TopMetal1, and 2 ohm vias.

Global route against extraction
-------------------------------

``make rc-compare`` on the 500 worst setup endpoints (extracted slack +0.440 to
+1.175 ns), with the derived table, the stock table and the fault case:

=================================== ========== ========== ============= =============
Item                                Table      Stock      Fault case    Limit
=================================== ========== ========== ============= =============
data delay, sum of 500 paths        -0.25%     +0.19%     -3.96%        5%
data delay per path, mean           -0.45%     -0.30%     -4.33%
data delay per path, range          -18.3% to  -31.3% to  -27.5% to
                                    +3.9%      +5.6%      -1.4%
register and SRAM paths, range      -2.6% to   -4.2% to   31 beyond 5%
                                    +2.3%      +3.8%
paths beyond 5%                     13         17         49            0
slack, global route minus extracted -0.141 to  -0.240 to  +0.070 to
                                    +0.269 ns  +0.538 ns  +0.587 ns
verdict                             FAIL       FAIL       FAIL
=================================== ========== ========== ============= =============

Every path held its pins in both sessions. The clock arrivals moved by less than 31 ps.

The 13 paths beyond 5% all end at output ports (``cell_stat[13,14,18,19,26]``,
``cell_valid``, ``cell_noise[2,3,7,9,10,11,12]``), and each holds one net of 706 to
1,059 um that runs west from the statistics SRAMs or the noise floor to the pin edge,
mostly on Metal5. These nets lie side by side and extract at 0.133 to 0.173 fF/um, against
0.118 for Metal5 and 0.153 for Metal3 in the table. ``cell_valid`` runs 491 um on Metal5
with a neighbour on the next track over its whole length. A per-layer value cannot follow
such a bundle, and the extraction rules' own forecast (``set_extraction_rules_file`` in
place of the table) missed 11 of the same paths, by up to 15.4%. The other 487 paths, all
ending at registers or SRAMs, lie within -2.6% and +2.3%.

Two trials on copies, outside the flow, show how far the table and the layout each go:

========================================= ====== ============== ==============
Trial                                     Paths  Worst paths    Extracted WNS
                                          beyond
                                          5%
========================================= ====== ============== ==============
table as committed                        13     -18.3%         +0.440 ns
fitted on the 500 worst paths' nets       8      -10.1%, +8.4%  +0.440 ns
long nets rerouted with double spacing    5      -13.2%, +6.4%  +0.231 ns
========================================= ====== ============== ==============

The second trial fits the capacitance on the 2,978 nets of the 500 worst paths alone
(Metal4 0.097 and Metal5 0.144 fF/um nominal). It is judged on the paths it was fitted to
and is far from the block's other nets, so the table keeps the fit over all nets. The third
reroutes the 271 nets longer than 400 um with double spacing. Those nets then extract at
0.099 to 0.113 fF/um, below the table, and ``cell_noise[5]``'s net detours from 1,017 to
1,135 um, which costs 0.21 ns of worst slack. Spacing alone is therefore no cure. The
westward nets are long because the registers that drive ``cell_noise``, ``cell_stat`` and
``cell_valid`` stand 700 to 1,050 um from their pins. The comparison is to be run again on
the next tile.

Top
---

The routed top (DEF ``2d7fac87820f``, built with the table) was extracted and fitted the
same way (``make rc-extract rc-compare rc-margins RC_LEVEL=top``; the fit by hand). Over 16,252 signal nets it gives
TopMetal1 0.109 fF/um and 0.0095 ohm/um nominal on 12,040 um of wire (78 nets), within 3% of
the test route's capacitance, and TopVia1 3.9 ohm. Its Metal5 reads 0.143 fF/um against the
tile's 0.118, and Metal4 0.112 against 0.122. Compared in the same way, the top's 500 worst
paths agree within -0.05% in sum, but 58 lie beyond 5% (down to -20.6%): 34 ``det_data``
and 5 ``ahb_hrdata`` outputs, ``det_valid`` and 18 ``u_tong.record_stat`` registers.
Global-route slack there reads -0.176 to +0.659 ns against extracted slack. The 5% goal is
set for the tile. The top's own margins, below, take this spread in.

Stage margins
-------------

``make rc-margins`` timed each stage's database with the table, setup checks only (the
tile's stages were built with the stock estimate, the top's with the table):

============= ======== ========= ============= ======== ========= =============
Stage         Tile WNS Tile loss Tile margin   Top WNS  Top loss  Top margin
============= ======== ========= ============= ======== ========= =============
placement     +0.752   0.521     0.55, met     +0.771   1.199     1.20, missed
clock tree    +0.655   0.413     0.45, met     +1.168   0.711     0.75, met
global route  +0.734   0.311     0.35, met     +0.775   0.642     0.65, met
extracted     +0.440                           +0.855
============= ======== ========= ============= ======== ========= =============

The loss is the largest among the 500 worst extracted endpoints, in ns. The tile's
clock-tree figure was first read as +0.589 ns, which is a recovery check on
``u_noise.init_busy``. Recovery is now left out of the margins, since the top's reset tree
grows from 8 to 13 buffers on one path after placement and its recovery slack falls by up
to 3.1 ns. The placement loss at the clock gates' enables reaches 2.08 ns on the tile, which
is the gated branches' insertion delay, and leaves them more than 3.8 ns of extracted
slack. The tile's global-route margin is set by the output paths above, whose slack global
route reads 0.27 ns high.

Open
----

- The 13 output paths fail the 5% comparison until the registers that drive the long
  westward nets stand nearer their pins, or the nets are kept apart without detours.
- The tile's stages were built with the stock estimate and timed here with the table. Its
  next run, built with the table, is to show its figures against the margins and to be
  compared again.
- The top misses its placement margin (+0.771 ns against 1.20 ns), which is set by the
  skew between the reset synchronizer (2.79 ns) and the tiles' clock pins (1.40 ns).
- Hold and the fast corner's values were not compared with extraction.

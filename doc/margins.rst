Wire parasitics and setup margins
=================================

Before routing, the flow estimates each wire from a per-layer table of
resistance and capacitance, ``flow/rc/layer_rc.tcl``, which is fitted to the
extraction of the routed tile. ``flow/make_platform.sh`` puts the table in
place of the platform's ``setRC.tcl``, so that every stage of both levels,
and the tile's timing views, take it. Each stage then has to keep a setup
margin, the slack that the level lost between that stage and its extracted
layout, so that a stage which keeps its margin ends with non-negative
extracted slack.

Extraction
----------

The routed tile's DEF is extracted by OpenROAD's extractor with the
platform's ``rcx_patterns.rules``, the rules that sign-off uses. Each cut
keeps the technology LEF's resistance, as in sign-off's extraction. The rules
are nominal. Sign-off times its slow corner with the nominal capacitance
raised by 12% and its fast corner with it lowered by 12%, and resistance
nominal at both. The table and the comparison below scale the same way.

Layer table
-----------

For every routed signal net of the tile, the routed length on each layer and
the number of vias on each cut layer are read from the DEF. The extraction
gives each net's total capacitance, to ground and coupling together (which is
what ``set_layer_rc`` takes), and its total resistance, the sum of its
resistors. Two least-squares fits over the 22,125 signal nets then give the
values per micron of each layer::

    C(net) = sum of c(layer) * length(net, layer)
    R(net) = sum of r(layer) * length(net, layer) + sum of r(cut) * vias(net, cut)

The resistance fit leaves 0.7% rms per net and returns the LEF's 20 ohm for
every via. The capacitance fit leaves 18% rms per net, mostly on short nets,
whose capacitance depends on their neighbours more than on their length.

The tile routes signals on Metal2 to Metal5 only. Metal1 carries no signal
wire and TopMetal1 carries only the supply straps, so both are measured by a
test route inside the tile (``flow/rc/probe_route.py``). Straight wires of
100 um are drawn on free tracks of the layer, clear of supply shapes and
SRAMs, over the tile's own cells and wiring. They take every n-th track, where
n makes them as dense as the routed layer of the same direction: Metal3
(14% of its tracks, every 7th Metal1 track) and Metal4 (10%, every 10th
TopMetal1 track). Each wire's extracted capacitance and resistance over its
length give the layer's values. The extractor warns that these wires start
from no pin, and extracts them all the same. TopVia1, which the tile does not
use, takes the LEF's 4 ohm, as the extractor does for each cut.

Placement estimates have no layers or vias. Their values (``set_wire_rc``)
are the layer values weighted by the tile's routed length on each layer, with
the resistance of the vias spread over that length. The vias make 3.3 of the
3.7 ohm per micron. Capacitance is given nominal and at the two corners.

=========== ========== ========== ========== ======== ======== ==========
Layer       Routed, um R, ohm/um  C, fF/um   C slow   C fast   Source
=========== ========== ========== ========== ======== ======== ==========
Metal1      0          0.689      0.105      0.118    0.093    test route
Metal2      252,085    0.439      0.129      0.144    0.114    tile
Metal3      324,229    0.443      0.153      0.171    0.134    tile
Metal4      187,587    0.432      0.122      0.136    0.107    tile
Metal5      167,120    0.440      0.118      0.132    0.104    tile
TopMetal1   0          0.011      0.112      0.126    0.099    test route
signal wire            3.73       0.134      0.150    0.118    average
clock wire             3.60       0.127      0.142    0.112    average
=========== ========== ========== ========== ======== ======== ==========

============ ======== ============ ===============
Cut          Vias     R, ohm       Source
============ ======== ============ ===============
Via1         75,700   20.1         tile
Via2         64,377   20.0         tile
Via3         9,361    20.1         tile
Via4         3,028    20.1         tile
TopVia1      0        4.0          technology LEF
============ ======== ============ ===============

The routed top confirms the test route. Fitted over its 16,252 signal nets, it
gives TopMetal1 0.109 fF/um and 0.0095 ohm/um nominal on 12,040 um of wire, and
TopVia1 3.9 ohm, against 0.112 fF/um and 0.0112 ohm/um from the test route.
Its Metal5 is more crowded than the tile's (0.143 fF/um against 0.118).

``make rc-table`` extracts the routed tile and writes the table again. It is
not a prerequisite of any stage, because the tile it comes from is built with
it.

Global route against extraction
-------------------------------

``scripts/compare_rc.py`` (``make rc-compare``) takes the 500 worst setup
endpoints of the extracted tile at the slow corner in func mode, and the worst
path to each. On the same routed database, it routes globally with the
tile's layer adjustments, estimates with the table and times each of these
paths again, held to its pins. The delay compared is the data delay, from the
launching register's clock pin (or the input port) to the endpoint, so that
the clock tree's share is shown apart. Every path and the sum over all paths
must agree within 5%. ``RC_LEVEL=top`` runs the same on the top.
``make rc-compare-fault`` runs it with
``tests/faults/rc_table.tcl``, a table that gives the fast corner's
capacitance for the slow one, and passes only if the comparison fails.

The comparison also reports the change of slack from global route to
extraction on the same paths, which is one part of the global-route margin
below.

The comparison still fails on a few of the tile's output paths (Wire table and
margins 3). With the strip of output registers at the pin edge, the register
and SRAM paths agree within 3% and the 500 paths within 0.2% in total, but the
``cell_noise`` paths, whose data delay is under 1.2 ns, miss by up to 7.7%
(5 paths, run rc-5), and in run gr-1 one of them by 9.1%. Their register is
the noise SRAM's output register, which also feeds the noise update, and a
weak register and port buffer on short nets make a few tens of picoseconds of
capacitance error a large share of such a short path. A per-layer table
cannot hold that.

On the tile of release 1.3 (run release-4) the comparison misses again: 4 of the 500
worst paths are beyond 5%, all ``cell_noise`` paths, the worst ``cell_noise[11]`` at
-15.11%, while the 500 agree within 0.30% in total. The spares made the tile's slack flatter
(+1.085 to +1.455 ns over the 500), so these paths are in the window again. Their nets run
about 300 um bundled on Metal5 from the noise registers to the port buffers. A buffer beside
each register, held at ``sg13g2_buf_4``, with twice the spacing on its net, left 2 paths
beyond 5% in both forms that were tried, so it was not kept (``signoff/pending``).

On the tile of release 1.2 (run release-3) the comparison passed. None of the
500 worst paths is beyond 5% (worst -2.36%, -0.29% in total), since the
``cell_noise`` paths now have more slack than the 500th path (+1.271 ns).
Further down the same kind of short net still misses: of the 3,000 worst
paths, 30 are beyond 5%, the worst -18.6% (``bank_read_done[0]``) and about
-12% at the statistics SRAMs' address pins, and 3 of them lie among the 1,000
worst.

Setup margins
-------------

Each stage's worst setup slack, with the table's parasitics, must be at least
its margin on that level. The stage hooks print it against the margin in the
stage's report (``setup margin ...`` lines). The repairs after placement,
after the clock tree and after global route aim at the margin itself.

The global-route step of both levels loads the slow corner alone. With several
corners loaded, the router estimates global routes at about 1.5 times their
extracted capacitance, where one corner gives the extracted figure, so the
step's slack and its repairs were 0.2 to 0.4 ns pessimistic until run gr-1
(Global-route figure 1). Hold at the fast corner is repaired after the clock
tree and by the routed ECO.

Before the tree the top is timed with the clock plan's arrivals rather than
on one ideal edge (``flow/scripts/top_clock_plan.tcl``): the tile clock pins
at 1.59 ns, the top's registers at 1.59 ns plus the tile's insertion (the
tile's registers, which release 2.0 measures 1.375 ns behind its pin on the
routed tile, and release 1.1's 1.27 ns before), and the sample SRAMs 0.6 ns
ahead of them. The tile's placement keeps ideal clocks but for its SRAMs, which
take the clock-tree step's 0.8 ns advance (run grade-4), since its own tree is
balanced and its margin covers the rest.

Each stage's database (``3_place``, ``4_cts``, ``5_1_grt``) is timed with the
table and its own parasitics, and compared endpoint by endpoint with the
extracted routed level (``make rc-margins``, with ``RC_LEVEL=top`` for the
top). The loss of an endpoint is its setup slack at the stage less its
extracted setup slack, so it takes in the parasitics, the clock tree and all
repairs between the stage and the routed layout. The margin is the largest
loss among the 500 worst extracted endpoints, and no less than the loss of the
worst slack, over every run measured with the same stage timing, rounded up
to 50 ps.

============= ============== ============== ============== ============== ============== ==============
Stage         Tile, runs 1   Tile, runs     Tile, gr-1a    Top, ideal     Top, clock     Margin, ns
              and 2          rc-3 to rc-5   and gr-1       clocks         plan           tile, top
============= ============== ============== ============== ============== ============== ==============
placement     0.521, 0.470   0.504, 0.470   0.820, 0.601   1.199          0.597, 0.815,  0.85, 1.00
                                                                          0.798, 0.963,
                                                                          0.623
clock tree    0.413, 0.297   0.368, 0.141   0.431, 0.335   0.711          0.537, 0.736,  0.45, 0.75
                                                                          0.690, 0.440,
                                                                          0.505
global route  0.311, 0.363   0.127, 0.108   0.118, 0.151   0.642          0.583, 0.525,  0.40, 0.65
                                                                          0.563, 0.176,
                                                                          0.184
============= ============== ============== ============== ============== ============== ==============

Each figure is the largest loss among the 500 worst endpoints of one run (Wire
table and margins 3 and Global-route figure 1 give the runs; the top's last
three are rc-5, gr-1b and gr-1). On the new outlines of release 1.2 (run
release-3) the losses were 0.786, 0.317 and 0.160 ns on the tile and 0.592,
0.488 and 0.508 ns at the top, and with the spares of release 1.3 (run
release-4) they are 0.567, 0.278 and 0.173 ns on the tile and 0.642, 0.568 and
0.508 ns at the top, all within the margins, which stay as they are.
Once the global-route step stopped over-repairing (gr-1a), the tile's
placement loss rose to 0.820 ns, on paths with 1.4 to 1.8 ns of slack at
placement that lose most of it to the clock tree, and the tile now repairs
setup after placement too. On the tile the largest losses of the runs before
the strip of output registers fell on the correlator bank's sums, the westward
output nets and the noise floor's scaled sums. The top's ideal-clock placement
loss of 1.199 ns was the reset into the tiles, whose capture clock arrives
1.27 ns before the top's registers once the tree is built. Timed with the
clock plan, that path shows its skew at placement, and the largest losses at
every stage fall on the detection outputs (``det_data[38]``, 0.798 ns at
placement in run rc-5), whose nets run about 1.2 mm through the east channel
to the east edge.

At release 2.0 (6.25 ns) the 500 worst extracted endpoints of the top take in the
crossing senders' payload registers, whose slack the clock-tree step's repair spends for
area down to its own margin (from +3.8 to +1.8 ns, 2.4 ns "lost" between placement and the
routed layout). No margin at placement could or need cover such a loss, since the later
margins hold those endpoints. An endpoint therefore counts for a stage's margin only where
its slack at the stage lies within the stage's written margin of the stage's worst slack
(``flow/rc/derive_margins.py``). Release 2.0's layouts (run margins-2, on the layouts of run
grade-4 with the top's later spares) then give:

============= ============== ============== ============== ==============
Stage         Tile loss, ns  Top loss, ns   Derived,       Margin, ns
                                            tile, top      tile, top
============= ============== ============== ============== ==============
placement     0.492          0.442          0.50, 0.45     0.85, 1.00
clock tree    0.296          0.233          0.30, 0.25     0.45, 0.75
global route  0.137          0.259          0.15, 0.30     0.40, 0.65
============= ============== ============== ============== ==============

Every derived figure lies within the written margin, so the margins stay as they are, the
larger kept. The figures of the earlier runs above were derived with every one of the 500
worst endpoints counted, and were not derived again with the window.

Run gr-1 gives these figures against the margins:

============= ============ ========== ============ ==========
Stage         Tile, ns     Margin     Top, ns      Margin
============= ============ ========== ============ ==========
placement     +0.991       0.85, met  +1.502       1.00, met
clock tree    +1.121       0.45, met  +1.307       0.75, met
global route  +1.085       0.40, met  +1.314       0.65, met
extracted     +1.045                  +1.262
============= ============ ========== ============ ==========

Recovery and removal checks are left out. The reset's buffer tree is rebuilt
by the repairs after placement, and on the top the recovery slack at placement
is up to 0.5 ns higher than extracted. The clock gates' enable checks lose the
gated branch's insertion delay once the tree is built (up to 2.08 ns on the
tile at placement), because at placement the gate and its registers share the
ideal edge. They keep more than 3.8 ns of extracted slack and set no margin.

``flow/rc/stage_margin.tcl`` holds the margins. Its ``report_stage_margin``
prints a stage's worst setup slack against the margin of its level in the log
and in the stage's report.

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

Setup margins
-------------

Each stage's worst setup slack, with the table's parasitics, must be at least
its margin on that level. The figures are those of the first run of each level
built with the table:

============= ============================== ======== ======== ======== ========
Stage         Parasitics and clocks          Tile WNS Tile     Top WNS  Top
                                             ns       margin   ns       margin
============= ============================== ======== ======== ======== ========
placement     placement estimate, ideal      +0.696   0.55     +0.771   1.20
clock tree    placement estimate, propagated +0.704   0.45     +1.168   0.75
global route  global-route estimate          +0.576   0.40     +0.775   0.65
routed        extraction, slow corner        +0.627            +0.855
============= ============================== ======== ======== ======== ========

Each stage's database (``3_place``, ``4_cts``, ``5_1_grt``) is timed with the
table and its own parasitics, and compared endpoint by endpoint with the
extracted routed level (``make rc-margins``, with ``RC_LEVEL=top`` for the
top). The loss of an endpoint is its setup slack at the stage less its
extracted setup slack, so it takes in the parasitics, the clock tree and all
repairs between the stage and the routed layout. The margin is the largest
loss among the 500 worst extracted endpoints, and no less than the loss of the
worst slack, over every run measured, rounded up to 50 ps. The tile was
measured twice, on the run built with the stock estimate (1) and on the first
built with the table (2):

============= ============== ============== ============== ==============
Stage         Tile 1 loss,   Tile 2 loss,   Top loss,      Margin, ns
              WNS and worst  WNS and worst  WNS and worst  tile, top
============= ============== ============== ============== ==============
placement     0.312, 0.521   0.069, 0.470   -0.084, 1.199  0.55, 1.20
clock tree    0.215, 0.413   0.077, 0.297   0.313, 0.711   0.45, 0.75
global route  0.294, 0.311   -0.051, 0.363  -0.079, 0.642  0.40, 0.65
============= ============== ============== ============== ==============

On the tile, the largest losses fall on different registers in the two runs:
the correlator bank's sums and holds (``u_bank.sum_q``, ``u_bank.hold_q``) and
the westward output nets (``cell_noise[3]``, whose global-route delay is low,
see the comparison above) in run 1, and the noise floor's scaled sums
(``u_noise.scaled_high``) and the NCO's outputs (``u_nco.q_cos``) in run 2.

The top's placement margin is set by the reset into the tiles
(``u_tile0/rst_n``, 1.199 ns). Most of that loss is skew that ideal clocks do
not show: the reset synchronizer's clock arrives at 2.79 ns and the tile's
clock pin at 1.40 ns. Next come ``u_engine.cnt_replays`` (up to 0.96 ns) and
``u_tong.record_stat`` (up to 0.66 ns).

Recovery and removal checks are left out. The reset's buffer tree is rebuilt
by the repairs after placement (on the top, a path of 8 buffers at placement
has 13 once routed), and on the top the recovery slack at placement is up to
3.1 ns higher than extracted. The clock gates' enable checks lose the
gated branch's insertion delay once the tree is built (up to 2.08 ns on the
tile at placement), because at placement the gate and its registers share the
ideal edge. They keep more than 3.8 ns of extracted slack and set no margin.

``flow/rc/stage_margin.tcl`` holds the margins. Its ``report_stage_margin``
prints a stage's worst setup slack against the margin of its level in the log
and in the stage's report.

Crosstalk buffers at the top
============================

Since the global-route step of both levels runs with the slow corner alone (run gr-1), the
router's repair at that step also buffers the top's nets that run into and over the tiles
for sharper edges (``RSZ-9972 Found 6016 net(s) into or over blocks that need sharper
edges``, ``RSZ-0038 Inserted 5372 buffers in 4767 nets`` on the new outline). In release 1.1
these buffers took 59,275 um2 of cell area and 1.12 mW of the top's workload power. No
sign-off limit asked for them.

Which nets
----------

``make tile-pin-slew`` times the routed top at the slow corner in func mode, on its SPEF
scaled by 1.12 as sign-off does, with the tile's slow view, and reports the slew at every
tile input pin against that pin's ``max_transition`` in the view. Sign-off's electrical
check holds a pin to the same limit, since the top's constraints set no
``set_max_transition``. It also sorts the nets that hold the buffers (names
``load_slew*``), counted from their first driver that is not such a buffer. On the new
outline with the cure left on (build xt-1a):

============================================ ======= ========= ============
Nets that hold crosstalk buffers             Nets    Buffers   Area, um2
============================================ ======= ========= ============
reach a tile input pin                       266     549       9,175
driven by a tile output pin                  226     310       4,832
pass over a tile only                        0       0         0
reach an SRAM pin                            19      28        428
reach a top-level port                       121     170       2,763
have pins on both sides of a tile            60      181       3,250
none of these                                3,688   4,014     37,358
============================================ ======= ========= ============

No top wire crosses a tile. Most of the buffers sit on nets of the top's own logic that
touch no tile at all.

With and without
----------------

Both builds come from the same commit's flow with the top's power recovery at placement.
Build xt-1a leaves the cure on, and build xt-1b turns it off in the tools' settings
(``tools/router_settings.tcl``).

================================================ ================= =================
Figure, slow corner                              xt-1a, cure on    xt-1b, cure off
================================================ ================= =================
buffers inserted by the global-route repair      5,372             247
top cell area, routed                            388,267 um2       327,037 um2
top's own power on the workload, typical         27.287 mW         26.706 mW
power of the ``load_slew*`` buffers              1.062 mW          0.000 mW
global-route stage, worst setup slack            +1.118 ns         +1.030 ns
tile input pins measured                         524               524
slew at a tile input, median                     0.108 ns          0.617 ns
slew at a tile input, 90th percentile            0.135 ns          0.970 ns
slew at a tile input, worst                      0.153 ns          1.153 ns
pins over 1.0 ns                                 0                 38
tile view's limit at these pins                  2.496 to 2.507 ns 2.496 to 2.507 ns
least margin to the limit                        2.350 ns          1.351 ns
pins over the limit, or within 20% of it         0                 0
================================================ ================= =================

The power is sign-off's on the bench's workload at the typical corner, for the top's own cells
and SRAMs: build xt-1a with ``signoff run --only power``, and run r3dev (same layout as
xt-1b). Without the buffers every tile input stays under 47% of its limit, and the global-route
margin of 0.65 ns is met with 0.38 ns to spare. The slower edges are timed at sign-off
through the tile's views and in the flat checks, which read the tiles' netlists. Neither a
limit nor a measured figure needs the buffers, so none is kept.

Fix
---

The top's global-route step sources the tools' settings file, which sets the router's
crosstalk cure off. The variable that the router's guide names for these settings, set in
the environment alone, was seen to have no effect (run p2, 5,372 buffers again). Of the same
kind, 33 buffers (288 um2, on 16 nets) come from the placement's design repair, which runs
before the setting is read. They were left.

Note that while this was tried, the flow's variable for the power recovery had the name of
the stock flow's own, which then also ran the stock recovery after global routing with no
margin and left the top at +0.243 ns there. The flow's variable is now ``POWER_RECOVERY``
(run power-1).

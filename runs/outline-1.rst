Tie groups and the outlines of release 1.2
==========================================

Release 1.1's tile outline was sized from a placement that counted one tie cell for every
tied input, 3,770 cells and 27,361 um2 (run area-1). The placement's repair then merged
them, so the outline was about 3 points of utilization larger than the 52% rule gives, and
the top, two tile heights tall at 2:1, was larger with it.

Tie groups
----------

The floor plan still gives every tied input its own tie, since no load has a place yet.
From the first global placement on, ``flow/scripts/tie_groups.tcl`` draws the ties again:
each tie holds at most ``TIE_MAX_FANOUT`` = 8 pins (the cells' own fanout limit), each within
``TIE_MAX_DISTANCE`` = 50 um of it (``flow/tie_cells.mk``). Groups are formed within 35 um
of their median, which leaves room for legalisation. A point on an SRAM, a tile or in a
halo is moved to the nearest free edge first, because a tie placed there was pushed 20 um
away and broke the bound (first tries, 53 um at the SRAMs' BIST pins). The ties are drawn
again at the end of placement, after the setup repair, since the placement's design repair
splits some groups (``RSZ-9912``). A ``TIE_SEPARATION`` above 0 stops the repair from merging
them (``RSZ-9910``). The top no longer puts an antenna diode on a tile input that a tie
drives: the tie's output diffusion drains the net, and with a diode the global-route repair
gave those eight ``tile_id`` pins new ties and left the old ones with the diode alone.

``make check-ties`` holds every level's latest database to both bounds, and fails on any
signal input on a supply net, an undriven input, or a tie without a load. Its planted
faults (a flop's reset pin on VDD, the loads of two ties moved onto one) each fail it with
their own line. Release 1.1's routed layouts fail it: 33 ties of the tile and 16 of the
top reach beyond 50 um, up to 78.1 um, and 12 ties drive nothing.

============================================ ================= =================
Tie cells, this layout                       Tile              Top
============================================ ================= =================
tied input pins                              3,766             1,588
ties at global placement                     778               369
ties at the end of placement                 771, 5,596 um2    360, 2,613 um2
ties routed                                  914, 6,633 um2    436, 3,164 um2
largest fanout, routed                       8                 8
farthest load, routed                        46.8 um           39.4 um
release 1.1, global placement                3,770, 27,361 um2 1,588, 11,525 um2
release 1.1, routed                          790, 5,734 um2    375, 2,722 um2
============================================ ================= =================

The clock tree's and the global route's repairs split about 140 more ties in the tile, so
the routed tile holds 900 um2 more tie area than release 1.1, whose ties were unbounded.

Tile outline
------------

The rule of the specification: standard-cell area at global placement, with the scan flops
in, over the core less the SRAMs and their 20 um halos cut to the core, at 52% (the
floor-plan check allows 1.5 points, and the aim is within 0.5), the tile at most 1.4:1. On the
old outline the placement with shared ties held 399,495 um2 (49.2%). The SRAMs and halos
block 159,608 um2 wherever the core's edges lie, since the SRAMs sit flush with them. The
core then needs 399,495 / 0.52 + 159,608 = 927,868 um2. Landscape at the 1.4:1 limit gives
the smallest top, and rows of 3.78 um and sites of 0.48 um give:

======================================= ==================================
Tile outline                            um
======================================= ==================================
core, 2,384 sites by 215 rows           1,144.32 x 812.70 (929,989 um2)
die, margins of 5.28, 7.56 and 5.00 um  1,154.88 x 825.26 (953,076 um2), 1.399:1
utilization at global placement         399,634 / (929,989 - 159,608) = 51.9%
======================================= ==================================

The floor plan keeps its structure, and its scripts find every object by query: the pins on
the west edge at the router's pitch (201 pins along 825 um), the statistics SRAMs at the
east corners, the noise SRAM on the south edge near the pin edge, and the 40 um output
strip. ``make tile-check`` passes every floor-plan item.

Top outline
-----------

As before, two tile heights, the 40 um channel and 20 um margins, at 2:1. The tile's Metal3
pin tracks (0.42 um) set the south margin to 20.20 um and round the channel down to 39.90 um.

================ ========================================== ==============
Top              Arithmetic                                 um
================ ========================================== ==============
height           20.20 + 825.26 + 39.90 + 825.26 + 20.02    1,730.64
width            2 x 1,730.64                               3,461.28
column width     2,286.24 - 20.16 - 1,154.88                1,111.20
core             7,199 sites by 452 rows                    2.88, 11.34 to 3,458.40, 1,719.90
================ ========================================== ==============

The die areas fall from 994,735 to 953,076 um2 (tile, -4.2%) and from 6,308,352 to
5,990,230 um2 (top, -5.0%), both below the specification's ceilings.

On the new outlines
-------------------

The own checks on the routed layouts of build r3dev, with each corner's scaled parasitics:

================================ ================= =================
Figure                           Limit             r3dev
================================ ================= =================
clock insertion, corner pin to   <= 5.1 ns         3.083 ns
any flop or SRAM
skew over every flop             <= 0.7 ns         0.220 ns
flat setup, slow                 >= 0              +0.533 ns
flat hold, fast                  >= 0              +0.033 ns
channels                         <= 40 um          39.90 um
================================ ================= =================

The skew rose from 0.163 ns (release 1.1, scaled parasitics) to 0.220 ns, between a flop of
``u_tile0`` at 2.863 ns and one of ``u_tile2`` at 3.083 ns, and stays well under its limit.
It is the new tile's own spread: its registers see the clock 1.309 to 1.522 ns after its pin,
against 1.209 to 1.334 ns in release 1.1's tile. The top balances its registers to the tile
pin's arrival plus ``TILE_CLOCK_INSERTION``, 1.27 ns, release 1.1's mean. The new mean was
tried, 1.38 ns (build r3b): the top's tree then took five delay stages in place of four, its
latest register came at 3.131 ns, beyond the tiles' latest, and the skew rose to 0.270 ns,
with the top's global-route slack down from +1.030 to +0.963 ns. The setting stays at 1.27 ns,
which keeps the top's registers inside the tiles' spread.
The dwell decision loop is a count of cycles of the RTL (10 cycles in the bench's
assertion), which the outline does not change; the bench runs on the routed netlists at
sign-off. IR drop of both levels is in run release-3.

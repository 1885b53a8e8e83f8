Spare cells at both levels
==========================

Release 1.2 had no spare cells, so any fix after the base masks would have needed a full mask
set. These runs placed the groups that the specification plans (Spare cells) at both levels,
at release 1.2's outlines, and renewed the record of the sign-off figures. They ran in the
build folder of the working checkout, at 8 threads, from commit 6d184b2 with the edits that
followed up to fe6f16c.

Placement of the groups
-----------------------

The script was first tried on release 1.2's own global placements (run release-3's build).
At the tile a reach of 150 um gave 42 groups (2.2% of cell area), because groups on the edges
of the SRAM halos and in the corners cover little. 175 um gave 27 groups, 1.4%. At the top the
logic fills the column at global placement, and 175 um gave 42 groups (2.2%), 250 um 28
(1.9%). Both levels then keep their reach from the cost of a new net (Specification, Spare
cells).

Three faults showed in the first full runs:

- The tile's group in the south-west corner lay in the fence region that holds the
  ``cell_*`` registers. Its ties could not legalise there and landed 189 um away, above the
  noise SRAM's halo. Groups now keep out of fence regions.
- One tie of the registers in that region then sat 50.7 um from a load. A tie whose loads
  all lie in one fence region now joins the region, and the farthest tie load is 43.8 um.
- At the top, the check on the routed layout found logic 1,346 um from any group: output
  buffers of ``det_data`` in the east channel and the clock trunk in the west channel. The
  channels are soft blockages, which take repair buffers, and now take spares too. The clock
  tree is left out of the cells to cover, since a fix does not edit it. With the channels
  open, 250 um needed 30 groups (2.15%), over the share's 2%, and the top's reach became
  300 um: 26 groups.

One more fault came from the build: ``flow/scripts/eco_apply.tcl`` fell under the tile's
wildcard of placement scripts, so adding it rebuilt the tile from its floor plan and emptied
the change's results. The ECO scripts are now left out of that list.

Result
------

From ``make check-spares`` and ``make tile-check`` on the routed layouts. The top's
utilization is its cell area at global placement (325,291 um2 with the spares, 5,425 um2 of
them) over the core less the tiles and the halo blockages that hold the sample SRAMs
(2,003,757 um2), measured once on that database, since the floor-plan check holds the tile
alone:

=================================== ===================== =====================
Figure                              Tile                  Top
=================================== ===================== =====================
groups of 16 cells                  27                    26
spare flops                         27 on ``clk``         19 on ``clk``,
                                                          7 on ``hclk``
spare area with the ties' share     6,469 um2             6,347 um2
share of cell area                  1.52%                 1.87%
farthest logic from a group         174.5 um              299.3 um
reach                               175 um                300 um
utilization at global placement     52.9% (52.0% without  16.2% (16.0% without
                                    the spares)           the spares)
farthest tie load                   43.8 um               42.5 um
=================================== ===================== =====================

The floor-plan check, the equivalence of the placed tile with the RTL, and the sign-off
command's structure, equivalence, crossings and placement checks on the routed tile passed
with the spares in.

Record
------

Renewing the record came before a whole run, because the spares moved figures beyond the
record's 2%: ``signoff run --only placement,routing,slack,power --record`` on the tile gave
cell area 425,196 against 418,417 um2 (+1.6%), power 24.055 against 23.524 mW (+2.3%, the
spare flops' clock pins and their share of the tree), and setup +1.085 against +0.916 ns
(the new placement, within the margin of the period). The top's run lost its power check
to the tile's rebuild above, and the whole runs of both levels with ``--record`` followed.

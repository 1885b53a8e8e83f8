Area and power of release 1.1
=============================

Release 1.1 (commit 7d51cba, run release-2) passed its release run with area and power that
no requirement asks for. Before the layout changed, both levels' layouts from run
release-2's build folder were tabulated with ``make layout-table``
(``scripts/layout_table.*``), which reads the databases of seven stages of each level and
the sign-off run's power of every instance. The figures below are that table's, in short. Cell area is that of the standard
cells, without SRAMs, tiles, fill cells and antenna diodes, as the floor-plan check counts
it. Power is sign-off's, on the workload at the typical corner.

Command::

   make layout-table LAYOUT_BUILD=<release-2>/build \
     LAYOUT_TILE_SIGNOFF=<release-2>/build/signoff/acq_tile-release-2 \
     LAYOUT_TOP_SIGNOFF=<release-2>/build/signoff/acq_top-release-2

The table's own cross-checks held: routed cell area with the diodes equals sign-off's figure
(416,664 and 394,857 um2), and the instances' power sums to sign-off's total (23.4307 and
120.9267 mW, the top with its four tiles). The wire length reads 0.7% (tile) and 0.5% (top)
above sign-off's figure, which measures the drawn shapes.

================================================ ================= =================
Figure, release-2                                Tile              Top
================================================ ================= =================
die area                                         994,735 um2       6,308,352 um2
core area                                        971,179 um2       6,219,821 um2
cell area at global placement                    421,812 um2       327,757 um2
cell area at the end of placement                403,982 um2       318,313 um2
cell area routed                                 415,946 um2       390,481 um2
antenna diodes routed                            132, 719 um2      804, 4,376 um2
tie cells at global placement                    3,770, 27,361 um2 1,588, 11,525 um2
tie cells at the end of placement                790, 5,734 um2    367, 2,664 um2
tie cells routed                                 790, 5,734 um2    375, 2,722 um2
tie cells routed, largest fanout                 8                 8
tie cells routed, driving no pin                 4                 8
buffers and inverters routed                     4,745, 39,022 um2 10,761, 103,428 um2
wire length routed                               991,841 um        1,404,523 um
power, total                                     23.431 mW         120.927 mW
power, leakage                                   0.0054 mW         0.0055 mW
================================================ ================= =================

Buffers and inverters of the routed layouts, by the step that put them in. A cell counts
for the first stage whose database holds its name.

================================================ ================= =================
Step                                             Tile              Top
================================================ ================= =================
synthesis                                        1,161, 6,661 um2  2,261, 13,056 um2
port buffers                                     198, 1,437 um2    197, 1,992 um2
scan chains and scan-enable tree                 0                 375, 2,754 um2
timing-driven global placement                   1,502, 10,736 um2 1,210, 10,259 um2
placement design repair                          76, 581 um2       118, 1,085 um2
timing repair                                    820, 5,545 um2    733, 5,782 um2
hold repair                                      204, 2,295 um2    0
clock tree                                       572, 10,170 um2   565, 9,224 um2
global-route design repair (crosstalk buffers)   212, 1,598 um2    5,302, 59,275 um2
unattributed                                     0                 0
================================================ ================= =================

What the table shows:

- The tie cells at global placement are one for each tied input (3,770 in the tile). The
  placement's design repair then merges ties that stand close (``RSZ-9910``), so the end of
  placement has 790, but some of them reach loads 78 um away (the tie check of these
  databases, ``make check-ties``, finds 33 ties of the routed tile and 16 of the top beyond
  the flow's new bound of 50 um). The outline
  was sized from the global-placement figure, so the tile carried about 22,000 um2 of ties
  that the finished layout does not hold.
- At the top the global-route repair added 5,302 buffers and inverters (59,275 um2,
  1.12 mW of power), most of them the crosstalk buffers named ``load_slew*``.
- Four tie cells of the tile drive nothing: they held the RTL's ``scan_out`` ports, which
  the scan stitch takes over. At the top eight ties are left with an antenna diode alone,
  after the repair gave the tiles' ``tile_id`` pins ties of their own.

The same table from the release run ends the record of release-3.

Top placement 1
===============

The first run of ``acq_top`` through detailed placement, with the tile's abstract from tile
placement 1 as its macro.

Synthesis gave 13,661 cells: 13,655 standard cells (253,474 um2, 3,263 registers, 649
buffers and ties), four tiles and two SRAMs. After scan and placement the top holds 15,790
standard cells (320,485 um2).

Outline
-------

The tile is 1173.12 x 847.94 um. Two tiles, a 39.90 um channel and the margins give a height
of 20.20 + 847.94 + 39.90 + 847.94 + 20.02 = 1,776.00 um, so the 2:1 die is 3,552.00 um wide
and the column between the tile pairs is 1,165.44 um. The south margin is 20.20 um so that
the mirrored tiles' pins land on the top's tracks, and the channel is rounded down to the
same grid. Cells, SRAMs and halos need about a fifth of the column.

Tiles are placed ``u_tile0`` NW (MY), ``u_tile1`` SW (R180), ``u_tile2`` NE (R0) and
``u_tile3`` SE (MX), so the pin edge of every tile faces the column.

Placement
---------

=========================================== ==========
Path                                        Slack, ns
=========================================== ==========
``u_cfar.in_mode`` to ``u_cfar.threshold``  +0.644
``u_tong.dropped_seen``                     +1.00
``u_tile3/rst_n``                           +1.10
``ahb_hrdata`` (``hclk``)                   +1.12
=========================================== ==========

TNS is 0. Hold reads -0.174 ns on 34 endpoints with ideal clocks, left to the clock-tree
stage. Chains 16 to 18 hold 777, 777 and 778 ``clk`` flops and chain 19 holds 931 ``hclk``
flops, and none ends on a synchronizer's first stage. The global placer's ``scan_en`` tree was
26 to 32 cells deep, and a balanced tree of three levels replaces it. Nothing was routed.

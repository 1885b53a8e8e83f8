Release 6
=========

Release 2.0 is commit a40f4e5: the block at 160 MHz (``clk`` at 6.25 ns) on release 1.4's
outlines, pins and port budgets, a new mask set with the AHB slave's ERROR response in the
RTL. A fresh clone in a folder of its own, beside the locked limits and benches, with an empty
build folder, ran ``make signoff SIGNOFF_RUN=release-6``. Beside it, ``signoff run --release``
ran on acq_tile once make signoff's tile run had passed, and on acq_top beside make signoff's
own run of the top, which its ``levels`` check allows, since the tile's passing run on the
same layout was there. ``make handoff`` followed. The commits after a40f4e5 change run
records, pictures and documents, and the planted fault of the flat-timing check (below).

=============================== ============= ====================================================
Step                            Time          Result
=============================== ============= ====================================================
``make signoff``                03:50 - 05:06 both levels rebuilt from the RTL to GDS at 8 threads;
                                              acq_tile SIGNOFF PASS (30 passed), acq_top SIGNOFF
                                              PASS (32 passed); the project's own checks, 1 of 13
                                              failed (the wire-table comparison); no released
                                              change
``signoff run --release``,      04:21 - 04:32 SIGNOFF PASS: 30 passed
acq_tile
``signoff run --release``,      04:32 - 05:11 SIGNOFF PASS: 32 passed, ``levels`` on the tile's run,
acq_top                                       ``faults`` 5 of 5, ``record`` 19 of 19
``make handoff``                05:11 - 05:11 33 files, listed below
=============================== ============= ====================================================

``make signoff`` ends with status 2 because the wire-table comparison fails
(``signoff/pending``). The landing checks (``.ci/run``) on a clean clone of commit 53b5edf,
which adds this record to a40f4e5, with an empty home folder passed 9 of 9 steps in 11.5
minutes, among them the check of the clock period and its planted fault. The layouts of both levels are byte for byte those of run signoff-7
(the same MD5 of each level's final DEF), so the figures of that run, of run margins-2, of
``make layout-table`` and the pictures hold for this release.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS acq_tile: 30 passed; not applicable: frozen, rebuilt, levels, faults
   figures: synth_cells=19164 cell_area_um2=4.2955e+05 wire_length_um=9.4776e+05
            power_mw=27.386 period_ns=6.25 setup_slack_ns=0.57377 hold_slack_ns=0.055323

   PASS  drc          3 of 3 items passed, 2206 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  levels       1 of 1 items passed, 0 s
   PASS  faults       5 of 5 items passed, 106 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS acq_top: 32 passed; not applicable: frozen, rebuilt
   figures: synth_cells=13698 cell_area_um2=3.4585e+05 wire_length_um=1.3881e+06
            power_mw=140.51 period_ns=6.25 setup_slack_ns=0.96563 hold_slack_ns=0.050011

make signoff's tile run kept the kit's extra rules and passed them; the release runs leave
them out, as the command does above 10,000 cells.

Own checks in ``make signoff``
------------------------------

.. code-block:: text

   PASS slow setup flat +0.171 ns: tile +0.171 against its own +0.486, top +0.922 against its own +0.940
   PASS fast hold flat +0.074 ns: tile +0.074 against its own +0.056, top +0.081 against its own +0.057
   PASS insertion 2.999 ns at u_tile2/u_energy.e2_low_q[0]$_DFF_P_/CLK, at most 5.1 ns
   PASS skew 0.134 ns over 17105 flops, at most 0.7 ns
   PASS 6 of 6 stage margins met
   PASS acq_top spare share 1.91% of cell area, within 1% to 2%
   PASS acq_top spare reach 299.3 um, at most 300 um
   PASS no period of 7.14 ns or 7140 ps in 323 files read
   FAIL: global-route delay not within 5% of extracted delay
   1 of 13 checks failed

The wire-table comparison: 15 of the tile's 500 worst paths beyond 5%, worst
``cell_noise[14]`` at -15.32%, -0.69% in total (pending). Flat timing in shift mode gave
+27.401 and +0.068 ns, and IR drop 0.099% on the tile's worst rail and 0.083% on the top's.

Planted faults of the own checks
--------------------------------

``make checks-faults`` on the same layouts after the release: 12 of the 13 planted faults
failed their checks as they must, the new period fault among them. The flat-timing fault
could not run: it swaps the tile's data buffers for delay cells and stopped on a spare
buffer, whose output has no net (spares stand in the tile since release 1.3). The fault now
leaves buffers without an output net alone, and it fails the check again (``FAIL slow setup
flat -3.596 ns``, ``FAIL slow parasitics``). The check itself did not change.

Hand-off list
-------------

The mean clock arrival that the hand-off's constraints count the budgets from, at the slow,
typical and fast corners: ``clk`` 2.790, 1.768 and 1.209 ns at the top and 1.384, 0.876 and
0.585 ns at the tile, ``hclk`` 0.859, 0.534 and 0.353 ns. The ``MANIFEST`` that ``make
handoff`` wrote for release 2.0 (SHA-256 and path of each file):

.. code-block:: text

   8928003344c7f62bd30a19e89414ab6ad453c577835042103fa2814b531f9107  acq_tile/acq_tile.gds
   edf7820db161b9f8878ccda91d1859b17ab4f0a7d4087ef72a210aaf3301272e  acq_tile/acq_tile.lef
   c2934d6a3b13f066c7381add27bc39d77199c0fd44c0173d0e15f99070721354  acq_tile/acq_tile.v
   121d5d07b38e64196fde58a191993f5224f6ab756a5102bdd473644055703a33  acq_tile/acq_tile_fast.lib
   b8ff35f7d9f2a59c342211d3b77038965e602b7e78cea7cd706012ac2e01a289  acq_tile/acq_tile_fast.spef
   7dfc1989fe5aee3aeb0af4f028541f3f040aa405cd17789c56928ce812ab7681  acq_tile/acq_tile_func.sdc
   61149a1f7c6c3f6af1fbe185d2bdcc80a5053a6df2c5cc33c09aac2bbacab0e7  acq_tile/acq_tile_shift.sdc
   6b047656cb5fb5d454d70302489dc9e746b835ef923f89751a0a32a76ee9f53e  acq_tile/acq_tile_shift_fast.lib
   499bda8f145e45d2d36a7ba8958baf5428fd1d5735483a2d1a722341ca600b0e  acq_tile/acq_tile_shift_slow.lib
   dd90d244d64fbd12867efc6b1be1030b26a7dc4ee532652d655d165573649c23  acq_tile/acq_tile_shift_typ.lib
   0b1bbd3e0a34ed300a53d342042c78513fd2cc8280058c135f04c9ce413df24e  acq_tile/acq_tile_slow.lib
   46d92c19bb41935a40d42c9af4d987426d4c9641e8f7c5b5a1cb0eb8a32d3ca9  acq_tile/acq_tile_slow.spef
   dc3a0e5a10c8c94d7c3b9365bcdd46d53f47c85139760b91fe2102f8a9823bc3  acq_tile/acq_tile_typ.lib
   eb7e29e3ee992f58c3cb5240def3c9a263fa289841458e9a1fc9bc4b2382cde6  acq_tile/acq_tile_typ.spef
   48f028ac5663529cb6f5705bbb32998c9ca2f8f8e0aa740d2a900924336e7486  acq_top/acq_top.gds
   21f297c4c4dcfb615146867447ed60f7ac5ee9103b5e82fb8cc3880dbeb7ae89  acq_top/acq_top.v
   3f9a97d2a18d837dc916b14a8d090ded21ef00e85164829e031aa1e2c124074f  acq_top/acq_top_fast.spef
   156160ad59e05e6b1dfe4f194640726054968d765d0fe5f5e0b818202b205d1e  acq_top/acq_top_func.sdc
   3c734abcaff80a42928312c47f0f1330b9e41a4555a45fc806b6c52077be9bcd  acq_top/acq_top_shift.sdc
   dabd9fcf52bfaf46653191d73788a19a0f0734b8bea6c8641af7d3b68a0c5fef  acq_top/acq_top_slow.spef
   bf11c49e5d1e1938aff9f842bc5ab0413a3ac32e101c3534db8227ef7d790755  acq_top/acq_top_typ.spef
   db91539eb062418219b13b72a9f6a93ca4803ae7912899d811c56379fa196504  commit.txt
   4f7a6a00bcedd6cbe9f85522a26c89aa141d3b18d2ade97b63424569bc59fd4d  flow/cells.txt
   e14524f3f5a58ab5b20d2eb57dc0def7a5260719c7505226f78f2152593f5882  flow/layer_rc.tcl
   041f9a6101badecbed4510b1611773c842de74c137989021f155019fe166c924  flow/margins.rst
   eeb7a4a28b91fe68634c209165642f571fc6287de744e78c230737c1dd1c4560  flow/platform/SHA256SUMS
   5cbec01a4ff670bddda6b55227095ff1757f4cc62541a72d046a947b71e47cc9  flow/platform/config.mk
   20f04c293a2f99b83a433013d2e6d882d9afcd87573960f0c3dd54ee808ed06e  flow/platform/dont_use.txt
   7c7914759408a32e9dc81c9ec22d2febf9d5020535f247ee51be93da1a2e7fe0  flow/platform/fastroute.tcl
   e75e3fbb4cf26109f83ccd4250f0ffe52130023cef560d2b5e7e280cf66f5ba1  flow/platform/make_tracks.tcl
   362bee8ca3fdd51510944c83dac2ce7a74c971866498dc5797ca3e189d46b5bd  flow/platform/route_layers.tcl
   e14524f3f5a58ab5b20d2eb57dc0def7a5260719c7505226f78f2152593f5882  flow/platform/setRC.tcl
   78e98b52eab93c035aeee3de08f0b6c783713f3d9d0eba0c6782fc59c301ab9e  flow/stage_margin.tcl

Not run
-------

The latch-up rules LU.c and LU.c1 of the kit's extra rules are not part of the top's release
run; they ran on this top in run drc-extra-2.

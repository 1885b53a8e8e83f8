Release 5
=========

Release 1.4 is commit d9891d6: release 1.3's tile and release 1.3's top with the released
metal-only change ``eco/top_bus_error``, the AHB slave's ERROR response. A fresh clone in a
folder of its own, beside the locked limits and benches, with an empty build folder, ran the
steps of a release in turn: ``make signoff SIGNOFF_RUN=release-5``, ``make handoff``, the
comparison of the tile's views with release 1.3's hand-off, and ``signoff run --release`` on
acq_tile and then on the change's configuration of the top. The commits after d9891d6 change
run records and documents only.

=============================== ============= ====================================================
Step                            Time          Result
=============================== ============= ====================================================
``make signoff``                22:19 - 00:13 both levels rebuilt from the RTL to GDS at 8 threads;
                                              acq_tile SIGNOFF PASS (30 passed), acq_top SIGNOFF
                                              PASS (31 passed); the project's own checks, 1 of 12
                                              failed (the wire-table comparison); the change built
                                              on the routed top, acq_top-bus_error SIGNOFF PASS
                                              (33 passed), and its own checks passed
``make handoff``                00:13 - 00:13 35 files, listed below; the top's views from the
                                              changed layout
tile views against release 1.3  00:13 - 00:13 ``make compare-tile-views`` against run release-4's
                                              hand-off: VIEWS EQUAL; its fault (one moved shape)
                                              fails it
``signoff run --release``,      00:13 - 00:24 SIGNOFF PASS: 30 passed
acq_tile
``signoff run --release``,      00:24 - 01:07 SIGNOFF PASS: 33 passed, ``levels`` on the tile's release
acq_top-bus_error                             run, ``faults`` 5 of 5
=============================== ============= ====================================================

``make signoff`` ends with status 2, as release 1.3's did, because the wire-table comparison
fails (``signoff/pending``). It builds the released change whatever the checks give. The
landing checks (``.ci/run``) on a clean clone of commit 7ed44ef, which adds this record to
d9891d6, with an empty home folder passed 8 of 8 steps in 12.3 minutes, among them the
change's bench on its patched sources (53 s).

The change
----------

The change's layout in this build is byte for byte the one of the working build (runs
eco-bus-error-1 and signoff-6, the same SHA-256 of its DEF), and the top's base layout is byte
for byte release 1.3's of run release-4. The change's sign-off in ``make signoff``:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 135 s
   PASS  coverage     3 of 3 items passed, 220 s
   PASS  electrical   19 of 19 items passed, 252 s
   PASS  slack        48 of 48 items passed, 259 s
   PASS  equiv        6 of 6 items passed, 304 s
   PASS  frozen       6 of 6 items passed, 307 s
   PASS  gatesim      22 of 22 items passed, 608 s
   PASS  lvs          11 of 11 items passed, 1001 s
   PASS  mutants      2 of 2 items passed, 1167 s
   PASS  drc          3 of 3 items passed, 2274 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       5 of 5 items passed, 211 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS acq_top-bus_error: 33 passed; not applicable: rebuilt

========================================= ==================================================
Item                                      Result
========================================= ==================================================
``[frozen]`` against release 1.3's routed base layers, pins, pin order, outline, TopMetal2
top                                       and TopVia2: 0 changes; cells added, removed,
                                          resized, moved: 0, 0, 0, 0
design and structure                      the change's design of the patched sources (14
                                          items); structure 7 of 7, with no constant-output
                                          exception for ``ahb_hresp``
planted faults of the new logic           5 of 5 fail the bench: HRESP never raised and
                                          HREADYOUT high in the first cycle (``control``),
                                          the size test inverted (``workload``), the
                                          second-cycle state without its reset and STATUS
                                          taken as writable (``bus_error``)
mutants, all and control                  27 of 30 (90.0%), 15 of 20 (75.0%), the draw over
                                          the patched RTL with the release bars
coverage, lines and branches              99.4%, 98.1%
setup, hold (worst of both modes)         +0.737 ns (``ahb_haddr[5]`` to the address-gap
                                          flag), +0.063 ns
electrical                                19 of 19; ``ahb_hresp`` driven by the spare buffer
                                          ``spare_11_buf_0``, 96 um from its pin
power, workload, typical                  123.852 mW with the four tiles
wire length                               1,380,950 um
static IR drop, worst rail                0.082%
========================================= ==================================================

The own checks on the changed top (``make eco-checks``): every scan chain shifts the pattern
through, the taken spare flops with them; ties pass, with the tie that held ``ahb_hresp``
listed apart from the change's report and the planted unloaded tie still failing; flat timing
in func mode +0.575 ns setup and +0.032 ns hold, in shift mode +27.634 and +0.032 ns; clock
insertion 2.990 ns and skew 0.220 ns; hold buffers 0.00%; the spares still free 1.69% of the
cell area with a reach of 299.3 um. The check of unknown outputs after reset ran on the base
RTL alone, in ``make checks``.

Tile views against release 1.3
------------------------------

Release 1.4 keeps release 1.3's tile. ``make compare-tile-views TILE_REFERENCE=FOLDER``,
with FOLDER the ``build/handoff`` folder of run release-4's build, compared this hand-off
with run release-4's:

.. code-block:: text

   acq_tile.lef               equal     by sha256
   acq_tile_slow.lib          equal     by sha256
   acq_tile_typ.lib           equal     by sha256
   acq_tile_fast.lib          equal     by sha256
   acq_tile_shift_slow.lib    equal     by sha256
   acq_tile_shift_typ.lib     equal     by sha256
   acq_tile_shift_fast.lib    equal     by sha256
   acq_tile.v                 equal     by sha256
   acq_tile_slow.spef         equal     by sha256
   acq_tile_typ.spef          equal     by sha256
   acq_tile_fast.spef         equal     by sha256
   acq_tile.gds               equal     by XOR of 34 layers, 258 cells
   VIEWS EQUAL

The GDS differs by hash, since the writer stamps the time, and equals release 1.3's by the
XOR. ``make compare-tile-views-fault`` moved one Metal3 shape of release 1.3's GDS by 2 um, and
the comparison reported it (``30/0: XOR 1 polygons``, ``VIEWS DIFFER``).

Hand-off list
-------------

The ``MANIFEST`` that ``make handoff`` wrote for release 1.4 (SHA-256 and path of each file):

.. code-block:: text

   90aee5c4f6a0b927d9311e913c86e5829f7a50234cc396486c4c01565659a164  acq_tile/acq_tile.gds
   f4aac73988ea21927a0d9a62e6aff8bb11205ffd28936cbb20294942096c4880  acq_tile/acq_tile.lef
   f27d1d301e4fa948cbc470a214adb97453257707637e76fb95ecd1d3002cd622  acq_tile/acq_tile.v
   29c765118e19bd9efea5e9054d5f659b847e311723e18c01d7157f5e127746a5  acq_tile/acq_tile_fast.lib
   2d7d217e8dda8f612dbe8d95d120f55808e9818619c2406015a425e85f8a107b  acq_tile/acq_tile_fast.spef
   94a5721ef8d0cd7692f620318e1e311c91357b6bf9a7d959c4ce2b288a319710  acq_tile/acq_tile_func.sdc
   853c7209d1ec8cf89ba8c0bb5e6243ade1ed7aed86e0d5b05fb84e5e986fd149  acq_tile/acq_tile_shift.sdc
   aa7f68bea16fc3ab74e377b83e3fbf16d494011c10ddfa7b4b6b039a640ecd24  acq_tile/acq_tile_shift_fast.lib
   a518c32933fec3c7787f9a25dd91badba36cc92bf654d41111968fc9c95711e9  acq_tile/acq_tile_shift_slow.lib
   8470de1a8742035c463deca12f71f5eaae40cb48ac42bfe81d3de5a28fc4b108  acq_tile/acq_tile_shift_typ.lib
   1d0271b6376a3b5c4c350d076fe94e44e25ac9726113404faa03d5cec1e55539  acq_tile/acq_tile_slow.lib
   fcb9425766f9627bc9ca367950bb60ec510d34d06e4ab363c0ffbfa071a0ac7c  acq_tile/acq_tile_slow.spef
   abfa3d92367d1da1b6a27f98de3d9f5018eed83c287d045c0a83aa1ea17c2995  acq_tile/acq_tile_typ.lib
   a7c89da13433c1b7b5d429ce2fbcc36d3629e7076c2e2f32f2c21b4780c87125  acq_tile/acq_tile_typ.spef
   6b5afa64c78a625117a617787ba4dcd7993359fc23f4896b9fd2305b63af5e23  acq_top/acq_top.gds
   fb1c32329217fdb1822e25cba94c8e4eba0707e437208924a0465295fd311ede  acq_top/acq_top.v
   79eae5b475d94445a8a862727fcf9e086bb36fac9b17a31a9c5389fd310e61f6  acq_top/acq_top_fast.spef
   cf9cadf71efc0bcfa75ac06d0cc00681770e0e37ae873a5d23cec777050a2615  acq_top/acq_top_func.sdc
   cfb38d9623db706bc78a88ab00a6091a19b3f191009a3a5c98f4aaf256b45481  acq_top/acq_top_shift.sdc
   f31d67c928cf44cf9d882fd568b41e6330533fa445ce474a75c1938a67815242  acq_top/acq_top_slow.spef
   821dd1583ca3273944d8fa4b3f30795068f7ac41279efdbd4eec8c343e2a5fd8  acq_top/acq_top_typ.spef
   db62ca65f6a786dc0fd18d7d275bfae980133e11a5dbca2da646c2bdd686db0d  acq_top/top_bus_error_changes.txt
   18633107aaee46f888748986789783ee8275e01de631bef0fcbdf70ed6e48f92  acq_top/top_bus_error_timing.txt
   5e1b8d3e9ca82bae475e27f9e3df1fb50fa62d24e2030bbe4bc5f17038e7158c  commit.txt
   4f7a6a00bcedd6cbe9f85522a26c89aa141d3b18d2ade97b63424569bc59fd4d  flow/cells.txt
   e14524f3f5a58ab5b20d2eb57dc0def7a5260719c7505226f78f2152593f5882  flow/layer_rc.tcl
   edcfbb5d3ce8310d0ab6e1f986fcb09c1400e41da91464479e9eb8febbfb8739  flow/margins.rst
   eeb7a4a28b91fe68634c209165642f571fc6287de744e78c230737c1dd1c4560  flow/platform/SHA256SUMS
   5cbec01a4ff670bddda6b55227095ff1757f4cc62541a72d046a947b71e47cc9  flow/platform/config.mk
   20f04c293a2f99b83a433013d2e6d882d9afcd87573960f0c3dd54ee808ed06e  flow/platform/dont_use.txt
   7c7914759408a32e9dc81c9ec22d2febf9d5020535f247ee51be93da1a2e7fe0  flow/platform/fastroute.tcl
   e75e3fbb4cf26109f83ccd4250f0ffe52130023cef560d2b5e7e280cf66f5ba1  flow/platform/make_tracks.tcl
   362bee8ca3fdd51510944c83dac2ce7a74c971866498dc5797ca3e189d46b5bd  flow/platform/route_layers.tcl
   e14524f3f5a58ab5b20d2eb57dc0def7a5260719c7505226f78f2152593f5882  flow/platform/setRC.tcl
   78e98b52eab93c035aeee3de08f0b6c783713f3d9d0eba0c6782fc59c301ab9e  flow/stage_margin.tcl

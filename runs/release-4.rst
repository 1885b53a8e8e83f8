Release 4
=========

Release 1.3 is commit b40f03f. A fresh clone in a folder of its own, beside the locked limits
and benches, with an empty build folder, ran the three steps of a release in turn: ``make
signoff SIGNOFF_RUN=release-4``, ``make handoff``, and ``signoff run --release`` on acq_tile
and then acq_top. The commits after b40f03f change run records, documents, the layout table's
classes and the order of ``make signoff``'s last steps only.

=========================== ============= =========================================================
Step                        Time          Result
=========================== ============= =========================================================
``make signoff``            17:38 - 18:58 both levels rebuilt from the RTL to GDS at 8 threads;
                                          acq_tile SIGNOFF PASS (30 passed), acq_top SIGNOFF PASS
                                          (31 passed); the project's own checks, 1 of 12 failed
                                          (the wire-table comparison)
``make handoff``            18:58 - 18:59 33 files, listed with their SHA-256 in ``MANIFEST``
``signoff run --release``,  18:59 - 19:09 SIGNOFF PASS: 30 passed
acq_tile
``signoff run --release``,  19:09 - 19:42 SIGNOFF PASS: 31 passed, ``levels`` on the tile's release
acq_top                                   run
=========================== ============= =========================================================

Because the own checks failed, ``make signoff`` stopped before its last step, ``make eco``,
which builds the released metal-only changes. There are none, and ``make eco`` run in the same
clone afterwards printed ``released changes: none``. ``make signoff`` now runs that step
whatever the checks give and fails at the end. The time table's line for ``make signoff``
printed ``rc=0``, which was the status of the ``date`` call in the same line, not make's.

Figures
-------

Every figure that ``runs/signoff.csv`` holds equals this run's, so the flow repeats exactly
from a clean checkout: the record was written by the whole runs with the spares (spares-1)
at the same settings. The routed DEF of both levels is byte for byte the one that the trial
changes of run eco-trial-1 started from, and the four pictures drawn again from this build
equal the committed ones.

=============================== ================== ==================
Figure                          acq_tile           acq_top
=============================== ================== ==================
die area                        953,076 um2        5,990,230 um2
                                1,154.88 x 825.26  3,461.28 x 1,730.64
setup slack, slow, OCV          +1.085 ns          +0.935 ns
hold slack, slow and fast       +0.031 ns          +0.063 ns
clock skew at the level's flops 0.119 ns           0.106 ns
static IR drop, worst rail      0.067% (VSS)       0.082% (VDD)
power, workload, typical        24.055 mW          123.843 mW
cell area                       425,196 um2        339,247 um2
wire length                     995,998 um         1,361,973 um
line and branch coverage        99.0%, 98.0%       99.4%, 98.0%
mutants, all and control        28 of 30, 15 of 20 27 of 30, 15 of 20
                                (tile bench)       (top bench)
spare groups, share, reach      27, 1.52%, 174.5   26, 1.87%, 299.3
                                um                 um
=============================== ================== ==================

``make checks``, the project's own checks, 1 of 12 failed (the lines that judge, without the
chains one by one, each rail and each corner's parasitics file):

::

  PASS tile: 4 chains shift the pattern through
  PASS top: 20 chains shift the pattern through
  PASS no unknown control output after reset in run workload
  PASS slow setup flat +0.745 ns: tile +0.745 against its own +1.014, top +0.829 against its own +0.829
  PASS slow hold flat +0.128 ns: tile +0.128 against its own +0.128, top +0.327 against its own +0.327
  PASS fast setup flat +2.623 ns: tile +4.429 against its own +1.972, top +2.623 against its own +2.663
  PASS fast hold flat +0.032 ns: tile +0.032 against its own +0.032, top +0.110 against its own +0.101
  PASS typ setup flat +2.025 ns: tile +3.082 against its own +1.687, top +2.025 against its own +2.082
  PASS typ hold flat +0.073 ns: tile +0.073 against its own +0.073, top +0.193 against its own +0.193
  PASS slow setup flat shift +27.654 ns: tile +27.684, top +27.654
  PASS fast hold flat shift +0.032 ns: tile +0.032, top +0.100
  PASS fast hold tile scan entry +0.139 ns: scan_in[7] to u_tile1/u_nco.i_sin[6]$_DFF_P_/SCD (16 of 16 tile pins timed, 16 expected)
  PASS fast hold tile scan exit +0.145 ns: u_tile1/spare_04_flop_clk_0/Q to scan_out[7] (16 of 16 tile pins timed, 16 expected)
  PASS insertion 2.986 ns at u_tile2/u_noise.noise_data[14]$_DFF_P_/CLK, at most 5.1 ns
  PASS skew 0.221 ns over 17071 flops (2.765 at u_cfar.in_stat[47]$_DFF_P_/CLK to 2.986 at u_tile2/u_noise.noise_data[14]$_DFF_P_/CLK), at most 0.7 ns
  PASS outline of the tile and the top
  PASS acq_tile hold buffers 0.48% of cell area, under 10%
  PASS acq_top hold buffers 0.00% of cell area, under 10%
  PASS 6 of 6 stage margins met
  worst path: cell_noise[11] 0.916 ns against 1.079 ns (-15.11%)
  paths beyond 5%: 4
  FAIL: global-route delay not within 5% of extracted delay
  PASS acq_tile ties: every tie within 8 loads and 50 um, no input on a rail
  PASS acq_top ties: every tie within 8 loads and 50 um, no input on a rail
  PASS acq_tile spare share 1.52% of cell area, within 1% to 2%
  PASS acq_tile spare reach 174.5 um, at most 175 um
  PASS acq_top spare share 1.87% of cell area, within 1% to 2%
  PASS acq_top spare reach 299.3 um, at most 300 um
  1 of 12 checks failed

The wire-table comparison's miss is the open item in ``signoff/pending``: 4 ``cell_noise``
paths of the 500 worst, worst -15.11%, the 500 within -0.30% in total (Margins, Wire
parasitics). The flat checks read each corner's scaled parasitics. The floor-plan check gives
the tile 52.9% with the spares and 52.0% without them, against 52% with 1.5 points allowed.
The tie check finds the tile's 1,028 ties at a largest distance of 43.8 um and the top's 550
at 42.5 um, each with at most 8 loads. The clock tree check's 17,071 flops on ``clk`` include
the 127 spare flops on that clock, 27 in each tile and 19 at the top, against 16,944 flops at
release 1.2; the top's 7 spare flops on ``hclk`` are on its own tree.

The stage figures of the rebuilt layouts, from the flow's reports, all meet their margins:

::

  setup margin acq_tile placement: worst setup slack +1.021 ns, margin 0.85 ns, met
  setup margin acq_tile cts: worst setup slack +1.131 ns, margin 0.45 ns, met
  setup margin acq_tile global_route: worst setup slack +1.123 ns, margin 0.40 ns, met
  setup margin acq_top placement: worst setup slack +1.130 ns, margin 1.00 ns, met
  setup margin acq_top cts: worst setup slack +1.036 ns, margin 0.75 ns, met
  setup margin acq_top global_route: worst setup slack +0.937 ns, margin 0.65 ns, met

``make rc-margins`` (and ``RC_LEVEL=top``) on the same layouts, largest loss among the 500
worst extracted endpoints: tile 0.567, 0.278 and 0.173 ns (placement, clock tree, global
route), top 0.642, 0.568 and 0.508 ns, each within its stage's margin.

The hand-off's constraint sessions printed the mean clock arrivals that the integration
notes give: the tile's ``clk`` 1.357, 0.853 and 0.565 ns (slow, typical, fast); the top's
``clk`` 2.691, 1.704 and 1.167 ns and ``hclk`` 0.802, 0.505 and 0.335 ns, the same in both
modes. In the flat timing the four tile clock pins see the clock at 1.534 to 1.540 ns.

Against release 1.2
-------------------

From ``make layout-table`` on this layout against run release-3's table (the README gives the
main rows):

======================================= ================= ================= ========
Figure                                  Release 1.2       Release 1.3       Change
======================================= ================= ================= ========
tile cell area, routed                  418,417 um2       425,196 um2       +1.6%
tile tie cells, routed                  914, 6,633 um2    1,028, 7,461 um2  +12%
tile clock-tree buffers, routed         568, 9,912 um2    617, 11,122 um2   +12%
tile power, clock tree                  4.465 mW          4.818 mW          +7.9%
tile power                              23.524 mW         24.055 mW         +2.3%
tile clock wire                         99,403 um         103,465 um        +4.1%
top cell area, routed                   331,391 um2       339,247 um2       +2.4%
top tie cells, routed                   436, 3,164 um2    550, 3,992 um2    +26%
top clock-tree buffers, routed          511, 9,154 um2    554, 10,279 um2   +12%
top power of its own cells and SRAMs    26.706 mW         27.623 mW         +3.4%
top power, clock tree                   7.011 mW          7.787 mW          +11%
top clock wire                          68,013 um         78,816 um         +16%
======================================= ================= ================= ========

The spare flops are sinks of each level's tree, so the trees grew with them and carry most
of the added power. The ties grew by the spares' inputs (729 more pins at the tile, 702 at the
top). The rest of the cell area moved by under 0.5% in both directions between the steps of
repair.

Hand-off list
-------------

The ``MANIFEST`` that ``make handoff`` wrote for release 1.3 in this run's build folder, kept
here since the later releases compare their views with it (SHA-256 and path of each file):

.. code-block:: text

   c37a81593dcb8ce995069fdcbc39bdf0c708cb2e31b386be9570d82c865881f0  acq_tile/acq_tile.gds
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
   f8c23f102646247c772d859e4f383e5ff3debe9a21f6d86d2a87284b04dd1f7f  acq_top/acq_top.gds
   1f784b3faac8bf270de72d21a80591dd0ea6f9a8c96a8f17c46cfa82642e62fa  acq_top/acq_top.v
   a9bc89aa3ddcd18ed1fff51485630c4bf244b26cbf20dce3b270501884956ab2  acq_top/acq_top_fast.spef
   4c8006a70498c71715d438641f53c8ff51be8ee9dce103e3a943b802bf8c335c  acq_top/acq_top_func.sdc
   148a6747ccdbe2a1d96953c0d601d4874c1c28dba873c4fb90041644466642cc  acq_top/acq_top_shift.sdc
   0aa978b25a50cc3bad4074f5e1da3c367ff7017456280829c1518a79dfb4abc9  acq_top/acq_top_slow.spef
   0222702b15900d218e0d8d09392dc5d1a95fe1ab043d5aa46b46507bb9041d23  acq_top/acq_top_typ.spef
   ec2465dccfa1bdf1a831ba3679d1ecc3364d5ca29147f6e482097475da0fd7a7  commit.txt
   4f7a6a00bcedd6cbe9f85522a26c89aa141d3b18d2ade97b63424569bc59fd4d  flow/cells.txt
   e14524f3f5a58ab5b20d2eb57dc0def7a5260719c7505226f78f2152593f5882  flow/layer_rc.tcl
   cf600683a2b185b9f1a2996a7640d37105a7c9372b2cacb53d50befde15deb81  flow/margins.rst
   eeb7a4a28b91fe68634c209165642f571fc6287de744e78c230737c1dd1c4560  flow/platform/SHA256SUMS
   5cbec01a4ff670bddda6b55227095ff1757f4cc62541a72d046a947b71e47cc9  flow/platform/config.mk
   20f04c293a2f99b83a433013d2e6d882d9afcd87573960f0c3dd54ee808ed06e  flow/platform/dont_use.txt
   7c7914759408a32e9dc81c9ec22d2febf9d5020535f247ee51be93da1a2e7fe0  flow/platform/fastroute.tcl
   e75e3fbb4cf26109f83ccd4250f0ffe52130023cef560d2b5e7e280cf66f5ba1  flow/platform/make_tracks.tcl
   362bee8ca3fdd51510944c83dac2ce7a74c971866498dc5797ca3e189d46b5bd  flow/platform/route_layers.tcl
   e14524f3f5a58ab5b20d2eb57dc0def7a5260719c7505226f78f2152593f5882  flow/platform/setRC.tcl
   78e98b52eab93c035aeee3de08f0b6c783713f3d9d0eba0c6782fc59c301ab9e  flow/stage_margin.tcl

Release 3
=========

Release 1.2 is commit 5e3b590. A fresh clone in a folder of its own, with an empty build
folder, ran the three steps of a release in turn: ``make signoff SIGNOFF_RUN=release-3``,
``make handoff``, and ``signoff run --release`` on acq_tile and then acq_top. The clone sat
beside the locked limits and benches, so ``lock`` compared them in every run. The commits
after 5e3b590 change run records and documents only.

=========================== ============= =========================================================
Step                        Time          Result
=========================== ============= =========================================================
``make signoff``            12:04 - 13:33 both levels rebuilt from the RTL to GDS at 8 threads;
                                          acq_tile SIGNOFF PASS (30 passed), acq_top SIGNOFF PASS
                                          (31 passed); the project's own checks, 0 of 11 failed
``make handoff``            13:33 - 13:33 33 files, listed with their SHA-256 in ``MANIFEST``
``signoff run --release``,  13:33 - 13:45 SIGNOFF PASS: 30 passed
acq_tile
``signoff run --release``,  13:45 - 14:27 SIGNOFF PASS: 31 passed, ``levels`` on the tile's release
                                          run
acq_top
=========================== ============= =========================================================

Figures
-------

Every figure that ``runs/signoff.csv`` holds equals this run's, so the flow repeats exactly
from a clean checkout: the record was written by the runs of the release 1.2 layouts
(r3dev) at the same settings.

=============================== ================== ==================
Figure                          acq_tile           acq_top
=============================== ================== ==================
die area                        953,076 um2        5,990,230 um2
                                1,154.88 x 825.26  3,461.28 x 1,730.64
setup slack, slow, OCV          +0.916 ns          +1.055 ns
hold slack, slow and fast       +0.031 ns          +0.036 ns
clock skew at the level's flops 0.208 ns           0.096 ns
static IR drop, worst rail      0.072% (VSS)       0.081% (VSS)
power, workload, typical        23.524 mW          120.803 mW
cell area                       418,417 um2        331,391 um2
wire length                     990,477 um         1,345,929 um
line and branch coverage        99.0%, 98.0%       99.4%, 98.0%
mutants, all and control        28 of 30, 15 of 20 27 of 30, 15 of 20
                                (tile bench)       (top bench)
=============================== ================== ==================

``make checks``, the project's own checks, 0 of 11 failed (the lines that judge, without the
chains one by one, each rail and each corner's parasitics file):

::

  PASS tile: 4 chains shift the pattern through
  PASS top: 20 chains shift the pattern through
  PASS no unknown control output after reset in run workload
  PASS slow setup flat +0.533 ns: tile +0.533 against its own +0.830, top +0.975 against its own +0.975
  PASS slow hold flat +0.167 ns: tile +0.167 against its own +0.167, top +0.320 against its own +0.319
  PASS fast setup flat +2.674 ns: tile +4.351 against its own +1.968, top +2.674 against its own +2.702
  PASS fast hold flat +0.033 ns: tile +0.033 against its own +0.033, top +0.101 against its own +0.076
  PASS typ setup flat +2.110 ns: tile +2.938 against its own +1.698, top +2.110 against its own +2.132
  PASS typ hold flat +0.088 ns: tile +0.088 against its own +0.088, top +0.183 against its own +0.163
  PASS slow setup flat shift +27.297 ns: tile +27.431, top +27.297
  PASS fast hold flat shift +0.033 ns: tile +0.033, top +0.062
  PASS fast hold tile scan entry +0.149 ns: scan_in[7] to u_tile1/u_nco.i_sin[6]$_DFF_P_/SCD (16 of 16 tile pins timed, 16 expected)
  PASS fast hold tile scan exit +0.166 ns: u_tile1/u_bank.sum_q[106]$_DFF_P_/Q to scan_out[7] (16 of 16 tile pins timed, 16 expected)
  PASS insertion 3.080 ns at u_tile2/u_energy.e1_group[4]$_DFF_P_/CLK, at most 5.1 ns
  PASS skew 0.222 ns over 16944 flops (2.857 at u_tile0/u_bank.hold_q[454]$_DFF_P_/CLK to 3.080 at u_tile2/u_energy.e1_group[4]$_DFF_P_/CLK), at most 0.7 ns
  PASS outline of the tile and the top
  PASS acq_tile hold buffers 0.64% of cell area, under 10%
  PASS acq_top hold buffers 0.00% of cell area, under 10%
  IR drop check: all rails within their share
  PASS 6 of 6 stage margins met
  worst path: u_energy.e2_cross_q[16]$_DFF_P_/D 5.219 ns against 5.345 ns (-2.36%)
  paths beyond 5%: 0
  PASS: global-route delay within 5% of extracted delay
  PASS acq_tile ties: every tie within 8 loads and 50 um, no input on a rail
  PASS acq_top ties: every tie within 8 loads and 50 um, no input on a rail
  0 of 11 checks failed

The flat checks read each corner's scaled parasitics (1.12 at slow, 1 at typical, 0.88 at
fast), as their lines in the log state. The floor-plan check gives the tile 51.9% against
52% (1.5 points allowed). The tie check finds the tile's 914 ties at a largest distance of
46.8 um and the top's 436 at 39.4 um, each with at most 8 loads.

The stage figures of the rebuilt layouts, from the flow's reports, all meet their margins:

::

  setup margin acq_tile placement: worst setup slack +0.984 ns, margin 0.85 ns, met
  setup margin acq_tile cts: worst setup slack +0.984 ns, margin 0.45 ns, met
  setup margin acq_tile global_route: worst setup slack +0.912 ns, margin 0.40 ns, met
  setup margin acq_top placement: worst setup slack +1.170 ns, margin 1.00 ns, met
  setup margin acq_top cts: worst setup slack +1.111 ns, margin 0.75 ns, met
  setup margin acq_top global_route: worst setup slack +1.030 ns, margin 0.65 ns, met

``make rc-margins`` (and ``RC_LEVEL=top``) on the same build, largest loss among the 500
worst extracted endpoints: tile 0.786, 0.317 and 0.160 ns (placement, clock tree, global
route), top 0.592, 0.488 and 0.508 ns, each within its stage's margin.

The hand-off's constraint sessions printed the mean clock arrivals that the integration
notes give: the tile's ``clk`` 1.383, 0.869 and 0.575 ns (slow, typical, fast); the top's
``clk`` 2.795, 1.762 and 1.195 ns and ``hclk`` 0.826, 0.512 and 0.333 ns, the same in both
modes. In the flat timing the four tile clock pins see the clock at 1.549 to 1.558 ns.

The release bars
----------------

Both levels pass the release bars. At a release the command counts the design's own bench
alone: the tile's own testbench at the tile, the top's at the top.

::

  acq_tile
  PASS  lock         3 of 3 items passed, 1 s
  PASS  mutants      2 of 2 items passed, 142 s
        note: survivor 1 (all): rtl/acq_tile.sv:68: in_slot_first is never reset
        note: survivor 29 (all): rtl/noise_floor.sv:256: '(update_state == UPDATE_READ) | (update_state == UPDATE_WRITE)' stuck at 1, in the logic of u_noise.update_access
  PASS  drc          3 of 3 items passed, 698 s
        note: the kit's extra rules were not run: this is a release of over 10,000 cells
  SIGNOFF PASS acq_tile: 30 passed; not applicable: frozen, rebuilt, levels, faults

  acq_top
  PASS  mutants      2 of 2 items passed, 679 s
  PASS  drc          3 of 3 items passed, 2527 s
        note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF PASS acq_top: 31 passed; not applicable: frozen, rebuilt, faults

The mutant survivors are those of the earlier runs, each read in its record (Mutants 4,
Sign-off 5). The top's ``levels`` check read the tile's release run (``acq_tile-release-3``)
and gives 87,751 cells over both levels. At a release both levels' DRC ran without the
kit's extra rules; the tile's run in ``make signoff`` ran them, and they passed. The layout
pictures drawn again from this build (``make pictures``) equal the committed ones byte for
byte.

Release 1.2 against release 1.1
--------------------------------

``make layout-table`` on this run's build (``LAYOUT_TILE_SIGNOFF`` and
``LAYOUT_TOP_SIGNOFF`` naming the two sign-off folders of ``make signoff``) gave the table of
run area-1 for the new layouts; its cross-checks held (cell area and power equal sign-off's,
wire length 0.7% and 0.4% above sign-off's). Release 1.1's column is run area-1's table.
Release 2's own table file was in a build folder that is no longer on the machine, so the two
were set side by side from the records rather than with ``LAYOUT_BEFORE``.

==================================== ================= ================= ========
Figure                               Release 1.1       Release 1.2       Change
==================================== ================= ================= ========
tile die area                        994,735 um2       953,076 um2       -4.2%
tile cell area at global placement   421,812 um2       399,634 um2       -5.3%
tile cell area, routed, with diodes  416,664 um2       418,417 um2       +0.4%
tile tie cells at global placement   3,770, 27,361 um2 778, 5,646 um2    -79%
tile tie cells, routed               790, 5,734 um2    914, 6,633 um2    +16%
tile hold repair, routed             204, 2,295 um2    219, 2,654 um2    +16%
tile power                           23.431 mW         23.524 mW         +0.4%
tile leakage                         0.0054 mW         0.0054 mW         +0.3%
tile wire length (table)             991,841 um        997,328 um        +0.6%
top die area                         6,308,352 um2     5,990,230 um2     -5.0%
top cell area at global placement    327,757 um2       319,124 um2       -2.6%
top cell area, routed, with diodes   394,857 um2       331,391 um2       -16.1%
top crosstalk buffers (global-route  5,302, 59,275 um2 245, 1,789 um2    -97%
repair)
top tie cells, routed                375, 2,722 um2    436, 3,164 um2    +16%
top power of its own cells and SRAMs 27.204 mW         26.706 mW         -1.8%
top power with its four tiles        120.927 mW        120.803 mW        -0.1%
top leakage of its own cells         0.0055 mW         0.0040 mW         -28%
top wire length (table)              1,404,523 um      1,351,322 um      -3.8%
==================================== ================= ================= ========

Both dies are smaller, the tile's by 4.2% and the top's by 5.0%, and the top's cell area
and power fell. The tile's cell area rose by 1,753 um2 (0.4%) and its power by 0.093 mW
(0.4%). By the table's steps: the bounded tie groups hold 124 more ties (+899 um2) than
release 1.1's merged ties, whose loads lay up to 78 um away; the buffers and inverters grew
by 1,530 um2, of which +847 at the timing-driven global placement, +359 in hold repair, +219
in timing repair and +620 of synthesis buffers that the repairs kept, less 258 in the clock
tree, 172 in the global route's repair and 87 in the placement's design repair; the other
cells lost 676 um2 to sizing. The denser core has longer-reaching paths to buffer. Release
1.1's table holds no power for each step, so the power rise is not split by step. The
power-recovery step, which could give some of it back, gained under 1% on the tile (run
power-1), so by its rule it does not run there.

Open
----

- The top's DRC with the kit's extra rules: LU.c and LU.c1 stay unchecked, as run
  drc-extra-1 records; a release leaves the extra rules out above 10,000 cells.

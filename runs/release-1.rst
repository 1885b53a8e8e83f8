Release 1
=========

Release 1.0 is commit 23b06f0. A fresh clone in a folder of its own, with an empty build
folder, ran the three steps of a release in turn: ``make signoff SIGNOFF_RUN=release-1``,
``make handoff``, and ``signoff run --release`` on each level. The clone sat beside the locked
limits, so ``lock`` compared them in every run.

=========================== ============= =========================================================
Step                        Time          Result
=========================== ============= =========================================================
``make signoff``            23:02 - 00:17 both levels rebuilt from the RTL to GDS at 8 threads;
                                          acq_tile SIGNOFF PASS (30 passed), acq_top SIGNOFF PASS
                                          (31 passed); the project's own checks, 0 of 7 failed
``make handoff``            00:17 - 00:17 30 files, listed with their SHA-256 in ``MANIFEST``
``signoff run --release``,  00:17 - 00:31 SIGNOFF FAIL: 29 passed, ``mutants`` failed (control
acq_tile                                  13 of 20 by the top's bench alone, 65% against 70%)
``signoff run --release``,  00:31 - 01:01 SIGNOFF FAIL: 30 passed, ``levels`` failed, because
acq_top                                   the tile's release run failed
=========================== ============= =========================================================

Figures
-------

Every figure equals that of runs tile-signoff-4 and top-signoff-4, which ``runs/signoff.csv``
holds, so the flow repeats exactly from a clean checkout.

=============================== ================== ==================
Figure                          acq_tile           acq_top
=============================== ================== ==================
setup slack, slow, OCV          +1.061 ns          +1.225 ns
hold slack, slow and fast       +0.062 ns          +0.049 ns
clock skew at the level's flops 0.135 ns           0.116 ns
static IR drop, worst rail      0.065%             0.076%
power, workload, typical        23.33 mW           119.88 mW
cell area                       417,829 um2        332,672 um2
wire length                     992,167 um         1,362,660 um
mutants, all and control        28 of 30, 15 of 20 27 of 30, 14 of 20
=============================== ================== ==================

``make checks``, the project's own checks:

::

  PASS tile: 4 chains shift the pattern through
  PASS no unknown control output after reset in run workload
  PASS slow setup flat +0.780 ns: tile +0.780 against its own +1.067, top +1.249 against its own +1.248
  PASS fast hold flat +0.078 ns: tile +0.078 against its own +0.078, top +0.090 against its own +0.066
  PASS insertion 2.941 ns at u_tile2/u_energy.g_bank[1].data[19]$_DFF_P_/CLK, at most 5.1 ns
  PASS skew 0.143 ns over 16944 flops (2.798 at u_tile0/u_noise.s3_address[1]$_DFFE_PN0P_/CLK to 2.941 ...), at most 0.7 ns
  PASS outline of the tile and the top
  PASS acq_tile hold buffers 0.63% of cell area, under 10%
  PASS acq_top hold buffers 0.00% of cell area, under 10%
  IR drop check: all rails within their share
  0 of 7 checks failed

The stage figures of the rebuilt layouts, from the flow's reports, all meet their margins:

::

  setup margin acq_tile placement: worst setup slack +0.638 ns, margin 0.55 ns, met
  setup margin acq_tile cts: worst setup slack +0.791 ns, margin 0.45 ns, met
  setup margin acq_tile global_route: worst setup slack +0.655 ns, margin 0.40 ns, met
  setup margin acq_top placement: worst setup slack +1.275 ns, margin 0.85 ns, met
  setup margin acq_top cts: worst setup slack +1.266 ns, margin 0.75 ns, met
  setup margin acq_top global_route: worst setup slack +0.955 ns, margin 0.65 ns, met

The release bars
----------------

At a release the command judges mutants by the design's own bench alone. The tile's design
bench is the top's (the tile is tested where it stands), and the tile's own bench, which
``make signoff`` counts as an extra bench, does not count there:

::

  FAIL  mutants      1 of 2 items passed, 794 s
        fail control: 65 % (at least 70), 13 of 20 caught (1 others proved equivalent, 1 set aside)

The control survivors by the top's bench are 96, 97, 98, 99, 103, 104 and 111. Mutants-4
reads 96 to 104 as invisible at any port; 103 (``pass_group`` loaded on every cycle but a
pass's first) and 111 (``cell_update`` without reset) are caught by the tile's own bench. A
check in the top's bench was tried for 111 in a scratch copy: 16 ``rst_n`` pulses at odd
offsets, four of them on a cycle with ``cell_update`` at 1, and UPDATES read twice after each.
It passed on the mutant, because ``cell_update`` follows the reset ``e3_valid`` on the next
clock edge and the top's ``update_flags`` is cleared by the same reset, so no port can show
it. The top then fails ``levels`` alone, on the tile's failed run:

::

  fail acq_tile: build/signoff/acq_tile-release-1/report.json says FAIL
  SIGNOFF FAIL acq_top (not signed off): 30 passed; failed: levels

The next step is a bench of the tile's own, with its own workload, as the tile's design
bench, so that the release counts the tests that catch these mutants.

Open
----

- The release bars: tile ``mutants`` at a release, and so the top's ``levels``.
- The wire-table comparison (``rc-compare`` in signoff/pending) was not yet among the checks
  of ``make signoff`` at this commit. It stays at run rc-5's figure on the same layout: 5
  ``cell_noise`` paths beyond 5%, worst +7.67%.
- Top mutant 90 survives (run mutants-4).

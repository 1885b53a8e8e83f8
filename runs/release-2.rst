Release 2
=========

Release 1.1 is commit 7d51cba. A fresh clone in a folder of its own, with an empty build
folder, ran the three steps of a release in turn: ``make signoff SIGNOFF_RUN=release-2``,
``make handoff``, and ``signoff run --release`` on acq_tile and then acq_top. The clone sat
beside the locked limits, so ``lock`` compared them in every run.

=========================== ============= =========================================================
Step                        Time          Result
=========================== ============= =========================================================
``make signoff``            06:43 - 07:58 both levels rebuilt from the RTL to GDS at 8 threads;
                                          acq_tile SIGNOFF PASS (30 passed), acq_top SIGNOFF PASS
                                          (31 passed); the project's own checks, 1 of 10 failed
                                          (the wire-table comparison)
``make handoff``            08:08 - 08:09 33 files, listed with their SHA-256 in ``MANIFEST``
``signoff run --release``,  08:09 - 08:21 SIGNOFF PASS: 30 passed
acq_tile
``signoff run --release``,  08:21 - 08:50 SIGNOFF PASS: 31 passed, ``levels`` on the tile's release
                                          run
acq_top
=========================== ============= =========================================================

Figures
-------

Every figure equals that of runs tile-signoff-5 and top-signoff-5, which ``runs/signoff.csv``
holds, so the flow repeats exactly from a clean checkout.

=============================== ================== ==================
Figure                          acq_tile           acq_top
=============================== ================== ==================
setup slack, slow, OCV          +1.045 ns          +1.262 ns
hold slack, slow and fast       +0.028 ns          +0.105 ns
clock skew at the level's flops 0.150 ns           0.060 ns
static IR drop, worst rail      0.069%             0.076%
power, workload, typical        23.43 mW           120.93 mW
cell area                       416,664 um2        394,857 um2
wire length                     985,110 um         1,398,071 um
mutants, all and control        28 of 30, 15 of 20 27 of 30, 15 of 20
                                (tile bench)       (top bench)
=============================== ================== ==================

``make checks``, the project's own checks, 1 of 10 failed:

::

  PASS tile: 4 chains shift the pattern through
  PASS top: 20 chains shift the pattern through
  PASS no unknown control output after reset in run workload
  PASS slow setup flat +0.578 ns: tile +0.578 against its own +1.057, top +1.261 against its own +1.261
  PASS fast hold flat +0.042 ns: tile +0.042 against its own +0.042, top +0.123 against its own +0.123
  PASS slow setup flat shift +27.693 ns: tile +27.909, top +27.693
  PASS fast hold flat shift +0.042 ns: tile +0.042, top +0.123
  PASS fast hold tile scan entry +0.120 ns: scan_in[15] to u_tile3/in_i[7]$_DFF_P_/SCD (16 of 16 tile pins timed, 16 expected)
  PASS fast hold tile scan exit +0.163 ns: u_tile3/u_bank.sum_q[104]$_DFF_P_/Q to scan_out[15] (16 of 16 tile pins timed, 16 expected)
  PASS insertion 2.954 ns at u_tile2/u_energy.g_bank[1].data[19]$_DFF_P_/CLK, at most 5.1 ns
  PASS skew 0.158 ns over 16944 flops (2.796 at u_tile0/u_nco.bin_base[6]$_DFF_P_/CLK to 2.954 ...), at most 0.7 ns
  PASS outline of the tile and the top
  PASS acq_tile hold buffers 0.55% of cell area, under 10%
  PASS acq_top hold buffers 0.00% of cell area, under 10%
  IR drop check: all rails within their share
  PASS 6 of 6 stage margins met
  worst path: cell_noise[12] 1.011 ns against 1.112 ns (-9.08%)
  FAIL: global-route delay not within 5% of extracted delay
  1 of 10 checks failed

The stage figures of the rebuilt layouts, from the flow's reports, all meet their margins:

::

  setup margin acq_tile placement: worst setup slack +0.991 ns, margin 0.85 ns, met
  setup margin acq_tile cts: worst setup slack +1.121 ns, margin 0.45 ns, met
  setup margin acq_tile global_route: worst setup slack +1.085 ns, margin 0.40 ns, met
  setup margin acq_top placement: worst setup slack +1.502 ns, margin 1.00 ns, met
  setup margin acq_top cts: worst setup slack +1.307 ns, margin 0.75 ns, met
  setup margin acq_top global_route: worst setup slack +1.314 ns, margin 0.65 ns, met

The release bars
----------------

Both levels pass the release bars. At a release the command counts the design's own bench
alone, and the tile's is now its own testbench (Sign-off 5):

::

  acq_tile
  PASS  mutants      2 of 2 items passed, 195 s
        note: survivor 1 (all): rtl/acq_tile.sv:68: in_slot_first is never reset
        note: survivor 29 (all): rtl/noise_floor.sv:256: '(update_state == UPDATE_READ) | (update_state == UPDATE_WRITE)' stuck at 1, in the logic of u_noise.update_access
  SIGNOFF PASS acq_tile: 30 passed; not applicable: frozen, rebuilt, levels, faults

  acq_top
  PASS  levels       1 of 1 items passed, 0 s
        note: the kit's extra rules were not run: this is a release of over 10,000 cells
  SIGNOFF PASS acq_top: 31 passed; not applicable: frozen, rebuilt, faults

The top's ``levels`` check read the tile's release run (``acq_tile-release-2``), and gives
87,726 cells over both levels. The top's DRC ran without the kit's extra rules, as a release
of over 10,000 cells does; the tile's ran with them.

Open
----

- The wire-table comparison (``rc-compare`` in signoff/pending): one ``cell_noise`` path at
  -9.08%, the one failed own check of ``make signoff``.
- The top's DRC with the kit's extra rules: LU.c and LU.c1 stay unchecked, as run drc-extra-1
  records; a release leaves the extra rules out above 10,000 cells.

Sign-off 9
==========

Both levels signed off after three repairs: the RTL's look-back checks judged only after
enough edges out of reset (run clock-hold-1), the engine's wait for a low request after its
reset (run reset-pulse-1), and the change stages' timing of each corner on sign-off's scaled
extraction. The layouts are those of ``make tile-views tile-views-shift top-final`` at commit
2e0eb08, and the top's sign-off ran with ``--record``. The final DEFs have the MD5 sums
``566a4f7b2c71028214e833c765a7c41f`` (tile, as at releases 2.0 and 2.1's run signoff-8) and
``a7f1b81fdb8f520290a7131d3edec946`` (top).

======== =================== ================================================================
Level    Verdict             Figures
======== =================== ================================================================
tile     SIGNOFF PASS, 30    setup +0.574 ns, hold +0.055 ns, 27.386 mW, cell area 429,554
         passed              um2, wire 947,759 um, DRC with the kit's extra rules clean,
                             record 17 of 17 within 2%; every figure as at release 2.0
top      SIGNOFF PASS, 31    setup +0.846 ns, hold +0.042 ns (shift, fast), 140.859 mW with
         passed              its tiles, IR drop 0.092%, cell area 345,279 um2, wire
                             1,396,853 um, mutants 90.0% and 85.0% of control, faults 5 of 5
                             fail the bench, levels on the tile's run above
======== =================== ================================================================

The tile's synthesized netlist is unchanged by the check repair, since synthesis leaves the
edge count out, and its change stage found nothing to repair, so every stage after synthesis
rebuilt the same layout. The tile's views equal those of run signoff-8 by hash, and so the
hashes in release-6's ``MANIFEST`` (LEF and Liberty checked).

The change stages
-----------------

Each corner now reads the extraction with its capacitance scaled as sign-off scales it (1.12
slow, 0.88 fast). The stages' own figures, from ``6_1_eco.log``:

======== ======== ======================== ======================= =======================
Level    Corner   Setup, ns                Hold, ns                Repair
======== ======== ======================== ======================= =======================
tile     slow     +0.486                   +0.255                  none: above 0.05 and
tile     fast     +1.167                   +0.066                  0.03 ns
top      slow     +0.825                   +0.318                  none: above 0.05 and
top      fast     +2.019                   +0.085                  0.03 ns
======== ======== ======================== ======================= =======================

Sign-off's figures on the same layouts are tile +0.574 setup (slow) and +0.055 hold (fast),
top +0.846 setup (slow) and +0.086 func hold (fast). So the stage reads hold 0.011 ns high on
the tile, within its 0.03 ns margin, and setup 0.02 to 0.09 ns low.

Neither stage had to repair, so the tile's repair branch, new in its form, was run once on a
copy of the routed tile (flow variant ``tiletest``, not kept) with ``ECO_HOLD_MARGIN`` raised
to 0.10 ns: 53 endpoints below it, 489 hold buffers inserted, 922 nets routed again, and the
router ended with 0 violations. That layout was not signed off.

The top against run signoff-8
-----------------------------

The receiver's extra flop moved synthesis (13,704 to 13,790 cells by its own count, area
0.02% lower), and the top was laid out again from that netlist. Its figures move as a new
placement of a near-equal netlist moves them. The own checks ran with ``make checks`` on the
same layouts: 13 of 14 pass, and the wire-table comparison fails as listed (15 of 500 paths
beyond 5%, worst -15.32%, the tile unchanged).

==================================== ================= ================= ==============
Figure                               signoff-8         signoff-9         Change
==================================== ================= ================= ==============
top setup, hold                      +0.886, +0.045 ns +0.846, +0.042 ns -0.040, -0.003
flat setup, hold (func)              +0.171, +0.048 ns +0.171, +0.074 ns 0, +0.026
flat setup, hold (shift)             +27.201, +0.036   +27.275, +0.043   +0.074, +0.007
clock insertion, corner to any flop  3.12 ns           3.05 ns           -0.07
skew over every flop                 0.196 ns          0.143 ns          -0.053
top stage margins kept               +1.050, +0.820,   +1.017, +0.768,   \-
                                     +0.862 ns         +0.785 ns
top cells, synthesized               13,698            13,784            +0.6%
top cell area, routed                346,628 um2       345,279 um2       -0.4%
top wire length                      1,391,437 um      1,396,853 um      +0.4%
top power of its own cells (clock    31.099 (8.683) mW 31.315 (8.882) mW +0.7%
tree)
top power with its four tiles        140.641 mW        140.859 mW        +0.2%
IR drop, top                         0.101%            0.092%            \-
top spares, share, groups            1.90%, 29 groups  1.84%, 28 groups  \-
``hclk`` spare flops                 8                 8                 \-
hold buffers, top                    0.00%             0.00%             \-
mutants, top, all and control        90.0%, 75.0%      90.0%, 85.0%      \-
==================================== ================= ================= ==============

Figures of the top are sign-off's (power at the typical corner on the workload) or those of
``make checks``. The top's stage margins (1.00, 0.75 and 0.65 ns) are met with +0.017,
+0.018 and +0.135 ns to spare.

From a fresh clone
------------------

``make signoff`` from a fresh clone of commit 123ca78 with an empty build folder took 61
minutes on 8 threads. It rebuilt both final DEFs with the MD5 sums above, gave ``SIGNOFF
PASS`` on the tile (30 passed) and the top (32 passed, the record check among them, within 2%
of the figures that this run wrote), and ran the own checks with the same outcome: 1 of 14
failed, the wire-table comparison. No metal-only change is released, so the ECO step had
nothing to build.

Not run here
------------

- The kit's extra DRC rules on this top. The top's run leaves them out above 10,000 cells,
  and the one extra-rule run on 2.1's slot fix has not run on this layout either.
- The trials of the change stage (``tests/eco``) on this top. They last ran on the layouts
  of commit 3956c83 (run eco-trial-4); their patches still apply to this RTL.
- ``signoff run --release`` and ``make handoff``.

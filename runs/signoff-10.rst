Sign-off 10
===========

Both levels signed off after the crossing repairs of run reset-pulse-2 (commit 61b261a, six
flops at the top). The tile's synthesized netlist is unchanged, so every tile stage after
synthesis rebuilt the same layout, and the top was synthesized and laid out again with ``make
handoff``. The top's sign-off ran with ``--record``. The final DEFs have the MD5 sums
``566a4f7b2c71028214e833c765a7c41f`` (tile, as at release 2.0) and
``5141595ba89bc84e3d6bcd39e113f4fc`` (top).

======== =================== ================================================================
Level    Verdict             Figures
======== =================== ================================================================
tile     SIGNOFF PASS, 30    setup +0.574 ns, hold +0.055 ns, 27.386 mW, cell area 429,554
         passed              um2, wire 947,759 um, DRC with the kit's extra rules clean,
                             mutants 93.3% and 75.0% of control, record 17 of 17 within 2%;
                             every figure as at release 2.0
top      SIGNOFF PASS, 31    setup +0.798 ns, hold +0.060 ns (shift, fast; func +0.070 ns),
         passed              140.878 mW with its tiles (its own cells 31.335 mW, the clock
                             8.880 mW), IR drop 0.111% (VSS), cell area 345,436 um2, wire
                             1,391,046 um, mutants 86.7% and 75.0% of control, faults 5 of
                             5 fail the bench
======== =================== ================================================================

The tile's views written by ``make handoff`` equal the hashes in release-6's ``MANIFEST`` but
for the GDS, whose writer stamps the time: LEF, netlist, Liberty of both modes at each corner,
parasitics and constraints.

The change stages
-----------------

From ``6_1_eco.log``, with each corner's extraction scaled as sign-off scales it:

======== ======== ======================== ======================= =======================
Level    Corner   Setup, ns                Hold, ns                Repair
======== ======== ======================== ======================= =======================
tile     slow     +0.486                   +0.255                  none, as in run
tile     fast     +1.167                   +0.066                  signoff-9
top      slow     +0.731                   +0.280                  none: above 0.05 and
top      fast     +1.960                   +0.069                  0.03 ns
======== ======== ======================== ======================= =======================

Sign-off's top figures on the same layout are +0.798 setup (slow) and +0.070 func hold
(fast), so the stage reads hold within 1 ps and setup 0.07 ns low.

The top against run signoff-9
-----------------------------

The repairs moved synthesis by 7 cells at the top by its own count (13,784 to 13,791), and the
top was laid out again from that netlist. ``make checks`` on the same layouts: 13 of 14 pass,
and the wire-table comparison fails as listed (the tile unchanged).

==================================== ================= ================= ==============
Figure                               signoff-9         signoff-10        Change
==================================== ================= ================= ==============
top setup, hold                      +0.846, +0.042 ns +0.798, +0.060 ns -0.048, +0.018
flat setup, hold (func)              +0.171, +0.074 ns +0.171, +0.074 ns 0, 0
flat setup, hold (shift)             +27.275, +0.043   +27.301, +0.074   +0.026, +0.031
clock insertion, corner to any flop  3.05 ns           3.00 ns           -0.05
skew over every flop                 0.143 ns          0.115 ns          -0.028
top stage margins kept               +1.017, +0.768,   +1.048, +0.812,   \-
                                     +0.785 ns         +0.803 ns
top cell area, routed                345,279 um2       345,436 um2       +0.05%
top wire length                      1,396,853 um      1,391,046 um      -0.4%
top power of its own cells (clock    31.315 (8.882) mW 31.335 (8.880) mW +0.1%
tree)
top power with its four tiles        140.859 mW        140.878 mW        +0.01%
IR drop, top (worst rail)            0.092%            0.111%            \-
top spares, share, groups            1.84%, 28 groups  1.91%, 29 groups  \-
``hclk`` spare flops                 8                 8                 \-
hold buffers, top                    0.00%             0.00%             \-
mutants, top, all and control        90.0%, 85.0%      86.7%, 75.0%      \-
==================================== ================= ================= ==============

Figures of the top are sign-off's (power at the typical corner on the workload) or those of
``make checks``. The top's stage margins (1.00, 0.75 and 0.65 ns) are met with +0.048,
+0.062 and +0.153 ns to spare. The reset net from the synchronizer to the status sender,
which the specification's status margin counts, is 3.36 ns in this layout (run
reset-pulse-2).

The mutants
-----------

The RTL change gives the top a new draw of 50 mutants. 26 of 30 are caught over all modules
and 15 of 20 in control logic, above the bars of 85% and 70%. Survivors 19, 20, 22, 95, 97 and
104 are mutations read one by one in run mutants-4, where 19 and 20 were numbered 18 and
19.
Mutant 23 is new: it holds the engine in reset while ``test_mode`` is high, which no run of
the locked bench sets; the reset-pulse bench's scan bypass part fails on the same change.
Mutants 91 and 98, which run signoff-9 counted as equivalent and set aside, are counted as
survivors here; run mutants-4 read 91 as equivalent and 98 as not visible at the ports.

From a fresh clone
------------------

``make signoff`` from a fresh clone of commit 7f7153d with an empty build folder took 52
minutes on 8 threads. It rebuilt both final DEFs with the MD5 sums above, gave ``SIGNOFF
PASS`` on the tile (30 passed) and the top (32 passed, the record check among them, 19 of 19
within 2% of the figures that this run wrote), drew the same mutants with the same survivors,
and ran the own checks with the same outcome: 1 of 14 failed, the wire-table comparison. No
metal-only change is released, so the ECO step had nothing to build.

Not run here
------------

- The kit's extra DRC rules on this top, and with them the latch-up verdict of the kit's own
  deck. The project's own latch-up check passed on this top in ``make checks`` (93 windows).
- The trials of the change stage (``tests/eco``) on this top. They last ran on the layouts of
  commit 3956c83 (run eco-trial-4), and their patches still apply to this RTL.
- ``signoff run --release``. ``make handoff`` ran in the working build folder, not in the
  fresh clone.

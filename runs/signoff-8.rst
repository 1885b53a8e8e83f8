Sign-off 8
==========

The first full sign-off runs of release 2.1 that should pass, with ``--record``, so that
``runs/signoff.csv`` takes 2.1's figures before the release run. The layouts are those of
``make top-final tile-views tile-views-shift`` at commit 1416d40: the tile as at release
2.0, and the top with the sample SRAMs' halo blockages on whole sites, which closes the
one-site slot at the centre line (Implementation flow, Fill runs). The final DEFs have the
MD5 sums ``566a4f7b2c71028214e833c765a7c41f`` (tile, as rebuilt from a40f4e5) and
``8af147add0ccf4645d01765a53732326`` (top).

======== =================== ================================================================
Level    Verdict             Figures
======== =================== ================================================================
tile     SIGNOFF PASS, 29    setup +0.574 ns, hold +0.055 ns, 27.386 mW, cell area 429,554
         passed              um2, wire 947,759 um, DRC with the kit's extra rules clean;
                             every figure as at release 2.0
top      SIGNOFF PASS, 31    setup +0.886 ns, hold +0.045 ns, 140.641 mW with its tiles,
         passed              IR drop 0.101%, cell area 346,628 um2, wire 1,391,437 um;
                             faults 5 of 5 fail the bench, levels on the tile's run above
======== =================== ================================================================

The record check wrote 15 figures for the tile and 17 for the top. The tile's are unchanged.

Tile views
----------

``make handoff`` on these layouts, and ``make compare-tile-views`` against a hand-off built
from a40f4e5 in a clone of its own: the LEF, the six Liberty views, the netlist and the
three SPEF files are equal by SHA-256, and the GDS is equal by a layout XOR of 34 layers and
260 cells. Every tile hash of that hand-off and of this one equals the ``MANIFEST`` of run
release-6, the GDS apart, since the GDS writer stamps the time.

The top against release 2.0
---------------------------

The only change of the top's input is the blockage over the one-site slot, 0.48 x 158.78
um. Global placement reads blockages into its density map, so the small change moves its
spreading from the first iterations on, and every later stage starts from a new legal
placement of the same netlist. Every figure of the top below moved for that reason alone,
and each is within the spread that the same netlist gives between placements. The own
checks ran with ``make checks`` on the same layouts.

==================================== ================= ================= ==============
Figure                               Release 2.0       2.1 (this run)    Change
==================================== ================= ================= ==============
top setup, hold                      +0.966, +0.050 ns +0.886, +0.045 ns -0.080, -0.005
flat setup, hold (func)              +0.171, +0.074 ns +0.171, +0.048 ns 0, -0.026
flat setup, hold (shift)             +27.401, +0.068   +27.201, +0.036   -0.200, -0.032
clock insertion, corner to any flop  3.00 ns           3.12 ns           +0.12
skew over every flop                 0.134 ns          0.196 ns          +0.062
top stage margins kept               +1.043, +0.846,   +1.050, +0.820,   \-
                                     +0.938 ns         +0.862 ns
top cell area, routed                345,854 um2       346,628 um2       +0.2%
top wire length                      1,388,079 um      1,391,437 um      +0.2%
top power of its own cells (clock    30.966 (8.539) mW 31.099 (8.683) mW +0.4%
tree)
top power with its four tiles        140.508 mW        140.641 mW        +0.1%
IR drop, top                         0.083%            0.101%            \-
hold buffers, top                    0.01%             0.00% (1 cell)    \-
spares, top share, reach, groups     1.91%, 299.3 um,  1.90%, 299.3 um,  \-
                                     28                29, 8 ``hclk``
                                                       flops
==================================== ================= ================= ==============

The flat setup margin stays on the tile's ``in_freq_step`` to ``u_nco.bin_base[31]``, inside
the tile. The flat hold at the fast corner fell to +0.048 ns on the top's own paths. The
latest clock arrival is now at ``u_queue.entry_data[51]`` (3.119 ns) and the earliest at
``u_tile0/u_bank.hold_q[162]`` (2.923 ns), which sets the wider skew: the queue's registers
lie farther from the tap in the new placement. The top's spare groups follow the cells, and
one more group was needed to keep the 300 um reach. The IR drop figures are the top's worst
rail (VSS, at a clock buffer near the tap).

Checks
------

``make checks``: scan (4 tile and 20 top chains shift the pattern), unknown outputs, flat
timing in both modes, clock tree (insertion 3.119 ns, skew 0.196 ns over 17,105 flops),
outline (with the fill-run rule: tile 252 runs, top 1,383, none of one site), hold buffers
(tile 0.42%, top 0.00%), stage margins (6 of 6), clock period, ties and spares (tile 1.50%
and 174.5 um, top 1.90% and 299.3 um) pass. The IR check first ran while the top's run was
writing its report and failed for the missing report. Run again on the finished run, it
passed (tile 0.099%, top 0.101%). The wire-table comparison fails as listed in
``signoff/pending``, on the tile, whose layout did not change.

``make checks-faults`` at commit 0e06c05 on the same layouts: 0 of 14 planted faults went
unseen (33 minutes), among them the floor-plan check's restored 2.0 blockages (43 one-site
runs at x 1730.40 um) and the latch-up check's two faults.

Fresh clone
-----------

``make signoff`` in a fresh clone of commit a93850c beside the lock, with an empty build
folder, took 55 minutes on 8 threads: acq_tile ``SIGNOFF PASS`` (30 passed, the record check
17 of 17), acq_top ``SIGNOFF PASS`` (32 passed), own checks 1 of 14 failed (the wire-table
comparison, listed), the latch-up check among them passing over 93 windows. Its final DEFs
have the MD5 sums above, so the top rebuilds to the same layout from committed files. This
was not a release run.

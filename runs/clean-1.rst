Clean build 1
=============

The first ``make signoff`` from a fresh clone, on commit 71f5da6 (the layouts of runs
tile-signoff-3 and top-signoff-2, with the frozen outlines now among the limits' goals). It
ran from 21:20 to 22:35 at 8 threads, with an empty build folder, and rebuilt both levels from
the RTL to GDS before judging them.

=================== ============================ ============================
Item                acq_tile                     acq_top
=================== ============================ ============================
verdict             SIGNOFF PASS (29 passed)     SIGNOFF PASS (30 passed)
setup slack         +0.722 ns                    +1.047 ns
hold slack          +0.073 ns                    +0.048 ns
cell area           414,536 um2                  335,185 um2
wire length         1,035,200 um                 1,313,700 um
sign-off time       38 min                       31 min (drc 29 min)
=================== ============================ ============================

Every figure equals the one recorded from the runs built stage by stage, so the flow repeats
exactly from a clean checkout at a fixed thread count. ``lock`` had nothing to compare in the
clone, which has no locked folder beside it; the run in the working copy compares it. The
project's own checks then passed, 0 of 7 failed: scan shift through 4 tile and 20 top chains,
no unknown control output, flat timing, clock insertion and skew, outline, hold buffers (tile
0.42%, top 0%), and the IR share of each level (tile 0.086%, top 0.081%).

This run still had the open rows of its day: the wire-table comparison (34 output paths beyond
5%) and the top's placement margin. Wire table and margins 3 takes both up.

Sign-off 4
==========

Whole sign-off runs of both levels on the layouts of commit 9fcfc34 (run rc-5), built stage by
stage in the working copy at 8 threads, with ``--record``. The tile's output registers sat in
the strip at the pin edge and its noise SRAM on the south edge, and the top was placed with
the clock plan's arrivals, so the figures moved beyond the 2% that the record check allows.
The bench was being extended at the time (case step_edge), and both levels' bench, coverage
and mutant checks passed on it.

=================== ============================ ============================
Item                acq_tile (tile-signoff-4)    acq_top (top-signoff-4)
=================== ============================ ============================
verdict             SIGNOFF PASS (29 passed)     SIGNOFF PASS (30 passed)
setup slack         +1.061 ns (was +0.722)       +1.225 ns (was +1.047)
hold slack          +0.062 ns (was +0.073)       +0.049 ns (was +0.048)
cell area           417,829 um2 (was 414,536)    332,672 um2 (was 335,185)
wire length         992,167 um (was 1,035,200)   1,362,660 um (was 1,313,700)
power               23.33 mW                     119.88 mW
static IR drop      0.065%                       0.076%
clock skew          0.135 ns                     0.116 ns
sign-off time       about 30 min                 26 min (drc 26 min of it)
=================== ============================ ============================

``runs/signoff.csv`` took these figures (commit 23b06f0). The tile's worst setup path is the
noise floor's scaled sum in both layouts (``u_noise.censored_sum[3]`` to
``u_noise.scaled_low``), +0.722 ns before and +1.061 ns now, and its wire length fell by 4%.
The top's worst setup path now starts at the ``det_ready`` input and ends in the detection
queue (+1.225 ns). The placement repair and the clock plan cost no cell area at the top.

Power recovery on slack
=======================

Release 1.1 signed off with +1.045 ns of setup slack on the tile and +1.262 ns at the top,
and most paths have far more. Cells on those paths are sized for speed that they don't
need. A recovery step was added, ``flow/scripts/recover_power.tcl``, that the router's own
power recovery runs (``repair_timing -recover_power 100``) with the stage's written setup
margin as its aim, so that it takes slack only above the margin. ``POWER_RECOVERY`` names
the stages of a level where it runs: at the end of placement, after the setup repair and
before the ties are drawn again and the cells legalised, or after the global route's own
repairs, inside an incremental global route and ahead of the antenna diodes. The step
writes its figures, cell area and the power of the tool's default switching activity,
before and after, into the stage's log and ``power_recovery.rpt``.

Figures
-------

Each stage was tried on each level with the new outlines, ties and crosstalk setting (the
tile in builds p3 and exp-1, the top in builds p2 and exp-2).

========= ============== =================== =================== ======= =======
Level     Stage          Cell area, um2      Power, mW           Area    Power
========= ============== =================== =================== ======= =======
tile      placement      404,364 to 403,423  55.344 to 55.218    -0.23%  -0.23%
tile      global route   417,698 to 415,831  57.894 to 57.572    -0.45%  -0.56%
top       placement      319,826 to 316,181  26.260 to 26.092    -1.14%  -0.64%
top       global route   327,358 to 324,299  26.507 to 26.393    -0.93%  -0.43%
========= ============== =================== =================== ======= =======

By the rule that a step which gains under 1% of area or power is dropped, the step runs at
the top's placement alone. The tile's logic is mostly flops and minimum-size cells, and its
placement repair aims at 0.85 ns, so there is little to give back.

Margins after the step, top placement: +1.170 ns against 1.00 ns (+1.486 ns without the
step); clock tree +1.111 against 0.75; global route +1.030 against 0.65. Hold at both corners
and the flat checks are judged at sign-off and in the own checks of run release-3.

What went wrong on the way
--------------------------

The first version took the name ``RECOVER_POWER`` for its switch, which is also the stock
flow's variable for a recovery after global routing. With it set to 1 at the top the stock
flow ran ``repair_timing -recover_power 1`` after its global-route repairs, with no margin,
and the router gave away all spare slack there::

   repair_timing -verbose -recover_power 1
       final |     536 |     522 |      287 |      0 |     0 |    -0.1% |    0.243 |
   setup margin acq_top global_route: worst setup slack +0.243 ns, margin 0.65 ns, MISSED

The switch was renamed ``POWER_RECOVERY``, which the stock flow doesn't read, and the stage
then met its margin with +1.030 ns.

Sign-off 7
==========

The first full sign-off runs of both levels at 6.25 ns that should pass, with ``--record``,
so that ``runs/signoff.csv`` takes release 2.0's figures before the release run. The layouts
are those of ``make top-final tile-views-shift`` at commit b57760c (the tile as in run
grade-4, the top with its spare groups on the ports' ways and one delay cell a group).

======== =================== ================================================================
Level    Verdict             Figures
======== =================== ================================================================
tile     SIGNOFF PASS, 29    setup +0.574 ns, hold +0.055 ns (fast), 27.386 mW of which
         passed              5.476 mW clock tree, IR drop 0.099%, cell area 429,554 um2,
                             wire 947,759 um; DRC with the kit's extra rules clean (2,152 s)
top      SIGNOFF PASS, 31    setup +0.966 ns, hold +0.050 ns, 140.508 mW with its tiles,
         passed              IR drop 0.083%, cell area 345,854 um2, wire 1,388,079 um;
                             faults 5 of 5 fail the bench, levels on the tile's run above
======== =================== ================================================================

The record check wrote 15 figures for the tile and 17 for the top, and compared none.

The project's own checks on the same layouts: scan, unknown outputs, flat timing in func
(setup +0.171 ns, hold +0.074 ns) and shift mode (+27.401 and +0.068 ns), clock tree
(insertion 2.999 ns, skew 0.134 ns over 17,105 flops), outline, hold buffers (tile 0.42%,
top 0.01%), stage margins (6 of 6), clock period, ties and spares (tile 1.50% and 174.5 um,
top 1.91% and 299.3 um) pass. The wire-table comparison fails as listed in
``signoff/pending``: 15 of the tile's 500 worst paths beyond 5%, worst ``cell_noise[14]``
at -15.32%.

An earlier start of the tile's run, on the layout before the SRAM latency fix of run grade-4,
and an earlier top run on the layout before the spare change were stopped, since their
layouts were replaced.

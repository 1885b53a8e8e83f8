Top sign-off 2
==============

The first whole sign-off run of ``acq_top`` that passes, on the layout of top route 2, the
tile's passing run and the RTL frozen at f768994
(``signoff run signoff/acq_top.toml -j 12 --record --out build/signoff/acq_top-full-2``, commit
b248dac). It wrote the top's rows of runs/signoff.csv.

The run before it (``acq_top-full-1``) failed two checks. ``rtl`` failed on
``sync/hresetn``, because the design description called ``hresetn`` a synchronous reset
while the AHB slave takes it asynchronously, as the specification says (asserted at any
time, released by the fabric on ``hclk``). The description now says so. ``record`` failed
because runs/signoff.csv had no row for the top, which this run wrote.

::

  PASS  drc          3 of 3 items passed, 1660 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  SIGNOFF PASS acq_top: 30 passed; not applicable: frozen, rebuilt, faults, record

=================================== ==================== ====================
Figure                              Value                Target
=================================== ==================== ====================
setup slack, slow                   +1.047 ns            >= 0
hold slack, fast (shift mode)       +0.048 ns            >= 0
clock latency at the top's          2.769 ns             5.1 ns cap
registers
clock skew at the top's registers   0.105 ns             0.7 ns engine-wide
port skew                           0.036 ns             \-
IR drop                             0.081% (0.97 mV)     1.5% share
power on the workload, four tiles   119.2 mW             \-
with their own runs
cells of every level                87,762               \-
coverage, lines and branches        99.4%, 98.0%         90%
mutants caught, all and control     86.7%, 70.0%         85%, 70%
cells per block, replays per block  1,024, 8             1,024, 8
DRC and router violations           0, 0                 0
=================================== ==================== ====================

The top's extra DRC rules are off (``[decks] extra_rules = false``), as at a release for
a design over 10,000 cells; they ran over 37 minutes on the merged die without finishing, and
the tile's own runs keep them. ``make check-ir-drop`` now passes on both levels (tile VDD
0.086%, VSS 0.064%; top VDD 0.078%, VSS 0.081%).

Both runs judged the layouts that the build folder held, built stage by stage. A ``make
signoff`` from a clean checkout has not been run yet.

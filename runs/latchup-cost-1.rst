Latch-up rules LU.c and LU.c1 at the top, cost 1
=================================================

The sign-off's deck holding LU.c and LU.c1 had written nothing after 3 h 20 min (run
drc-extra-1) and 3 h 42 min (run drc-extra-2) on the whole top. Before a longer run we timed
the two rules on single windows of the top, and ran the project's own check of them, which
judges the top in windows side by side.

Every run read the layout of release 2.1's top from a read-only copy (the final DEF's MD5 is
8af147add0ccf4645d01765a53732326, the GDS's 1160610c1fc125183ef46f66ee7c37f8). The rules and
the 29 layer statements they need were taken word for word from the kit's
``sg13g2_maximal.drc`` by ``scripts/check_latchup.py`` (commit b03e0bd) and run by KLayout
0.30.8 as the sign-off runs them: flat, one thread, recommended rules on.

Timed windows
-------------

The windows are squares centred on the die centre (x 1730.64, y 865.32 um) in the logic
column. The 1,000 um and 500 um windows started together and the 250 um window followed the
500 um one, so two ran side by side for the first 3.6 minutes and the 1,000 um window ran
alone after that. The machine was shared with other work (four other KLayout runs at the
start).

========= ================================= ========== ========= ========= =======
Window    Box, um                           Area, mm2  Wall, s   Peak, MB  Markers
========= ================================= ========== ========= ========= =======
250 um    1605.64 740.32 1855.64 990.32     0.0625     22.0      473       0
500 um    1480.64 615.32 1980.64 1115.32    0.25       194.6     818       0
1,000 um  1230.64 365.32 2230.64 1365.32    1.0        2,441.0   1,526     0
========= ================================= ========== ========= ========= =======

Peak memory is the KLayout process's maximum resident set. The 1,000 um window finished
within the 45-minute limit and needed no bound. The timing ran as
``scripts/check_latchup.py cost``, the step that ``make latchup-cost`` runs, and the fit
below was redone from its table by the forecast step of commit 62e8421.

Fit
---

A power law fitted by least squares to the logarithms of the three windows gives

   t = 2,303 s x (A / 1 mm2) ^ 1.70

The slope steepens with size: 1.57 from 250 to 500 um, 1.82 from 500 to 1,000 um. The
rules grow every tie contact 29 times by 0.21 um through Activ, and each row's rail ties merge
into one polygon across the row, which makes the work grow faster than the area. Memory grows
more slowly than the area, and a straight line through the three points reaches about 7 GB
at the whole top.

Forecast
--------

- The deck on the whole top (5.99 mm2) as the sign-off runs it, flat on one thread: 13.4 h
  on the fit, 17.6 h on the steeper slope of the last pair, in about 7 GB. The two stopped
  runs had reached about a quarter of that. The timed windows hold the sample SRAMs and their halos,
  which carry fewer ties than the rows, and the check's windows in the rows took up to twice
  their fitted time (below). The forecast is therefore a low one, and a run of five hours
  will not finish.
- The own check with its 93 windows (6.43 mm2 in all with their margins, 2.93 mm2 judged) on
  4 workers, which fit in the 7 cores left beside the sign-off of the tile and the top: 11
  minutes, or 44 minutes of one core. On 7 workers it would take 6 minutes.

The check
---------

The check cuts the die into windows whose own parts cover all of it but the tiles' interiors
farther than 50 um from the tile edges, which the tile's own sign-off checks. Each window adds
50 um on every side and neighbouring windows overlap by 100 um. A marker is counted only
where it lies in its window's own part, and its place is given as that part of it. The reach is taken from the deck: a contact grows 6.09 um, and a
marker is the rest of a tie between two grown zones up to the tie's next contact. Every cell
has rail contacts on a 0.48 um pitch and no cell is 20 um wide. A marker therefore depends on
layout within about 2 x 6.09 + 20 = 32 um of it, and we take 50 um.

Each fault removes the rail contacts of a tie between two cells whose transistor diffusion is
drawn against it, and 8 um beyond them, so that both grown zones stay clear of tie contacts
and the tie between them is longer than 12 um with no contact. It works on a copy of the GDS
and flattens only the cells on that stretch.

=============================== ======= =========== ============================================
Command                         Commit  Wall time   Result
=============================== ======= =========== ============================================
``make check-latchup``          62e8421 15 min 11 s PASS latch-up LU.c LU.c1 over 93 windows,
                                                    0 markers
``make check-latchup-fault``    62e8421 31 min 29 s both faults seen: each check failed with one
                                                    marker of its rule on its stretch and none
                                                    elsewhere (15 min 52 s and 14 min 55 s)
=============================== ======= =========== ============================================

.. code-block:: text

   LU.c: tie at y 718.20 um, sg13g2_sdfrbpq_1 at x 1964.88 and sg13g2_tielo at x 2001.84,
     74 cells flattened, 730 contacts removed from x 1956.88 to 2012.24
     LU.c at 1976.30 718.05 1996.53 718.35
   FAIL latch-up LU.c LU.c1 over 93 windows: 1 markers, 0 windows failed
   PASS the planted fault fails the check (build/checks/latchup/fault_nwell_tie.log)
   LU.c1: tie at y 1296.54 um, sg13g2_sdfrbpq_1 at x 1559.76 and sg13g2_sdfrbpq_1 at x 1592.88,
     85 cells flattened, 952 contacts removed from x 1551.76 to 1618.16
     LU.c1 at 1576.03 1296.36 1598.35 1296.72
   FAIL latch-up LU.c LU.c1 over 93 windows: 1 markers, 0 windows failed
   PASS the planted fault fails the check (build/checks/latchup/fault_substrate_tie.log)

The check took 58 minutes of CPU over its 93 windows, from 7.5 to 120.5 s a window (median
28.5 s), at most 778 MB each. That is 1.33 times the fitted sum and 15 minutes against the
11 forecast. A full window of 342 um square is fitted at 60 s. Those in the column below
the SRAMs took 83 to 121 s, up to twice the fit, and those above took 45 to 74 s.

Not run
-------

- The sign-off's deck on the whole top was not run again. LU.c and LU.c1 at the top rest on
  the own check.
- The 50 um reach holds for ties drawn by the library's cells. A tie with no contact over more
  than 50 um, which no cell draws, could be judged in a window that misses its far end.
- No window inside a tile was timed, and no window was timed twice.
- The tiles' interiors beyond 50 um from their edges are left to the tile's sign-off.

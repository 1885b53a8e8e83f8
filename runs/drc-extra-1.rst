Top DRC with the extra rules 1
==============================

The top's sign-off reads the kit's main DRC rules only, the release setting for a design of
over 10,000 cells, so the column's own logic had not been checked by the extra rules. ``make
top-drc-extra`` ran ``signoff run --only drc`` once on the routed top of run rc-5 (the layout
that release-1 rebuilt with the same figures), from a copy of ``signoff/acq_top.toml`` with
``extra_rules = true`` and ``patience = 15``, at 4 threads, from 23:02 on.

============== ====================================== ================ ========
Deck           Rules                                  Time             Markers
============== ====================================== ================ ========
front, back,   main rule tables                       6 to 16 min      0
wells
extra5         93 metal, via and fill rules           9 min            0
extra1 to      LU.a, LU.d, LU.d1 (latch-up)           15 to 48 min     0
extra3
extra0         181 rules of wells, active, gate poly, 161 min          0
               implants and fill
extra4         LU.c and LU.c1 (latch-up)              not finished     \-
============== ====================================== ================ ========

The run did not finish. At 02:23, after 3 hours 20 minutes, every deck but extra4 had
finished with no marker, and extra4 had written nothing yet. The run was stopped there, so it
gave no verdict: the top has not been checked against LU.c and LU.c1, and the extra rules as a
whole stay unchecked at the top. Each tile's own sign-off keeps the extra rules and passes
them, so only the top's column, channels and the joins to the tiles are open.

For a next run, extra4 alone would need more than 3 hours 20 minutes of its own on the merged
die; the decks run side by side, so a patience that covers it and a run outside the release
sequence are needed.

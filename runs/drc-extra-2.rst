Top DRC with the extra rules 2
==============================

The top's release run leaves out the kit's extra rules, as the sign-off command does above
10,000 cells, and run drc-extra-1 had left the latch-up rules LU.c and LU.c1 unfinished on
the release 1.0 layout. ``make top-drc-extra NUM_CORES=6`` ran ``signoff run --only drc``
with ``extra_rules = true`` and ``patience = 15`` once on release 2.0's top, started at 03:12
in the background of the session that released it. Its layout is the one of runs signoff-7
and release-6 (the same MD5 of the final DEF); the decks began at 03:20.

============== ====================================== ================ ========
Deck           Rules                                  Ended            Markers
============== ====================================== ================ ========
wells                                                 03:59            0
back                                                  04:05            0
front                                                 04:06            0
extra2         LU.a (latch-up)                        03:35            0
extra1         LU.d (latch-up)                        04:00            0
extra3         LU.d1 (latch-up)                       04:17            0
extra5         93 metal, via and fill rules           04:11            0
extra0         194 rules of wells, active, gate poly, 05:31            21, all
               implants and fill                                       pSD.k
extra4         LU.c and LU.c1 (latch-up)              not finished     \-
============== ====================================== ================ ========

Findings
--------

``extra0`` found 21 markers of pSD.k (pSD area at least 0.25 um2), each a pSD island of
0.62 by 0.36 um (0.22 um2) at x = 1730.33 to 1730.95 um, from y = 933.5 to 1084.7 um, one
at every other row boundary. They lie on a column of one-site ``sg13g2_fill_1`` cells on the
top's centre line (x = 1730.40 to 1730.88 um), where two fill cells, each row mirrored
against the next, meet across a row boundary. The tile's own DRC in ``make signoff`` runs
these rules and passes. The release run of the top does not run them, so its DRC passed;
the markers are open. The slot comes from the sample SRAMs' hard halo blockages
(``flow/scripts/top_rows.tcl``): the one of ``u_buffer.g_bank[0]`` ends at x = 1730.40 um and
the one of ``g_bank[1]`` starts at 1731.04 um, from y = 928.78 to 1087.56 um, which leaves a
slot of one site between them that only ``sg13g2_fill_1`` fills. Closing the slot (one
blockage over both halos, or SRAMs placed so that no slot under two sites is left) changes
the top's layout and so needs a release of its own.

``extra4`` had written nothing when the run was stopped at 07:02, 3 hours 42 minutes after
the decks began and 3 hours 50 minutes after the run started, since the session had to end
before its landing. LU.c and LU.c1 therefore stay unchecked at the top, and the run gave no
verdict. drc-extra-1 had stopped the same deck after 3 hours 20 minutes, so the deck needs a
run of more than 3 hours 42 minutes on this die, outside a session that must land first.

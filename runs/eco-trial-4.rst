Trial of the metal-only change stage, on release 2.1's layouts
==============================================================

The stage's two branches that had never acted, the tie-off of gates left without a load and
the spare diode, were given a trial each on the routed top, and the three older trials were
run again. All ran at commit 58197ca, one at a time on 8 threads, on layouts built in a fresh
build folder with ``make top-final tile-views tile-views-shift``. This is release 2.1's layout,
the tile of release 2.0 and a top whose floor plan changed only in its SRAM halo blockages.
The top's ``6_final.def`` has the MD5 ``8af147add0ccf4645d01765a53732326`` and the tile's
``566a4f7b2c71028214e833c765a7c41f``. The tile's LEF is equal to release 2.0's hand-off.

The top's sign-off takes the tile as clean only from a run of the tile in which drc and lvs
passed on the same GDS, which a fresh build folder lacks. We ran those two checks on the tile
(``signoff run signoff/acq_tile.toml --only drc,lvs``, run ``acq_tile-decks``: drc 3 of 3
with the kit's extra rules, lvs 11 of 11, 16 minutes) before the trials. The first sign-off
of the dead-gate trial ran without it and failed lvs (``nothing shows that this macro is
clean``) and drc, with 5,120 ``metal1_pin_Offgrid`` markers, 1,280 in each tile, from the
kit's SRAM cells inside the tile's GDS (``RM_IHPSG13_1P_BLDRV``, ``RSC_IHPSG13_CBUFX8``,
``RSC_IHPSG13_WLDRVX4``). With the tile's run in place both checks passed.

================= ======================================================= ======================= ========
Trial             Change                                                  Result                  Time
================= ======================================================= ======================= ========
top_dead_trial    START clears the overrun flag                           0 of 4 steps failed     17 min
top_diode_trial   the top trial's change, router's metal bridges off      0 of 4 steps failed     17 min
top_trial         a lost record sets STATUS[5]                            0 of 4 steps failed     19 min
top_hold_trial    the top trial's change, hold margin 0.5 ns              0 of 4 steps failed     19 min
tile_trial        a slot ending in the noise sweep gives no valid cells   0 of 4 steps failed     16 min
================= ======================================================= ======================= ========

The stage's fixes
-----------------

Both branches failed on their first action, and were mended in the stage's scripts:

- The tie-off stopped the whole change (``FLW-0952 No sg13g2_tielo within 50 um has a load to
  spare``). The top's ties lie by its spare groups, and the first dead gate tried, the AND2
  of ``u_engine.clear``, was 68 um from the nearest tie with a load to spare. An input with no
  tielo in reach now keeps its net, and the stage names the gate (``FLW-0958``). An input that
  is already on a tie stays there.
- The diode went to the free spare diode nearest the net's driver. With bridges off, the
  fault of the top trial's change is on ``spare_25_inv_0/A``, at the far end of
  ``u_engine.clear`` (about 1,030 um), and a diode at the engine left it as it was. Each pin
  that the antenna report marks as violated now gets the spare diode nearest to it. The stage
  stops on a report that names no such pin (``FLW-0961``), names each diode (``FLW-0960``)
  and lists it with the spares taken.
- A ``next`` leaf on a bus bit was never found, because the database escapes the brackets of
  the register's name (``FLW-0953``).
- The route takes the router's own options from ``tools/eco_route.tcl``, and the new setting
  ``CHANGE_ANTENNA_BRIDGES`` (1 by default, bridges as before) lets a change leave every fault
  to the spare diodes.

The new trials
--------------

``top_dead_trial`` clears the overrun flag at START, so that a run started without CLEAR does
not show the previous run's overrun in STATUS[5]. OVERRUNS still counts until CLEAR. The
flag's new next state is built on 12 spares, and its run state is read from the next states of
``eng_status[0]`` and ``eng_status[1]``, because every net of ``u_engine.state[1]`` carries 8
loads, the kit's fanout limit (``FLW-0951`` on the first try). The release's A21O ``_21263_``,
the old next state of the flag, is left without a load, and all three of its inputs go to
``tie_group_sg13g2_tielo_53``::

    [INFO FLW-0955] ECO ties off 1 gates left without a load

The first design of this trial, CROSSINGS counting only the crossings that raise a candidate
or are dropped, tied off 9 gates and named a tenth out of reach, but failed sign-off's ir
check. Its activity run is the released workload, which checks every counter, so a trial may
change no figure that the workload reads. The new change passes the locked workload on its
RTL (``BENCH PASS``).

``top_diode_trial`` is the top trial's change with ``CHANGE_ANTENNA_BRIDGES = 0`` in its
``settings.mk``. With bridges on, as in ``top_trial``, the router mends the fault itself::

    [INFO ANT-0002] Found 1 net violations.
    [INFO ANT-0001] Found 1 pin violations.
    [INFO FLW-0960] ECO puts spare diode spare_25_antennanp_0 on net u_engine.clear, 1.4 um from pin spare_25_inv_0/A
    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.
    [INFO FLW-0957] ECO antenna faults left: 0, spare diodes used: 1

The fault was the Metal4 cumulative area ratio at ``spare_25_inv_0/A``, 251 against 200 in
the trial's first build, whose report the second check overwrites.

Counts
------

From ``build/eco/NAME/changes.txt``, the release's DEF against the change's, and the stage's
log. The stage counts the nets whose pins changed. The DEF also shows nets that the router
moved to make way.

=================================== ============== =============== ============ ============== ============
Figure                              top_dead       top_diode       top          top_hold       tile
=================================== ============== =============== ============ ============== ============
cells added, removed, moved,        0, 0, 0, 0     0, 0, 0, 0      0, 0, 0, 0   0, 0, 0, 0     0, 0, 0, 0
resized (sign-off's ``frozen``)
nets rerouted (stage, DEF)          33, 55         18, 28          18, 27       21, 30         21, 21
new nets                            12             6               6            8              7
longest rerouted net                1,081 um       1,028 um        1,027 um     1,032 um       603 um
spares taken                        12             8 with the      7            9              8
                                                   diode
dead gates tied off, left           1, 0           0, 0            0, 0         0, 0           0, 0
antenna faults before, after        0, 0           1, 0            0, 0         0, 0           0, 0
spare diodes used                   0              1               0            0              0
hold repair                         none           none            none         2 delay cells  none
=================================== ============== =============== ============ ============== ============

Changed ends
------------

On extracted wires, setup at the slow corner and hold at the fast corner, in ns
(``build/eco/NAME/timing.txt``):

=============== ====================================== =============== ===============
Trial           End                                    Before          After
=============== ====================================== =============== ===============
top_dead        ``u_buffer.overrun_flag``              +2.731, +0.264  +2.663, +0.297
top_diode       ``u_queue.lost_flag`` (spare flop)     new             +3.485, +0.419
top_diode       ``u_engine.eng_status[5]``             +5.197, +0.203  +4.266, +0.277
top             ``u_queue.lost_flag`` (spare flop)     new             +3.550, +0.418
top             ``u_engine.eng_status[5]``             +5.197, +0.203  +4.265, +0.277
top_hold        ``u_queue.lost_flag`` (spare flop)     new             +2.961, +0.669
top_hold        ``u_engine.eng_status[5]``             +5.197, +0.203  +3.548, +0.524
tile            ``dump_stale`` (spare flop)             new             +4.765, +0.268
tile            ``u_energy.cell_valid``                +4.570, +0.250  +4.151, +0.253
=============== ====================================== =============== ===============

The tile trial's figures are those of run eco-trial-3, since the tile is release 2.0's, and
its LEF is again equal to the release's. The hold trial's repair put ``spare_25_dlygate4sd3_0`` in front of the spare flop (estimated
hold 0.384 ns) and ``spare_08_dlygate4sd3_0`` in front of ``eng_status[5]`` (0.286 ns).

Sign-off and checks
-------------------

Each top trial's sign-off passed the same 20 checks. The dead-gate trial's::

    PASS  frozen       6 of 6 items passed, 94 s
    PASS  antenna      1 of 1 items passed, 42 s
    PASS  ir           2 of 2 items passed, 301 s
    PASS  lvs          11 of 11 items passed, 441 s
    PASS  drc          3 of 3 items passed, 990 s
    SIGNOFF PARTIAL acq_top-eco-top_dead_trial (not signed off): 20 passed

The worst slack of the top is +0.886 ns setup and +0.045 ns hold in both new trials. The own
checks passed in each: scan, ties (``every tie within 8 loads and 50 um``, with the dead
gate's inputs on a tie), flat timing in func and shift mode, the clock tree, hold buffers
(0.00% at the top) and spares (1.87% of cell area, reach 299.3 um, the spare diode counted
as taken). Each bench passed on the patched netlist and, with ``+expect_old``, on the
release's. The dead-gate trial's bench fails the other way round on the RTL.

Open
----

- The check of the antenna report (``FLW-0961``) has not been seen to fail on a bad report.
- At the top, a dead gate is rarely within 50 um of a tielo with a load to spare. Of the
  2,534 registers of the top whose change alone leaves a gate dead, 156 have every such gate
  in reach on the release's layout, so most changes will name their dead gates rather than
  tie them off.
- A cone cannot read a net at the fanout limit of 8, such as ``u_engine.state[1]``. The stage
  takes no spare buffer for a new branch, so such a change needs a ``next`` leaf.
- A trial must leave every figure of the released workload as it is, because sign-off's ir
  check runs it.

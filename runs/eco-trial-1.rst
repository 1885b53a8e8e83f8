Trial of the metal-only change stage
====================================

The stage (Implementation flow, Metal-only changes) was tried at each level on one change that
is not released. Each change lives under ``tests/eco/`` and runs from ``make eco-trial-NAME``.
The runs took the release layouts of the working build folder, whose routed tile DEF is the
one that run release-4 rebuilt from a fresh clone (the same SHA-256), at commits 58b752b to
b40f03f, on 4 threads beside other runs.

The changes
-----------

==================== =============================================== ===============================
Item                 Tile (``tile_trial``)                           Top (``top_trial``)
==================== =============================================== ===============================
fixes                a slot whose last sample comes in the           a record lost to a full
                     ``cfg_init`` cycle or during the noise          detection queue set no STATUS
                     initialisation sweep gave valid cells,          bit, so software polling
                     compared with stale or unwritten noise          STATUS[5] missed lost data
                     entries
new register         ``dump_stale``                                  ``u_queue.lost_flag``
changed register     ``u_energy.cell_valid``                         ``u_engine.eng_status[5]``
clock                ``clk``                                         ``clk``; reaches ``hclk`` only
                                                                     by the existing status
                                                                     transfer and its ``sync_2ff``
spare flop           ``spare_02_flop_clk_0``                         ``spare_17_flop_clk_0``
spare gates          2 inverters, 2 NAND, 2 NOR, AOI22, all in       3 inverters, NAND, NOR, OAI21,
                     group 02                                        in groups 10 and 17
dead gates tied off  0                                               0
==================== =============================================== ===============================

The change's registers were named in ``registers.txt``. The cones came from the patched RTL
synthesized onto the spares' functions, and every gate of them found a free spare of its cell.
Neither change left a gate without a load, so the tie-off step ran but changed nothing.

Own count
---------

From ``build/eco/NAME/changes.txt`` (the release's DEF against the change's) and the stage's log:

=================================== ========================= =========================
Figure                              Tile                      Top
=================================== ========================= =========================
cells added, removed, moved         0, 0, 0                   0, 0, 0
nets rerouted                       21 (7 new)                18 (6 new); 17 changed
                                                              pins, one moved by the
                                                              router
longest new connection              151.3 um                  472.4 um
                                    (``eco__16987_``, the     (``eco__12023_``)
                                    new next state of
                                    ``cell_valid``)
layers of the rerouted nets, um     Metal2 241 to 233,        Metal2 270 to 598,
(release, change)                   Metal3 378 to 740,        Metal3 280 to 1,211,
                                    Metal4 104 to 422,        Metal4 761 to 997,
                                    Metal5 571 to 807         Metal5 511 to 1,169
TopMetal1, TopMetal2                unchanged                 unchanged
antenna faults after the route      0 (no spare diode used)   0 (no spare diode used)
hold repair                         none needed               none needed
ties freed, without a load          1                         2
tile LEF                            equal to the release's    \-
time of make eco-build              66 s                      42 s
=================================== ========================= =========================

The first try of the tile wired the new flop's reset to the ``rst_n`` port's own net. The
LEF then differed from the release's in the antenna figures of ``rst_n`` alone, and the stage
stopped. A signal is now never taken from a net that reaches a port, and the LEF is equal.

Sign-off with the change's configuration
----------------------------------------

``make eco-signoff`` runs the logic, timing, layout and deck checks with
``signoff/LEVEL_eco.toml``. The function checks (bench, coverage, mutants, gatesim), ``rtl``
against the frozen RTL, the top's ``levels`` and the goals are not run: the locked benches and
goals test the released function, which the change alters.

Tile, ``build/signoff/eco-tile_trial``::

    PASS  frozen       6 of 6 items passed, 134 s
    PASS  equiv        6 of 6 items passed, 80 s
    PASS  crossings    2 of 2 items passed, 44 s
    PASS  slack        42 of 42 items passed, 261 s
    PASS  lvs          11 of 11 items passed, 694 s
    PASS  drc          3 of 3 items passed, 2862 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PARTIAL acq_tile-eco-tile_trial (not signed off): 21 passed; not run: lock, design,
    bench, coverage, mutants, gatesim, size, rtl, power, rebuilt, levels, faults, record

Its ``[frozen]`` figures: cells added 0, removed 0, resized 0, moved 0, nets rerouted 21. The
tile's DRC ran with the kit's extra rules. This run still held the goals, which the tile's
locked limits make the die area alone, so they passed. The first run of the same change
failed ``frozen`` on a start database written by a newer database version than sign-off's
reader; the start is now the release's DEF.

Top, ``build/signoff/eco-top_trial``::

    PASS  equiv        6 of 6 items passed, 44 s
    PASS  crossings    7 of 7 items passed, 58 s
    PASS  slack        48 of 48 items passed, 245 s
    PASS  frozen       6 of 6 items passed, 288 s
    PASS  lvs          11 of 11 items passed, 1562 s
    PASS  drc          3 of 3 items passed, 2266 s
    SIGNOFF PARTIAL acq_top-eco-top_trial (not signed off): 20 passed; not run: lock, design,
    bench, coverage, mutants, gatesim, size, rtl, power, rebuilt, levels, goals, faults, record

Its ``[frozen]`` figures: cells added 0, removed 0, resized 0, moved 0, nets rerouted 18. The
top's DRC runs the main rules, as its release does. A first run of the top with the goals in
passed the same 20 checks and failed the goals alone, on ``bench_cells_per_block`` and
``bench_replays_per_block``, which only the bench measures; the goals then left the trial's
list.

Timing before and after
-----------------------

Sign-off's worst slack does not move at either level, because the changed paths have more
slack than the worst ones. The changed endpoints, timed on the change's extracted parasitics
scaled for each corner:

================================== ===================== ===================== =================
Endpoint                           Setup, slow, release  Setup, slow, change   Hold, fast, change
================================== ===================== ===================== =================
tile ``u_energy.cell_valid`` D     +5.210 ns             +4.947 ns             +0.245 ns
tile ``spare_02_flop_clk_0`` D     \-                    +4.939 ns             +0.256 ns
top ``u_engine.eng_status[5]`` D   +6.068 ns             +5.423 ns             +0.314 ns
                                                                               (release +0.197)
top ``spare_17_flop_clk_0`` D      \-                    +3.880 ns             +0.425 ns
================================== ===================== ===================== =================

Worst slack of the whole level: tile setup +1.085 and hold +0.031 ns, top setup +0.935 and
hold +0.063 ns, before and after.

The project's checks on the patched layouts
-------------------------------------------

``make eco-checks`` runs scan, ties, flat timing in both modes, the clock tree, hold buffers
and spares, with the patched level and the release's other level:

- Tile: all 4 tile chains and all 20 top chains shift the pattern through, with the taken
  spare flop on its chain. Ties within bounds, one freed tie listed. Flat timing: func slow
  setup +0.746 ns, fast hold +0.032 ns; shift: setup +27.573 ns, hold +0.032 ns, tile scan
  entry hold +0.139 ns and exit +0.148 ns. Clock tree: 17,071 flops, the spare flop in use
  among them, insertion 2.986 ns, skew 0.221 ns. Hold buffers 0.48%. Spares 1.52% and 174.5 um.
- Top: the same chains pass, two freed ties listed, flat func slow setup +0.745 ns, fast hold
  +0.032 ns, shift setup +27.654 ns, hold +0.032 ns, clock tree as above, hold buffers 0.00%,
  spares 1.87% and 299.3 um.

Gate-level simulation
---------------------

``make eco-gatesim`` runs the change's own bench on the patched netlist and, with
``+expect_old``, on the release's netlist (the top's with the release's tile netlist):

::

    tile_trial patched netlist: TRIAL PASS
    tile_trial release netlist: TRIAL PASS
    top_trial patched netlist: TRIAL PASS
    top_trial release netlist: TRIAL PASS

On the tile's patched netlist the slot that ends during the sweep gives 0 valid cells and 32
statistic writes, and the next slot 32 valid cells. Without ``+expect_old`` the bench fails on
the release's netlist (``TRIAL FAIL 32 valid cells during the sweep, expected 0``), so it tells
the two apart.

Not exercised
-------------

- No gate was left without a load, so tying dead gates off ran on nothing.
- No antenna fault was left after the router's metal bridges, so no spare diode was taken.
- No hold miss came, and the hold repair with spare delay cells is not written.
- The top's change is on ``clk`` and reaches ``hclk`` through the existing transfer, so no
  ``hclk`` spare flop was taken.

Sign-off 5
==========

Whole sign-off runs of both levels with ``--record``, on the layouts of run gr-1 built stage by
stage in the working copy at 8 threads (commit 6ded906). Two changes moved the recorded
figures beyond what the record check allows: the tile's design bench is now the tile's own
bench (tile_tb, six runs on the model's tile cases) in place of the top's, and the
global-route step of both levels loads the slow corner alone (Global-route figure 1), with
the tile repairing setup after placement.

=================== ============================ ============================
Item                acq_tile (tile-signoff-5)    acq_top (top-signoff-5)
=================== ============================ ============================
verdict             SIGNOFF PASS (29 passed)     SIGNOFF PASS (30 passed)
setup slack         +1.045 ns (was +1.061)       +1.262 ns (was +1.225)
hold slack          +0.028 ns (was +0.062)       +0.105 ns (was +0.049)
cell area           416,664 um2 (was 417,829)    394,857 um2 (was 332,672)
wire length         985,110 um (was 992,167)     1,398,071 um (was 1,362,660)
power               23.43 mW (was 23.33)         120.93 mW (was 119.88)
static IR drop      0.069%                       0.076%
clock skew          0.150 ns                     0.060 ns
mutants, control    93.3%, 75.0% (tile bench)    90.0%, 75.0%
sign-off time       48 min (drc 46 min of it)    37 min (drc 33 min of it)
=================== ============================ ============================

``runs/signoff.csv`` took these figures. The top's cell area rose by 62,000 um2: with the
slow corner alone, the router's repair at global route now adds its cures for nets into and
over the tiles (5,316 buffers on 4,697 nets; the tools' notes give the message), which the
two-corner session had left out. No limit asks for them, and sign-off passes with them, so
they were kept in this release (README, known weaknesses). The tile's bench figures are now the tile's own:
256 cells and 8 replays per block, and 72 cycles from a slot's last sample to its last cell
(``bench_cell_latency_cycles``). The top keeps 1,024 cells per block and its 79-cycle loop
figure.

Tile power on the two workloads
-------------------------------

Until this run the tile's power was that of tile 0 under the top's workload run (run
tile-signoff-4, commit 9fcfc34). It now comes from the tile bench's own workload, which
drives one tile as the top does during a search (one broadcast sample a cycle in every
slot, eight slots a block, passes back to back).

To compare the two on one layout, the tile of this run was also judged with ``--only power``
and the earlier design description, whose bench is the top's with tile 0 as the instance
(a scratch copy of the working tree, not committed):

=============== ==================== ==================== ========
Power, typical  tile bench workload  top bench workload,  change
                (recorded)           tile 0
=============== ==================== ==================== ========
total           23.43 mW             23.11 mW             +1.4%
internal        17.11 mW             16.87 mW             +1.4%
switching       6.31 mW              6.23 mW              +1.4%
clock           4.46 mW              4.42 mW              +1.0%
SRAMs           0.189 mW             0.188 mW             +0.6%
=============== ==================== ==================== ========

The two workloads differ in their samples, codes and dwells, and the tile's own reads 1.4%
higher, within the spread that such a choice gives. The top
counts each tile with the tile's own run, so the top's power (120.93 mW) now takes four times
the tile bench's figure.

Tile mutants by its own bench
-----------------------------

The tile's bench alone catches 28 of 30 mutants and 15 of 20 in control logic, with 103
(``pass_group`` loaded on every cycle but a pass's first) and 111 (``cell_update`` without
reset) among them. The survivors, read one by one against Interface and behaviour:

======= ========================================= ================================================
Mutant  Change                                    Why no tile port shows it
======= ========================================= ================================================
1       ``in_slot_first`` without reset           every use is qualified by the same cycle's
                                                  ``in_valid``, which is reset
29      noise SRAM read in every idle cycle       changes ``cell_noise`` only while ``cell_valid``
                                                  is low, where the interface gives it no value;
                                                  the update's own reads hit the same address
96      ``pass_bank`` inverted                    the two statistics banks are renamed
                                                  consistently, since the held bank follows the
                                                  written one; it differs only if a slot is dumped
                                                  after a reset with no pass start, which no rule
                                                  defines
97      statistics bank 1 enabled every cycle     extra reads that no output register captures
98      ``pass_busy`` cleared before the last     gates only the noise datapath's clock early,
        write's grant                             after ``new_entry`` is loaded
99      ``slot_end`` without reset                acts only together with ``accumulate``, which
                                                  is reset
104     noise pass reads both banks               the accumulating bank's output register is
                                                  reloaded by its own read-modify-write read in
                                                  the edge before each use
======= ========================================= ================================================

Mutant 102 was set aside by the sign-off command's rule for RAM pins, and 105 proved
equivalent. Coverage by the tile's bench alone is 99.0% of lines and 98.0% of branches; the
uncovered items are the correlator span test that cannot be true at 32 correlators, the
statistic's saturation (70 to 140 passes of a full-scale signal), and the default arm of the
noise update's state case.

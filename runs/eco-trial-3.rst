Trial of the metal-only change stage, on release 2.0's layouts
==============================================================

``make eco-trial-tile_trial``, ``eco-trial-top_trial`` and ``eco-trial-top_hold_trial`` on the
routed layouts of release 2.0 (commit a40f4e5's flow, the layouts of runs signoff-7 and
release-6, which are equal by DEF). The trials' patches applied to 2.0's RTL unchanged: the
queue's restructure left its sequence and loss block, which the top trials change, as it was.
The trial benches now take the period from the design files (6.25 ns) and stop without it.
Each trial still starts from the base.

================= ===================================================== ========================
Trial             Steps                                                 Result
================= ===================================================== ========================
tile_trial        build, gate-level bench, sign-off, own checks         0 of 4 steps failed
top_trial         build, gate-level bench, sign-off, own checks         0 of 4 steps failed
top_hold_trial    build, gate-level bench, sign-off, own checks         0 of 4 steps failed
================= ===================================================== ========================

Every trial added, removed, moved and resized no cell. The tile trial rerouted 21 nets (7 new,
longest ``u_energy.e3_valid`` at 603 um), the top trial 23 (6 new) and the hold trial 27
(8 new). Each trial's netlist passed its bench with the change, and the release's netlist
with the old behaviour.

Changed ends on extracted wires, setup at the slow corner and hold at the fast corner, in ns:

=========================== ====================================== =============== ===============
Trial                       End                                    Before          After
=========================== ====================================== =============== ===============
tile_trial                  ``dump_stale`` (spare flop)            new             +4.765, +0.268
tile_trial                  ``u_energy.cell_valid``                +4.570, +0.250  +4.151, +0.253
top_trial                   ``u_queue.lost_flag`` (spare flop)     new             +3.482, +0.414
top_trial                   ``u_engine.eng_status[5]``             +5.267, +0.177  +4.271, +0.282
top_hold_trial              ``u_queue.lost_flag`` (spare flop)     new             +2.894, +0.648
top_hold_trial              ``u_engine.eng_status[5]``             +5.267, +0.177  +3.640, +0.527
=========================== ====================================== =============== ===============

The hold trial sets a hold margin of 0.5 ns, above the 0.383 and 0.297 ns that its two
registers reach on their spares, so the hold repair acted: it put ``spare_25_dlygate4sd3_0``
in front of the spare flop and ``spare_08_dlygate4sd3_0`` in front of
``u_engine.eng_status[5]``, which raised their fast hold to +0.648 and +0.527 ns for 0.59 and
0.63 ns of setup. Since release 2.0 the top's groups hold one delay cell each, and the repair
took them from two groups.

Each trial's own checks (scan with the taken flops, ties, flat timing in func and shift
mode, clock tree, hold buffers and spares still free) passed: the tile's spares still free
read 1.48% of its cell area, and the top's 1.91% within 299.3 um.

Not exercised, as before: the tie-off of a gate left without a load and a spare diode, since
no trial left a dead gate and the router's metal bridges cured every antenna fault.

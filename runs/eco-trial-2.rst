Trial of the metal-only change stage, second pass
=================================================

The stage was changed for release 1.4 (ports as cone ends, the release's nets as leaves, the
choice of spares by a timing search, hold repair with spare delay cells), so its trials under
``tests/eco/`` were run again from the release layouts of the working build folder, at
commits 4d5c04f to d9891d6, beside other runs. Each trial still starts from release 1.3's
routed layout. A third trial, ``top_hold_trial``, is the top trial with its hold margin set to
0.5 ns in its ``settings.mk``, above the slack that its registers reach, so that the hold
repair must act.

Results
-------

=================================== ======================== ======================== ========================
Figure                              Tile (``tile_trial``)    Top (``top_trial``)      Top (``top_hold_trial``)
=================================== ======================== ======================== ========================
steps of ``make eco-trial-NAME``    0 of 4 failed            0 of 4 failed            build and own checks
                                                                                      only: passed
cells added, removed, moved         0, 0, 0                  0, 0, 0                  0, 0, 0
seed wired, worst setup on          5, +5.078 ns             4, +5.170 ns             4, +4.553 ns after the
estimated wires                                                                       repair
new register's spare flop           ``spare_05_flop_clk_0``  ``spare_22_flop_clk_0``  ``spare_22_flop_clk_0``
nets rerouted                       26 (7 new)               19 (6 new)               22 (8 new)
hold repair                         none needed              none needed              2 spare delay cells
sign-off (logic, timing, layout,    20 passed; LEF equal to  20 passed                not run
decks)                              the release's
gate-level bench, patched and       TRIAL PASS, TRIAL PASS   TRIAL PASS, TRIAL PASS   not run
release netlists
=================================== ======================== ======================== ========================

Slack of the top trials' changed registers on the extracted wires, ns:

=================================== ================== ================== ================== ==================
Register                            Top trial, slow    Top trial, fast    Hold trial, slow   Hold trial, fast
                                    setup              hold               setup              hold
=================================== ================== ================== ================== ==================
``u_queue.lost_flag``               +5.328             +0.285             +4.709             +0.523
``u_engine.eng_status[5]``          +5.460             +0.313             +4.822             +0.555
=================================== ================== ================== ================== ==================

The repair put ``spare_22_dlygate4sd3_0`` and ``spare_10_dlygate4sd3_0`` in front of the two D
pins, each after the timer estimated its hold slack below the margin (0.291 and 0.358 ns),
and raised the routed hold slack at the fast corner by 0.24 ns each, at a cost of 0.62 and
0.64 ns of setup. The top's hold-buffer share rose from 0.00% to 0.01%. The hold trial's own
checks (scan, ties with the planted unloaded tie, flat timing in both modes, clock tree, hold
buffers, spares) passed.

What was not exercised
----------------------

None of the trials or the released change left a gate without a load, so the tie-off of dead
gates ran on nothing. The router's metal bridges cured every antenna fault after the route,
so no spare diode was used.

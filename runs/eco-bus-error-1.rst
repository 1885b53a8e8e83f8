Bus errors in metal, the design of the change
=============================================

The change ``eco/top_bus_error`` gives the AHB slave its ERROR response on release 1.3's
routed top (Interface and behaviour, Bus errors). These runs took the release layouts of the
working build folder, whose routed top DEF is the one that run release-4 rebuilt, at commits
ba6662c to 7e1d6a8, on 6 to 8 threads beside other runs. Each design of the change was taken
through the stage up to its timing check on the chosen spares, which stops the stage on a
setup miss (Implementation flow, Metal-only changes).

Designs of the change
---------------------

The first design followed the plan's suggestion literally: one ``hclk`` spare flop took the
whole ERROR decision from the bus in the address phase, and a second marked the second cycle.
The decision is a decode of ten address bits, the write and size bits and the select. Mapped
onto the spares' functions it took 42 gates, 13 of them inverters, and each spare group holds
only two inverters, two NAND, two NOR and one each of the complex gates. The cone spread over
six groups, 11 levels deep:

.. code-block:: text

   ahb_haddr[10] (in)                   5.874
   input1836/X (sg13g2_buf_1)           6.306
   spare_10_nor2_0/Y (sg13g2_nor2_1)    7.607
   spare_06_nand2_1/Y (sg13g2_nand2_1)  8.993
   ...
   spare_11_o21ai_0/Y (sg13g2_o21ai_1) 17.035
   data required time                  10.129
   slack (VIOLATED)                    -6.907

The designs that followed kept the cones small and took the logic that the release already
has from its own nets:

================================================ ===== ====================================
Design                                           Gates Worst setup on estimated wires, ns
================================================ ===== ====================================
one decision flop fed from the bus               42    -6.907 (the decision flop)
decision in the data phase from the release's    30    -1.707 (an address flag), -0.101
phase registers, two address flags with an             (``ahb_hreadyout``)
enable
three address flags without an enable            27    -1.719 (``ahb_hresp``)
kind of transfer from the next state of          36    -2.017 (the address-gap flag), with
``phase_hold`` into two flags, two address             every other end met
flags, each cone packed into the groups nearest
its end
kind of transfer from the next states of four    31    -0.596 (the address flag)
phase registers, one address flag, spares
chosen by a timing search
the same with two address flags, the search      30    +0.278 (``ahb_hresp``), every end met
over six seeds and the best wired (released)
================================================ ===== ====================================

In the released design five ``hclk`` spare flops hold the decision (``write_error``,
``read_valid``, ``address_high``, ``address_gap``) and the second cycle (``error_second``). Two
of them take the release's next states of ``phase_valid``, ``phase_write``, ``phase_word`` and
``phase_hold``, which already hold while ``ahb_hready`` is low, so they need no enable, and
the data phase answers through three or four gates. The search's model is pessimistic by 0.3
to 2 ns against the timer, so each of its six choices was wired and timed by the timer before
the best was kept:

.. code-block:: text

   [INFO FLW-0973] ECO choice of seed 1: worst setup slack -0.637 ns on estimated wires
   [INFO FLW-0973] ECO choice of seed 3: worst setup slack 0.065 ns on estimated wires
   [INFO FLW-0973] ECO choice of seed 5: worst setup slack 0.278 ns on estimated wires
   [INFO FLW-0974] ECO wires the choice of seed 5

The result
----------

From ``build/eco/top_bus_error/changes.txt`` and ``timing.txt``:

=================================== ==================================================
Figure                              Value
=================================== ==================================================
cells added, removed, moved         0, 0, 0
spares taken                        5 ``hclk`` flops (groups 03, 04, 07, 10, 11), 30
                                    gates in groups 04, 06, 07, 10, 11, 14, 20 and 22,
                                    and the buffer of group 11 for ``ahb_hresp``, 96 um
                                    from its pin
release nets read                   ``ready_base`` (input of the port buffer
                                    ``output1953``), the D inputs of four phase registers
nets rerouted                       107, 85 with changed connections, 31 new (one of
                                    them the freed tie's own net, which has no load and
                                    no wire)
wire of the rerouted nets, um       Metal2 868 to 1,499, Metal3 1,033 to 2,980, Metal4
(release, change)                   3,716 to 10,363, Metal5 515 to 7,983, TopMetal1 643
                                    to 2,926
antenna faults                      5 after the global route, none after the detailed
                                    route (metal bridges); no spare diode used
hold repair                         none needed (every changed register above 0.05 ns)
tie freed                           ``_21422__1``, which held ``ahb_hresp``; it keeps its
                                    output on a net of its own, since sign-off's cell
                                    count takes a cell with no connection as removed
=================================== ==================================================

Slack of the changed ends on the extracted wires, release (before) and change (after), ns:

====================== ======== ======== ======== ======== ======== ======== ======== ========
End                    Release  Release  Release  Release  Change   Change   Change   Change
                       slow     slow     fast     fast     slow     slow     fast     fast
                       setup    hold     setup    hold     setup    hold     setup    hold
====================== ======== ======== ======== ======== ======== ======== ======== ========
``ahb_hreadyout``      +3.220   +0.692   +4.469   +0.230   +2.288   +0.967   +4.155   +0.313
``ahb_hresp``          tied     tied     tied     tied     +1.849   +1.184   +4.003   +0.395
``write_error``        spare    spare    spare    spare    +2.039   +0.886   +3.722   +0.300
``read_valid``         spare    spare    spare    spare    +1.552   +1.204   +3.566   +0.389
``address_high``       spare    spare    spare    spare    +2.095   +1.429   +3.812   +0.466
``address_gap``        spare    spare    spare    spare    +0.576   +1.880   +3.316   +0.610
``error_second``       spare    spare    spare    spare    +6.801   +0.654   +8.668   +0.231
====================== ======== ======== ======== ======== ======== ======== ======== ========

A new register's end in the release is its spare flop, whose data input was tied, and the
release's ``ahb_hresp`` was held by a tie, so neither had a timed path before.

Hold repair
-----------

No changed register of this change needed the hold repair. It was shown on the top trial
with its hold margin set to 0.5 ns in ``tests/eco/top_hold_trial/settings.mk``, above the
0.291 and 0.358 ns that its two changed registers reach on their spares, so that the repair
had to act:

.. code-block:: text

   [INFO FLW-0969] ECO puts spare spare_22_dlygate4sd3_0 in front of spare_22_flop_clk_0/D
                   (u_queue.lost_flag$_DFFE_PP0P_): hold slack 0.291 ns, margin 0.500 ns
   [INFO FLW-0969] ECO puts spare spare_10_dlygate4sd3_0 in front of
                   u_engine.eng_status\[5\]$_DFF_PP0_/D (u_engine.eng_status[5]$_DFF_PP0_):
                   hold slack 0.358 ns, margin 0.500 ns
   [INFO FLW-0970] ECO hold repair: 2 spare delay cells

Each delay cell raised the estimated hold slack to 0.528 and 0.603 ns and cost 0.62 ns of
setup, with no cell added, removed or moved. That trial is a test of the stage and is not
released.

Sign-off before the release
---------------------------

The change's configuration ran whole once before the release (run signoff-6, commit 627b188
with its layout, 6 threads beside other runs), and renewed ``runs/signoff.csv`` with
``--record``. 31 checks passed, among them bench, gate simulation, coverage, mutants (90.0%
and 75.0%), the five planted faults, ``[frozen]``, equivalence, structure, timing in both
modes, the electrical check, DRC and LVS. One failed, the change's own goal on removed cells:

.. code-block:: text

   FAIL  goals        6 of 7 items passed, 0 s
           fail cells_removed: 1 (at most 0)

The cell was the freed tie. Sign-off counts a cell with no connection as removed, although it
stays in place and ``[frozen]`` showed no change. The stage now keeps a freed tie's output on a
net of its own, with no load and no wire (commit 4d5c04f). A partial run on that layout gave
``cells_removed`` 0 and passed ``[frozen]``, structure, equivalence, timing, the electrical
check, routing, antennas and LVS. The recorded figures are unchanged by it.

What was not run
----------------

The search and its model are the project's own, and the timer's check of the chosen spares is
on wires estimated from the placement; sign-off's extraction judges the routed result.

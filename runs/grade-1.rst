Grade 160 MHz, placement 1
==========================

The first synthesis and placement of both levels at 6.25 ns, with release 1.4's RTL and
flow and only the period changed. The top was placed with release 1.4's tile views (140 MHz
build), since the tile was not yet routed at 6.25 ns, so its figures there are estimates.

Synthesis
---------

The tile synthesized to 19,167 cells and 457,581 um2 (release 1.4: 19,083 cells and
456,414 um2), an estimate of the layout missing 6.25 ns by 0.005 ns. The tile's utilization
at global placement was unchanged, so the synthesis took 1,167 um2 of the 4,600 um2 of room
that the floor-plan check leaves.

Tile
----

Placement kept +0.306 ns against its margin of 0.85 ns, and 189 ends were under the margin.
The worst ends were the statistics SRAMs' read paths, with no logic on them::

    u_energy.g_bank[1].u_stat.u_macro/A_DOUT[15]   5.407 ns after the ideal clock edge
    u_energy.g_bank[1].data[15]$_DFF_P_/D           slack +0.306 ns (setup 0.336 ns)

The SRAM's clock to output at the slow corner is 5.4 ns, which no repair can shorten. The
repair works from the worst end, so it stopped there ("further steps gained less than they
cost") and left the logic paths behind it (NCO phase +0.41, energy +0.51 to +0.59, bank
sums +0.61, ``cell_noise`` outputs +0.64, noise scaling +0.68 ns) unrepaired.

The clock-tree step clocks each SRAM 0.6 ns ahead of the flops, so the read paths gain that
time once the tree is built, but the ideal clock of placement did not carry the advance.

Top
---

Placement kept +0.748 ns against its margin of 1.00 ns, with 268 ends under it:

========================================== ========= ===== ==========================================
End                                        Slack, ns Ends  Path
========================================== ========= ===== ==========================================
``u_tile3/rst_n``                          +0.748    1     ``u_rst_sync.u_sync.data_out``, the bypass
                                                           mux and 12 repair buffers in a chain
                                                           through the top's registers
``u_queue.entry_data[*]``                  +0.808    256   ``det_ready`` (3.2 ns budget) through the
                                                           pop, the kept entries and the load
                                                           condition
``u_tile2/rst_n``                          +0.89     1     as ``u_tile3``
``u_cfar.threshold[*]``                    +0.91     36    ``in_mode`` through the alpha mux into the
                                                           16x16 multiply
========================================== ========= ===== ==========================================

What followed
-------------

- Tile: the ideal clock carries the SRAM advance before the tree is built (run grade-2).
- Top: the tile reset pins get a branch of their own (run grade-2), and the queue and the
  threshold are restructured in the RTL (run grade-3).

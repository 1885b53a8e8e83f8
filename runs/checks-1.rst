Project checks 1
================

The project's own checks, those that sign-off does not make, were run with ``make checks``
at commit ``4ef4b3c`` on the routed tile (``6_final.odb``, sha256 ``77bc44a58bc2``) and the
routed top (``6_final.odb``, ``cab5d4488ea4``), each timed with its own extracted SPEF. Each
check was also run once on its planted fault with ``make checks-faults``. All checks use 2
threads and write under ``build/checks/``.

================ ============================ =====================================================
Check            Command                      Result
================ ============================ =====================================================
scan shift       ``make check-scan``          PASS, 4 tile and 20 top chains
unknown outputs  ``make check-unknowns``      PASS, 5 outputs known after reset
flat timing      ``make check-flat-timing``   PASS, setup +0.441 ns slow, hold +0.083 ns fast
clock tree       ``make check-clock-tree``    PASS, insertion 2.821 ns, skew 0.135 ns
outline          ``make check-outline``       PASS, tile 52.1% at 1.383:1, top 2:1, channels 39.90 um
hold buffers     ``make check-hold-buffers``  PASS, tile 0.43%, top 0.00% of cell area
IR drop          ``make check-ir-drop``       FAIL, tile 0.076% on VDD, no whole run of the top
================ ============================ =====================================================

The inputs are make variables. By default each level's latest database of the flow is taken
(``6_final.odb`` down to ``3_place.odb``), with ``6_final.spef`` where it exists and the
placement's estimate otherwise, so that ``make checks CHECK_TILE_DB=... CHECK_TILE_SPEF=...``
times any other pair.

Scan shift
----------

Each level's netlist is written from its database, and its chains are traced there from
``scan_in[k]`` through SCD and Q to ``scan_out[k]``, across a tile from its ``scan_in[c]`` to
its ``scan_out[c]``. The simulator then runs the netlist from X with the kit's cell models,
``scan_en`` and ``test_mode`` at 1, the resets away and the functional inputs at 0, and shifts
a hashed pattern into all chains at once. After the chain's length in edges every bit must
come out as it went in, so that a chain one flop short, one flop long, inverted or broken
fails within a few bits.

========== ====================== ================== ========================
Level      Chains                 Flops per chain    Bits checked per chain
========== ====================== ================== ========================
tile       0 to 3                 913, 913, 913, 914 129 to 130
top        0 to 15 (the tiles)    913 or 914         146 to 147
top        16 to 18               777, 777, 778      282 to 283
top        19 (``hclk``)          931                129
========== ====================== ================== ========================

Cells switch without delay, so a flop behind a deeper branch of a clock tree could take its
neighbour's new value. On a pair of chained flops the simulator was seen to settle a clock
path of 30 buffers, and one through a clock gate, before either flop captured, and the routed
trees shift correctly.

Unknown outputs
---------------

A monitor bound beside the top-level bench counts unknown values of ``det_valid``,
``ahb_hreadyout``, ``ahb_hresp``, ``scan_out`` and, while ``det_valid`` is high, ``det_data``,
from four edges after each reset is released, in the four-state run ``workload``. All were
known at 101,329 ``clk`` and 72,348 ``hclk`` edges. The run queues only two records, so
``det_data`` was judged on two edges.

Flat timing
-----------

Both netlists are linked under ``acq_top``, the top's SPEF is read, and the tile's SPEF is
read once for each of ``u_tile0`` to ``u_tile3``. The top's constraints are then read in
``func`` mode with propagated clocks. Every net was annotated. Each corner is a session of its
own, beside one for the tile with its own constraints and one for the top with the tile's
timing view. Endpoints inside a tile count for the tile.

======= ====== ===== ========= ========== =========== ==============================================
Corner  Check  Level Own, ns   Flat, ns   Change, ns  Worst flat endpoint
======= ====== ===== ========= ========== =========== ==============================================
slow    setup  tile  +0.512    +0.441     -0.071      ``u_tile0/u_nco.bin_base[31]``
slow    setup  top   +1.002    +1.002     +0.001      ``u_queue.entry_data[185]``
slow    hold   tile  +0.211    +0.211     0           ``u_tile0/.../u_stat.u_macro/A_DIN[11]``
slow    hold   top   +0.252    +0.252     -0.001      ``u_buffer.sample_data[4]``
fast    setup  tile  +1.659    +4.260     +2.601      ``u_tile0/u_nco.bin_base[31]``
fast    setup  top   +2.573    +2.553     -0.021      ``u_queue.entry_data[185]``
fast    hold   tile  +0.083    +0.083     0           ``u_tile1/.../u_stat.u_macro/A_DIN[11]``
fast    hold   top   +0.069    +0.087     +0.019      ``u_buffer.sample_data[4]``
typ     setup  tile  +1.256    +2.847     +1.591      ``u_tile0/u_nco.bin_base[31]``
typ     setup  top   +2.005    +1.989     -0.016      ``u_queue.entry_data[185]``
typ     hold   tile  +0.137    +0.137     0           ``u_tile0/.../u_stat.u_macro/A_DIN[11]``
typ     hold   top   +0.138    +0.152     +0.015      ``u_buffer.sample_data[4]``
======= ====== ===== ========= ========== =========== ==============================================

The tile's own worst setup endpoint is the output ``cell_noise[3]`` against its 4.5 ns budget,
which the flat design meets with room, so flat setup in the tile is better at the fast and
typical corners. At the slow corner the flat worst is the path from ``in_tile_id[1]`` to
``u_nco.bin_base[31]``, 0.071 ns worse than in the tile alone. The top ties ``tile_id``, and
with these constants the timer takes other arcs through the carry chain. The same path in the
tile alone gives +0.200 instead of +0.745 ns at placement when ``tile_id`` is held at 0 by case
analysis, so this is the constant and not the wires.

Clock tree
----------

From the same flat session at the slow corner, the rising arrival of ``clk`` (late derate) at
every flop and SRAM clock pin:

============================== ====================== ===========
Item                           Measured               Limit
============================== ====================== ===========
tile clock pins                1.514 to 1.523 ns
SRAM clock pins (14)           2.126 to 2.187 ns
flops on ``clk`` (16,944)      2.686 to 2.821 ns
insertion                      2.821 ns               5.1 ns
skew over the flops            0.135 ns               0.7 ns
============================== ====================== ===========

The SRAMs are clocked ahead of the flops by 0.50 to 0.70 ns.

Outline and hold buffers
------------------------

The tile is held to its floor plan at global placement, where utilization is defined: 52.1%
at 1.383:1, and every other item of the floor-plan check passes. On the routed top the die is
3,552.00 x 1,776.00 um (2.0000:1), the four tiles lie inside it, and both channels are
39.90 um.

A hold buffer is a delay cell, which only hold repair may use, or a cell that hold repair
named ``hold<N>``. In the tile all 90 delay cells carry such names, and 155 cells take
1,785 of 413,484 um2 (0.43%). The top has one, 7 of 326,931 um2.

IR drop
-------

The check reads the drop of each rail from the newest whole sign-off run of each level, one
that is not early and left no check out. For the tile that is ``acq_tile-full-1``, on the
same routed tile:

====== ========== ========== ============================================
Rail   Drop       Share      Worst cell
====== ========== ========== ============================================
VDD    0.076%     1.5%       ``clkbuf_leaf_12_clk``, 0.912 mV
VSS    0.0675%    1.5%       ``clkbuf_5_4__f__00088_``, 0.81 mV
====== ========== ========== ============================================

The top had no whole run yet, so the check fails as it must.

Planted faults
--------------

Each fault is applied to a copy (the database in memory, a copy of the RTL or a report in a
folder of its own), and each check failed on it.

============== ======================================== ==========================================
Check          Fault                                    Seen
============== ======================================== ==========================================
scan shift     a clock gate's SCE on its functional     all 4 tile chains wrong from their first
               enable (``scan_clock_gate.tcl``)         bit out
unknowns       the queue's valid flags without reset    ``det_valid`` unknown at all 106 edges
               (``unknowns_queue_reset.sed``)
flat timing    delay cells for the tile's 1,865 data    setup -5.906 ns at slow
               buffers
               (``flat_timing_slow_buffers.tcl``)
clock tree     delay cells for the top's first four     insertion 5.635 ns
               trunk buffers
               (``clock_tree_slow_trunk.tcl``)
outline        ``u_tile0`` 10 um further north          channel 49.90 um
               (``outline_channel.tcl``)
hold buffers   5,000 delay cells added                  16.85% of cell area
               (``hold_buffers_padding.tcl``)
IR drop        a report with 2.1% on VDD                VDD over its 1.5% share
               (``ir_drop_report.json``)
============== ======================================== ==========================================

Not checked
-----------

Flat timing covers ``func`` mode only, and one extracted SPEF per level serves all three
corners. Skew is the spread of late arrivals, without the early derate. The top's IR drop
waits for its whole sign-off run.

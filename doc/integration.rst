Integration notes
=================

The acquisition engine ``acq_top`` is a hard block of the receiver chip. It
holds four placed copies of the hardened tile ``acq_tile`` and its own top
logic, and it is delivered as a layout with its timing and physical views.
These notes give what the chip around it must provide and may assume.

The block
---------

=================== ========================================================
Item                Value
=================== ========================================================
outline             2:1 rectangle, about 3,210 by 1,605 um until RTL freeze
signal layers       Metal1 to TopMetal1
supply              TopMetal2 straps over the whole block
clock pin           ``clk`` at the south-west corner
west edge           ``smp_valid``, ``smp_data``, at mid-height
east edge           ``det_valid``, ``det_data``, ``det_ready``, at mid-height
north edge          ``hclk``, ``hresetn`` and the ``ahb_*`` ports
south edge          ``rst_n`` at the west end, ``scan_en``, ``test_mode``,
                    ``scan_in``, ``scan_out``
=================== ========================================================

The outline is an estimate that trial synthesis replaces, and it is fixed at
RTL freeze. The ports, their functions and budgets are listed in Interface
and behaviour, section Ports.

Tile abstract
-------------

The top places the tile's abstract four times, and the chip sees the tiles
only inside the block. The abstract is what the top's floorplan, routing and
timing read.

=================== ========================================================
Item                Value
=================== ========================================================
outline             1,173.12 by 847.94 um (1.383:1), fixed at RTL freeze
signal pins         all on the master's west edge
clock pin           ``clk`` at the master's south-west corner
supply pins         TopMetal1 straps, ``VDD`` and ``VSS``
obstruction         Metal1 to Metal5 over the whole tile
placements          NE (R0), NW (MY), SW (R180), SE (MX)
tie-offs            ``tile_id``, a different value for each instance
=================== ========================================================

Every functional pin of the tile is registered inside it, so each timing arc
of its Liberty view runs from the clock pin to an output or from an input to
a register. ``clk``, ``rst_n``, ``scan_en``, ``test_mode`` and the scan pins
are not registered at the tile edge. ``rst_n`` at the tile is the top's
synchronized reset.

The abstract has no antenna figures. The top therefore places an antenna
diode beside each tile input and beside each gate that a tile output drives.
The block's own LEF is built the same way and has none either, so the chip
needs the same diodes at the block's pins.

The top is timed through the tile's Liberty view, which leaves out paths
inside the tile, so our own flat timing run reads both levels' netlists and
parasitics and checks the skew and the paths that cross the tile edge.

Clocking
--------

The chip's clock generator drives ``clk`` at the south-west corner pin. The
insertion from that pin to any flop or SRAM of the block is at most 5.1 ns at
the slow corner, the cap that balances the block with the tracking block.
The routed block reaches its flops at 2.82 to 2.98 ns, a skew of 0.16 ns
against the limit of 0.7 ns over every flop of the block (flat timing of both
levels, run top-route-2). SRAM clock pins are fed about 0.6 ns ahead of their
flops.

``hclk`` comes from the fabric on the north edge and is asynchronous to
``clk``. Its tree is local to the AHB slave.

In ``shift`` mode both clocks run at 25 MHz (40 ns), and ``scan_en`` and
``test_mode`` are held at 1. In ``func`` mode both are held at 0. Neither
signal may toggle in functional operation.

Port budgets and the arrival window
-----------------------------------

The port budgets count from the mean clock arrival at the block's own port
registers, not from the clock pin. A budget counted from the pin would put
the earliest sample change about 2.9 ns ahead of our capturing edge. Write
``M`` for that mean arrival of the port's clock.

The outside registers of the down-converter, the tracking loops and the
fabric are taken to be clocked at ``M`` as well. Each neighbouring block must
clock its registers on these ports within 0.3 ns of ``M``, the same window
that sign-off holds our own port registers to. An offset inside the window
is part of the neighbour's share of the budget.

=================== ======= ===================================================
Ports               Clock   The neighbour's share, counted from ``M``
=================== ======= ===================================================
``smp_*``           clk     data at our pin by ``M`` + 2.9 ns, and not
                            changed before ``M``
``det_valid``,      clk     wire and setup at the tracking loops' register
``det_data``                within 3.2 ns before the next edge, and hold
                            needing nothing after ``M``
``det_ready``       clk     at our pin by ``M`` + 3.2 ns, and not changed
                            before ``M``
``ahb_*`` inputs    hclk    at our pins by ``M`` + 5.0 ns, and not changed
                            before ``M``
``ahb_*`` outputs   hclk    wire and setup at the fabric's register within
                            4.5 ns before the next edge, and hold needing
                            nothing after ``M``
``scan_in``,        shift   10 ns each way on the 40 ns shift clock
``scan_out``
=================== ======= ===================================================

For example, a down-converter register clocked 0.2 ns after ``M`` has 2.7 ns
for its clock to output and the wire to ``smp_data``. A tracking-loop
register clocked 0.2 ns late gains 0.2 ns of setup and needs 0.2 ns more
hold from its own wiring.

Resets
------

Either reset may be asserted alone and at any time, and the two may be
released in either order.

- ``rst_n`` may be asserted and released asynchronously to ``clk``. Its
  release passes a synchronizer on ``clk``, so ``clk`` must run for the
  engine to leave reset. With ``test_mode`` high the synchronizer is
  bypassed and the tester controls the reset directly.
- ``hresetn`` must be released synchronously to ``hclk``, as AHB-Lite
  requires. The slave uses it without a synchronizer, so a transfer in the
  first cycle after its release is served.
- A fabric reset alone leaves the engine running with its last configuration.
  It returns the staging and held sets to their reset values, so software
  must write them again before the next COMMIT.
- An engine reset alone leaves the register file as it was. On release the
  engine is stopped and requests the held set. Writes to COMMAND and to the
  configuration registers get wait states until that reload ends.
- ``rst_n`` must stay low for at least 3 ``hclk`` cycles less 2 ``clk``
  cycles, 15.7 ns with both clocks at speed, so that the slave drops a
  transfer in flight before the engine can take it. A reset generator that
  holds ``rst_n`` for 2 ``hclk`` cycles (20 ns) keeps the rule with room for
  the flops' own delays. ``hresetn`` must stay low for at least one ``hclk``
  cycle.

No SRAM is cleared by reset, and none needs to be. Samples are ignored and
``det_valid`` is low while ``rst_n`` is asserted.

Programming sequence
--------------------

Software writes 32-bit words only (``ahb_hsize = 2``). A write to COMMAND or
to a configuration register may get wait states while a transfer is in
flight, so no polling is needed between the steps below.

==== ============================== =========================================
Step Access                         Effect
==== ============================== =========================================
1    read ID (0x000)                ``[31:8]`` is 0x414351, ``[7:0]`` the
                                    correlator count
2    write 0x010 to 0x030           carrier, code, dwell, threshold and noise
                                    settings into the staging set
3    write COMMAND (0x004) = 0x9    COMMIT and START. The engine writes its
                                    noise entries, loads its delay lines and
                                    runs
4    read STATUS (0x008)            ``[2]`` falls when initialising ends,
                                    ``[0]`` stays high while running
5    read the counters              a snapshot at most 32 cycles old on each
                                    clock
6    write COMMAND = 0x2            STOP. The current pass finishes and any
                                    candidate is dropped
7    read STATUS until ``[0]`` = 0  stopped
8    write COMMAND = 0x4            CLEAR, at any time
==== ============================== =========================================

To change the configuration, stop the engine (steps 6 and 7) and repeat
steps 2 and 3. A START while the engine is still stopping is ignored, so
software must see STATUS ``[0]`` low first. A COMMIT alone while running is
held and applied when the engine next stops.

Detections leave on ``det_data`` whenever ``det_valid`` and ``det_ready``
are high. The tracking loops may hold ``det_ready`` low, and the replays go on.
Records that find the four-entry queue full are lost, counted in LOST, and
show as a gap in the sequence numbers.

Hand-off views
--------------

The Makefile builds every view below from a clean checkout. None has been
built yet, because the RTL is not complete.

=============================== ======================= =====================
View                            ``acq_tile``            ``acq_top``
=============================== ======================= =====================
GDS                             yes                     yes, tiles merged
LEF abstract                    yes                     yes
Liberty, slow 1.08 V 125 C      yes                     yes
Liberty, fast 1.32 V            yes                     yes
netlist                         yes                     yes
SPEF, each corner               yes                     yes
SDC, ``func`` and ``shift``     yes                     yes
=============================== ======================= =====================

The flow is handed over with them. That is the technology set-up generated
from the installed kit, the cell lists, the per-layer RC table and the record
of setup margins by stage.

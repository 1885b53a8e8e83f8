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
outline             3,461.28 by 1,730.64 um (2:1), since release 1.2
clocks              ``clk`` 160 MHz (6.25 ns) from release 2.0, 140 MHz
                    up to release 1.4; ``hclk`` 100 MHz
signal routing      Metal1 to TopMetal1
supply              ``VDD`` and ``VSS`` straps on TopMetal2 over the whole
                    block (see Power)
keep-out            the whole outline, on every layer up to TopMetal2
=================== ========================================================

Release 2.0 is the 160 MHz grade of release 1.4 in a new mask set. Its pins,
pin order and port budgets in nanoseconds are release 1.4's, so it drops into
the same slot. Two things at the ports differ: ``ahb_hresp`` is driven by the
RTL (see Programming sequence), and ``rst_n`` needs no least pulse beyond 1 ns
(see Resets).

The block's own wiring spreads over the whole outline on every signal layer,
and its supply straps cover it on TopMetal2, so the chip routes nothing across
it. The ports, their functions and budgets are listed in Interface and
behaviour, section Ports.

Every signal pin is a 0.2 by 0.72 um shape on the die edge, its long side
across the edge. On the west and east edges the bits of a bus alternate
between Metal3 and Metal5.

=========== ================================== =============== ====================
Edge        Ports                              Layer           Place along the edge
=========== ================================== =============== ====================
south       ``clk``                            Metal2          x = 4.8 um, the
                                                               south-west corner
west        ``smp_valid``, ``smp_data``        Metal3, Metal5  y = 862.3 to
                                                               869.0 um
east        ``det_valid``, ``det_data``,       Metal3, Metal5  y = 851.8 to
            ``det_ready``                                      879.1 um
north       ``hclk``, ``hresetn``, ``ahb_*``   Metal2          x = 1,185.1 to
                                                               2,039.5 um
south       ``rst_n``, ``scan_en``,            Metal2          x = 1,179.8 to
            ``test_mode``, ``scan_in``,                        2,275.7 um, ``rst_n``
            ``scan_out``                                       the westmost
=========== ================================== =============== ====================

Neither level draws metal or active fill: the rows hold the kit's filler cells
only. The sign-off runs of both levels leave the kit's density rules out (they
run after fill), so the block's layer densities are unchecked, and the chip's
fill and density check must cover the block's area.

Power
-----

``VDD`` and ``VSS`` are horizontal TopMetal2 straps, 6 um wide, across the
whole width of the block. Each net has 23 straps at a pitch of 75.6 um, and
the two nets alternate 37.8 um apart. Every strap must be joined to the
chip's grid, because the block's drop figures take each strap as a feed at
the full supply.

The static drop limit of 3% per rail is shared between the levels. The top's
share runs from its straps to the tile supply pins and its own cells, and the
tile's from its supply pins to its cells.

============ ===================================== =============== ===============
Level        Drop measured                         Limit per rail  Worst rail
============ ===================================== =============== ===============
top          top straps to tile pins and top cells 1.5% (18 mV)    0.083%
tile         tile supply pins to tile cells        1.5% (18 mV)    0.099%
engine       sum of both                           3%              0.18%
============ ===================================== =============== ===============

The measured drops are estimates (run release-6).
They are taken at the power of the typical corner on the bench's workload,
and at the top each tile draws its own run's power at the supply pins of its
abstract. The drop in the chip's grid up to the block's straps is outside
these shares.

At 160 MHz the block draws 140.5 mW on the bench's workload at the typical
corner, 27.4 mW in each tile and 31.0 mW in the top's own cells and SRAMs,
against 123.9 mW at 140 MHz (release 1.4, run release-5). The clock trees take
5.5 mW of each tile's power and 8.5 mW of the top's own.

Tile abstract
-------------

The top places the tile's abstract four times, and the chip sees the tiles
only inside the block. The abstract is what the top's floorplan, routing and
timing read.

=================== ========================================================
Item                Value
=================== ========================================================
outline             1,154.88 by 825.26 um (1.399:1), since release 1.2
signal pins         201, all on the master's west edge, on Metal3
clock pin           ``clk`` at the master's south-west corner
supply pins         upright TopMetal1 straps across the tile, 2.2 um wide,
                    16 of ``VDD`` and 15 of ``VSS``
obstruction         Metal1 to TopMetal1 over the whole tile
placements          NE (R0), NW (MY), SW (R180), SE (MX)
tie-offs            ``tile_id``, a different value for each instance
=================== ========================================================

The obstruction leaves the tiles to the top's TopMetal2 straps alone, which
reach the tile's straps through TopVia2. The top keeps its cells 2 um off each
tile, and the plain channels between the north and south tiles are 39.90 um
wide.

Every functional pin of the tile is registered inside it, so each timing arc
of its Liberty view runs from the clock pin to an output or from an input to
a register. ``clk``, ``rst_n``, ``scan_en``, ``test_mode`` and the scan pins
are not registered at the tile edge. ``rst_n`` at the tile is the top's
synchronized reset.

The abstract gives each signal pin's antenna areas: the gate area behind every
input the tile reads (all but ``test_mode``), and the diffusion area at every
pin. The top also places an antenna diode beside each tile input that no tie
cell drives and beside each gate that a tile output drives, so that no net
across the tile edge relies on those figures. A tie cell's output diffusion
drains the nets of the tied inputs (``tile_id``). No abstract of the block
itself is handed off, so the chip has no antenna figures for the block's pins
and needs the same diodes there.

The top is timed through the tile's Liberty view, which leaves out paths
inside the tile, so our own flat timing run reads both levels' netlists and
parasitics and checks the skew and the paths that cross the tile edge, in
``func`` mode at every corner and in ``shift`` mode at the slow and fast
corners.

The tile has a set of Liberty views for each mode, and a timing run of the
top must read the set of the mode that its constraints select.

=========== ============================ =====================================
Mode        Views                        Scan pins
=========== ============================ =====================================
``func``    ``acq_tile_slow.lib``,       no setup or hold at ``scan_in``
            ``_typ``, ``_fast``
``shift``   ``acq_tile_shift_slow.lib``, setup and hold at ``scan_in``, clock
            ``_typ``, ``_fast``          to output at ``scan_out``
=========== ============================ =====================================

The func views leave the scan inputs out, so a shift-mode run through them
would not time the top's scan ports into the tiles' first scan flops. The
shift views in turn leave out the functional inputs, which shift mode holds
false. Both sets keep the clock-to-output arcs of every output, scan and
functional alike, because the view writer drops exceptions that end at a
port, and the top's constraints hold those outputs false in the other mode.

Clocking
--------

The chip's clock generator drives ``clk`` at the south-west corner pin. The
insertion from that pin to any flop or SRAM of the block is at most 5.1 ns at
the slow corner, the cap that balances the block with the tracking block. The
routed block reaches its flops at 2.87 to 3.00 ns, a skew of 0.13 ns against
the limit of 0.7 ns over every flop of the block (flat timing of both levels
on each corner's parasitics, run release-6). SRAM clock pins are fed ahead of
their flops, about 0.6 ns at the top and 0.8 ns in the tiles.

``hclk`` comes from the fabric on the north edge and is asynchronous to
``clk``. Its tree is local to the AHB slave.

The mean arrival ``M`` of each clock at the top's own registers, midway
between the early and the late arrival as the constraints take it, is printed
by the hand-off's constraint sessions. On the layout of run release-6, with
each corner's parasitics, it is:

======= ========= ========= =========
Clock   Slow, ns  Typ, ns   Fast, ns
======= ========= ========= =========
clk     2.790     1.768     1.209
hclk    0.859     0.534     0.353
======= ========= ========= =========

In ``shift`` mode both clocks run at 25 MHz (40 ns), and ``scan_en`` and
``test_mode`` are held at 1. In ``func`` mode both are held at 0. Neither
signal may toggle in functional operation.

Port budgets and the arrival window
-----------------------------------

The port budgets count from the mean clock arrival ``M`` at the block's
registers (table above), not from the clock pin. A budget counted from the
pin would put the earliest sample change about 2.9 ns ahead of our capturing
edge. In the hand-off's constraints each budget names a reference pin, the
clock pin of the register nearest ``M`` at every corner.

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
- A pulse of 1 ns or more on ``rst_n`` resets the engine. The engine ignores
  a transfer request that was already high, or still on its way, when its
  reset ended, so a transfer in flight at the reset never acts, whatever the
  pulse length and the delays on the crossing within their bound of one
  ``clk`` period. Counters and status read over the bus are always values
  that the engine held. ``hresetn`` must stay low for at least one ``hclk``
  cycle.

No SRAM is cleared by reset, and none needs to be. Samples are ignored and
``det_valid`` is low while ``rst_n`` is asserted.

Programming sequence
--------------------

Software writes 32-bit words only (``ahb_hsize = 2``). A write to COMMAND or
to a configuration register may get wait states while a transfer is in
flight, so no polling is needed between the steps below.

``ahb_hresp`` is driven, and the fabric must take it. A read
of an unused address, a write to a read-only register and a write of a byte
or halfword get the two-cycle ERROR response of AHB-Lite, and such a write
changes nothing (Interface and behaviour, Bus errors). The master sees the
first ERROR cycle with ``ahb_hreadyout`` low and may cancel its next transfer
there. Release 1.4 gave this response by a metal-only change, and from release
2.0 the RTL drives ``ahb_hresp``. Up to release 1.3 it was held at 0 and such
accesses completed with OKAY, a read returning 0, so a fabric that ties off
HRESP from this slave must be changed.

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

``make handoff`` builds the views below from the signed-off layouts, with the
flow's technology set-up, cell lists, wire table and margins. The Hand-off
note lists every file with its corner, its mode and what it rests on.

=============================== ======================= =====================
View                            ``acq_tile``            ``acq_top``
=============================== ======================= =====================
GDS                             yes                     yes, tiles merged
LEF abstract                    yes                     no
Liberty, slow, typical, fast    yes, ``func`` and       no
                                ``shift`` modes
netlist                         yes                     yes
SPEF, slow, typical, fast       yes                     yes
SDC, ``func`` and ``shift``     yes                     yes
=============================== ======================= =====================

The block itself has no abstract or timing view. The chip places it from its
GDS and the pins above, and times it from both levels' netlists, SPEF and
SDC, with each tile's netlist and SPEF under its four instances.

Spare cells and metal-only changes
----------------------------------

Both levels hold groups of spare cells for fixes after the base masks: 27 groups in each
tile, each of 16 cells (inverters, a buffer, NAND, NOR, AOI22, OAI21, a multiplexer, an
exclusive-or, a scan flop, two delay cells and two antenna diodes), and 28 at the top, each
with one delay cell. Every placed logic cell has a group within 175 um in a tile and 300 um
at the top. The spare flops are clocked by the trees and sit on the scan chains, 27 on
``clk`` in each tile and 20 on ``clk`` and 8 on ``hclk`` at the top, so a test program
shifts them with the other flops: each tile chain holds 920 flops, chains 16 to 18 hold 795,
and chain 19 holds 943. Their inputs are tied, their outputs open, and they draw leakage
and, for the flops, clock power. The Specification (Spare cells) gives the plan and its
cost. Release 2.0 uses none of them: the spares take 1.50% of the tile's cell area and
1.91% of the top's (run release-6).

A fix is made as a metal-only change (Hand-off notes, Metal-only changes). For a change of
the tile, the chip receives a new tile GDS and new timing views, netlist and parasitics, and
the same LEF. The top is signed off again on the new views, the block's GDS is merged again,
and the chip's fill and density check is run again on the changed layers. For a change of
the top, only the top's views change. In both cases the base layers, the pins and the outline
are as released.

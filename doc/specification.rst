Acquisition engine specification
================================

The engine searches the code-phase and Doppler grid of a TT&C downlink for
the ground receiver. Samples from the down-converter are stored a block at a
time in a ping-pong buffer and replayed eight times per block period to four
identical correlator tiles. Each tile removes one Doppler bin with its own
carrier NCO and correlates the replayed samples against a window of code
phases. The squared dumps are accumulated over several blocks into cell
statistics, compared with an adaptive CFAR threshold, and confirmed by a Tong
multiple-dwell test before a detection record leaves for the tracking loops.

We build it in IHP SG13G2 for 160 MHz on ``clk`` (6.25 ns). Configuration and
status use a 32-bit AHB-Lite slave on ``hclk`` (100 MHz, asynchronous to
``clk``). The tile ``acq_tile`` is hardened once and placed four times
(``u_tile0`` to ``u_tile3``) under the top level ``acq_top``. Ports,
registers and the exact arithmetic are specified in Interface and behaviour
and are not repeated here.

Size
----

The number of correlators per tile (``CORRELATORS``, written ``C`` below)
sets the size. We plan 32, and trial synthesis may move it anywhere from 24
to 40. A replay then tests ``4 C`` hypotheses, 128 at 32 correlators, and
eight replays test 1,024 cells per block period.

The figures below are estimates made before synthesis. Trial synthesis at 32
correlators (run tile-place-1) gave 19,080 cells per tile, 18,687 without
buffers and ties, within 4% of the estimate, and 13,661 cells at the top. At
40 correlators the tile grows by about 48,000 um2 of cells, further from the
plan, and below 32 a block can't be searched in one pass. ``CORRELATORS``
therefore stays at 32.

================== ============== ============== ==========================
Item               Tile           Top            Engine
================== ============== ============== ==========================
Cells              18,000         12,000         84,000 placed,
                                                 30,000 unique
Cell area          330,000 um2    220,000 um2    1,540,000 um2
SRAMs              3              2              14
SRAM area          127,104 um2    56,254 um2     564,670 um2
================== ============== ============== ==========================

The top's cell area assumes the tile's mean of 18.3 um2 per cell.

Operation
---------

Normal operation runs as follows.

- **Blocks and replays.** A block is 256 samples of 8-bit I and Q, one code
  period. Samples arrive at most one every 8 cycles, so a block takes at
  least 2,048 cycles to fill. While one sample SRAM fills, the other is
  replayed. A replay, or slot, reads the 256 samples at one per cycle and
  broadcasts them to the four tiles. The eight slots of a block run back to
  back, so a block's replay takes exactly 2,048 cycles and ends before the
  next block is complete.
- **Search.** Tile ``t`` works on Doppler bin ``4 g + t`` of bin group ``g``.
  In each slot a tile tests ``C`` consecutive code phases from a code base. A
  pass covers the 256 phases of one group once, which at 32 correlators is
  the eight slots of one block. A search dwell is ``N_nc`` passes of the same
  group on new blocks, accumulated non-coherently. Every visit of a cell must
  use a different block, so above 32 correlators a pass is padded to eight
  slots and the idle slots are clock gated. Below 32 a pass takes
  ``ceil(256 / C)`` slots and runs on across block boundaries. Correlators whose phase falls
  past 255 are masked.
- **Code and carrier.** The Gold generator reloads its two 18-bit LFSRs at
  the start of every slot, and each slot reads the sample buffer from a
  rotated start address (the code base). The code stream and the tiles' delay
  lines therefore run on across slot boundaries. The carrier must stay
  continuous in sample index, so the NCO steps its phase back by 256 times
  its frequency word where the rotated address wraps from 255 to 0. After
  every START the top shifts one whole code period into the delay lines
  before the first pass.
- **Statistics.** At the end of a slot each correlator's sums are copied to
  its hold register and the accumulators restart. A dump moves one hold
  register into the tile's energy pipeline every two cycles, because the
  accumulating statistics SRAM is single-port and needs a read and a write
  per cell. The first pass of a dwell writes the energy and later passes add
  to it. The two statistics SRAMs alternate by dwell. One accumulates the
  current dwell while the other holds the completed dwell for the noise
  update.
- **Context with the dumps.** Each slot's dumps carry their own bank select,
  bin group, pass mode and first and last flags, because the last slot of a
  pass is still draining when the next pass starts. The banks swap roles, and
  the noise update starts, only after the last write-back of a dwell.
- **Noise floor and threshold.** Each tile keeps one 16-bit noise entry per
  bin group and code region (eight regions of 32 phases). After each
  completed search dwell a background pass forms the censored mean of each
  region and averages it into the entry. In the last pass of a dwell every
  final statistic streams to the top with its region's entry, and the top
  compares it with ``alpha`` times the entry. Search and verification use
  separate factors, because a verification statistic holds ``N_v`` passes
  while the entry was formed from ``N_nc``. The scaling of energy, statistic,
  entry and factor keeps the product exact and the statistic from wrapping
  (Interface and behaviour, section Signal processing).
- **Tong verification.** Only the last pass of a completed search dwell
  raises a candidate, and only while the Tong unit is idle. The counter
  starts at ``B``. Verification dwells of ``N_v`` passes then run on the
  candidate's bin group, so each tile keeps its own bins and noise entries.
  Each verification dwell steps the counter up or down. At ``A`` a detection
  record is queued, and at zero the candidate is dismissed. Verification
  passes never raise a candidate and never update the noise floor.
- **After a decision.** The candidate's group is searched again from its
  first pass, with every cell at or before the decided cell barred from
  candidacy. A search dwell of that group that raises no candidate clears
  the bar. A persistent crossing therefore cannot hide the cells after it.
- **Detections.** A 64-bit record enters a four-entry queue that drains on
  ``det_valid && det_ready``. Backpressure never stalls the replays. A record
  that finds the queue full is lost and counted, and its sequence number is
  still used, so the gap shows downstream.

Two cases need care at pass boundaries. The sequencer fixes each pass's
assignment (mode, group, first and last pass) at the pass's first replay read,
from the Tong state at that moment. A decision from the last active slot of a
pass arrives after the next pass has started, so it applies one pass later
(see `Dwell decision loop`_). A search dwell cut short by verification is
abandoned. Its bank is not handed to the noise update, and the group is
searched again from its first pass. A verification pass that was started
before the outcome was known runs out and is discarded.

Control and configuration
^^^^^^^^^^^^^^^^^^^^^^^^^

The configuration registers form a staging set on ``hclk``, and COMMIT copies
it into a held set. Every command write starts a four-phase transfer to
``clk`` that carries the held set and the START, STOP and CLEAR bits. The
run state is kept on ``clk`` and only ``rst_n`` resets it, so a fabric reset
cannot stop the engine. The engine applies a captured set only while it is stopped. A STOP lets
the current pass finish, drops any candidate and leaves the engine stopped.
The rules of the transfer, its wait states and the reload after ``rst_n`` are
in Interface and behaviour, section Configuration transfer.

Units
-----

===== ====================== =================================================
Level Unit                   Function
===== ====================== =================================================
top   sample buffer          ping-pong writer, replay reader with rotated start
                             address, overrun flag
top   replay sequencer       slot, pass and dwell counters, search order and
                             bar, verification assignment, broadcast registers
top   Gold generator         two programmable 18-bit LFSRs, reloaded per slot
top   CFAR threshold         ``alpha * noise`` for four cell streams
top   Tong verifier          candidate register, counter, accept and dismiss,
                             crossing and loss counters
top   detection queue        four entries, valid/ready output
top   AHB-Lite slave         register file on ``hclk``, staging and held sets,
                             transfers to ``clk``, status snapshots
tile  carrier NCO            phase accumulator with wrap correction, sine and
                             cosine table, complex mixer
tile  code delay line        ``C`` taps of the broadcast code chip
tile  correlator bank        ``C`` complex accumulators with hold registers
tile  energy and statistics  squares, read-modify-write of the statistics
                             SRAMs, cell stream
tile  noise floor            censored mean, noise SRAM, initialisation sweep
===== ====================== =================================================

SRAMs, clock gates and synchronizers sit behind the wrappers ``sram_256x16``,
``sram_256x32``, ``clock_gate`` and ``sync_2ff``.

Memories
--------

============== ====================================== ===== ======= ===============
Memory         Macro                                  Level Count   Size, um
============== ====================================== ===== ======= ===============
sample buffer  ``RM_IHPSG13_1P_256x16_c2_bm_bist``    top   2       236.80 x 118.78
statistics     ``RM_IHPSG13_1P_256x32_c2_bm_bist``    tile  2 each  416.64 x 118.78
noise floor    ``RM_IHPSG13_1P_256x16_c2_bm_bist``    tile  1 each  236.80 x 118.78
============== ====================================== ===== ======= ===============

Every SRAM is single-port, and its accesses are scheduled so that no two
meet in one cycle.

- Sample buffer. The bank that fills is written at most once every 8 cycles,
  and the other bank is read every cycle of a replay.
- Statistics. The accumulating bank is read and written on alternate cycles,
  one cell every two cycles, which is 64 of the slot's 256 cycles at 32
  correlators. The held bank is read only by the noise update.
- Noise floor. The last pass of a dwell reads one entry per region, and the
  noise update writes one entry per region.

Every SRAM output is registered before any logic, because clock to output
is 5.1 to 5.4 ns at the slow corner. The BIST ports are tied off and
``A_DLY`` is tied high, as the datasheet asks. No SRAM is cleared by reset.
The first pass of a dwell writes its statistics instead of adding, and every
START writes all 256 noise entries before the first pass.

Clocks, resets and modes
------------------------

========= ============ ========================= =============================
Mode      ``clk``      ``hclk``                  Case analysis
========= ============ ========================= =============================
``func``  6.25 ns      10.0 ns, asynchronous     ``scan_en = 0``,
                                                 ``test_mode = 0``
``shift`` 40 ns        40 ns, asynchronous       ``scan_en = 1``,
                                                 ``test_mode = 1``
========= ============ ========================= =============================

Setup uncertainty is 0.2 ns on ``clk`` and 0.3 ns on ``hclk``, and hold
uncertainty is 50 ps, in both modes. Setup is closed at the slow corner
(1.08 V, 125 C) with 5% OCV, and hold at the slow and fast corners. The tiles
have ``clk`` only, and ``hclk`` ends in the top's AHB slave.

Crossings
^^^^^^^^^

These signals cross between the clocks.

- Configuration and commands go from ``hclk`` to ``clk`` as a four-phase
  transfer. The payload register is loaded when the transfer starts and has
  no reset, so that an ``hresetn`` during a transfer cannot change data that
  the ``clk`` side is capturing.
- After ``rst_n`` the engine's request for its configuration goes to
  ``hclk``, and the slave answers with such a transfer.
- Status and counters go from ``clk`` to ``hclk`` by the same kind of
  handshake, running continuously.
- The engine's reset state reaches ``hclk`` as a level, so that the slave
  abandons a transfer that the engine cannot acknowledge.

Each request, acknowledge and level passes a ``sync_2ff``. The data paths of
the handshakes are bounded by ``set_max_delay`` of one ``clk`` period, with the
hold check removed.

Each reset clears one side of a handshake only. ``rst_n`` clears the ``clk``
side and ``hresetn`` the ``hclk`` side, and a synchronizer that watches the
other side has no reset, so it shows that side's true state from the first
edge. A side that is reset forgets a transfer that the other side may still
finish. So after its reset it waits until whatever that transfer still sends
has arrived, with every wire at its bound B of one ``clk`` period:

======================== ================================== ============ ================
Side, after its reset    Waits for                          Wait         Margin, 1 ns
                                                                         ``rst_n`` pulse
======================== ================================== ============ ================
engine, configuration    a request sent before the reset    3 ``clk``    13.5 ns
engine, status           the acknowledge of the request     7 ``clk``    12.25 ns
                         that the reset cleared
slave, configuration     the acknowledge of the request     4 ``hclk``   5 ns
                         that the reset cleared
======================== ================================== ============ ================

The figures count with T = 6.25 ns for ``clk``, H = 10 ns for ``hclk`` and
B = T. An edge reads a synchronizer's output as its input stood two edges
earlier. The engine's logic leaves reset on the third ``clk`` edge after
``rst_n`` rises, so at least P + 2T after ``rst_n`` fell, for a pulse P.

- The engine takes a rising request only after it has seen the request low,
  and it counts no low in its first 3 cycles out of reset. Its first edge
  that counts reads the request as it stood P + 3T after the fall, and a
  request sent before the fall arrives within B. The margin is P + 2T.
- The status sender loads no snapshot in reset or in the 7 cycles after it.
  Its request falls with the reset, the slave may still sample it B later,
  and the slave's acknowledge follows two ``hclk`` edges after that and
  reaches the engine within 2B + 2H of the fall. The first load reads the
  acknowledge as it stood P + 7T after the fall, a margin of P + 7T - 2B - 2H.
  Until then the payload that the slave may be copying does not change.
- No configuration transfer starts in the 4 ``hclk`` cycles after
  ``hresetn`` or after the slave last sees the engine in reset. The request
  that the slave dropped may still reach the engine B later, the engine
  acknowledges two ``clk`` edges after that, and the acknowledge reaches the
  slave within 2B + 2T, 25 ns. The first start reads it as it stood 3H
  after the slave dropped its request, a margin of 5 ns.

The status margin must also cover the time from the fall of ``rst_n`` at the
reset synchronizer to the fall of the sender's request, 3.7 ns at the slow
corner in the top's layout (the synchronizer's clear to output and the reset
net, run reset-pulse-2), so 8.5 ns remain. The recovery check holds the same
net's delay under one ``clk`` period, so some margin remains on any layout
that meets timing. The other two margins count from events that no reset net
delays, and need to cover only a flop's setup and clock to output.

Resets
^^^^^^

``rst_n`` is asserted asynchronously and released through a ``sync_2ff`` on
``clk``, which is bypassed while ``test_mode`` is high. The tiles get the
synchronized reset from the top. The fabric releases ``hresetn`` synchronously
to ``hclk``, as AHB-Lite requires, so the slave uses it directly and its
recovery and removal are timed. A synchronizer there would hold the slave in
reset for two more edges and lose a transfer in the first cycle.

Each reset can be asserted alone. Two rules of the design make that safe.
The run state is on ``clk`` and only ``rst_n`` resets it, so a fabric reset
leaves the engine running. After ``rst_n`` the engine itself requests its
configuration, and commits wait until that reload ends. What each reset
alone does at the ports is given in Interface and behaviour, section Reset
behaviour.

Partitions and floorplan
------------------------

The tile is hardened once and placed four times. The tiles sit in two pairs
with a column of top logic between them, and plain channels of 40 um separate
the north and south tiles of each pair.

::

  +--------------------------------------------------------------+
  | NW tile (MY)          |  AHB slave    |   NE tile (R0)        |
  |                       |  sample SRAMs |                       |
  |== west channel 40 um ==  CFAR, Tong   == east channel 40 um ==|
  | samples in ->         |  sequencer    |       -> detections   |
  | SW tile (R180)        |  clock tap    |   SE tile (MX)        |
  |                       |  scan pins    |                       |
  +clk-----------------------------------------------------------+

- The tile's pins are on the master's west edge, so every placed tile faces
  the column. The tile's clock pin is at the master's south-west corner, so
  the four clock pins lie next to the centre of the die.
- Samples enter mid-height on the west edge and run through the west channel
  to the column. Detections leave through the east channel to mid-height on
  the east edge. The AHB-Lite pins are on the north edge of the column, and
  ``scan_*``, ``test_mode`` and ``rst_n`` on its south edge, with ``rst_n``
  at the west end next to ``clk``. The clock pin is at the south-west corner.

Tile
^^^^

The SRAMs lie along the tile's north and south edges, clear of the pin edge,
with their signal pins facing the logic. The statistics SRAMs sit in the
north-east corner (R0) and the south-east corner (MX, so that its pins face
north). The noise SRAM sits on the south edge 60 um from the west core edge
(MX). No SRAM is turned 90 degrees, so their vertical Metal4 supply pins
cross horizontal Metal5 stripes. The correlator bank sits near the pin edge,
and the energy and statistics logic between the statistics SRAMs.

The cell stream leaves from the west edge, but its statistic is formed next
to the statistics SRAMs in the east. The registers that drive only a
``cell_*`` port are therefore held in a 40 um strip along the west core edge,
beside their pins, so that the long westward nets lie inside register paths
of a whole period rather than in the output budget. The noise SRAM's output
registers drive ``cell_noise`` and the noise update both, so the noise SRAM
itself sits near the pin edge. Run rc-3 gives the reason: with every output
register in the east, the 0.7 to 1.06 mm output nets ran bundled on Metal5,
and their global-route delay read up to 21% low.

Each SRAM is flush with the core edge on its outer side and has a 20 um halo
on each side that faces logic. The core margin is 5 um. Utilization is the
standard-cell area (taps and fill excluded) over the core area less the
macros and their halos, measured at global placement with the scan flops in.
The target is 52% with the tile at most 1.4:1. Our own floorplan check
reports this figure and holds it within 1.5 points of 52%, and sign-off's
``utilisation_pct``, which counts the macros, stands beside it.

======================================= ==============
Tile area at the estimate               um2
======================================= ==============
standard cells                          330,000
free area for them at 52%               634,615
SRAMs (2 x 49,488 + 28,127)             127,104
halos of the two corner SRAMs           22,217
halos of the noise SRAM                 12,648
core area                               796,584
tile at 1.4:1 with a 5 um margin        about 1,068 x 763 um
======================================= ==============

The halo figures are 20 um bands along the sides that face logic and their
corners. The noise SRAM faces logic on three sides, the corner SRAMs on two.
The estimate was made with the noise SRAM on the east edge, and its halos
take the same area on the south edge.

Trial synthesis replaced the estimate (run tile-place-1). Scan flops and the
tie cell that each flop without a reset needs brought the placed cell area to
421,659 um2, and the same rule gave the outline of releases 1.0 and 1.1
(1,173.12 x 847.94 um). From release 1.2 each tie cell holds up to eight
nearby inputs, which takes 22,000 um2 off the placement. Applied to that
placement (run outline-1), with the SRAMs and their halos cut to the core
blocking 159,608 um2, the rule gives the outline below.

======================================= ==============
Tile outline, release 1.2               um
======================================= ==============
core (2,384 sites by 215 rows)          1,144.32 x 812.70
die, margins of 5.28, 7.56 and 5.00 um  1,154.88 x 825.26 (1.399:1)
utilization                             399,634 / (929,989 - 159,608) = 51.9%
======================================= ==============

The tile has 201 pins (189 functional, 12 of clock, reset and test), which
take a pitch of about 4.1 um along the 825 um west edge.

Top
^^^

The top's height is two tile heights, the 40 um channel and a 20 um margin
at each edge. The 2:1 outline then fixes the width, and the column takes what
is left. Landscape tiles at the 1.4:1 limit give the smallest top, because
the tile's height sets the top's height and the 2:1 ratio scales the rest.

================ ========================================== ==============
Top              Arithmetic                                 um
================ ========================================== ==============
height           20.20 + 825.26 + 39.90 + 825.26 + 20.02    1,730.64
width            2 x 1,730.64                               3,461.28
column width     2,286.24 - 20.16 - 1,154.88                1,111.20
================ ========================================== ==============

The south margin is 20.20 um so that the mirrored tiles' pins land on the
top's routing tracks, and the channel is rounded down to the same grid. The
column is mostly empty. Its 321,826 um2 of placed cells, the two sample SRAMs
and their halos fill about a fifth of it (run release-4).

Routing layers
^^^^^^^^^^^^^^

The tile routes signals on Metal1 to Metal5, with its grid on Metal5 and
TopMetal1. The top routes signals on Metal1 to TopMetal1, with TopMetal2 for
power.

Clock tree
----------

The clock enters at the south-west corner pin, next to the chip's clock
generator. A buffered trunk runs up the west margin and through the west
channel to a tap at the centre of the column. From the tap four matched
branches reach the tile clock pins, and a local tree feeds the top's flops
and sample SRAMs.

======================================= =========== ==============================
Segment, slow corner                    Budget      Routed (release 2.0, checks)
======================================= =========== ==============================
corner pin to centre tap                2.0 ns      1.30 ns (release-1)
centre tap to the four tile clock pins  0.5 ns      pins at 1.545 to 1.552 ns
tile clock pin to tile flops            1.8 ns      1.335 to 1.420 ns
corner pin to any flop                  4.3 ns      at most 3.00 ns, cap 5.1 ns
skew over every flop                    0.7 ns      0.134 ns (flat timing)
======================================= =========== ==============================

The trunk is built by script from ten ``sg13g2_buf_16`` at steps of about 260 um.
Two ``sg13g2_buf_16`` at the tap and one ``sg13g2_buf_8`` at each channel mouth drive
the tile clock pins. The tree builder makes only the local trees, and a chain of
``sg13g2_buf_4`` ahead of the local root brings the top's flops to the tile flops'
mean arrival, which the top's flow takes as the tile's pin arrival plus the tile's
own insertion (``TILE_CLOCK_INSERTION``). From release 2.0 that insertion is measured
on the routed tile when its slow view is written, the mean over its flops (1.375 ns).
Up to release 1.4 it was release 1.1's constant of 1.27 ns, which left the top's flops
up to 0.1 ns ahead of the tile flops' mean.

- The top's flops are balanced to the arrival at the tile flops, and the
  skew over every flop of the engine is at most 0.7 ns. Flat timing across
  the two levels shows it.
- The port budgets count from the mean clock arrival at the engine's port
  registers, about 2.9 ns after the corner pin as routed. The outside
  registers are balanced to the same insertion, and the Integration notes
  give the window they must keep.
- SRAM clock pins are fed ahead of their flops, by about 0.6 ns at the top
  and 0.8 ns in the tile (0.6 ns up to release 1.4), and skew is counted at
  flops only. The early clock buys read time and cuts hold repair
  on SRAM inputs, whose hold reaches 1.4 ns at the slow corner.
- Clock buffers and inverters come from a restricted list of drives, and
  every clock net keeps the kit's fanout limit of 8. Delay cells are used
  only by hold repair.
- ``hclk`` enters on the north edge and has a local tree in the AHB slave.
  The AHB budgets count from its mean arrival at the slave's port registers.

In ``shift`` mode the same trees run at 40 ns, and ``scan_en`` gets a buffer
tree of its own.

Power grid
----------

- Tile. Metal1 rails joined by via stacks to TopMetal1 straps, which are the
  tile's supply pins. Horizontal Metal5 stripes over each SRAM cross its
  Metal4 supply pins and join the TopMetal1 straps.
- Top. TopMetal2 straps over the whole die, joined to the tiles' TopMetal1
  pins, with TopMetal1 straps and Metal1 rails in the column and channels.
  Horizontal Metal5 stripes cross the sample SRAMs' Metal4 supply pins,
  including the ``VDDARRAY!`` band, and join the TopMetal1 straps.

The static drop at a tile's cells is the top's drop to the tile's supply pins
plus the tile's own drop from them, so the 3% limit per rail is split
between the levels.

============ ===================================== ==========================
Level        Drop measured                         Limit per rail
============ ===================================== ==========================
tile         tile supply pins to tile cells        1.5% (18 mV at 1.2 V)
top          top supply straps to tile pins and    1.5% (18 mV at 1.2 V)
             top cells
engine       sum of both                           3%
============ ===================================== ==========================

Scan and clock gating
---------------------

Every flop is on a chain, and each chain holds one clock domain. No chain ends
on a synchronizer's first stage. Scan ports are declared in the RTL, with the
outputs tied low until the chains are stitched.

============ ========== ====================================================
Level        Chains     Content
============ ========== ====================================================
tile         0 to 3     tile flops, ``clk``
top          0 to 15    tile ``t`` chain ``c`` is top chain ``4 t + c``
top          16 to 18   the top's ``clk`` flops
top          19         the top's ``hclk`` flops
============ ========== ====================================================

The tile's ``clk``, ``rst_n``, ``scan_en``, ``test_mode`` and scan ports are
not registered at its edge. A register there would raise the shift enable a
cycle late and put the reset on a chain.

Clock gates are ``sg13g2_slgcp_1`` behind ``clock_gate``, with the test
enable on ``scan_en``. They gate the correlator bank in idle slots and while
stopped, the energy pipeline outside the dump window, the noise update and
the register file.

Spare cells
-----------

Both levels carry groups of unused cells, so that a late fix can be made in
metal and vias alone, without a new base mask set. The plan does not follow
any expected change. It follows what the level's own netlist is made of and
what a typical fix needs: a few gates around one or two new registers, a
buffer for a long new net, delay cells for a hold miss on it, and diodes for
an antenna fault on it.

Every group of a level holds the same cells in two rows, 16 at the tile and 15 at the top:

======================== ===== ===================================================
Cell                     Count Reason
======================== ===== ===================================================
``sg13g2_inv_1``         2     inversion, and the most common cell of both levels
``sg13g2_buf_2``         1     a stronger driver for a long new net
``sg13g2_nand2_1``       2     the most common gate of the tile
``sg13g2_nor2_1``        2     with NAND, any function
``sg13g2_a22oi_1``       1     the AND-OR-invert that both netlists use most
                               (tile 2,392 against 932 of ``a21oi``)
``sg13g2_o21ai_1``       1     the OR-AND-invert that both netlists use most
``sg13g2_mux2_1``        1     a select or a hold path
``sg13g2_xor2_1``        1     the tile's exclusive-or (1,636 against 1,329
                               ``xnor2``); the top takes ``sg13g2_xnor2_1``
                               (391 against 141)
``sg13g2_sdfrbpq_1``     1     the scan flop with reset that both levels use
``sg13g2_dlygate4sd3_1`` 2     hold repair of a new path, the delay cell that
                               hold repair uses; delay cells stay reserved for
                               hold; the top's groups hold one from release 2.0
``sg13g2_antennanp``     2     antenna repair of a new net, left unconnected
======================== ===== ===================================================

The counts come from the routed netlists of release 1.2. The inputs of a
spare are held by tie cells that follow the flow's tie bounds (at most 8
loads, each within 50 um), shared with the logic nearby, and its outputs are
open. No input is on a supply rail. The combinational spares are fixed in
place and marked dont_touch, so that no repair sizes, moves, uses or removes
them. A diode is left open until a change connects it.

A spare flop has its clock pin on the level's clock root before the tree is
built, so that the tree builder balances it with the other flops and a fix
needs no tree edit. Its data input is tied low and its reset held inactive
(tied high). Spare flops are stitched into the scan chains with the other
flops of their clock. A spare flop taken into use is then already on a chain,
and an unused one is shifted through, so the scan test covers its base
layers too. At the top the spare flops are shared between ``clk`` and
``hclk`` in proportion to each clock's flops (2,332 and 931 in release 1.2),
in the groups where each clock's flops are densest, so that a fix on the bus
side never needs an unsynchronized crossing.

The groups are placed on a checkerboard grid of pitch ``SPARE_PITCH``.
Every point lies within that distance (Manhattan) of a grid point, and a
grid point gets a group when placed logic lies within that reach. Logic that
is still out of reach gets a group of its own nearest to it. Points one pitch
apart on the way from each port to its nearest load count as logic too, since
the repairs after placement put repeaters there (release 2.0). The clock tree is
not counted, since a fix leaves it as it is. The distance is set from what a
new net of that length costs at the slow corner. Wire on Metal2 to Metal5
carries about 0.15 fF/um (the flow's wire table), so 175 um adds about 26 fF,
which slows an ``sg13g2_inv_1`` by 0.14 ns and ``sg13g2_buf_2`` by 0.07 ns,
and 300 um adds 45 fF, 0.22 ns and 0.11 ns. The wire's own RC delay is a few
picoseconds. A fix routes at most two such nets, from its source to the group
and from the group to its load, so the tile keeps 175 um and the top 300 um.
Either costs under half of the level's routed setup slack (about 0.9 ns at the
tile and 1.0 ns at the top), and the top's larger reach keeps its share
within 2%, because its logic column is mostly empty.

The share counts the spares and their part of the shared ties, over the
standard-cell area with ties and diodes. It lies between 1% and 2%: under 1%
leaves groups too far apart for a fix to reach, and over 2% costs area and
leakage that a rare fix does not repay.

============================== ============= ============= ===========
Figure                         Tile          Top           Chip
============================== ============= ============= ===========
groups                         27            26            134
spare flops by clock           27 ``clk``    19 ``clk``,
                                             7 ``hclk``
reach, at most                 175 um        300 um
spare area with tie share      6,469 um2     6,347 um2     32,223 um2
share of cell area             1.52%         1.87%         1.58%
============================== ============= ============= ===========

The tile's spares count four times in the chip, 25,876 um2 over the four
tiles. With the spares and their ties in, the tile's utilization at global
placement is 52.9% against 52.0% without them, within the floor-plan check's
52% and 1.5 points. The top's mostly empty column goes from 16.0% to 16.2%
(run spares-1). At release 2.0 the tile keeps its 27 groups at 1.50% and 52.8%,
and the top has 28 groups, with 20 ``clk`` and 8 ``hclk`` flops and one delay cell
a group, at 1.91% (run release-6). ``make check-spares`` holds both levels to the
share and the reach. A check that leaves out spare cells does so only while the spare has
no load, and says so in its output.

Metal-only changes
------------------

A released change lives under ``eco/`` as an RTL patch, an optional bench
patch, and the list of the registers that it adds or changes. The frozen
RTL and scripts stay as they are, so that make rebuilds the release's
database. ``make eco-NAME`` applies the patch to a copy of the RTL,
synthesizes the copy once as the release does (the netlist that equivalence
reads) and once mapped onto the spare cells' functions alone, and cuts the
next state of each listed register, and the function of each listed output
port, back to register outputs, ports, constants and the release's own nets
that the list names (what drives a port, or a register's next state), so
that only new logic goes onto spares. A search on a model of the changed
paths gives several choices of spares, each is timed on its spares before any
wire is drawn, and the best is wired. A setup miss of a changed end stops the
stage, since only a new design of the change may mend it, and a hold miss of a
changed register takes spare delay cells in front of its D pin. A signal is
taken from the net of its register or from a net behind buffers on it,
whichever is nearest with a load to spare. An output port that the change
drives keeps its port buffer, or gets the spare buffer nearest its pin where a
tie held it. Gates that the change leaves without a load are tied off within
the tie bounds. Only the changed nets lose their wires and are routed again.
No cell is added, moved, removed or resized, fill included. The router mends
antenna faults with metal bridges first, and a fault that is left takes a
spare diode. A new register takes a spare flop of its own clock. Flops that a
change frees stay on their chains.

Release 1.4 held one released change of the top, ``top_bus_error``, the AHB
slave's ERROR response (Interface and behaviour, Bus errors). The bus budgets
leave about 4 ns for an input path and 5 ns from clock to output, and the
top's spare groups lie 300 um apart with two cells of each simple function, so
the change took its decision in the address phase into five ``hclk`` spare
flops and answered in the data phase through three or four gates (run
eco-bus-error-1). Release 2.0 has a new mask set and the response is in the
RTL, with the same address-phase flags, so it holds no released change.

Throughput
----------

``cells_per_block`` is the number of cell tests per block period (2,048
cycles) over all four tiles, in steady state. A cell test is one statistic
update, whether it starts, adds to or completes a statistic, and in any pass
mode. The figure is therefore the same for every dwell length. Counting
completed statistics instead would give 256 at ``N_nc = 4`` although 1,024
cells are tested each block. ``replays_per_block`` is the number of slots per
block period.

The figure follows from the correlator count as ``4 min(256, 8 C)``.

=============== =================== ===================
``C``           cells_per_block     replays_per_block
=============== =================== ===================
24              768                 8
32 (planned)    1,024               8
40              1,024               8
=============== =================== ===================

The sustained workload feeds one sample every 8 cycles and prints
``FIGURE cells_per_block N`` and ``FIGURE replays_per_block N``. The limits
ask for 1,024 and 8. They are restated at RTL freeze if the correlator count
moves from 32. The UPDATES, REPLAYS and BLOCKS counters count the same events.

The tile's own testbench drives one tile as the top does during a search and
prints the same two figures for that tile alone, 256 cells (``min(256, 8 C)``)
and 8 replays per block. Its workload gives the tile's activity for power.

Dwell decision loop
-------------------

The loop runs from the last correlator dump of a dwell in any tile, through
energy, accumulation and the noise read, to the top's threshold compare and
Tong update, and then to the new assignment loaded in all four tiles. It must
take no more than 14 cycles without contention, and the candidate's compare
and counter update stay in one cycle.

We count the 14 cycles from the cycle in which the dump leaves its hold
register. All correlators dump at the end of a slot, and they share one energy
pipeline and one single-port statistics SRAM per tile, so dump ``j`` leaves
``2 j`` cycles after dump 0. That wait is contention for the pipeline and not
depth of the loop. Removing it would take about eight energy lanes and eight
read-modify-writes a cycle per tile, which two single-port SRAMs cannot give.
Staggered dumps do not help either, because the correlators share the code
taps.

===== ====================================================== =====
Cycle Stage                                                  Where
===== ====================================================== =====
0     dump register into the energy pipeline                 tile
1     squares, first stage, statistics read started          tile
2     squares, second stage, SRAM output registered, noise   tile
      read started
3     energy added to the statistic, noise registered        tile
4     write-back, cell stream output register                tile
5     top input register                                     top
6     ``alpha * noise`` registered                           top
7     compare and Tong counter update                        top
8     assignment register                                    top
9     tile input register                                    tile
10    assignment loaded, used from the next pass             tile
===== ====================================================== =====

The loop takes 10 cycles and leaves four spare. The four cell streams run in
lockstep, so the top compares all four in each cycle. Contention at the top
means that two or more tiles cross in the same cycle, and the lowest tile
index is then taken first.

Counted from a slot's last replay read, the sample needs two cycles to reach
the tile's ports and five more to reach dump 0. The decision on correlator
``j`` can therefore be taken up by a pass whose first replay read comes
``7 + 2 j + 10`` cycles later. For the slot's last cell that is 79 cycles at
32 correlators and 95 at 40. An assertion in the RTL checks the loop depth
in every run, and the bench reads the worst case from the LATENCY register.

RTL freeze
----------

The RTL is frozen at commit f768994, with ``CORRELATORS`` at 32. Both levels were routed
and judged from it. The outlines were sized from trial synthesis for 52% tile utilization
and the 2:1 top, and derived again by the same rule for release 1.2 once the tie cells
were shared (run outline-1). They are the ones below. From here an RTL change needs a
reason from a report, a review finding or a failing test, and the commit that makes it
names that reason.

======== =============================== ==================================================
Level    Die, um                         Core, um
======== =============================== ==================================================
tile     0, 0 to 1,154.88, 825.26        5.28, 7.56 to 1,149.60, 820.26
top      0, 0 to 3,461.28, 1,730.64      2.88, 11.34 to 3,458.40, 1,719.90
======== =============================== ==================================================

The setup margins of placement, clock tree synthesis and global routing are derived in
the margins note (Wire parasitics and setup margins) and recorded with each run.

Release 2.0, 160 MHz
--------------------

Release 2.0 runs ``clk`` at 160 MHz (6.25 ns) in ``func`` mode. ``hclk`` stays at
10 ns and the scan shift at 40 ns. It keeps release 1.4's outlines, pins, pin order
and port budgets in nanoseconds, so that it drops into the same slot, and it is a new
mask set, so the slave's ERROR response is in the RTL. Every cycle count is as
before: at most one sample in eight cycles, 256 cycles a replay, and the dwell loop
in 10 of its 14 cycles with the candidate's compare and counter update in one cycle.

=================================== =================== ===================
Figure                              140 MHz (1.4)       160 MHz (2.0)
=================================== =================== ===================
sample rate, at most                17.5 Msample/s      20 Msample/s
block period (2,048 cycles)         14.6 us             12.8 us
cells tested per block period       1,024               1,024
dwell loop (10 cycles)              71 ns               62.5 ns
worst candidate latency (79 cycles) 564 ns              494 ns
least ``rst_n`` pulse               15.7 ns             17.5 ns
=================================== =================== ===================

Releases 1.4 and 2.0 asked for ``rst_n`` low for 3 ``hclk`` cycles less 2 ``clk``
cycles, a bound that holds only with no delay on the crossing's wires. Release 2.1 has
no such bound (Release 2.1, Repairs).

Changes for the grade
^^^^^^^^^^^^^^^^^^^^^

The RTL freeze ends for release 2.0 only as far as the grade needs. Each change below
names the placed path that called for it. None changes a cycle count, a port of the
block or its function, and the top and tile benches pass unchanged.

========================= =========================================== ==========================
Change                    Path behind it (slow corner, placement)     Area
========================= =========================================== ==========================
ERROR response merged     none, the response of release 1.4 (Bus      3 flags and the
into ``ahb_regs``         errors); the address flags load with the    second-cycle flop
                          phase registers on ``ahb_hready``
``detection_queue``:      ``det_ready`` to ``u_queue.entry_data[71]``  +67 cells, +321 um2
``det_ready`` selects     +0.808 ns, 256 ends under the top's
the next state last       1.00 ns margin (run grade-1)
``cfar_threshold``:       ``u_cfar.in_mode`` to ``threshold[*]``      +32 flops, +1,516 um2
alpha selected a cycle    through the alpha mux into the multiply,
early into a register     +0.94 ns, 38 ends (run grade-2)
========================= =========================================== ==========================

The tile needed no RTL change. Its first placement at 6.25 ns kept +0.306 ns, on the
statistics SRAMs' read paths, which have no logic: the SRAM's clock to output is
5.4 ns at the slow corner. The flow changes that closed both levels are:

- The tile's SRAMs are clocked 0.8 ns ahead of its flops (0.6 ns up to 1.4), and
  placement times that advance before the tree is built (runs grade-2 and grade-4).
- The tile reset pins get a branch of their own from a buffer at their centre,
  after global placement of the top (run grade-2).
- The top balances its registers to the tile's clock insertion measured on the
  routed tile, 1.375 ns, not to release 1.1's 1.27 ns (run grade-3). The skew over
  every flop fell from 0.22 to 0.134 ns in the flat check (run signoff-7).

Own targets at 160 MHz
^^^^^^^^^^^^^^^^^^^^^^

- The stage setup margins stay at 0.85, 0.45 and 0.40 ns on the tile and 1.00, 0.75
  and 0.65 ns at the top. They are losses in nanoseconds, and release 2.0's layouts
  derive margins within them (run margins-2).
- No own target was a share of the period. The skew limit (0.7 ns), the insertion
  cap (5.1 ns) and the tree's segment budgets are the specification's figures in
  nanoseconds and stay. The tile's share of a path across its edge follows from the
  top's 4.5 ns, which is wire and skew, and shrinks from 2.44 to 1.55 ns (Timing
  constraints, Tile port budgets).
- The spares keep 1% to 2% of the cell area at their reach. At 6.25 ns the repairs put
  repeaters on the long nets from the top's ports, such as the sample inputs through
  the channel between the west tiles, so the top's groups also cover the way from each
  port to its load. That gives the top 28 groups with 8 ``hclk`` spare flops, and its
  groups hold one delay cell, so that the share stays under 2% (1.91%, reach 299.3 um;
  the tile 1.50%, 174.5 um).

Release 2.1, the top under the kit's full rules
-----------------------------------------------

Release 2.1 is release 2.0 with the top's layout clean under every rule of the kit and
the repairs below. The pins and pin order, the port budgets, the outlines and the tile are
those of release 2.0, and the tile's views are equal to 2.0's (runs signoff-8 to
signoff-10).

The kit's extra rules, which the top's release run leaves out above 10,000 cells, found
21 pSD.k markers on release 2.0's top, on a column of one-site fill cells in the one-site
gap between the two sample SRAMs' halo blockages at the centre line (run drc-extra-2).
Release 2.1 puts each halo edge on whole sites and closes any gap of under two sites to
the core edge or another halo, so that every free run of sites is none or at least two
sites long (Implementation flow, Fill runs). The floor-plan check holds both levels to
that rule. The top's placement and routing then start from a new global placement, and
with the repairs below from a new synthesis, and its figures move slightly:

=================================== ======================= ========================
Figure                              Release 2.0             Release 2.1 (signoff-10)
=================================== ======================= ========================
top setup, hold                     +0.966, +0.050 ns       +0.798, +0.060 ns
flat hold, func and shift           +0.074, +0.068 ns       +0.074, +0.074 ns
clock insertion, skew               3.00, 0.134 ns          3.00, 0.115 ns
top power with its tiles            140.508 mW              140.878 mW
top spares                          1.91%, 28 groups        1.91%, 29 groups
=================================== ======================= ========================

The latch-up rules LU.c and LU.c1 have never ended on the whole top with the kit's deck,
whose time grows faster than the checked area (run latchup-cost-1). The project's own check
runs the same two rules, read from the kit's deck, on overlapping windows of the top.

Repairs
^^^^^^^

- Each side of a handshake waits after its own reset until whatever a transfer that the
  reset cut short still sends has arrived, with every wire at its bound (Crossings). A
  transfer in flight when ``rst_n`` falls never acts, whatever the pulse length, and every
  value read on ``hclk`` is one that the engine held. Release 2.0's least pulse of 17.5 ns
  held only with no delay on the wires, and its status sender could take the acknowledge
  of a cut transfer for the next one (runs reset-pulse-1 and reset-pulse-2). Seven flops
  at the top.
- The RTL's checks that look back N edges (the decision loop's depth at the top, the dump to
  cell depth in the tiles) read samples from before an engine reset when ``clk`` stopped
  across it. They are judged from the edge after N edges out of reset (run clock-hold-1).
  Synthesis leaves the count out, so the netlists do not change for it.
- The change stages of both levels time each corner on the extraction scaled as sign-off
  scales it, and the tile's repairs below margins of its own, 0.05 ns for setup and 0.03 ns
  for hold, as the top's does (Implementation flow).

Interface and behaviour
=======================

This is what the acquisition engine shows at its ports and registers. The
testbench, the reference model and the RTL are all written from it. Numbers
that verification needs are given here once.

Clocks, resets and modes
------------------------

=========== ========================================= ===========================
Name        Function                                  Notes
=========== ========================================= ===========================
``clk``     engine clock, 160 MHz (6.25 ns)           25 MHz in ``shift`` mode
``hclk``    AHB-Lite fabric clock, 100 MHz (10 ns)    asynchronous to ``clk``,
                                                      25 MHz in ``shift`` mode
``rst_n``   engine reset, active low                  asserted asynchronously,
                                                      released through
                                                      ``reset_sync`` on ``clk``
``hresetn`` fabric reset, active low                  released synchronously
                                                      by the fabric, used
                                                      directly
=========== ========================================= ===========================

In ``func`` mode ``scan_en`` and ``test_mode`` are 0. In ``shift`` mode both
are 1 and the scan chains shift on ``clk`` and ``hclk``. With ``test_mode``
high the ``rst_n`` synchronizer is bypassed.

Ports
-----

================= ===== ====== ======= ========================================
Port              Dir   Width  Clock   Function
================= ===== ====== ======= ========================================
``clk``           in    1              engine clock
``rst_n``         in    1              engine reset
``smp_valid``     in    1      clk     a sample is present
``smp_data``      in    16     clk     [15:8] I, [7:0] Q, two's complement
``det_valid``     out   1      clk     a detection record is present
``det_data``      out   64     clk     the record at the head of the queue
``det_ready``     in    1      clk     the tracking loops take the record
``hclk``          in    1              fabric clock
``hresetn``       in    1              fabric reset
``ahb_hsel``      in    1      hclk    AHB-Lite slave select
``ahb_haddr``     in    12     hclk    byte address
``ahb_htrans``    in    2      hclk    transfer type
``ahb_hwrite``    in    1      hclk    write
``ahb_hsize``     in    3      hclk    transfer size
``ahb_hwdata``    in    32     hclk    write data
``ahb_hready``    in    1      hclk    bus ready
``ahb_hreadyout`` out   1      hclk    slave ready
``ahb_hresp``     out   1      hclk    transfer response: 0 OKAY, 1 ERROR
                                       (see `Bus errors`_)
``ahb_hrdata``    out   32     hclk    read data
``scan_en``       in    1              scan shift enable
``test_mode``     in    1              test mode
``scan_in``       in    20             scan chain inputs
``scan_out``      out   20             scan chain outputs
================= ===== ====== ======= ========================================

Port budgets, counted from the mean clock arrival at the engine's own port
registers:

=================== ========= ========= =========================================
Ports               Input     Output    Notes
=================== ========= ========= =========================================
``smp_*``           0 / 2.9   \-        min / max, ns, on ``clk``
``det_valid``,      \-        0 / 3.2   on ``clk``
``det_data``
``det_ready``       0 / 3.2   \-        on ``clk``, the same budget as the
                                        detection outputs
``ahb_*`` inputs,   0 / 5.0   \-        on ``hclk``
``hresetn``
``ahb_*`` outputs   \-        0 / 4.5   on ``hclk``
``scan_in``,        0 / 10    0 / 10    ``shift`` mode only, on the shift clock
``scan_out``
``scan_en``,        static    \-        held by case analysis in every mode
``test_mode``
=================== ========= ========= =========================================

The outside registers of the down-converter and the tracking loops are
taken to be clocked at the same mean arrival as ours, within 0.3 ns. Any
larger offset is counted in the neighbour's share of the budget.

Reset behaviour
---------------

- While ``rst_n`` is low (and until its synchronizer releases), samples are
  ignored, ``det_valid`` is 0 and no detection is queued. The engine's
  counters, LATENCY, the overrun flag, Tong state, queue and sequence number
  are cleared. The AHB slave keeps answering, and writes complete into the
  ``hclk`` register file.
- After ``rst_n`` is released the engine is stopped and asks the slave for
  its configuration. The slave answers with a transfer of the held set (see
  `Configuration transfer`_). The engine does not start until a START command
  arrives.
- While ``hresetn`` is low, ``ahb_hreadyout`` is 1, no transfer is accepted,
  and the staging and held sets return to their reset values. The engine
  keeps its captured configuration and its run state, and keeps running.
  A transfer request that falls because of this reset is not a new request.
  A command whose transfer it cuts short may act or not, and acts at most
  once.
- A transfer in the first cycle after either reset ends is served normally.

The engine takes a transfer only on a rising request that it has seen low
since its reset, and a low seen in its first 3 ``clk`` cycles out of reset
does not count. A transfer in flight when ``rst_n`` falls is therefore
acknowledged without effect, whatever the length of the pulse and the delays
on the crossing within their bound, and the first transfer that the engine
captures after the reset is the reload of the held set, with no command. The
slave can send the reload twice, when it sees the engine's request for its
set before it sees the reset. So ``rst_n`` has no least pulse of its own. A
pulse of 1 ns or more resets the engine, since the reset synchronizer's flops
need 0.69 ns at the slow corner with the slew of their reset net. A command written after ``rst_n`` falls but
before the slave sees the reset may still act after a pulse shorter than 3
``hclk`` cycles, because the engine may be out of reset when it arrives.
``hresetn`` must stay low for at least one ``hclk`` cycle. No transfer starts
in the 4 ``hclk`` cycles after its release, which outlasts the acknowledge of
a request that it cut short.

An engine reset never changes the status snapshot while the slave may be
copying it, because the engine loads no snapshot in reset or in the 7 ``clk``
cycles after it. Every counter and STATUS value read on ``hclk`` is therefore
one that the engine held, or 0 while the slave sees the engine in reset.

Samples
-------

A sample is taken in every cycle with ``smp_valid`` high while the engine is
initialising or running. A sample at the edge that takes a START is taken,
and one at the edge that takes a STOP is not. Initialising lasts 301 ``clk``
cycles from the edge that takes the START. Consecutive samples must be at
least 8 cycles apart for full throughput. Closer samples are still written,
and a block then simply fills sooner.

Samples are written in blocks of 256 into two banks. The first sample after
a START has address 0 of bank 0. When a bank is full its block is ready for
replay and the writer moves to the other bank. A block that fills while the
engine is initialising waits until initialising ends. A sample that arrives
while both banks hold blocks that are not yet fully replayed is dropped, the
OVERRUNS counter counts it, and the overrun flag in STATUS is set until a
CLEAR. Samples are ignored while the engine is stopped or stopping.

Replay and search
-----------------

``C`` is the number of correlators per tile (``CORRELATORS``, 32 as built).

- A replay reads the 256 samples of a ready block once, one per cycle, and
  broadcasts them to the four tiles. A slot is one replay. The replay of a
  block is the eight slots that read it, back to back.
- A block's replay starts once the block is ready and the previous block's
  replay has ended. With one sample every 8 cycles the replays run back to
  back.
- A pass is the slots that cover the 256 code phases of one bin group once:
  ``max(ceil(256 / C), 8)`` slots. At ``C`` from 32 to 40 a pass is exactly
  the replay of one block. Slots past ``ceil(256 / C)`` are idle.
- In slot ``k`` of a pass the code base is ``b = k * C``. Correlator ``j``
  tests code phase ``b + j``. Correlators whose phase exceeds 255 are masked
  and give no cell.
- Tile ``t`` (``tile_id``) searches Doppler bin ``4 g + t`` of bin group
  ``g``.

Signal processing
-----------------

All arithmetic is two's complement and exact. ``>>>`` is an arithmetic
shift right (floor).

Carrier
   The tile's frequency word is ``f = FREQ_START + (4 g + t) * FREQ_STEP``
   modulo 2^32. The sample at buffer address ``a`` gets carrier phase
   ``p = (a * f) mod 2^32`` in every slot, so the carrier is continuous in
   sample index whatever the slot's start address. The table index is
   ``k = p[31:26]``.

Sine table
   ``Q[m]`` for ``m = 0..15`` is 6, 19, 31, 43, 54, 65, 76, 85, 94, 102, 109,
   115, 120, 123, 126, 127. ``sin(k)`` is ``Q[m]``, ``Q[15-m]``, ``-Q[m]``,
   ``-Q[15-m]`` for ``k[5:4]`` = 0, 1, 2, 3 with ``m = k[3:0]``.
   ``cos(k) = sin((k + 16) mod 64)``.

Mixer
   ``mi = (I * cos + Q * sin) >>> 7`` and ``mq = (Q * cos - I * sin) >>> 7``.

Code
   Each LFSR ``x`` (A and B) has an 18-bit state ``s``, loaded with
   GOLD_INIT_x at the start of every slot. Its output is ``s[0]``. One step
   is ``s = {^(s & GOLD_TAPS_x), s[17:1]}``. Chip ``c(n)`` is
   ``outA(n) ^ outB(n)`` after ``n`` steps, ``n = 0..255``.

Correlation
   In a slot with base ``b``, the sample at cycle ``i`` (``i = 0..255``) has
   address ``a = (b + i) mod 256``. Correlator ``j`` adds ``mi`` and ``mq`` to
   its sums ``SI`` and ``SQ`` when ``c((i - j) mod 256)`` is 0 and subtracts
   them when it is 1. The sums are 18-bit. The delay line is loaded before
   the first pass after every START, so this holds from the first slot.

Energy
   ``e = (SI^2 + SQ^2) >> 6``.

Statistic
   The first pass of a dwell writes ``e`` into the cell's statistic. Later
   passes write ``min(stat + e, 2^32 - 1)``. Every write is one update for
   the UPDATES counter.

Noise entry
   Each tile keeps one 16-bit entry per bin group and code region
   ``r = phase[7:5]``, at address ``8 g + r``. The unit is 16 statistic LSBs.
   At every START all 256 entries are written with NOISE_INIT before the
   first pass. After each completed search dwell, for each region the 4
   largest of its 32 statistics are left out and the other 28 are summed
   (``s28``). Then ``m = min((s28 * 2341) >> 20, 65535)`` and the entry
   becomes ``n + ((m - n) >>> 2)``. These updates are written before any
   later dwell reads the entry.

Threshold
   A cell crosses when ``stat > alpha * noise``, with the 8-bit factor
   ``alpha`` read as unsigned 4.4 fixed point and ``noise`` the cell's noise
   entry. The product of the 8-bit field value and the entry is exact and
   already in statistic units, because the four fractional bits of ``alpha``
   cancel the 16-LSB unit of the entry. Search cells use
   ALPHA.search and verification cells use ALPHA.verify, because a
   verification statistic holds ``N_v`` passes while the noise entry was
   formed from ``N_nc``.

Dwells and the Tong test
------------------------

- A search dwell is ``N_nc`` passes on one bin group, each on a new block
  (at ``C`` of 32 or more, where a pass is one block).
  Groups run from 0 to ``GROUPS - 1`` and wrap.
- The cells of a dwell's last pass are compared in the order in which they
  are dumped: by phase, then by tile. Only a search dwell's last pass can
  raise a candidate.
- A crossing becomes the candidate when the Tong unit is idle and the cell
  is not barred (below). A crossing that is not barred while the unit is
  busy is counted in DROPPED. Every search crossing is counted in CROSSINGS.
- A candidate starts the counter at ``B``. Verification dwells of ``N_v``
  passes then run on the candidate's bin group. At the end of each, the
  candidate cell's statistic is compared using ALPHA.verify, and the counter
  steps up on a crossing and down otherwise. At ``counter >= A`` the
  candidate is accepted and a detection record is queued. At
  ``counter <= 0`` it is dismissed. Accept is tested first. The counter is
  tested only at the end of a verification dwell, so a candidate always gets
  at least one, whatever ``A`` and ``B`` are.
- After an accept or a dismiss the search restarts the candidate's bin group
  from its first pass, with every cell of that group at or before the
  decided cell (key ``4 * phase + tile``) barred from candidacy. A search
  dwell of that group that raises no candidate clears the bar. So a
  persistent crossing cannot hide the cells after it. The search moves to the
  next group when a dwell's last pass starts, so the following pass searches
  that group unless a candidate is known by then.
- The sequencer fixes each pass's assignment (search or verification, group,
  first and last pass) at the pass's first replay read, from the Tong state
  at that moment. A decision on correlator ``j`` of a slot whose last replay
  read is in cycle ``e`` applies to the passes whose first replay read is in
  cycle ``e + 17 + 2 j`` or later. With back-to-back passes a decision from
  the last active slot therefore applies one pass later.
- A search dwell cut short by verification is abandoned: its statistics are
  not handed to the noise update, and the group is searched again from its
  first pass later. A verification pass that was started before the outcome
  was known runs out and is discarded.
- A stop lets the current pass finish, drops any candidate at once and
  leaves the engine stopped. Cells that reach the Tong unit while the engine
  is stopping are not compared and not counted. A START begins at group 0 with no bar and an idle Tong
  unit.
- With samples at least 8 cycles apart, a stop ends 3,075 ``clk`` cycles after
  the last sample of the block whose replay was running when the STOP was
  taken, or 1,025 cycles after the STOP is taken if no replay was running.
  From that cycle STATUS[0] is 0 and a START is taken; a command is taken at
  the fourth or fifth ``clk`` edge after its COMMAND write ends, and a START
  taken earlier is ignored.

Dwell decision loop
-------------------

The loop runs from a dump leaving its correlator's hold register to the new
assignment being loaded in all four tiles. It takes 10 cycles, within the
limit of 14. Correlators share one energy pipeline and one single-port
statistics SRAM per tile, so dump ``j`` leaves its hold register ``2 j``
cycles after dump 0. That wait is contention, not loop depth. Counted from the
slot's last replay read, the decision on its last cell can be taken up by a
pass after ``17 + 2 (C - 1)`` cycles, 79 at 32 correlators. The LATENCY
register shows the measured worst case.

Detections
----------

====== ====== ==================================================
Bits   Field  Content
====== ====== ==================================================
63:56  seq    sequence number, one more for every accept
55:49  bin    Doppler bin, ``4 g + t``
48:41  phase  code phase
40:16  stat   ``stat >> 7`` of the accepting verification dwell
15:0   noise  the noise entry used in that compare
====== ====== ==================================================

A record enters a four-entry queue in the cycle after its accept, so
``det_valid`` can rise in cycle ``e + 17 + 2 j`` for correlator ``j`` of a
slot whose last replay read is in cycle ``e``. A record that arrives while
the queue is full and its head leaves in the same cycle is stored. ``det_valid``
is high while the queue is not empty, with ``det_data`` at its head, and the
head leaves on ``det_valid && det_ready``. A record that finds the queue full
is lost and counted in LOST, and its sequence number is still used, so the
gap shows downstream. Backpressure never stalls the replays. The sequence
number starts at 0 after ``rst_n``.

Registers
---------

All registers are 32 bits at word addresses. Only word accesses
(``ahb_hsize = 2``) write. A read of an unused address, a write to a
read-only register and a write that is not a word get the ERROR response (see
`Bus errors`_). Bits outside the fields are not stored and read 0.

======= ============ ===== =========== ==========================================
Address Name         Type  Reset       Content
======= ============ ===== =========== ==========================================
0x000   ID           RO    0x41435100  [31:8] 0x414351, [7:0] ``C``
                           + C
0x004   COMMAND      WO                [0] START, [1] STOP, [2] CLEAR,
                                       [3] COMMIT; reads 0
0x008   STATUS       RO                see below
0x010   FREQ_START   RW    0           carrier word of bin 0
0x014   FREQ_STEP    RW    0           carrier step per bin
0x018   GOLD_TAPS_A  RW    0x00081     [17:0] taps of LFSR A
0x01C   GOLD_TAPS_B  RW    0x000A1     [17:0] taps of LFSR B
0x020   GOLD_INIT_A  RW    0x3FFFF     [17:0] initial state of LFSR A
0x024   GOLD_INIT_B  RW    0x3FFFF     [17:0] initial state of LFSR B
0x028   DWELL        RW    0x241F33    [3:0] ``N_nc - 1``, [7:4] ``N_v - 1``,
                                       [12:8] ``GROUPS - 1``, [19:16] ``A``,
                                       [23:20] ``B``
0x02C   ALPHA        RW    0x4040      [7:0] search, [15:8] verify, u4.4
0x030   NOISE_INIT   RW    0x0100      [15:0] initial noise entry
0x040   BLOCKS       RO    0           blocks written
0x044   REPLAYS      RO    0           slots replayed
0x048   UPDATES      RO    0           statistic writes, all tiles
0x04C   CROSSINGS    RO    0           search crossings
0x050   DROPPED      RO    0           crossings while the Tong unit was busy
0x054   CANDIDATES   RO    0           candidates raised
0x058   ACCEPTS      RO    0           accepts
0x05C   DISMISSES    RO    0           dismissals
0x060   LOST         RO    0           records lost to a full queue
0x064   OVERRUNS     RO    0           samples dropped
0x068   LATENCY      RO    0           [7:0] worst cycles from a slot's last
                                       replay read until a pass start can
                                       take up the decision on its last cell,
                                       measured on the slots of last passes
======= ============ ===== =========== ==========================================

STATUS bits: [0] running (initialising, running or stopping), [1] stopping,
[2] initialising, [3] engine in reset, [4] transfer in flight, [5] overrun,
[6] verifying, [7] a record is queued. Bits [0] to [2] and [5] to [7] come
from the counters' snapshot. Bits [3] and [4] are the slave's own, and [3]
follows the engine reset within 3 ``hclk`` cycles.

Counters are 32 bits and wrap. CLEAR sets them, LATENCY and the overrun flag
to 0. The values read on ``hclk`` come from a snapshot that is at most 32
``hclk`` cycles and 32 ``clk`` cycles old.

Bus errors
----------

The slave gives the two-cycle ERROR response of AHB-Lite. Release 1.4
brought it as a change of the top's metal and vias alone on release 1.3's
base layers, and from release 2.0 the RTL gives it. Up to release 1.3 the
slave answered OKAY to every transfer and held ``ahb_hresp`` at 0.

A transfer is taken in a cycle with ``ahb_hsel`` high, ``ahb_htrans`` NONSEQ
or SEQ and ``ahb_hready`` high (its address phase). It gets the ERROR
response when it is:

- a read or a write of a word address that the register map above does not
  hold (``ahb_haddr[11:2]`` other than 0x000 to 0x002, 0x004 to 0x00C and
  0x010 to 0x01A, that is byte addresses 0x00C, 0x034 to 0x03C and 0x06C to
  0xFFC);
- a write to a read-only register: ID, STATUS, or BLOCKS to LATENCY;
- a write whose ``ahb_hsize`` is not 2 (a word), to any address.

The ERROR response takes two cycles after the address phase, counted in
``hclk`` cycles:

=========== ================= ============= =====================================
Cycle       ``ahb_hreadyout`` ``ahb_hresp`` Notes
=========== ================= ============= =====================================
first       0                 1             the master may cancel its next
                                            transfer by driving IDLE
second      1                 1             the address phase on the bus in
                                            this cycle is taken as usual
=========== ================= ============= =====================================

- A write that gets ERROR changes no register, starts no transfer to
  ``clk`` and gets no wait states, even while a configuration transfer is in
  flight. A read that gets ERROR returns 0 on ``ahb_hrdata``.
- A transfer that the master starts in the second cycle (NONSEQ or SEQ with
  ``ahb_hready`` high) is served; one that it cancels there (IDLE) is not. A
  further error in that cycle gives a new two-cycle ERROR at once.
- Every other transfer behaves as in release 1.3 and gets OKAY
  (``ahb_hresp`` 0) in every cycle of its data phase: a read of COMMAND
  still returns 0, and a configuration or COMMAND write during a transfer
  still gets its wait states until the transfer ends.
- ``hresetn`` low ends a response at once: ``ahb_hresp`` falls to 0 and
  ``ahb_hreadyout`` is 1 while it is low, and the transfer of that response
  has no further effect.
- An IDLE or BUSY transfer, or a cycle with ``ahb_hsel`` low, gets OKAY with
  no wait states.

Configuration transfer
----------------------

Configuration registers (0x010 to 0x030) are the staging set. COMMIT copies
the staging set into the held set. Every non-zero COMMAND write starts a
transfer to ``clk``, carrying the held set (after any COMMIT in the same
write) and the START, STOP and CLEAR bits.

- A transfer is a four-phase handshake. The ``clk`` side captures the payload
  on the rising edge of the synchronized request and acknowledges at once.
  The payload is copied into its own register when the transfer starts and is
  stable until the acknowledge returns.
- The engine applies the captured set at once if it is stopped, else when it
  next stops. The command bits act at once. START while initialising,
  running or stopping, and STOP while stopping or stopped, are ignored. A
  write with both START and STOP set is a STOP.
- A write to a configuration register or to COMMAND while a transfer is in
  flight gets wait states until the transfer ends. Reads never get wait
  states. While the engine is seen in reset (STATUS[3]) a transfer is
  abandoned, writes get no wait states, and a command is discarded.
- After ``rst_n`` is released the engine requests its configuration. The
  slave then sends the held set with no command, and writes to COMMAND and to
  configuration registers wait until that transfer ends. This keeps a commit
  from changing the held set while the engine captures it. A COMMIT while the
  engine is seen in reset still copies the staging set, so the reload carries
  it. A command written in the few ``hclk`` cycles after ``rst_n`` is released,
  while STATUS[3] still shows the reset, is discarded.
- No transfer starts in the first 4 ``hclk`` cycles after ``hresetn`` or after
  the engine is seen leaving reset, and writes to COMMAND or configuration
  registers wait during that time.
- Status and counters reach ``hclk`` by the same kind of handshake, running
  continuously. Every crossing has a ``sync_2ff`` on its request or level,
  and its data paths are bounded to one ``clk`` period.
- Only bits [3:0] of COMMAND count, so a write of other bits alone starts no
  transfer.

Conflicts on one resource
-------------------------

=========================================== ====================================
Case                                        Outcome
=========================================== ====================================
configuration or COMMAND write during a     wait states until the transfer ends
transfer
two tiles cross in the same cycle           the lower tile index is taken first,
                                            the other is DROPPED or barred
crossing while the Tong unit is busy        DROPPED unless barred, found again
                                            on a later sweep of the group
a record finds the queue full               lost, counted in LOST, sequence
                                            number used
samples closer than 8 cycles                written; a sample with both banks
                                            full is dropped and counted
statistics bank read by the noise update    never in the same cycle as a
and by a read-modify-write                  read-modify-write of that bank
noise entry read by a last pass and         the read sees the update of every
written by the noise update                 earlier completed dwell
START while stopping                        ignored
STOP while stopping                         ignored, the stop's end does not
                                            move
CLEAR and a counted event, an overrun or a  the order is free, so the event is
LATENCY measurement together                counted before the CLEAR (and so
                                            cleared) or after it
=========================================== ====================================

Tile interface
--------------

The tile ``acq_tile`` is hardened once and placed four times. Every
functional input and output is registered at its edge. ``clk``, ``rst_n``,
``scan_en``, ``test_mode`` and the scan ports are not. ``rst_n`` is the
top's synchronized reset.

=================== ===== ====== ================================================
Port                Dir   Width  Function
=================== ===== ====== ================================================
``tile_id``         in    2      tied at the top, 0 to 3
``bc_valid``        in    1      a replay sample this cycle
``bc_i``, ``bc_q``  in    8, 8   the sample
``bc_addr``         in    8      its buffer address
``bc_chip``         in    1      code chip ``c(i)`` for this cycle
``bc_chip_valid``   in    1      the delay line shifts this cycle
``bc_slot``         in    4      slot index in the pass
``bc_slot_first``   in    1      first sample of a slot
``bc_slot_last``    in    1      last sample of a slot
``asg_mode``        in    1      0 search, 1 verification
``asg_group``       in    5      bin group
``asg_first``       in    1      first pass of the dwell
``asg_last``        in    1      last pass of the dwell
``cfg_freq_start``  in    32     FREQ_START
``cfg_freq_step``   in    32     FREQ_STEP
``cfg_noise_init``  in    16     NOISE_INIT
``cfg_init``        in    1      one-cycle pulse: write every noise entry
``cell_valid``      out   1      a cell of a dwell's last pass
``cell_phase``      out   8      its code phase
``cell_stat``       out   32     its statistic
``cell_noise``      out   16     its noise entry
``cell_mode``       out   1      the pass's mode
``cell_group``      out   5      the pass's bin group
``cell_last``       out   1      the last cell of its slot
``cell_update``     out   1      a statistic was written
=================== ===== ====== ================================================

- ``asg_*`` is taken in the cycle that has ``bc_valid``, ``bc_slot_first``
  and ``bc_slot = 0``, and holds for the whole pass and its dumps.
- After every START and before the first pass, the top sends one whole code
  period, ``c(0)`` to ``c(255)``, with ``bc_chip_valid`` high and ``bc_valid``
  low. Correlator ``j`` uses the chip from ``j`` shifts earlier, so in every
  slot it sees ``c((i - j) mod 256)`` from the first sample on. Only the last
  ``C - 1`` chips of the preload matter.
- ``bc_slot`` is read with ``bc_slot_first``. ``cell_last`` marks the last
  unmasked cell of a slot, which in a pass's last active slot is phase 255.
- A ``cfg_init`` during a noise update ends that update, and a dwell that
  completes during the initialisation sweep does not update the noise
  entries.
- The tile keeps the ``asg_*`` values of each pass itself, so the top may
  change ``asg_*`` at any time between pass starts.
- While ``rst_n`` is low, and in the cycle it falls, the tile takes nothing
  from its inputs, and ``cell_valid`` and ``cell_update`` are 0. The noise
  entries are SRAM and keep their values through a reset. Only ``cfg_init``
  and the noise updates write them.
- ``cell_update`` pulses once for every unmasked correlator of every slot,
  within 90 cycles of the slot's last sample.
- With the slot's last sample at the tile's ports in cycle ``t``, the cell of
  correlator ``j`` is at the ``cell_*`` ports in cycle ``t + 10 + 2 j``.
- The noise entries are written within 300 cycles of ``cfg_init``. The top
  starts no pass before that.

Mutants 4
=========

The mutant checks of both levels passed their bars at 71f5da6 but left 10 survivors at the
top and 7 at the tile (runs mut/top and mut/tile). Each survivor was read against Interface
and behaviour, asking whether any port, under a rule that the interface states, can tell
it from the design. One can, and a new case now catches it. One more is visible but rests
on a duration that the interface does not give, and the rest change nothing that a port is
specified to show.

::

  pass all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
  pass control: 70 % (at least 70), 14 of 20 caught (0 others proved equivalent)

Start frequency
---------------

Top mutant 20 holds bit 1 of FREQ_START at 1 in the held set's payload. Every case wrote
0xF8432157, which has that bit set, so no run could see it. At the reset value or any word
with bit 1 low it raises every tile's carrier word by 2, which moves the phase of address
``a`` by ``2 a`` in 2^32 and changes a table entry only where the phase lies that close below
a step. The case step_edge (commit 6d30c7c) sets bin 6 to ``63 * 2^26 - 1``, so every address
but 0 lies ``a`` LSBs below a step, and the generator checks that both of its records change
when the model takes FREQ_START + 2. It runs after strong in the fraction test and adds
under a second of simulation. On the mutant:

::

  BENCH FAIL fraction: record 0 of step_edge is seq 2 bin 6 phase 100 stat 0x0000279 noise 0x0092,
      expected seq 2 bin 6 phase 100 stat 0x000027d noise 0x0092

Stop duration
-------------

Top mutant 90 inverts bit 7 of the drain count while the engine stops. The stop then ends
128 cycles early, or on time, depending on the parity of the cycles before the replays halt.
A copy of the control test that timed each stop from the STOP write to STATUS[0] read low
gave 1,053, 2,052 and 2,024 cycles on the design and 916, 1,934 and 1,887 on the mutant,
so a START written in the last 128 cycles of a stop would act on the mutant only. Interface and behaviour says that a stop lets the current pass finish and leaves the
engine stopped, but it gives no bound on how long stopping lasts after the last replay, so
no test was written for it. It stays a survivor until the interface states the drain.

Since then Interface and behaviour states when a stop ends: 3,075 ``clk`` cycles after the
last sample of the block whose replay was running at the STOP (its last replay read comes
2,050 cycles after that sample, then 1,025 cycles of drain). The control test's search-dwell
stop now writes a START that reaches the engine about 35 cycles before that end, and polls
STATUS until bit 0 falls, which must be seen no earlier than the end and within the
snapshot age after it. The design is seen stopped 3,084 cycles after the sample and ignores
the START; mutant 90 is seen at 3,038 and takes the START. A signoff run of bench, coverage
and mutants then caught 27 of 30 over all modules and 15 of 20 in control logic, with 90
caught by the control test.

Survivors
---------

=========== =============================================== =========================================================
Mutant      Mutation                                        Outcome
=========== =============================================== =========================================================
top 18      status request never reset                      not visible: the handshake recovers in one round, the
                                                            copy on ``hclk`` is held at 0 while the engine is seen in
                                                            reset, and the first snapshot after it is all zero anyway
top 19      status copied in every cycle while the request  not visible: every copy is of the same held payload, the
            is held                                         first one ``hclk`` cycle late, far inside the 32-cycle age
                                                            of a snapshot
top 20      held FREQ_START bit 1 stuck at 1                caught by step_edge in the fraction test
top 22      tile 1 delay-line valid flags never reset       not visible: the shifts they allow during a reset are
                                                            overwritten by the whole code period that every START
                                                            loads before the first pass
top 90      drain count bit 7 inverted                      visible as a stop up to 128 cycles short, but the
                                                            interface gives no stop duration, so it stays open
top 91      preload index never reset                       equivalent: it is read only while the preload runs, and
                                                            the START pulse that starts it also clears it
top 95      status copied while the request is low          not visible: the payload changes only at the ``clk`` edge
                                                            that raises the request, so each copy is a whole snapshot,
                                                            younger than the one the design copies
top 97      NOISE_INIT taken from the payload in every      not visible: the payload differs from the captured set
            cycle                                           only until a transfer is captured, and NOISE_INIT reaches
                                                            the tiles only at a START, which comes with the capture
top 98      tile 3 statistics bank 0 enabled when idle      not visible: idle reads, which its output register never
                                                            takes because that register follows the real reads
top 104     REPLAYS bit 25 lost in the increment            visible only after 2^25 slots, 8.6e9 cycles or 61 s of
                                                            engine time, and no port presets the counter
tile 1      slot-first input flag never reset               equivalent: each use is paired with the same cycle's
                                                            ``in_valid``, which is reset
tile 29     noise SRAM read in every idle cycle             changes ``cell_noise`` only while ``cell_valid`` is low,
                                                            where the interface gives ``cell_noise`` no value
tile 96     pass bank inverted                              not visible: it swaps the names of the two statistics
                                                            banks everywhere, since the held bank follows the written
                                                            one, and differs only in which stale bank a later pass
                                                            would read after a reset, which no rule defines
tile 97     statistics bank 1 enabled in every cycle        not visible: idle reads that are never captured
tile 98     noise pass clock never gated off                not visible: each register of the noise datapath restarts
                                                            from the region's first address or loads on its own flag
tile 99     slot-end flag never reset                       equivalent: it acts only with ``accumulate``, which is
                                                            reset
tile 104    noise pass reads both statistics banks          not visible: the read-modify-write's own read reloads the
                                                            accumulating bank's output register in the edge before
                                                            each use
=========== =============================================== =========================================================

Reset pulse widths
------------------

The minimum widths now stand in Interface and behaviour, section Reset behaviour, and in
the Integration notes, section Resets, in place of the known limit. An ``rst_n`` pulse falls
through ``reset_sync`` at once and reaches the slave as the engine's ready level, which the
slave sees within one ``hclk`` cycle and acts on two edges later by dropping its request. The
engine's request synchronizer first samples on the third ``clk`` edge after ``rst_n`` rises.
The request is therefore gone in time when the pulse is at least 3 ``hclk`` cycles less 2
``clk`` cycles, 15.7 ns at 100 and 140 MHz. A copy of the bench that sent a START and cut it
with an ``rst_n`` pulse at 265 offsets from the request's rise saw the engine take the cut
command with pulses up to 15.0 ns and never from 15.2 ns on. ``hresetn`` needs one ``hclk``
cycle, because the 3 settling cycles after its release outlast the acknowledge of a cut
request, which falls within 3 ``clk`` cycles. A START written in the first cycle after
``hresetn`` pulses of 1 to 31 ns, cut into a COMMIT in flight at 138 offsets, was never lost.

The bench now fails every reset pulse that it drives below those widths. A temporary edit
that put a 12 ns ``rst_n`` pulse into the engine reset between cases and a 4 ns ``hresetn``
pulse into the fabric reset gave the lines below, and the edit was taken out before commit
d245c62.

::

  BENCH FAIL late: rst_n pulse of 12.00 ns, shorter than 3 hclk less 2 clk cycles (15.72 ns)
  BENCH FAIL resets: hresetn pulse of 4.00 ns, shorter than one hclk cycle

Results
-------

========================= ======= ======== ============ ============ ==============
Run                       Level   Commit   All          Control      Survivors
========================= ======= ======== ============ ============ ==============
mut/top                   top     71f5da6  26 of 30     14 of 20     10
mut/tile                  tile    71f5da6  28 of 30     15 of 20     7
mutants-4                 top     d245c62  27 of 30     14 of 20     9
mutants-tile-4            tile    d245c62  28 of 30     15 of 20     7
========================= ======= ======== ============ ============ ==============

The draw is the same 50 mutants at each level, because neither the RTL nor the seed moved.
At the top only mutant 20 changed its verdict. At the tile the survivors are the same, but
step_edge now also catches two mutants of the NCO's phase products (18 and 26) that only the
tile bench caught before. The top's bench alone now catches 26 of the tile's 30 (86.7%,
from 80.0%), the figure that binds at a release.

Bench and coverage passed at both levels before each commit (runs function-top-4a and
function-tile-4a for 6d30c7c, function-top-4b and function-tile-4b for d245c62), with 13.7 s
of simulation for the top's ten runs, and ``tests/run_bench.sh`` passed all 20 runs in both
simulators each time.

Function 1 and mutants 1
========================

The first sign-off runs of the function checks, on the RTL as first integrated. They took
the bench from failing to passing and the top's mutants from 80% to the bar.

Bench
-----

The first run failed two of the ten runs. The control run wrote START and STOP in one
command while the engine was stopped and saw it start:

::

  BENCH FAIL control: ... STATUS = 0x00000005

The specification makes such a write a STOP, so the engine's run state now ignores START
when STOP is in the same command. The backpressure run failed on the bench's own case
chaining and was mended there. After both fixes every run passes (commit 4230a6c):

::

  PASS  bench        14 of 14 items passed, 47 s
  figures: bench_cells_per_block=1024 bench_replays_per_block=8 bench_latency_cycles=79
           bench_cells_per_block_nnc1=1024

Mutants
-------

The tile's first mutant run did not build, because the top passed ``CORRELATORS`` to the
hardened tile, whose own level is built from its defaults. The tile is now instantiated
without an override (commit f768994).

================================= ============ ============ =================================
Run                               Top, all     Top, control Change
================================= ============ ============ =================================
mutants-1 (f768994)               24 of 30     14 of 20
mutants-2 (0da9476)               25 of 30     14 of 20     strong signal moved to tile 0,
                                                            spur case to group 2
mutants-3 (f850049)               26 of 30     14 of 20     spur case runs until the sweep
                                                            wraps and finds the spur again
================================= ============ ============ =================================

Mutants-1 showed that no record came from a group above 1 in tile 2 or from tile 0 with a
noise entry above 16,383, so stuck group and noise bits went unseen. Moving the strong
signal to tile 0 and the spur case to group 2 caught both. Mutants-2 then left a stuck
bit 7 of tile 1's statistic, which only a record with an odd statistic field shows. The
longer spur case gives a third record, found after the bar clears and the sweep wraps, and
that record catches it.

The top's remaining survivors are a status request and a delay-line flag without reset
(both cleared by the next clock), a status copy made every cycle instead of once while its
data is held, the low bit of the configured start frequency (a phase error of 2 in 2^32),
a counter bit above bit 24, an idle read of a statistics SRAM, and a drain count that ends
the stop a few hundred cycles later.

The tile's runs (mutants-tile-1 at f768994 and mutants-tile-2 at f850049) caught 24 of 30 and 13 of 20
(control), below both bars, with the same survivors. Its
survivors are low bits of the NCO's phase products (errors of 2^7 and 2^13 in 2^32), one
bit of the censored sum, input and pulse registers without reset that the next clock
clears, and SRAM reads and idle outputs that the top ignores while ``cell_valid`` is low.
That item stays open in signoff/pending.

A tile bench of its own (``tb/tile_tb.sv``, three runs) now drives the tile's ports directly,
holds inputs active through reset, changes ``asg_*`` between pass starts and puts carrier
phases beside the table's steps. With it as an extra bench the tile's mutant check caught 28
of 30 and 15 of 20 (run mutants-tile-3, commit 524171f), above both bars. The survivors left
are two registers without reset whose every use is gated by reset state, an idle noise-SRAM
read that changes ``cell_noise`` only while ``cell_valid`` is low, a bank select inverted on
both sides of the swap, idle statistics reads, and a clock-gate enable held open.

Tile sign-off 3
===============

The first whole sign-off run of ``acq_tile`` that passes, on the layout of tile route 2 and
the RTL frozen at f768994, with the tile's own bench added to the top's
(``signoff run signoff/acq_tile.toml --record --out build/signoff/acq_tile-full-3``, commit
524171f and later, which change no input of the layout). It wrote the tile's rows of
runs/signoff.csv.

::

  PASS  mutants      2 of 2 items passed, 845 s
  PASS  drc          3 of 3 items passed, 2636 s
  SIGNOFF PASS acq_tile: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Run 2 had failed only ``record`` (no row yet) and stood open on ``mutants`` (24 of 30 and 13
of 20). The tile bench took the mutants to 28 of 30 and 15 of 20, and this run wrote the
record.

=================================== ==================== ====================
Figure                              Value                Target
=================================== ==================== ====================
setup slack, slow, func             +0.722 ns            >= 0
hold slack, fast, func              +0.073 ns            >= 0
clock latency (pin to registers)    1.393 ns             1.8 ns budget
clock skew at the tile's registers  0.141 ns             0.7 ns engine-wide
clock slew at typical               60.5 ps              150 ps
IR drop                             0.086% (1.03 mV)     1.5% share
power on the workload               23.14 mW             \-
cell area, utilisation (sign-off)   414,536 um2, 55.8%   \-
coverage, lines and branches        99.0%, 97.3%         90%
mutants caught, all and control     93.3%, 75.0%         85%, 70%
DRC and router violations           0, 0                 0
=================================== ==================== ====================

Not judged by this run: flat timing across the levels and the engine-wide skew, which the
project's own checks cover, and the ``levels``, ``goals`` and ``faults`` checks, which have
nothing to judge at the tile.

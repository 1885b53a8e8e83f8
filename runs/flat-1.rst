Flat timing on each corner's parasitics
=======================================

``make checks`` times both levels flat, the four tiles' netlists inside the top with each
copy's parasitics read under its instance. Until now every corner read the nominal
extraction of each level. Sign-off and the hand-off time the slow corner on the capacitance
times 1.12 and the fast corner times 0.88 (``RC_SLOW_SCALE``, ``RC_FAST_SCALE``), so the flat
setup figure at slow was optimistic and the fast hold figure pessimistic.

Change
------

- ``make top-parasitics`` writes the top's slow, typical and fast SPEF from its extraction,
  with the scale in the ``*C_UNIT`` line. The hand-off copies these files, so the recipe
  is written once. The tile's scaled copies already lie beside its views.
- The flat sessions (func and shift) read each corner's scaled copies by default. Each
  session's log names every SPEF that it read with its ``*C_UNIT`` scale, and the judge
  prints one parasitics line per corner. It fails where a session read no SPEF, read other
  files than the listed ones, or read a scale that is not its corner's. Files named on the
  command line (``CHECK_TILE_SPEF`` and the like) are taken as given, and the line says so.
- The planted fault of ``check-flat-timing`` now also gives the tile its typical copy at
  the slow corner, and the check must print ``FAIL slow parasitics`` for it.

Release 1.1 both ways
---------------------

The same databases of run release-2, timed once on the nominal extraction, as release-2's
own checks did, and once on the scaled copies. The nominal run gives release-2's figures
exactly.

============================== ================= =================
Figure                         Nominal           Scaled
============================== ================= =================
flat setup, slow (func)        +0.578 ns         +0.506 ns
flat hold, fast (func)         +0.042 ns         +0.031 ns
clock insertion, slow          2.954 ns          3.036 ns
clock skew at the flops        0.158 ns          0.163 ns
shift setup, slow              +27.693 ns        +27.616 ns
shift hold, fast               +0.042 ns         +0.031 ns
scan entry hold, fast          +0.120 ns         +0.122 ns
scan exit hold, fast           +0.163 ns         +0.162 ns
============================== ================= =================

Each level timed alone loses about as much at slow: the tile from +1.057 to +0.986 ns and
the top from +1.261 to +1.172 ns. Typical reads the same both ways. Every figure still
passes, and the largest insertion stays well under the 5.1 ns cap.

Fault runs on the same databases::

   FAIL slow setup flat -4.885 ns: tile -4.885 against its own -4.885, top +1.172 against its own +1.172
   FAIL slow parasitics, C_UNIT scale 1.12 at this corner: tile .../abstract/typ.spef at 1, top .../acq_top_slow.spef at 1.12
   FAIL insertion 6.070 ns at u_tile2/u_code.taps[6]$_DFFE_PP_/CLK, at most 5.1 ns
   FAIL slow setup tile scan entry -11.533 ns: scan_in[0] to u_tile0/in_noise_init[8]$_DFF_P_/SCD

The judge also failed, as it must, on a missing SPEF folder, a SPEF without ``*C_UNIT``, a
session log without reads, a wrong scale, an unparsed line and a SPEF that annotated no
driver. The old count of nets without parasitics always read 0, since it looked for a
message that the timer never prints. It is replaced by the timer's own annotation count
(release-2: tile 4 of 22,828 drivers without parasitics, top 0 of 22,179, flat 16 of
112,687).

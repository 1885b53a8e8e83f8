Top route 2
===========

The second run of ``acq_top`` to GDS, on the tile's views of 18:19 and with the setup margins
that each stage of the top must keep (placement 1.20 ns, clock tree 0.75 ns, global route
0.65 ns). In route 1 the repairs aimed at zero slack, and on the new tile views the clock-tree
and global-route stages missed their margins by 0.17 and 0.08 ns, although the extracted
layout kept +0.94 ns. The clock-tree and global-route repairs now aim at the margin itself.

================== ============ ============ ========= ======================
Stage              Route 1, ns  Route 2, ns  Margin    Route 2 against margin
================== ============ ============ ========= ======================
placement          +0.077       +0.077       1.20      missed
clock tree         +0.581       +1.101       0.75      met
global route       +0.571       +1.043       0.65      met
routed, extracted  +0.939       +1.214       \-        \-
================== ============ ============ ========= ======================

The route 1 column is the run of 18:35, which the new tile views started. Placement stays
missed. Its worst path, ``u_cfar.threshold`` to ``u_tong.dropped_seen``, has an unsized XOR
driving 49 fF, and the top's flow repairs no setup before the clock tree, so the margin there
is not reached by design of the flow. The stages that repair keep theirs.

Hold at the extracted layout is +0.085 ns, and no hold buffer or delay cell was needed. The
aim costs 3,700 um2: the standard cells grow from 331,464 to 335,185 um2, with 1,728 repair
buffers and 1,022 repair inverters. Global routing ends with 3 tracks over the adjusted
capacity on 2 edges, all with free tracks, and the detailed router with no violation. The
router bridged 105 nets with jumpers and added 3 diodes.

The clock tree is unchanged from route 1. On these views the tap sees the clock at 1.298 ns,
the tile pins at 1.586 ns and the top's registers at 2.862 to 2.952 ns, against 2.859 ns for
the tile's registers. The sample SRAMs are clocked at 2.227 to 2.230 ns, 0.68 ns ahead of the
registers' mean.

Sign-off
--------

``make top-signoff SIGNOFF_RUN=1`` ran ``signoff run signoff/acq_top.toml -j 8 --out
build/signoff/acq_top-full-1`` on this layout in 25 minutes, after the tile's run had passed.
29 checks passed and two failed.

- ``rtl``, item ``sync/hresetn``: the design's JSON calls ``hresetn`` synchronous, while the
  slave's registers take it as an asynchronous reset whose release is timed, as the
  specification describes. The JSON's entry is not the layout's to change.
- ``record``: ``runs/signoff.csv`` has no row for ``acq_top`` until a run with ``--record``.

=================== ============ ===================
Figure              Value        Limit
=================== ============ ===================
setup slack         +1.047 ns    0
hold slack          +0.048 ns    0 (shift, fast)
clock latency       2.769 ns     5.1 ns
clock skew          0.105 ns     0.7 ns
clock slew          55.5 ps      150 ps
static drop         0.081%       1.5%
power               119.2 mW     \-
router violations   0            0
=================== ============ ===================

The top's drc ran on the main rules, with the tile as a black box by its own passed run. In
an earlier run of drc alone, before the tile's run had passed, the checker looked inside the
tile and found 5,120 ``metal1_pin_Offgrid`` markers, every one of them inside the kit's SRAMs
that the tile holds, which sign-off takes as black boxes at the level that places them.

Flat timing of both levels (``make check-flat-timing check-clock-tree``) passes at every
corner: setup +0.250 ns and hold +0.085 ns, the clock reaches 16,944 flops between 2.820 and
2.978 ns, a skew of 0.158 ns, and the top holds no hold buffer. The kit's antenna deck, made
stricter so that a diode reached only through a higher metal does not count, found no
violation in the GDS of route 1 (the run of 18:35), tiles included. It took 37 minutes on one
core and was not repeated on route 2, whose diodes are the same but for two.

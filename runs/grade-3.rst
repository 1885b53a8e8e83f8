Grade 160 MHz, placement 3 and the first full build
===================================================

The queue and the CFAR threshold restructured in the RTL (the list of changes in the
specification gives the paths and areas), then both levels built at 6.25 ns to the final
layout with the tile's measured clock insertion.

Top placement on release 1.4's tile views
-----------------------------------------

Placement kept +1.048 ns against 1.00 ns. In the full build below, after the repair, the
queue's 256 data ends stand at +1.05 ns (+0.84 in run grade-2), the threshold's at +1.04 ns
(+0.94), beside the sample buffer's ``bank_sample`` at +1.05 ns, which the RTL changes did
not touch.

Both levels, 6.25 ns
--------------------

The tile's views now write its mean flop clock arrival after its clock pin, 1.468 ns at the
slow corner (3,680 flops, 1.424 to 1.515 ns), and the top balances its registers to it in
place of release 1.1's 1.27 ns.

======== ============ ============ ============ ============ ============
Level    Placement    Clock tree   Global route Final (flow) Margins
======== ============ ============ ============ ============ ============
tile     +0.870       +0.603       +0.615       +0.58        0.85, 0.45,
                                                             0.40
top      +1.037       +0.823       +0.763       +0.79        1.00, 0.75,
                                                             0.65
======== ============ ============ ============ ============ ============

Slack in ns, slow corner. Every stage keeps its margin by the flow's figures, but the tile's
clock-tree and global-route figures were read with the SRAMs' placement latency still in
force, and timed alone they were +0.374 and +0.543 ns (run grade-4).

Flat timing across the levels on this build (``make check-flat-timing``), worst ends:

========= ======= ========= ========= ===============================================
Corner    Check   Own, ns   Flat, ns  Worst flat end
========= ======= ========= ========= ===============================================
slow      setup   +0.483    +0.154    ``u_tile0/u_nco.bin_base[31]``
slow      setup   +0.721    +0.668    ``det_data[13]`` (top)
fast      hold    +0.057    +0.074    ``u_tile0/u_energy.g_bank[1].u_stat.u_macro/A_DIN[3]``
fast      hold    +0.050    +0.034    ``u_buffer.sample_data[12]`` (top)
========= ======= ========= ========= ===============================================

Own is each level timed alone, tile rows first. The tile's ``bin_base`` path reads 0.329 ns
worse in the flat design than alone. It runs from ``in_freq_step`` through the sum of the
start frequency and the tile's step multiple, about 5.5 ns of logic at the slow corner, and
in the flat timing of the final build (commit b57760c) its capture flop's clock arrives
0.28 ns before its launch flop's. The flat figure passes, and it is the least margin of the
release.

The floor-plan check failed once on this build: chain 0 now ends on ``u_energy.cell_stat[4]``,
a register held in the ``cell_*`` strip, so it drives the ``scan_out[0]`` buffer as well as
its port buffer, and the check had not counted it as a port register (49 held, 48
counted). The check now takes a chain's last flop reading into ``scan_out`` as scan, as it
takes the next flop's ``SCD``; its planted fault still fails it.

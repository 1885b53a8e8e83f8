Grade 160 MHz, the SRAM advance leaking past placement
======================================================

Timed again in sessions of their own (``make rc-margins``), the tile's stage databases of run
grade-3 did not agree with the flow's own figures after placement:

=============== ================= =================
Stage           Flow's session    Timed alone
=============== ================= =================
clock tree      +0.603 ns         +0.374 ns
global route    +0.615 ns         +0.543 ns
extracted       \-                +0.459 ns
=============== ================= =================

The worst end timed alone at the clock tree was a statistics SRAM read path::

    u_energy.g_bank[0].u_stat.u_macro/A_CLK     0.79 ns (its tap of the tree)
    .../A_DOUT[31]                              6.22 ns
    u_energy.g_bank[0].data[31]$_DFF_P_/D       6.80 ns, clock at 7.74 ns, slack +0.37 ns

Cause
-----

Run grade-2 gave the SRAM clock pins a latency of -0.8 ns in the constraints while the clock
is ideal. The flow writes the constraints of each stage from its session, so every later
stage's constraints carried the three ``set_clock_latency -0.8`` lines. The timer keeps a
latency set on a pin after the clock is propagated: with the lines read into the session of
the timing above, the same path read ``clock network delay (ideal) -0.80`` at the SRAM and
+1.92 ns. The clock-tree and global-route repairs therefore did not see the read paths as
they were. Sign-off and the views read the constraints afresh and were not affected.

Fix
---

The advance is set once in the tile's flow settings (``SRAM_CLOCK_ADVANCE = 0.8``). The
placement repair hook applies it as a pin latency in its own session
(``flow/scripts/tile_clock_plan.tcl``), the clock-tree step builds it, and the margins'
own timing applies it at placement, as the top's clock plan is applied. The constraints
carry no latency.

=============== ================= ================= ==========
Stage           Flow's session    Timed alone       Margin
=============== ================= ================= ==========
placement       +0.863 ns         +0.863 ns         0.85
clock tree      +0.607 ns         +0.582 ns         0.45
global route    +0.607 ns         +0.598 ns         0.40
extracted       \-                +0.574 ns
=============== ================= ================= ==========

The tile's clock insertion measured on this layout is 1.375 ns (1.468 ns in run grade-3), and
the top, balanced to it, keeps +1.043, +0.816 and +0.933 ns at its three stages.

Clock held across an engine reset 1
===================================

The top bench's run ``clock_hold`` stops ``clk`` while the cells of the first replay slot
stream from the tiles to the top, pulses ``rst_n`` with ``clk`` held low and runs ``clk``
again, in eight trials that stop it on eight consecutive cycles (case nnc1, ``clk`` at
6.25 ns, ``hclk`` at 10 ns). At the ports nothing went wrong: the counters read 0, the
engine was stopped and reloaded, and the next START ran. The checks inside the RTL failed.

Before, at commit a8b13c2 (the run added, the RTL as at 3956c83):

============================= ===============================================================
Simulator                     Result
============================= ===============================================================
two-state (Verilator)         ``[15553000] %Error: acq_top.sv:595: Assertion failed in
                              acq_tb.dut.loop_depth``, the run stopped in the first trial
four-state                    56 failed assertions, exit 1: ``loop_depth`` 8 times and
                              ``dump_to_cell_depth`` 12 times in each of the four tiles
============================= ===============================================================

Cause
-----

``loop_depth`` compares ``next_cell_seen`` with ``$past(input_valid, 3)`` and
``dump_to_cell_depth`` asks for ``cell_update`` where ``$past(dump_issue, 4)`` is high. Both
were disabled only while the synchronized reset was low. With ``clk`` stopped, the reset
synchronizer sees only the two edges that release it, so at the first edges after the release
``$past`` still returned the samples taken before ``clk`` stopped, when cells and dumps were in
flight, although the reset had cleared that pipeline since.

Fix
---

Commit 1b6da67. Each check that looks back N edges (``loop_depth`` 3, ``dump_to_cell_depth``
and ``cell_from_dump`` 4, ``loop_raise`` and ``loop_decide`` 1 through ``$rose`` and
``$fell``) is judged only from the edge after N edges out of reset. A 3-bit count of those
edges, cleared by the reset, is built only in simulation (``ifndef SYNTHESIS``), so the
netlists are unchanged: the tile's synthesized netlist holds no trace of it and its final DEF
keeps the MD5 ``566a4f7b2c71028214e833c765a7c41f``. The checks' depths are unchanged. The
``payload_stable`` checks of the two senders compare a payload register that no reset
touches, so their look back across a reset is right and stays.

After, ``tests/run_bench.sh`` at commit 1b6da67 with the run in the lists: 24 of 24 runs pass
(12 in each simulator), ``clock_hold`` in 0.3 s and 0.4 s.

Not run
-------

The same checks could also read the simulator's start state when ``clk`` first starts after
``rst_n`` has been released at power-up. No bench starts ``clk`` that late: the top bench
runs ``clk`` from time 0 with ``rst_n`` low, and its run ``nnc1`` passed with four random
two-state start states of ``acq_top`` both before and after the fix. The fix covers that case
by the same count, which the reset clears asynchronously.

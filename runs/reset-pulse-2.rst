Reset pulse 2
=============

Each reset clears one side of a crossing, and the other side finishes a transfer that it has
already seen. Two cases of release 2.1's RTL broke on that. The status sender cleared its
request and its acknowledge synchronizer with ``rst_n`` and loaded a snapshot in every cycle
of the reset, so the ``hclk`` side could copy a payload that changed 1.8 to 5 ns before the
copy, and after a short pulse the sender took the acknowledge of the cut transfer for the next
one and stayed a phase off until the next reset. And the engine counted a low request from its
first edge out of reset, so a configuration request sent just before ``rst_n`` fell, with 2 ns
or more on its wire, reached the synchronizer after the reset and was captured, command
included. The constraints bound every crossing wire only to one ``clk`` period, 6.25 ns, and
the bench of run reset-pulse-1 stopped at 1.5 ns.

The bench
---------

``tests/reset_pulse`` (``make reset-pulse``) now has three parts, at ``clk`` 6.25 ns and
``hclk`` 10 ns and three phases of ``clk`` against ``hclk`` (0, 2.1 and 4.2 ns):

- Configuration link. Each wire (request, acknowledge, ready, wanted, payload) has its own
  delay: the settings of run reset-pulse-1, the request wire alone at 2, 4, 6 and 6.25 ns, and
  every wire at 6.25 ns. Pulses of 1, 3, 5, 7, 10, 17.5 and 20 ns. A START leaves at an
  ``hclk`` edge and ``rst_n`` falls 0 to 29.9 ns later (300 cases), or 0.1 to 40 ns before it
  (400 late cases, in which the command may act or not). Each case counts a command taken
  after the reset, a missing reload, and a request that the slave dropped on an acknowledge
  that the engine gave before that request reached it.
- Status link. ``status_sender`` and ``status_receiver`` at 64 bits, fed with a counter that
  the engine reset clears, low half as counted and high half inverted. Each payload bit has
  its own delay, spread evenly up to 2, 4 or 6.25 ns, with the request, acknowledge and link
  wires at 0 or 6.25 ns in six settings. ``rst_n`` falls 0 to 100 ns after a status request
  rises (1,001 cases) with pulses of 1, 5, 10, 17.5 and 40 ns. A copy is mixed when its high
  half is not the inverse of its low half, and out of phase when it comes less than 6.25 ns
  after a payload change in the 2 us after the engine's release. A 4 us stretch without a
  reset is judged the same way in each setting.
- Fabric reset. ``hresetn`` falls 0 to 80 ns after a START leaves the slave, from each of
  the five ``hclk`` edges of the 50 ns common period, and stays low for one or three ``hclk``
  cycles with its release just after an ``hclk`` edge. A STOP with the inverse set is written
  in the first cycle after the release. Six wire settings, from all 0 to all at 6.25 ns. Each
  case fails on the first command taken twice, the second lost or taken twice, a capture
  with the wrong set, a request raised in the 4 cycles after the release, or a request
  dropped before its acknowledge (commit 55db552).
- Scan bypass. A ``reset_sync`` with ``test_mode`` high must follow its pin at once.

Wire delays now fork a process for each change. The two-state simulator reads the value of a
delayed nonblocking assignment when it lands, not when it is scheduled, so it lost every
pulse shorter than the delay, where the four-state simulator kept it. In run reset-pulse-1
both simulators gave the same counts. One run takes about 3 minutes, most of it the status
part in the two-state simulator.

Before
------

On the RTL of commit ff3aa28 the bench fails in 106 settings, with the same lines in both
simulators (``RESET PULSE FAIL in 106 settings``). The late cases and the scan bypass pass.
Configuration cases that took the START, of 300; every other setting took none:

========== ================== ====== ====== ======
Phase, ns  Request wire, ns   1 ns   3 ns   5 ns
========== ================== ====== ====== ======
0.0        6.25, others 0     53     33     13
0.0        every wire 6.25    53     33     13
2.1        4.0, 6.0 or 6.25   12     0      0
2.1        every wire 6.25    12     0      0
4.2        6.0 or 6.25        33     13     0
4.2        every wire 6.25    33     13     0
========== ================== ====== ====== ======

At phase 0 only 6.25 ns fails, because the request then lands exactly on a ``clk`` edge.
Status cases with mixed copies and out of phase, of 1,001, at the three phases:

============================ ============== ============== ============== ========== ==========
Spread; request, acknowledge 1 ns           5 ns           10 ns          17.5 ns    40 ns
and link wires, ns
============================ ============== ============== ============== ========== ==========
2; 0, 0, 0                   110/465,       92/465,        7/180,         19/0, 15/0 13/0, 5/0,
                             10/477, 10/471 58/438, 57/424 34/180, 35/167 15/0       5/0
4; 0, 0, 0                   475/466,       389/465,       104/180,       52/0, 34/0 35/0, 23/0
                             475/477,       408/438,       156/180,       34/0       23/0
                             457/471        388/424        153/167
6.25; 0, 0, 0                503/466,       432/465,       193/180,       62/0, 54/0 68/0, 57/0
                             520/477,       485/438,       230/180,       54/0       57/0
                             486/471        433/424        178/167
6.25; 6.25, 0, 0             220/368,       296/334,       151/151,       51/0,      39/0, 55/0
                             493/350,       381/286,       342/231,       191/94,    55/0
                             432/338        380/282        333/217        183/88
6.25; 0, 6.25, 0             83/169,        48/173,        53/184,        33/70,     14/0, 49/0
                             100/22, 102/23 179/78, 179/78 49/29, 85/30   14/112,    49/0
                                                                          14/105
6.25; 6.25, 6.25, 6.25       49/92,         55/111,        0/135,         26/58,     42/0, 41/0
                             152/98,        107/100,       37/54, 30/50   43/37,     41/0
                             152/100        108/101                       42/34
============================ ============== ============== ============== ========== ==========

Without a reset every copy was whole and came at least 21.25 ns after a payload change.

Fix
---

Commit 61b261a, six flops at the top, the tile unchanged:

- The status sender's acknowledge synchronizer has no reset, and the sender loads no snapshot
  in reset or in the 7 ``clk`` cycles after it.
- The engine counts no low request in its first 3 cycles out of reset.
- The slave waits 4 ``hclk`` cycles after ``hresetn`` or after it last sees the engine in
  reset, where it waited 3.

The specification (Crossings) derives each wait with every wire at its bound. The margins
are 13.5 ns for the engine's configuration wait with a 1 ns pulse, 12.25 ns for the status
wait, less the time from ``rst_n`` at the reset synchronizer to the sender's request, and
5 ns for the slave's wait. That time was measured on the top's layout of this change at the
slow corner with the flow's own timer: the synchronizer's clear to output is 0.336 ns, and its
output reaches the status sender's request flop 3.36 ns after its own output (3.306 to
6.670 ns in the recovery path below), so 8.5 ns of the status margin remain.

::

   0.353    3.306 ^ u_rst_sync.u_sync.data_out$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
   0.273    3.579 ^ _11682_/X (sg13g2_mux2_2)
   ...
   0.439    6.666 ^ rebuffer3858/X (sg13g2_buf_1)
   0.004    6.670 ^ u_ctrl.u_status_sender.request$_DFFE_PP0P_/RESET_B (sg13g2_sdfrbpq_1)

After
-----

At commit 4f5b4ac both simulators print ``RESET PULSE PASS``. No configuration case takes a
command or misses its reload, no request is dropped before its acknowledge, and no status case
has a mixed or out-of-phase copy or goes without a copy. In 3 to 15 cases of 300 at some
settings the engine captures the held set twice, as in run reset-pulse-1, both times without a
command. Up to 128 of the 400 late cases at a setting take the START, which Interface and
behaviour allows for a command written after ``rst_n`` falls.

The fabric part passes too, at commit 55db552: 3,816 to 3,856 of 4,005 cases per line take
the first command, which ``hresetn`` may cut short, and none takes a command twice, loses the
second, captures a wrong set, starts early or drops a request before its acknowledge. The
whole bench takes about 3 minutes in the two-state simulator and 40 s in the four-state one.

``make reset-pulse-fault`` puts six faults into copies of the RTL and runs the part of the
bench that covers each, side by side, in about 3 minutes. Each fails in both simulators:

======================= ========================================= ======================================
Fault                   Change                                    First line it fails with (two-state)
======================= ========================================= ======================================
stale_request           capture a request that was high at the    300 of 300 took the command (1 ns, no
                        release                                   delay)
early_arming            count a low request from the first edge   53 of 300 took the command (1 ns,
                        out of reset                              request 6.25 ns)
short_settle            the slave waits 2 ``hclk`` cycles         3 dropped before their acknowledge
                                                                  (late cases, request 6.25 ns)
fabric_one_cycle_settle the slave waits 1 ``hclk`` cycle          129 dropped before their acknowledge
                                                                  (``hresetn`` 1 cycle, request 6.25 ns)
status_reset            the reset clears the acknowledge          110 of 1001 mixed copies (1 ns,
                        synchronizer, and loads go on in reset    spread 2 ns)
bypass_stuck            ``test_mode`` holds the engine in reset   scan bypass: 6 faults
======================= ========================================= ======================================

Notes
-----

- The slave's wait of 4 cycles rests on the derivation. With 3, as before, the bench shows no
  lost or dropped transfer, also with ``+phases=fine`` (25 ``clk`` phases 0.25 ns apart in
  the link and fabric parts) and in a trial copy with 125 phases. The derivation's case needs
  a command sent in the last ``hclk`` cycle before the slave sees a short engine reset, and
  an acknowledge that the slave samples after its wait. In the bench each wire has one delay
  for both edges, so the stale acknowledge is one ``clk`` period wide and falls between
  ``hclk`` samples. With 3 cycles the fabric part fails only on its start rule; with 2 after
  an engine reset and 1 after ``hresetn`` it drops requests, which are the planted faults.
- The slave's wait after ``hresetn`` has 15 ns of margin less the ``hresetn`` net, 1.6 ns to
  the slave's request flop in this layout.
- In the status part the bit delays rise with the bit index, so a copy torn between bits j and
  j + 32 in the same way would pass the check. The ready wire is never delayed alone there.
- The configuration part's offsets end at 29.9 ns after the START, while a START delayed
  6.25 ns can still be captured up to about 25 ns after it.
- The top's sign-off draws a new survivor with this RTL, mutant 23, which holds the engine in
  reset while ``test_mode`` is high. No bench run of the sign-off sets ``test_mode``, since the
  locked bench tests the function; the scan bypass part of this bench fails on the same change
  (fault bypass_stuck).
- The least ``rst_n`` pulse that resets the engine is set by the reset synchronizer's flops.
  In this layout their reset pins see a slew of 0.325 ns falling and 0.398 ns rising at the
  slow corner, and the cell's minimum pulse width at 0.398 ns is 0.69 ns by the Liberty's
  table (0.176 ns at 0.019 ns and 0.852 ns at 0.516 ns of slew, interpolated), below the 1 ns
  that Interface and behaviour gives.

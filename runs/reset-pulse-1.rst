Reset pulse 1
=============

Release 2.0 asked for ``rst_n`` low for at least 3 ``hclk`` cycles less 2 ``clk`` cycles,
17.5 ns at 100 and 160 MHz, so that the slave drops a configuration transfer in flight before
the engine samples it again. That bound holds only with every delay at zero. ``rst_n`` clears
the receiver's ``ready`` at once, the slave sees it through its synchronizer and drops
``request`` on the third ``hclk`` edge, up to 30 ns later, and the engine first samples
``request`` on the third ``clk`` edge after ``rst_n`` rises, 12.5 ns after the rise at the
earliest. Any delay on the ``ready`` or ``request`` wire, which the constraints bound only to
one ``clk`` period, lets a pulse of 17.5 ns pass a transfer, command included, to the engine.

The bench
---------

``tests/reset_pulse`` (``make reset-pulse``) holds the project's ``config_sender``,
``config_receiver``, ``reset_sync`` and ``sync_2ff`` with ``clk`` at 6.25 ns and ``hclk`` at
10 ns. For three phases of ``clk`` against ``hclk`` (0, 2.1 and 4.2 ns), a delay of 0, 0.3,
1.0 or 1.5 ns on each of the ``ready`` and ``request`` wires, and pulses of 1, 5, 10, 17.5 and
20 ns, it issues a START at an ``hclk`` edge, pulls ``rst_n`` low 0 to 29.9 ns later in steps
of 0.1 ns (300 cases), and counts the cases in which a command reaches ``cmd_start``,
``cmd_stop`` or ``cmd_clear`` after the reset ends, and those without a command-free capture
of the held set. It runs in both simulators in about 8 s together.

Before, on the RTL of commit 3956c83, both simulators gave the same counts and failed in 41 of
60 settings (``RESET PULSE FAIL in 41 settings``). Cases that took the START, of 300:

=========== =========== ====== ====== ======= ======= =====
Phase, ns   Delay, ns   1 ns   5 ns   10 ns   17.5 ns 20 ns
=========== =========== ====== ====== ======= ======= =====
0.0         0.0         241    177    77      0       0
0.0         0.3         241    180    83      3       0
0.0         1.0         241    187    97      10      0
0.0         1.5         241    201    166     28      0
2.1         0.0         262    219    119     0       0
2.1         0.3         262    222    125     0       0
2.1         1.0         262    222    139     7       0
2.1         1.5         262    222    149     12      0
4.2         0.0         220    180    98      0       0
4.2         0.3         220    183    104     0       0
4.2         1.0         220    190    118     0       0
4.2         1.5         220    195    128     0       0
=========== =========== ====== ====== ======= ======= =====

Fix
---

Commit 6e201bc. The receiver captures a rising request only after it has seen the request low
since its reset, and its request synchronizer has no reset, since it follows the ``hclk``
side, which ``rst_n`` does not touch. A request that was already high when the reset ended is
acknowledged without effect, the slave then sends the held set, and the engine's first
capture is that reload. So no pulse length lets a transfer in flight act. The change costs
one flop at the top. A pulse of 1 ns or more resets the engine: the reset synchronizer's flops
need 0.77 ns at the slow corner with the 0.46 ns slew of their reset net in the top's layout
(run signoff-9).

After, at commit 6e201bc, every setting gives 0 cases that took a command and 0 without a
reload, in both simulators: ``RESET PULSE PASS``. ``make reset-pulse-fault`` puts the old
capture rule into a copy of the RTL, and the bench then counts 177 of 300 cases taking the
START at 17.5 ns with no delay. Both run in CI.

Notes
-----

- In 3 to 15 cases of 300 at each delay above 0 the engine captures the held set twice,
  before and after the fix: the slave sees the engine's request for its set before it sees
  the reset, starts a transfer, drops it when it sees the reset, and sends the reload again.
  Both captures carry the held set with no command, so the bench counts them and passes.
- A command written after ``rst_n`` falls, but before the slave sees the reset, can act after
  a pulse shorter than 3 ``hclk`` cycles, since the engine may be out of reset when it
  arrives. The bench issues its START only from an idle link, so it does not try this case.
  Interface and behaviour (Reset behaviour) states it.
- Only the ``ready`` and ``request`` wires are delayed in the bench, and only up to 1.5 ns.
  The fix does not depend on a delay, since the engine waits for the request it can see.

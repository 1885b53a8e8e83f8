Timing constraints
==================

The engine is timed in two modes, each with its own clocks and its own
setting of the test ports. Each level has one constraints file,
``constraints/acq_top.sdc`` and ``constraints/acq_tile.sdc``, and each file
takes the mode from the environment variable ``SIGNOFF_MODE`` (``func`` when
it is unset). A flow sources the file again after the clock tree is built, with
``clock_tree_built`` set to 1, so that every port budget then counts from the
mean clock arrival at the registers rather than from the ideal clock edge.

Modes and clocks
----------------

====== ========= ========= ========================== ============
Mode   ``clk``   ``hclk``  ``scan_en``, ``test_mode`` Ports timed
====== ========= ========= ========================== ============
func   6.25 ns   10 ns     0                          functional
shift  40 ns     40 ns     1                          scan
====== ========= ========= ========================== ============

The tile has ``clk`` only. In both modes the setup uncertainty is 0.2 ns on
``clk`` and 0.3 ns on ``hclk``, the hold uncertainty is 0.05 ns, and cell and
net delays are derated by 5% early and late. Every input is driven by
``sg13g2_buf_4``, every output carries 10 fF, and the fanout limit is 8,
clock nets included. Slew limits are the libraries' own.

When the tile's timing model is written, ``timing_model`` set to 1 leaves the
port drivers out, because the model would count them into every arc and the
top drives the tile pins with its own cells.

Top port budgets
----------------

The budgets are those of the specification, section Ports. Each is a delay
outside the chip, counted from the mean clock arrival.

====================================== ======= ========= ========= =====
Ports                                  Clock   Input     Output    Mode
====================================== ======= ========= ========= =====
``smp_valid``, ``smp_data``            clk     0 / 2.9   \-        func
``det_valid``, ``det_data``            clk     \-        0 / 3.2   func
``det_ready``                          clk     0 / 3.2   \-        func
``ahb_*``                              hclk    0 / 5.0   0 / 4.5   func
``hresetn``                            hclk    0 / 5.0   \-        both
``scan_in[18:0]``, ``scan_out[18:0]``  clk     0 / 10    0 / 10    shift
``scan_in[19]``, ``scan_out[19]``      hclk    0 / 10    0 / 10    shift
====================================== ======= ========= ========= =====

Delays are min / max in ns. Chains 0 to 18 shift on ``clk`` and chain 19 on
``hclk``. ``hresetn`` has no budget of its own in the specification. Because
the fabric releases it synchronously, it takes the budget of the other AHB-Lite
inputs, and its recovery and removal are timed on ``hclk``. ``rst_n`` has no
budget and is bounded instead (see `Exceptions`_).

Tile port budgets
-----------------

Every functional tile input and output is registered at the tile edge, and
the top registers the other end too. A path across the tile edge therefore
runs from register to register within one ``clk`` period. Of the 6.25 ns,
0.2 ns is setup uncertainty, and the remaining 6.05 ns are split between the
two sides.

The top's side holds the launch register's clock to output, the wire from the
centre column to the tile pins (up to four tiles for a broadcast net), and
the skew between the top's registers and the tile's, which may reach 0.7 ns.
It gets 4.5 ns. The tile's side is only a port buffer and the edge register,
which gets the remaining 1.55 ns including setup. Outputs are split the same
way, with the tile's register and output buffer in its 1.55 ns and the wire,
skew and the top register's setup in the top's 4.5 ns. The top's share is
made of wire, skew and cell delays, which do not shrink with the period, so it
stays 4.5 ns at 160 MHz and the tile's share shrinks from the 2.44 ns of the
140 MHz grade.

``rst_n`` reaches the tile from the top's ``reset_sync`` through the
``test_mode`` bypass and fans out to every tile register. The top's side
(clock to output, bypass, wire to four tiles and skew) gets 3.5 ns, which
leaves 2.55 ns for the tile's reset tree and the recovery time. The same
numbers hold in shift mode on the 40 ns clock, where they also cover
``rst_n`` passed straight through from the pin.

The scan ports get the top's 10 ns plus 2 ns for the wire between the top's
scan pins on the south edge and the tile pins, in both directions. That leaves
27.8 ns of the 40 ns shift period to the tile.

===================================== ========= ========= =====
Ports                                 Input     Output    Mode
===================================== ========= ========= =====
``tile_id``, ``bc_*``, ``asg_*``,     0 / 4.5   \-        func
``cfg_*``
``cell_*``                            \-        0 / 4.5   func
``rst_n``                             0 / 3.5   \-        both
``scan_in``, ``scan_out``             0 / 12    0 / 12    shift
===================================== ========= ========= =====

Exceptions
----------

No clock group and no false path between the clocks is used, so every
crossing keeps a bound.

======================================= ====== ====== =============================================
Exception                               Level  Mode   Reason
======================================= ====== ====== =============================================
``scan_en``, ``test_mode`` held by      both   both   The tester holds both for the whole mode.
case analysis
false paths from ``scan_in`` and to     both   func   With ``scan_en`` low the chains carry no
``scan_out``                                          data.
false paths from the functional         both   shift  With ``scan_en`` high every register takes
inputs and to the functional outputs                  its scan input, so these ports carry no data.
maximum delay of one ``clk`` period     top    both   ``rst_n`` is asserted at any time and released
from ``rst_n``, no hold check                         through ``reset_sync``, or with ``test_mode``
                                                      high reaches every register directly. Its
                                                      input delay of 0 only gives the bound a start.
maximum delay of one ``clk`` period     top    both   Requests, acknowledges and levels cross
from ``hclk`` to ``clk`` and back, no                 through ``sync_2ff`` and the payload is held
hold check                                            until they settle, so the paths are bounded
                                                      rather than timed edge to edge.
======================================= ====== ====== =============================================

The maximum delays ignore clock latency. Because of the false paths, the
first register of each chain has no timed input in func mode, and the edge
registers behind the functional inputs have none in shift mode. Each of them
is timed in the other mode.

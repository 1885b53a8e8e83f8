Tile placement 1
================

The first full-size run of ``acq_tile``, from synthesis through detailed placement, at
``CORRELATORS`` = 32. It fixed the correlator count and the tile's outline.

Synthesis
---------

============================== ========= ============
Item                           Cells     Area, um2
============================== ========= ============
standard cells                 19,080    329,310
without 391 buffers and 2 ties 18,687    325,816
registers                      3,653
SRAMs                          3         127,104
============================== ========= ============

At 18,687 cells the tile is within 4% of the planned 18,000. A trial synthesis at 40
correlators gave 4,237 registers and about 48,000 um2 more cells, further from the plan, and
fewer than 32 correlators cannot reach 1,024 cells per block. The count stays 32.

Outline
-------

Scan flops and the tie cell that each flop without a reset needs take the placed cell area
to 421,659 um2 (24,425 cells: scan flops 232,080 um2, logic 138,214, inverters 12,782,
buffers 10,914, ties 27,361, clock gates 308). The three SRAMs with their 20 um halos block
161,969 um2 of the core. A core of 1162.56 x 835.38 um (2,422 sites by 221 rows) then gives
421,659 / (971,179 - 161,969) = 52.1%, and the die is 1173.12 x 847.94 um (1.383:1).

Placement
---------

The floor-plan check passes every item (SRAM edges and orientation, halos, pins, chains).
The four chains hold 913, 913, 913 and 914 flops on ``clk``. Worst paths after detailed
placement:

===================================================== ==========
Path                                                  Slack, ns
===================================================== ==========
``u_nco.frequency[3]`` to ``u_nco.phase_high[31]``    +0.692
``dump_index[1]`` to ``u_energy.e1_magnitude_q[8]``   +0.721
``u_noise.largest[1][14]``                            +0.737
===================================================== ==========

TNS is 0. Hold into the SRAMs' ``A_DIN`` pins reads -0.35 ns with ideal clocks, which the
clock-tree stage repairs. Nothing was routed, so overflow and DRC were not measured.

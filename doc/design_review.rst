Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and had only the requirements and the plan. They worked concrete cases
through it and reported only faults they could show, each with its failing
case. A second review worked cases through the specification that followed
in the same way, and a third the first full pass, routed and signed off at
both levels. A further table holds the cases found in release 1.1's layout
and fixed in release 1.2, and the last one the findings of a review of the
spare-cell and metal-only change plan of release 1.3 (U1 to U5), with the
plan's own cases for the mix, share and spread of the spares (S1 to S3), and
the last the findings of a review of release 1.4's functional change plan
(V1 to V6).
Each finding is listed below with its failing
case, its severity, the fix now in the specification or the reason for none,
and the test or run that covers it.

Covers are named as the bench runs them (``workload``, ``nnc1``, ``late``,
``fraction``, ``spur``, ``verify``, ``backpressure``, ``fast``, ``resets``,
``control``) or as the flow runs them. A cover that has run names its run
(see the run records), and the others are marked planned.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 36 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Cover
   * - R1
     - With ``N_nc = 4`` a crossing at phase 249 in the last pass of dwell
       ``g`` reached the compare after dwell ``g + 1`` had started. The
       noise update then took ``g + 1``'s one-pass statistics as complete,
       cut the noise entries to 5/8 and raised the false-alarm rate about
       650 times. With ``N_nc = 1`` a pass started during a pending outcome
       raised a second candidate for the accepted cell.
     - critical
     - Each pass's assignment is fixed at its first replay read, and a late
       decision applies one pass later. A search dwell cut short is
       abandoned and searched again from its first pass. Candidates come
       only from the last pass of a completed search dwell.
     - ``late`` and ``nnc1`` (crossings at phases 224 to 255 with ``N_nc``
       of 4 and 1, exactly one record, unchanged noise entries for the
       abandoned group, search order against the model). Passes in run
       function-1. No record falls in the abandoned group yet, so its
       unchanged noise entries are not seen.
   * - R2
     - A signal between phases 100 and 101 crossed in both cells. Cell 100
       was accepted, cell 101 of a verification pass then found the Tong
       unit idle, and a second record followed for the same signal.
     - major
     - The pass mode travels in the cell stream, and verification cells
       never raise a candidate.
     - ``fraction`` (a signal at a fractional code phase gives one
       record). Passes in run function-1.
   * - R3
     - The banks swapped while the last slot's 32 cells were still in their
       read-modify-write. Phases 224 to 255 were written as a first pass and
       never compared, or their bank met the noise update in one cycle.
     - major
     - Bank select, group, mode and flags travel with each slot's dumps, and
       the banks swap only after the last write-back of a dwell.
     - ``late`` (every statistic of phases 224 to 255 against the model with
       ``N_nc`` of 2 or more), and an RTL assertion that no bank gets a noise
       read and a read-modify-write in one cycle, active in every run.
       Passes in run function-1.
   * - R4
     - The throughput figure counted completed statistics, so at
       ``N_nc = 4`` the workload would print 256 although 1,024 cells are
       tested each block.
     - minor
     - ``cells_per_block`` counts statistic updates per block period, as the
       specification defines it in section Throughput.
     - ``workload`` at ``N_nc = 4`` and ``nnc1`` both print 1,024.
       Passes in run function-1.
   * - R5
     - Bin, phase, a 32-bit statistic and a 16-bit noise entry took 63 of
       the record's 64 bits, so two records lost in a row went unseen.
     - minor
     - An 8-bit sequence number, with the statistic narrowed to
       ``stat >> 7`` (Interface and behaviour, section Detections).
     - ``backpressure`` (lost records, the gap in sequence numbers and the
       LOST counter). Passes in run function-1.
   * - R6
     - Writing STOP did not stop a running engine, because control came only
       with a configuration set, which the engine takes only while stopped.
       Counter clears could not reach it either.
     - critical
     - START, STOP and CLEAR are command bits of every transfer, which the
       ``clk`` side captures at any time. A STOP lets the current pass
       finish. The level crossing first proposed for control was replaced by
       this in the second review (S5).
     - ``control`` (stop during a search and a verification dwell,
       reconfigure, restart, and CLEAR while running). Passes in run function-1.
   * - R7
     - A synchronizer on ``hresetn`` kept the slave in reset for two more
       edges, so a transfer in the first cycle after release got OKAY and
       wrote nothing.
     - major
     - The slave uses ``hresetn`` directly, because the fabric releases it
       synchronously. Recovery and removal are timed.
     - ``resets`` (a write and a read in the first cycle after ``hresetn``
       rises). Passes in run function-1.
   * - R8
     - After ``rst_n`` alone the configuration depended on the parity of
       earlier commits, and a write right after a commit could be captured
       half done.
     - major
     - Staging and held sets, a four-phase transfer captured on the rising
       request, wait states on writes while a transfer is in flight, and a
       reload requested by the engine after ``rst_n`` (S6).
     - ``resets`` (``rst_n`` alone after one and after two commits,
       ``hresetn`` alone while running) and ``control`` (a commit followed
       at once by a write). Passes in run function-1.
   * - R9
     - Registers at the tile edge on ``scan_en``, ``test_mode`` and the
       reset raised the tile's shift enable a cycle late and put the reset
       on a chain, so shifting cleared the tile.
     - major
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode`` and the scan ports are
       not registered at the tile edge.
     - Scan shift simulation through all 20 top chains on the routed
       netlists, passes in run checks-1.
   * - R10
     - A preload of 31 chips left taps 32 to 39 undefined at 40 correlators,
       so phases 32 to 39 differed from the model and between gate-level
       starts.
     - minor
     - After every START the top shifts a whole code period into the delay
       lines, so every tap holds a defined chip at any correlator count.
     - ``workload`` (the first pass after START against the model), passes
       in run function-1. Sign-off's gate-level runs from random and
       all-ones starts pass in runs tile-signoff-3 and top-signoff-2.
   * - R11
     - All correlators dump at the slot's end into one energy pipeline that
       takes a cell every two cycles, so correlator 31 entered 62 cycles late
       and the loop measured 72 cycles from the slot's end.
     - critical
     - No change to the design. The 14 cycles count from the dump leaving
       its hold register, and the wait for the common pipeline is
       contention. Removing it needs about eight energy lanes and eight
       read-modify-writes a cycle per tile, which two single-port SRAMs
       cannot give, and staggered dumps fail because the correlators share
       the code taps. The specification states this reading in section Dwell
       decision loop.
     - An RTL assertion that the loop takes at most 14 cycles, active in
       every run. ``workload`` reads LATENCY and checks 79 cycles at 32
       correlators. Passes in run function-1.
   * - R12
     - The sample SRAMs' supplies are vertical Metal4 shapes under a Metal1
       to Metal4 blockage, and the top's grid of TopMetal2, TopMetal1 and
       Metal1 rails reached none of them.
     - major
     - Horizontal Metal5 stripes over both sample SRAMs, joined to
       TopMetal1, and no SRAM turned 90 degrees.
     - The placement check finds no unconnected supply at the top (run
       top-place-1). Sign-off's grid and macros checks pass in
       run top-signoff-2.
   * - R13
     - At 52% the tile's 330,000 um2 of cells and 127,104 um2 of SRAM left
       88,000 um2 for halos, against 133,000 um2 for 40 um halos on every
       side.
     - minor
     - Halos of 20 um on sides that face logic, SRAMs flush with the core
       edge, a 5 um core margin, and a stated definition of the measured
       utilization (specification, section Partitions and floorplan).
     - CI floorplan check of the tile at global placement, 52.1% in run
       tile-place-1.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 36 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Cover
   * - S1
     - The noise entry is formed from ``N_nc``-pass statistics, while a
       verification statistic holds ``N_v`` passes. With ``N_v = 1`` and
       ``N_nc = 4`` a single factor set the verification threshold about
       four times too high, so true candidates were dismissed.
     - major
     - A separate factor, ALPHA.verify, chosen by the pass mode that travels
       with the cell stream (Interface and behaviour, section Threshold).
     - ``verify``, ``fraction``. Passes in run function-1.
   * - S2
     - A persistent crossing early in a group became the candidate at every
       sweep and was dismissed each time, and the search then moved to the
       next group. Later cells of that group were never candidates.
     - major
     - After a decision the group is searched again with every cell at or
       before the decided one barred. A dwell of that group that raises no
       candidate clears the bar.
     - ``spur``, ``verify``. Passes in run function-1.
   * - S3
     - The energy of two 18-bit sums takes up to 36 bits, so a strong
       signal wrapped the 32-bit statistic to a small value and was missed. The noise entry had
       no stated scale against the statistic, so the threshold was not
       defined.
     - critical
     - Energy shifted right by 6, a saturating 32-bit statistic, a noise
       entry in units of 16 statistic LSBs and an unsigned 4.4 factor, whose
       product is exact in statistic units.
     - ``fraction``. Passes in run function-1.
   * - S4
     - The port budgets had no clock reference. Counted from the clock pin,
       with about 4.3 ns of insertion, the earliest sample change came about
       4.3 ns before the capturing edge, and hold repair would have to delay
       every input by as much.
     - major
     - Budgets count from the mean clock arrival at the engine's port
       registers (sign-off's ``at_mean_arrival`` in the constraints). The
       outside registers are balanced to the same insertion, and the
       Integration notes state their window.
     - Sign-off timing, sdc and clocks checks pass at both levels (runs
       tile-signoff-3 and top-signoff-2).
   * - S5
     - The run level crossed from the ``hclk`` register file, so a fabric
       reset alone stopped the engine.
     - major
     - The run state is on ``clk`` and only ``rst_n`` resets it. START and
       STOP are commands carried by the acknowledged transfer, so a slave in
       reset sends none.
     - ``resets`` (``hresetn`` alone while running) and ``control``.
       Passes in run function-1.
   * - S6
     - The reload after ``rst_n`` could capture the held set while a COMMIT
       on ``hclk`` was changing it.
     - major
     - The reload is a handshake requested by the engine, and commits wait
       until it ends. The payload register is loaded at transfer start and
       has no reset.
     - ``resets`` (a COMMIT in the first cycle after ``rst_n`` is
       released). Passes in run function-1.

Review of the first full pass
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 36 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Cover
   * - P1
     - The README's picture was the placed top with the power grid drawn
       over everything. The tiles were empty boxes, and no cell, clock
       trunk or route could be seen.
     - minor
     - Pictures of the routed top and the routed tile, drawn from the
       routed DEFs with each tile's own layout inside its instance and the
       supply grid in dark grey (``make pictures``).
     - ``doc/acq_top_route.png`` and ``doc/acq_tile_route.png`` from run
       rc-5, the top in the README.
   * - P2
     - The top's DRC ran without the kit's extra rules, so the column's own
       logic had never been checked by them.
     - major
     - ``make top-drc-extra`` runs the top's DRC once with the extra rules
       and five times the patience.
     - Run drc-extra-1.
   * - P3
     - The tile's slow and fast timing views were written from the nominal
       extraction, so the top read the tile's clock-to-output and setup at
       each corner with nominal wires.
     - major
     - Each corner's view is written in a session of its own from the
       extraction that sign-off uses at that corner: the nominal
       capacitance scaled by 1.12 (slow) and 0.88 (fast), nominal for the
       typical view.
     - Flat timing at every corner (``make checks``) and the top's
       sign-off ``corners`` check, runs tile-signoff-4 and top-signoff-4.
   * - P4
     - Mutants survived at both levels (top 4 of 30 and 6 of 20, tile 2 of
       30 and 5 of 20), several of them visible at the ports.
     - major
     - A case whose carrier phases lie just below the sine table's steps
       catches the start frequency's low bit. The other survivors are read
       one by one in run mutants-4: none shows at a port under a rule that
       Interface and behaviour states, except the drain count of a stop,
       which shortened a stop by up to 128 cycles. The interface now states
       when a stop ends (Dwells and the Tong test), and the ``control`` run
       checks it.
     - ``fraction`` (case step_edge) and ``control`` (stop duration). Run
       mutants-4: top 27 of 30 and 14 of 20 (15 of 20 with the stop check),
       tile 28 of 30 and 15 of 20. At a release, which counts the
       top's bench alone for the tile, the tile's control mutants reach 13
       of 20 (run release-1), and that bar is open.
   * - P5
     - An ``rst_n`` pulse shorter than about two ``hclk`` cycles during a
       transfer could let the engine capture that transfer before the
       reload.
     - minor
     - The minimum pulse widths are stated in Interface and behaviour
       (Reset behaviour) and in the Integration notes: ``rst_n`` low for 3
       ``hclk`` cycles less 2 ``clk`` cycles (15.7 ns), ``hresetn`` for one
       ``hclk`` cycle.
     - A bench assertion fails any reset pulse that the bench drives below
       these widths, seen failing on a 12 ns pulse (run mutants-4).
   * - P6
     - Each flop without a reset gets its own tie cell at global placement,
       3,770 cells and 27,361 um2 per tile, which serve no function.
     - minor
     - Left in this release, because the outline was frozen with them in
       the utilization figure. The placement's repair already shares them:
       the routed tile keeps 790 tie cells (5,734 um2). Sharing them in
       synthesis would take about 25,000 um2 off the tile's placement
       figure, about 3 points of utilization.
     - Counted in run rc-3's tile (README, known weaknesses).


Review of release 1.0
---------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 36 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Cover
   * - Q1
     - At a release only the design bench counts, and the tile's was the
       top's bench. Tile mutants 103 and 111 show only at the tile's own
       ports, so the tile's control mutants reached 13 of 20 against 14.
     - major
     - The tile's own testbench is its design bench. It drives one tile's
       ports as the top does, with six runs on cases that the reference
       model writes (a sustained search, ``rst_n`` alone in mid-traffic,
       dwells, carrier steps, code offsets, saturation). The top's bench
       still tests all four tiles in the top's own run.
     - Run tile-signoff-5: by the tile's bench alone 28 of 30 and 15 of 20
       mutants (103 and 111 among them), 99.0% of lines and 98.0% of
       branches, and gatesim on both netlists. The release bars in run
       release-2.
   * - Q2
     - The tile's views were written in func mode, so their ``scan_in``
       pins had no arcs, and flat timing ran func mode alone. A shift path
       from a top scan port into a tile's first scan flop, or from its last
       one to the top's port, was timed by no check.
     - major
     - Flat timing of both levels in shift mode, setup at slow on the
       40 ns clock and hold at fast, with the worst path through each of
       the 16 tile scan pins. The tile's shift-mode views (slow, typical,
       fast) are in the hand-off, each checked for ``scan_in`` setup and
       hold and ``scan_out`` clock-to-output arcs.
     - ``make check-flat-shift``, with a chain of delay cells at
       ``scan_in[0]`` as its planted fault. Passes in run gr-1: entry hold
       +0.120 ns, exit hold +0.163 ns.
   * - Q3
     - The tile's global-route figure (+0.655 ns) read 0.40 ns below the
       same database timed afresh (+1.059 ns), and the margins and the
       wire-table comparison rest on the second.
     - major
     - With several corners loaded the router's global-route estimate is
       about 1.5 times the extracted capacitance. The global-route step of
       both levels now loads the slow corner alone, the tile repairs setup
       to its margin after placement, and the placement margins follow
       their rule (tile 0.85, top 1.00 ns).
     - Run gr-1: tile +1.085 ns against +1.089 afresh and +1.045 extracted,
       top +1.314 against +1.260 and +1.262. ``make check-stage-margins``.


Cases from release 1.1
----------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 36 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Cover
   * - T1
     - The floor plan gave every tied input its own tie cell, 3,770 in the
       tile (27,361 um2), and the outline was sized from that placement.
       The placement's repair then merged them into ties whose loads lay up
       to 78 um away, so the finished tile held 22,000 um2 less than its
       outline was sized for and its tie nets had no bound.
     - minor
     - Once the loads are placed, the ties are drawn again at global
       placement and at the end of placement: at most 8 pins a tie, each
       within 50 um, and clear of the SRAMs and their halos. The repair no
       longer merges ties. The outlines were derived again from the
       placement with the shared ties.
     - ``make check-ties`` (fanout, distance, no input on a rail), with two
       planted faults. Runs outline-1 and release-3.
   * - T2
     - With one corner at global route the router buffered 4,767 of the
       top's nets against crosstalk (5,372 buffers, about 60,000 um2 and
       1.1 mW), which no limit asks for.
     - minor
     - The router's crosstalk cure is off at the top's global route. Every
       tile input was measured with and without the buffers against the
       tile view's slew limit, and none needs them.
     - ``make tile-pin-slew``, run xt-1: worst 1.153 ns against 2.496 ns
       without the buffers.
   * - T3
     - Paths with far more slack than their stage's margin kept cells that
       were sized for speed.
     - minor
     - A power-recovery step aimed at the stage's margin. It stays where it
       gains 1% or more, which is the top's placement alone.
     - Run power-1: top placement -1.14% of cell area. The stage margins in
       ``make check-stage-margins``.
   * - T4
     - The flat checks timed every corner on the nominal extraction, while
       sign-off times slow on 1.12 times the capacitance and fast on 0.88,
       so the flat setup figure at slow was optimistic by 0.07 ns.
     - major
     - The flat sessions read each corner's scaled SPEF, as the hand-off
       writes them, name each file with its scale, and fail on a wrong or
       missing one.
     - ``make check-flat-timing`` with a nominal SPEF at slow as a planted
       fault. Run flat-1: release 1.1 at +0.578 nominal, +0.506 scaled.

Spare cells and metal-only changes
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 36 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Cover
   * - U1
     - The top's flow takes the tile's views from the tile's abstract
       folder, so a tile change that wrote its views there would make the
       top place and route again, and the chip's change would no longer be
       metal-only. The locked benches test the released function, so a
       trial's whole sign-off run fails in the function checks, and the
       top's levels check needs a passing tile run.
     - major
     - A change's tile views go to ``build/eco/NAME/abstract``, and the
       stage fails unless their LEF equals the release's. A new load is
       never put on a net that reaches a tile pin, so the pins' antenna
       figures stay too. The trial runs the logic, timing, layout and deck
       checks with the change's configuration. The function checks and
       the top's levels are not run on it, and a gate-level simulation of
       the patched netlist shows the new behaviour.
     - Run eco-trial-1: the tile's LEF equal to the release's; the bench
       passes on the patched netlist and, with the old behaviour, on the
       release's.
   * - U2
     - Equivalence compares functional mode only, so sign-off would pass
       a change that cut a scan link or hung a ninth load on a tie. A
       check that left out cells named ``spare_*`` would drop a spare flop
       in use from the skew count and a spare delay cell in use from the
       hold-buffer count.
     - major
     - A check leaves a spare out only while it has no load and says so
       (ties: unconnected diodes; hold buffers: delay cells without a
       load; a tie freed by a spare in use is listed apart). The spare
       flops are on the chains from the start, and the stage never touches
       a scan pin, so freed and taken flops stay on their chains. The
       patched layouts pass ``make checks``.
     - Run eco-trial-1 at both levels: scan through all chains, ties,
       flat timing in both modes, clock tree with the spare flop in use
       among the 17,071 flops, hold buffers, spares.
   * - U3
     - A metal-only change has no cell to cure an antenna fault, and the
       flow's antenna repair adds cells. Rerouted long nets break the rule
       again.
     - major
     - Two unconnected antenna diodes in every group, counted in the
       share. The router cures faults on the changed nets with metal
       bridges alone, and a fault left then takes the nearest free spare
       diode and is routed again.
     - Run eco-trial-1: a new connection of 151 um at the tile, antenna
       clean after the route without a diode. The diode step was not
       exercised by either trial.
   * - U4
     - The die-area ceilings are at release 1.2's outlines, and the top's
       outline follows the tile's, so an outline grown for the spares
       fails the release.
     - minor
     - The outlines stay. The spares and their share of the ties count in
       the floor-plan check's utilization, which CI holds at 52% within
       1.5 points, and the share would go down towards 1% if they did not
       fit.
     - ``make tile-check``: 52.9% with the spares, 52.0% without them.
       Run release-4: die areas at the ceilings.
   * - U5
     - With the top's spare flops on ``clk`` alone, a fix on the bus side
       would make an unsynchronized crossing or need a tree edit.
     - major
     - The top's spare flops are shared between ``clk`` and ``hclk`` by
       the two clocks' flop counts, in the groups where each clock's flops
       are densest.
     - ``make check-spares``: 19 on ``clk`` and 7 on ``hclk``. Run
       eco-trial-1: crossings pass on the top's trial.
   * - S1
     - A fix needs a function that no group holds, such as an
       AND-OR-invert for a select, a delay cell for a hold miss, or a
       diode, and can then not be made in metal.
     - major
     - Each group holds the functions that the level's own netlist uses
       most, a buffer for long nets, the level's scan flop, two delay
       cells and two diodes (Specification, Spare cells).
     - Run eco-trial-1: the trials took inverters, NAND, NOR, AOI22 and
       OAI21 spares and one flop at each level.
   * - S2
     - Too few spares leave a fix without cells, and too many cost area and
       leakage that a rare fix does not repay, four times over for the
       tile.
     - minor
     - 1% to 2% of each level's cell area, ties and diodes included:
       1.52% at the tile and 1.87% at the top.
     - ``make check-spares`` and ``make check-spares-fault``. Run
       release-4.
   * - S3
     - A spare far from the logic that it serves makes a new net whose
       delay eats the path's slack.
     - minor
     - Every placed logic cell has a group within 175 um at the tile and
       300 um at the top. A net of that length costs 0.14 and 0.22 ns on
       the weakest spare at the slow corner.
     - ``make check-spares`` (reach at both levels). Run eco-trial-1:
       setup and hold before and after.

Functional change in metal (release 1.4)
----------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 36 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Cover
   * - V1
     - The cone tool cut only at registers, ports, constants and macros,
       so the ``ahb_hreadyout`` cone would be rebuilt whole on spares,
       with levels 300 to 600 um apart around one centre. A bus budget
       leaves about 4 ns for input paths and 5 ns for clock to output, and
       no new or resized cell may mend a miss.
     - critical
     - The stage maps only new logic onto spares and reads the release's
       nets for the logic that the change keeps (``keep`` and ``next``
       leaves). It chooses spares by a timing search over several seeds,
       times each choice on its spares before any wire is drawn, wires
       the best, and stops on a setup miss. The change takes its decision
       in the address phase into five ``hclk`` spare flops, so the data
       phase answers through three or four gates.
     - Run eco-bus-error-1: the first design (one decision flop fed from
       the bus) missed by 6.9 ns, and the final one meets every changed
       end (worst +0.576 ns extracted at the slow corner). Run release-5:
       the change's sign-off passes, worst setup +0.737 ns.
   * - V2
     - ``ahb_hresp`` is driven by a tie with no port buffer, and the cone
       tool walked through buffers, so the change would leave a spare gate
       on the pin, which the electrical check fails.
     - major
     - An output port that the change drives is a cone's end and is
       driven through a buffer: ``ahb_hreadyout`` keeps its port buffer
       and ``ahb_hresp`` gets the free spare buffer nearest its pin
       (96 um), both named in the change's report.
     - Run release-5: the electrical check of the change's sign-off, 19
       of 19.
   * - V3
     - The tie that held ``ahb_hresp`` loses its only load, and no spare
       in use need lie within 50 um of it, so the tie check would fail on
       an unloaded tie.
     - minor
     - The tie check lists apart a tie that the change's report names
       with the port that it held, and only while a buffer drives that
       port. A planted unloaded tie far from the spares still fails, with
       the change's report read.
     - ``make eco-checks ECO_DIR=eco/top_bus_error``: ``check-ties`` and
       ``check-ties-fault``. Run release-5: the tie is listed apart and the
       planted fault fails.
   * - V4
     - The mutant draw comes from each expression's text over all
       modules, so the new logic may draw no mutant, and choosing a seed
       that draws it would be choosing the test.
     - major
     - The draw falls as it falls with the release bars. The change's
       configuration plants five faults in the new logic, each of which
       must fail ``bench``.
     - The faults check of the change's sign-off. Run release-5: 5 of 5
       fail the bench; mutants 27 of 30 and 15 of 20.
   * - V5
     - The GDS writer stamps the time, so a rebuilt tile GDS differs by
       hash with equal shapes, and release 1.3's MANIFEST was kept only in
       its build folder.
     - minor
     - Each release's MANIFEST goes into its run record. The tile's LEF,
       Liberty, netlist and parasitics are compared by hash and its GDS by
       a layout XOR (``make compare-tile-views``), which a moved shape
       fails (``make compare-tile-views-fault``).
     - Run release-5 against release-4's hand-off: every view equal, and
       the moved shape fails the comparison.
   * - V6
     - The change's configuration would include the base's design file,
       with the base design and the constant-``ahb_hresp`` exception, and
       included files cannot override one another.
     - major
     - The top's shared settings stay in ``acq_top.design.toml``, the base
       design and its exception move to ``acq_top.base.toml``, which the
       release and the trials include, and the change's configuration
       names a design of the patched sources.
     - The change's ``design`` and ``structure`` checks. Run release-5: 14
       of 14 and 7 of 7, with no constant-output exception.

Speed grade of 160 MHz (release 2.0)
------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 36 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - W1
     - Once the lock's bench carries the bus-error patch and the RTL is
       merged, CI's step for each released change fails on a patch that is
       already applied, ``make signoff`` and ``make handoff`` still build the
       change, the locked bench's ``bus_error`` run is never run, and the
       change's planted faults patch a copy that no longer exists.
     - critical
     - The first landing retires the change from ``eco/`` and the build,
       adds ``+test=bus_error`` to the top's design, drops the
       constant-output exception on ``ahb_hresp``, and plants the five
       faults on the project's RTL from the top's own configuration.
     - CI on that landing. Run signoff-7: the top's bench 15 of 15 and
       faults 5 of 5 failing the bench.
   * - W2
     - Margins scaled by the ratio of the periods fall below losses measured
       (tile placement 0.744 against 0.820 ns lost in run gr-1, top clock
       tree 0.657 against 0.736 ns), so a stage that keeps its margin could
       end with negative extracted slack.
     - major
     - The margins stay at least their release 1.4 values in ns and are
       derived again from release 2.0's layouts, the larger kept.
     - ``make check-stage-margins`` at 6.25 ns (6 of 6 met, run grade-3)
       and the margins note's table from release 2.0's layouts (run
       margins-2).
   * - W3
     - The tile has about 4,600 um2 of room under the floor-plan check's
       bound, and one register stage on the correlators' partial terms
       would overflow it.
     - major
     - The first 6.25 ns synthesis is counted against the room, and each
       RTL change states its area. No register stage was added in the
       tile: its misses were fixed at the clock (the SRAM advance timed at
       placement), and the two RTL changes are at the top.
     - The floor-plan check in CI: 52.8% at global placement against 52.9%
       at release 1.4 (layouts of run signoff-7). The list of changes in the
       specification gives each change's area.
   * - W4
     - The least ``rst_n`` pulse, 3 ``hclk`` less 2 ``clk`` cycles, grows
       from 15.7 to 17.5 ns, so a reset generator sized to release 1.4's
       figure breaks release 2.0's rule.
     - minor
     - Release 2.0 gave 17.5 ns, which held only with no delay on the
       crossing's wires. The engine now ignores a request that it has not
       seen low since its reset, counting no low in its first 3 cycles out
       of reset, so no pulse length and no wire delay within the bound lets
       a transfer in flight act, and a pulse of 1 ns resets the engine. Each
       side of a handshake waits out a transfer that its own reset cut
       short (specification, Crossings).
     - ``make reset-pulse`` (both simulators, pulses of 1 to 40 ns, wire
       delays up to the bound of 6.25 ns, the status handshake too) and its
       planted faults, in CI (runs reset-pulse-1 and reset-pulse-2).
   * - W5
     - The four-state check, the bench script and the trial benches set
       the 140 MHz period themselves, so each would pass at release 2.0 without
       testing the grade.
     - major
     - Each level's period stands in its design file, and the constraints,
       the four-state check, the bench script and the trial benches read it
       there. A check fails on a 140 MHz period left in a tracked file
       outside run records and release notes.
     - ``make check-period`` and ``make check-period-fault`` in CI.

DRC-clean top (release 2.1)
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 36 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - X1
     - The latch-up deck (extra4) may never end on the whole top, so a run
       that must end with every deck clean cannot close, and two runs of
       five hours, one for the decks and one for the latch-up verdict,
       would hold the machine twice.
     - major
     - One run with the extra rules on the final top, started at the start
       of a session and stopped after five hours at most. Every deck but
       extra4 must end with no marker, and extra4 alone decides LU.c and
       LU.c1.
     - Run drc-extra-3, its table of decks with times and markers. Not yet
       run at this commit.
   * - X2
     - A marker fixed after the only extra-rule run would ship a top that
       no such run saw.
     - major
     - Each extra-rule run names its layout by the MD5 of the final DEF.
       The release run must carry the same MD5, and a fix repeats the run
       on the new layout before the release.
     - The MD5 in run drc-extra-3 and in run release-7, equal. Release
       2.1's top is ``5141595ba89bc84e3d6bcd39e113f4fc`` in run signoff-10.
   * - X3
     - The deck's cost was unknown, since the stopped runs left no logs, so
       a five-hour run and an own check in ``make checks`` would be planned
       on guesses.
     - minor
     - LU.c and LU.c1 timed on windows of 250, 500 and 1,000 um of the
       2.1 top, fitted against area, and the deck and the own check
       forecast before the long run.
     - Run latchup-cost-1: 22 s, 195 s and 41 min, t ~ A^1.70, the deck
       13 h or more on the whole top, the own check 15 min on 4 workers.
   * - X4
     - The library has no tap cell and its ties are each cell's rail
       diffusion, so a removed tie removes the shape that LU.c and LU.c1
       measure and cannot make them fail.
     - major
     - Each planted fault removes the rail contacts of a tie over more than
       12 um between two cells, in a copy of the top's GDS, once on an
       NWell tie and once on a substrate tie.
     - ``make check-latchup-fault``: LU.c and LU.c1 each seen at the
       planted place and nowhere else, and the unplanted top passes (run
       latchup-cost-1).

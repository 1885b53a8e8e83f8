Hand-off notes
==============

The engine leaves us as the routed layouts of its two levels, the tile ``acq_tile`` and the
top ``acq_top``, with the views that chip integration times and checks them with. The flow
that made them goes with it, for the next block. ``make handoff`` builds all of it into
``build/handoff/`` from the layouts that sign-off passed. The views below (33 files) were
made by run release-6, for release 2.0, the 160 MHz grade (``clk`` at 6.25 ns) in a new mask
set. Its outlines are release 1.2's: the tile is 1,154.88 by 825.26 um and the top 3,461.28
by 1,730.64 um, and its pins, pin order and port budgets in nanoseconds are release 1.4's. Both
levels carry spare cells for metal-only changes (Metal-only changes, below), and none is in
use. The integration notes give their pins, supplies and clock arrivals.

Views
-----

Every file is under ``build/handoff/``, and ``MANIFEST`` gives the SHA-256 of each.

================= ====================================== ========= ===== ==============================
View              File                                   Corner    Mode  Rests on
================= ====================================== ========= ===== ==============================
tile layout       ``acq_tile/acq_tile.gds``              \-        \-    routed tile, SRAM layouts
                                                                         merged
tile abstract     ``acq_tile/acq_tile.lef``              \-        \-    routed tile
tile timing       ``acq_tile/acq_tile_slow.lib``         slow      func  routed tile, slow SPEF
                  ``acq_tile/acq_tile_typ.lib``          typical   func  routed tile, typical SPEF
                  ``acq_tile/acq_tile_fast.lib``         fast      func  routed tile, fast SPEF
                  ``acq_tile/acq_tile_shift_slow.lib``   slow      shift routed tile, slow SPEF
                  ``acq_tile/acq_tile_shift_typ.lib``    typical   shift routed tile, typical SPEF
                  ``acq_tile/acq_tile_shift_fast.lib``   fast      shift routed tile, fast SPEF
tile netlist      ``acq_tile/acq_tile.v``                \-        \-    routed tile
tile parasitics   ``acq_tile/acq_tile_slow.spef``        slow      \-    nominal extraction, C x 1.12
                  ``acq_tile/acq_tile_typ.spef``         typical   \-    nominal extraction
                  ``acq_tile/acq_tile_fast.spef``        fast      \-    nominal extraction, C x 0.88
tile constraints  ``acq_tile/acq_tile_func.sdc``         all three func  tile constraints, routed tile
                                                                         and its three SPEF
                  ``acq_tile/acq_tile_shift.sdc``        all three shift
top layout        ``acq_top/acq_top.gds``                \-        \-    routed top, tile and SRAM
                                                                         layouts merged
top netlist       ``acq_top/acq_top.v``                  \-        \-    routed top, tiles as cells
top parasitics    ``acq_top/acq_top_slow.spef``          slow      \-    nominal extraction, C x 1.12
                  ``acq_top/acq_top_typ.spef``           typical   \-    nominal extraction
                  ``acq_top/acq_top_fast.spef``          fast      \-    nominal extraction, C x 0.88
top constraints   ``acq_top/acq_top_func.sdc``           all three func  top constraints, routed top,
                                                                         its three SPEF and the tile's
                                                                         views
                  ``acq_top/acq_top_shift.sdc``          all three shift
technology set-up ``flow/platform/``                     \-        \-    the kit's flow platform, as
                                                                         ``flow/make_platform.sh``
                                                                         changes it
cell lists        ``flow/cells.txt``                     \-        \-    the generated set-up
wire table        ``flow/layer_rc.tcl``                  all three \-    extraction of the routed tile
margins           ``flow/stage_margin.tcl``,             slow      func  stage timing against the
                  ``flow/margins.rst``                                   extracted levels
commit            ``commit.txt``                         \-        \-    the checkout
================= ====================================== ========= ===== ==============================

The corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C). The
kit characterises both SRAMs at all three, so no timing view rests on a typical-only macro
model. Their fast views are at -55 C, however, against -40 C for the cells.

Parasitics
^^^^^^^^^^

The kit's extraction rules are nominal only. The typical SPEF of each level is the flow's
extraction of its routed layout as it stands, and the slow and fast files carry the same
resistors and capacitors with the capacitance unit scaled by 1.12 and 0.88, as sign-off times
those corners. Resistance stays nominal. Every slow or fast figure that comes from these files
is therefore an estimate, the tile's slow and fast timing views included.

Sign-off extracts each layout again with the same rules. On the tile its extraction carries
4.3% less capacitance than the flow's (135.3 against 141.1 pF at typical, on the layout of run
clean-1), so the files here are the more pessimistic of the two.

Netlists
^^^^^^^^

The netlists are the flow's final ones, which leave out the cells without a function (fill,
taps and antenna diodes). The SPEF still hold the diodes' pins, 132 in the tile and 805 at the
top, and a timer drops each of them with a warning. A diode's pin is 1.1 fF.

Timing views of the tile
^^^^^^^^^^^^^^^^^^^^^^^^

Each view is written in a session of its own from the routed tile with its corner's
libraries and SPEF, without the port drivers, and there is one set for each mode. Every
functional pin is registered inside the tile, so the arcs run from ``clk`` to an output or
from an input to a register. Func mode holds the scan inputs false, so ``scan_in`` has no
setup or hold arc in ``acq_tile_slow.lib`` and its siblings. The shift set (``make
tile-views-shift``) has setup and hold at ``scan_in`` and clock to output at ``scan_out``,
and no arc at the functional inputs, which shift mode holds false. The target stops if a
view lacks one of those scan arcs. The view writer drops exceptions that end at a port, so
every output keeps its clock-to-output arc in both sets. The shift views are written into a
folder of their own (``build/acq_tile/abstract_shift/``), because the top's flow stamps
every view in the func views' folder and would otherwise be redone.

Constraints
^^^^^^^^^^^

Both levels' constraint files compute their port budgets from the clock tree (Timing
constraints, section Modes and clocks), so they cannot be read without a layout. Each mode's
SDC here is the result, written by ``write_sdc`` in a session of its own that holds the routed
database, the libraries and the SPEF of all three corners, with ``clock_tree_built`` set. The
clocks are propagated, and each budget counts from a reference pin, the clock pin of the
register nearest the mean clock arrival at every corner. Every other value is a plain number.
The session prints the mean arrival of each clock at each corner into its log in
``build/handoff_logs/``. With three corners loaded, the written driving cells name the slow
library, which a session of another corner does not hold, so that name is taken out.

Flow
^^^^

``flow/platform/`` holds the files of the generated set-up that differ from the kit's flow
platform (``config.mk``, ``dont_use.txt``, ``setRC.tcl``, ``make_tracks.tcl``,
``fastroute.tcl``, ``route_layers.tcl``), and ``SHA256SUMS`` of the whole set-up, the kit's
files and SRAM views included. ``flow/cell_lists.sh`` writes ``cells.txt`` from that set-up
and from the kit's own platform: the clock-tree buffers and inverters, the hold-repair delay
cells, and each cell kept out with the reason that follows from the list that keeps it out.
It stops if a list is empty or names a cell that the kit lacks. ``sg13g2_slgcp_1`` is among
the cells kept out, but the RTL's ``clock_gate`` instantiates it, so a netlist holds it while
synthesis and repair add none.

Metal-only changes
------------------

Both levels carry spare cells (Specification, Spare cells), so that a fix after the base masks
changes metal and vias alone. A released change is a folder under ``eco/``, and ``make
signoff`` builds it on the level's release, signs it off with its own configuration
(``signoff/acq_NAME.toml``, whose design names the patched sources and whose ``[frozen]``
table holds the release's routed layout) and runs the project's checks on the patched layout.
With a released change of the top, ``make handoff`` takes the top's GDS, netlist, parasitics
and constraints from the change's layout, adds the change's report and the slack of its
changed ends (``acq_top/NAME_changes.txt``, ``acq_top/NAME_timing.txt``), and keeps the
tile's views. ``make compare-tile-views TILE_REFERENCE=FOLDER`` shows the tile's views equal
to an earlier hand-off's, by hash and, for the GDS, by a layout XOR, since the GDS writer
stamps the time.

A change of the tile reaches the chip as follows:

- The tile's GDS and its timing views of both modes change, and its netlist and parasitics
  with them. They are written from the patched layout into ``build/eco/NAME/``, apart from
  the release's views, so that the top's own build does not take them as changed inputs.
- The LEF does not change. The stage fails unless the change's LEF equals the release's,
  antenna figures included, and it never puts a new load on a net that reaches a tile pin.
- The top keeps its layout. It is signed off again, with the flat checks, on the changed
  tile's views and GDS, because its paths into and out of the tile now see the new timing.
- The chip's fill and density check is run again over the block, on the metal and via layers
  that the change touched, because the new wires change the local densities.

A change of the top changes the top's GDS, netlist, parasitics and constraints, and the tile
views stay. In either case only the metal and via masks are made again.

Release 1.4 was release 1.3's tile and release 1.3's top with one released change,
``top_bus_error``, which gave the AHB slave its ERROR response (Interface and behaviour, Bus
errors), in run release-5. Release 2.0 is a new mask set with that response in the RTL, so
both levels are built again and it holds no released change. The stage was tried at both
levels on changes that are not released (runs eco-trial-1 and eco-trial-2, and on release 2.0's
layouts eco-trial-3).

Estimates
---------

These sign-off figures rest on a model of another level, on the typical corner alone, or on
the scaled parasitics. Each run has its record in the Runs table.

=================================== ==================== ===================================
Figure                              Run                  Estimate because
=================================== ==================== ===================================
top setup and hold slack            release-6            the tiles are timed by their
                                                         Liberty views, which leave out the
                                                         paths inside them
slack of either level at slow and   release-6            parasitics scaled from the nominal
fast                                                     extraction
flat timing across the levels       release-6            parasitics scaled from the nominal
                                                         extraction, as the hand-off writes
                                                         them for each corner
power on the workload               release-6            typical corner only, and at the top
                                                         each tile as its own run's total
IR drop of each level               release-6            typical power, fed at every strap
                                                         of the level; at the top each tile
                                                         draws its power at its abstract's
                                                         supply pins
clock slew                          release-6            typical corner only
=================================== ==================== ===================================

Rebuilding the views
--------------------

The views are rebuilt from a checkout that has passed ``make signoff``::

    make handoff NUM_CORES=4

The target depends on the tile's views of both modes and the top's GDS. Their stages are
content-stamped, so nothing is rebuilt while the inputs are unchanged, and the hand-off then
takes about half a minute. A changed input redoes its stage and those after it, and the
views then come from a layout that has not been signed off until ``make signoff`` runs again.
``build/handoff/`` is emptied first, and nothing in it is committed. The copy is checked with
``sha256sum -c MANIFEST`` in that folder.

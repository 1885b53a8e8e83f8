Released changes
================

Each released metal-only change of a level is a folder here, named after its level
(``tile_NAME`` or ``top_NAME``). It holds:

================= ============================================================================
File              Content
================= ============================================================================
``rtl.patch``     the change to ``rtl/``, for ``patch -p1`` from the project's root
``bench.patch``   the change to ``tb/``, ``model/`` or ``doc/interface.rst``, if the bench must
                  follow
``registers.txt`` one line for each new or changed register (``new NAME``, ``changed NAME``),
                  each output port that the change drives anew (``port NAME``), and each net
                  of the patched RTL that carries logic of the release: ``keep NET PORT``
                  for what drives an output port, ``next NET REGISTER`` for a register's next
                  state; NAME as the RTL's register
``settings.mk``   settings of the stage for this change, if any
``README.rst``    what the change fixes and how, and the bench lines that it changes
================= ============================================================================

``make eco-NAME`` builds one change on the level's released layout, and ``make signoff``
builds, signs off and checks every change here (Implementation flow, Metal-only changes). A
released change has its own sign-off configuration, ``signoff/acq_NAME.toml``, whose design
names the patched sources.

Release 2.0 holds no released change. Release 1.4's change ``top_bus_error`` went into the
RTL with 2.0's new mask set, and its patches stay in release 1.4's commit (run release-5).

The trials that test the stage are in ``tests/eco/`` and are never released.

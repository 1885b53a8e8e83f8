Released changes
================

Each released metal-only change of a level is a folder here, named after its level
(``tile_NAME`` or ``top_NAME``). It holds:

================= ============================================================================
File              Content
================= ============================================================================
``rtl.patch``     the change to ``rtl/``, for ``patch -p1`` from the project's root
``bench.patch``   the change to ``tb/`` and ``tests/``, if the benches must follow
``registers.txt`` one line for each new or changed register: ``new NAME`` or ``changed NAME``,
                  NAME as the RTL's register
================= ============================================================================

``make eco-NAME`` builds one change on the level's released layout, and ``make signoff``
builds, signs off and checks every change here (Implementation flow, Metal-only changes). No
change has been released. The trials that test the stage are in ``tests/eco/`` and are never
released.

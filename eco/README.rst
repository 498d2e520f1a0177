ECO revision patches
====================

The ECO revision is kept as patches on the frozen base, so that ``rtl/`` and
``tb/`` stay as they were signed off and make still builds the base. Each
functional change is one patch of the RTL in ``rtl/`` and, for its tests,
one patch of the testbench in ``tb/``. ``series`` lists the patches in the
order in which they are applied, one path a line relative to this folder.
Lines that begin with ``#`` are comments.

Building the revision
---------------------

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make eco-sources``
     - Copies ``rtl/`` and ``tb/`` to ``build/eco/rtl`` and ``build/eco/tb``
       and applies the patches of each tree in series order
   * - ``make synth-slice-eco``
     - Synthesizes the patched slice as the base slice is synthesized, into
       ``build/eco/mee_slice/synth/``
   * - ``make bench-eco``
     - Builds the patched testbench on the patched RTL in Verilator and runs
       the patched ``runs.txt``, with logs under ``build/eco/bench/logs/``.
       ``ECO_BENCH_RUNS=FILE`` runs another list.
   * - ``make eco-layout-slice``
     - Edits the base's final slice database with the revision's logic and
       routes the change, into ``build/eco/mee_slice/layout/``
   * - ``make eco-gds-slice``
     - Streams that layout to ``build/eco/mee_slice/gds/mee_slice.gds``
   * - ``make eco-extent``
     - Counts the cells that the edit added, removed, moved or resized, and
       fails above 300 or on a changed macro, pin, grid shape or clock cell

The stages are redone when the content of the base files or of the patches
changes, and not after a mere touch. ``designs/mee_slice_eco.json`` and
``designs/mee_top_eco.json`` name the patched copies in ``build/eco/``.

Layout of the revision
----------------------

The revised slice is not laid out again. ``scripts/eco_patch.py`` compares
the routed base netlist with the synthesized revision by simulation, and
writes a patch: the cells that the revision's new and changed registers need,
each input tied to a base net of the same function where the base has one.
It simulates the base with the patch before it writes it, and fails unless
every register's next state then matches the revision.
``flow/slice/eco_integrity_status.tcl`` applies the patch to the base's
``build/mee_slice/eco/mee_slice.odb``, removes the gates left without loads,
clocks the new flops from an ungated leaf beside them, stitches them into a
scan chain between two neighbours on the plain scan enable, and legalizes
and routes only what changed. It then repairs the new logic on the router's
extraction, with every base cell held, and writes ``scan_chains.txt`` with
the new flops in place.

The stage needs the base's final database, netlist and extraction. Where
they were copied in from another build, keep make from rebuilding the base
with ``make -o build/mee_slice/eco/mee_slice.odb eco-layout-slice``. The
revision is checked with ``signoff run signoff/mee_slice_eco.toml``, whose
``[frozen]`` table compares the layout with the base.

Overflow headroom
-----------------

``rtl/overflow_headroom.patch`` holds the RTL of the second change, made on
the tree that ``rtl/integrity_status.patch`` leaves, and follows the review
fixes E1 to E18 of the design review. ``tb/overflow_headroom.patch`` holds
its tests, made on the tree that ``tb/integrity_status.patch`` leaves. Both
are left out of ``series`` for now, because the revision that ``series``
builds is the one that the layout stage and ``signoff/mee_slice_eco.toml``
sign off, and this change has no layout stage yet. With all four patches
listed, in the order RTL, RTL, testbench, testbench, the twelve runs pass.
The layout then needs a second stage that starts from the integrity-status
layout.

Writing a patch
---------------

Make each patch on the tree that the patches before it in ``series`` leave,
with paths that start at the repository's root (``a/rtl/slice_regs.sv``,
``b/rtl/slice_regs.sv``), as ``git diff`` writes them. The patch stage fails
when a patch changes a file outside its own tree, or when a hunk would need
an offset, fuzz or a reject, because any of these means that the patch was
made on another tree. Regenerate such a patch rather than loosening the
check.

An RTL file that a patch adds is synthesized with the slice and compiled
into the testbench. The testbench compiles the base's list of its own
sources, so a test of the revision goes into the existing files, or its new
file is added to ``ECO_BENCH_SOURCES`` in ``tools/sim_eco.mk``.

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

The stages are redone when the content of the base files or of the patches
changes, and not after a mere touch. ``designs/mee_slice_eco.json`` and
``designs/mee_top_eco.json`` name the patched copies in ``build/eco/``.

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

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
     - Runs one layout stage a change on the base's final slice database, in
       series order, into ``build/eco/mee_slice/STAGE/``, and copies the last
       stage's layout to ``build/eco/mee_slice/layout/``
   * - ``make eco-gds-slice``
     - Streams that layout to ``build/eco/mee_slice/gds/mee_slice.gds``
   * - ``make eco-extent``
     - Counts the cells that the whole revision added, removed, moved or
       resized against the base, and fails above 300 or on a changed macro,
       pin, grid shape or clock cell
   * - ``make eco-extent-stages``
     - Runs the same check on each stage against the stage before it

   * - ``make views-slice-eco``
     - Writes the revised slice's abstract and its slow, typical and fast
       timing views into ``build/eco/mee_slice/views/``, by the base's rules
   * - ``make eco-gds-top``
     - Streams the base's top again and merges the revised slice's GDS under
       its eight instances, into ``build/eco/mee_top/gds/mee_top.gds``
   * - ``make signoff-eco``
     - Signs off the revised slice and the top on it, and runs the project's
       own checks on the revision (see Signing off the revision)
   * - ``make views-eco``
     - Collects the revision's hand-off views into ``build/views/eco/``

The stages are redone when the content of the base files or of the patches
changes, and not after a mere touch. ``designs/mee_slice_eco.json`` and
``designs/mee_top_eco.json`` name the patched copies in ``build/eco/``, and
their bench runs add ``+revision=eco``, which sets the testbench's reference
model to the revision.

Layout of the revision
----------------------

The revised slice is not laid out again. Each RTL patch of ``series`` is one
change and one layout stage, named after the patch (``integrity_status``,
then ``overflow_headroom``). A stage edits the routed database of the stage
before it, the first the base's ``build/mee_slice/eco/mee_slice.odb``, so
that each change is measured on its own. For a stage before the last, the
revision is synthesized with the series cut after that stage's RTL patch,
into ``build/eco/partial/STAGE/``.

``scripts/eco_patch.py`` compares the netlist of the database that the stage
edits with the synthesized revision by simulation on 8,192 patterns, and
writes a patch. New registers take their revised fan-in cones, each input
tied to a net of the same function where the database has one. A register or
macro input whose function changed is rectified first: the script looks for
one net on the paths that carry the difference whose loads, rewired to a net
of the revision or to a small function of that net and at most two others,
give the revised value. It keeps the fix that leaves the fewest differing
patterns over all inputs, and copies an input's revised cone only where no
such net helps. A change of a shared select or enable then costs a few cells
and rewired pins rather than a copy of every bit that it steers. The script
simulates the patched database before it writes the patch, and fails unless
every register's and macro's input then matches the revision.

``flow/slice/eco_stage.tcl`` applies the patch, removes the gates left
without loads, clocks each new flop from an ungated leaf beside it, and puts
it into one of the shortest scan chains, at the link between two
plain-enable flops where it adds the least scan wire, so that the chains
stay within one flop of each other. It legalizes and routes only what
changed, repairs the new logic on the router's extraction with every base
cell held, and writes ``scan_chains.txt`` with the new flops in place.

The stages need the base's final database, netlist and extraction. Where
they were copied in from another build, keep make from rebuilding the base
with ``make -o build/mee_slice/eco/mee_slice.odb eco-layout-slice``. The
revision is checked with ``signoff run signoff/mee_slice_eco.toml``, whose
``[frozen]`` table compares the layout with the base.

Signing off the revision
------------------------

The top is not laid out again. ``signoff/mee_top_eco.toml`` signs off the
base's top layout with the revised slice's LEF, GDS and timing views, and
with the revision's RTL and testbench. Its GDS is the one that ``make
eco-gds-top`` writes, because the base's top GDS holds the base's slice.
Sign-off refuses a ``[frozen]`` start that is the final DEF itself, so the
table compares the top's ports, netlist and clock tree with the base's
routed netlist. Placement and wires are not compared, because the top's DEF
is the base's own file.

``make signoff`` runs these parts beside the base's, with the revision's
lines marked ``revision:`` in its summary. ``make signoff-eco`` needs the
base's layouts of both levels and the
revision's slice layout. It first makes the patched sources, the revised
slice's GDS and views and the revision's top GDS, where these are missing or
out of date, and then runs the parts below. Every part runs even after
another has failed, and ``build/eco/own_checks/signoff_summary.txt`` gives
PASS or FAIL for each.

.. list-table::
   :header-rows: 1

   * - Part
     - What it checks
   * - ``signoff-run-mee_slice_eco``
     - ``signoff/mee_slice_eco.toml``, into ``build/signoff/mee_slice_eco/``
   * - ``signoff-run-mee_top_eco``
     - ``signoff/mee_top_eco.toml``, into ``build/signoff/mee_top_eco/``
   * - ``flat-timing-eco``
     - Flat timing of the top with the revised slice, from the final
       netlists and parasitics of both runs above, into
       ``build/eco/own_checks/flat/``
   * - ``cell-mix-slice-eco``, ``pin-sides-slice-eco``
     - The SLVT share, utilization and pin sides of the revised slice's
       final DEF
   * - ``scan-sim-eco``, ``top-scan-sim-eco``
     - Scan shift through the revised slice's netlist and chain list, alone
       and in the base's top, in ``build/eco/scan_sim/`` and
       ``build/eco/top_scan_sim/``
   * - ``eco-extent-stages``, ``eco-extent-selftest``
     - The extent of each ECO stage, and the extent check's own test

The slice's run comes first. The top's run then goes beside the checks that
do not read it, and flat timing follows the top's run. The top's channel,
pin-side and cell-mix checks are not repeated, because they read the top's
layout and the slice's outline and pins, which the revision keeps. The reset
simulation and the assertion check are not part of the revision's sign-off.

``make views-eco`` runs ``make views`` with ``VIEWS_REVISION=eco``. It reads
the revised slice's layout, GDS, views and sign-off folder, and the base's
top layout with the revision's top GDS and the top's run from
``build/signoff/mee_top_eco/``. Its checks fail unless that run read the
revised slice's views.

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

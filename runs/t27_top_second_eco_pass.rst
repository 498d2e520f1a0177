Layout of the mended RTL and the top's second ECO pass
======================================================

Run T27 laid out both levels from the RTL with the two base mends (the
sequencer's tracker question, 763ab55, and the APB bridge across a core
reset, a77f401), at commit ccdf2eb and eight threads, in an empty build
folder. The slice and the top each took a few minutes. The slice closed as
before, but the top's ECO stage ended on negative figures, so the stage was
run again at 7ba4584 with a second pass on a copy of the same build.

The slice
---------

The new slice's clock tree is about 28 ps longer than W7's (route stage,
slow corner: latency 287.4 ps against 259.0 ps, port registers 8.1 ps before
the mean against 4.4 ps after it). Its route stage read +11.0 ps setup and
+4.7 ps hold, and its ECO stage made no edit. A sign-off run of this slice
on the bench of commit 149cb88 passed every check that finished before it
was stopped to free the cores for run W8: lock, design, size, structure,
placement, crossings, equiv, rtl, bench, coverage, lvs, grid, parasitics,
electrical, slack, corners, macros and routing. Its drc, clocks, power, ir,
gatesim and mutants checks did not finish and are not claimed here.

The top
-------

The top's single ECO pass started from sign-off's extraction of the routed
top, balanced the slice clock pins, aligned the top registers and repaired
setup on 530 endpoints, which touched 4,068 instances (W7's pass: 424). It
then timed its routed edits with the router's own extraction:

.. code-block:: text

   eco: routed wns_ps -11.0 tns_ps -221.9 hold_wns_ps 1.3 slow_hold_wns_ps 20.2
   clock routed at slow: slice pins 229.9 ps (spread 25.4), slice registers 502.0, top registers 507.6, offset +5.6
   clock aligned at slow: slice pins 247.5 ps (spread 8.8), slice registers 522.5, top registers 527.6, offset +5.1
   clock eco at slow: slice pins 237.3 ps (spread 17.6), slice registers 512.3, top registers 505.0, offset -7.3
   report: stage eco wns_ps -6.2 tns_ps -258.2 hold_wns_ps -4.8 ...

The worst setup paths ran from u_slice7's controller outputs through a hold
buffer to the ports, and the worst hold paths into u_slice7's
``ctl_rsp_data`` pins at FF. Both point to top registers that arrive early
against the slices, which contradicts the alignment that the pass had just
made. The route stage's notes already record that the router's extraction
reads the clock trunk about a quarter faster than sign-off's (run T12).

Commit 7ba4584 makes that pass the repair stage and runs the ECO script a
second time, as the eco stage, on sign-off's extraction of the repair
stage's wires. On T27's top the second pass read:

.. code-block:: text

   eco: routed wns_ps 8.4 tns_ps 0.0 hold_wns_ps 1.3 slow_hold_wns_ps 20.2
   clock eco at slow: slice pins 247.0 ps (spread 7.1), slice registers 521.9, top registers 527.7, offset +5.7
   clock eco at fast: slice pins 162.4 ps (spread 7.6), slice registers 334.0, top registers 344.0, offset +10.0
   report: stage eco ... edits 0 ...

It found nothing to repair and kept the database as routed, so the first
pass's result stands, and the figures that the top's ECO stage reports now
come from sign-off's extraction.

.. list-table::
   :header-rows: 1

   * - Figure (top, after the ECO)
     - Router's extraction
     - Sign-off's extraction
   * - Setup at SS, hold at FF
     - -6.2 ps, -4.8 ps
     - +8.4 ps, +1.3 ps
   * - Slice clock pin spread, SS and FF
     - 17.6 ps, 9.8 ps
     - 7.1 ps, 7.6 ps
   * - Top registers after the slices' registers, SS and FF
     - -7.3 ps, -1.6 ps
     - +5.7 ps, +10.0 ps

Not checked in this run: the top's sign-off, flat timing and the own checks,
which run W8 makes on the same commit. The hold margin of +1.3 ps at FF is
thin, and sign-off has read top hold a few ps apart from this stage before
(run T12).

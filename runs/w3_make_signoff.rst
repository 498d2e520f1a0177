Whole sign-off from a clean checkout, second pass
=================================================

Run W3 was ``make signoff SIGNOFF_RUN_FLAGS=--record`` in a clean checkout
of commit 05c2d3f with an empty build folder, one uninterrupted ``make``
invocation at eight threads. It started at 12:55 and ended at 16:55,
four hours later. Commit 05c2d3f holds R6's slice floorplan, T9's top grid,
T10's slice abstract and the stitched parasitics of flat timing.

An earlier start of the same target on commit 7bdb5cc (W2) was stopped
after its layout and 50 minutes of the slice's sign-off run, to take in
T10's abstract and the stitched flat timing. Its layout reproduced R6 and
T9 figure for figure, and the slice's checks that had finished all passed.

Layout
------

The slice's layout took 11 minutes and the top's 8, beside the slice's
sign-off run. The slice reproduced R6 and the top reproduced T10 (run there
at four threads) figure for figure:

.. list-table::
   :header-rows: 1

   * - Stage
     - Slice
     - Top
   * - Detailed placement, setup
     - +42.1 ps
     - 
   * - Clock tree, setup and hold
     - +1.9 ps, +5.2 ps
     - -34.4 ps, +0.5 ps
   * - Routing, setup and hold
     - +6.2 ps, +2.4 ps
     - -32.6 ps, +0.9 ps
   * - ECO stage, setup and hold
     - +6.2 ps, +2.4 ps (no edit)
     - -3.6 ps, -5.3 ps (880 edits)
   * - Overflow, router violations
     - 0, 0
     - 0, 0
   * - Cells after routing
     - 71,417
     - 31,840

Slice
-----

The slice is signed off:

.. code-block:: text

   SIGNOFF PASS mee_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  slack        36 of 36 items passed, 795 s
   PASS  drc          3 of 3 items passed, 3022 s
           note: the deck ran on 68 of the die's 338 windows; --seed draws others
   PASS  ir           2 of 2 items passed, 4203 s
   figures: power_mw=44.604 period_ns=0.909 setup_slack_ns=0.013722 hold_slack_ns=0.002422

.. list-table::
   :header-rows: 1

   * - Figure
     - W3
   * - Setup at SS, hold at FF
     - +13.7 ps, +2.4 ps
   * - Clock latency at SS, skew, port register skew
     - 271 ps, 36 ps, 10.3 ps
   * - Static drop, VDD and VSS
     - 0.50%, 0.53%
   * - Power on the workload, TT
     - 44.6 mW (31.5 mW of it in the SRAMs)
   * - Coverage, lines and branches
     - 100%, 99.6%
   * - Mutants caught
     - 26 of 30, 18 of 20 control
   * - Run time
     - 70 minutes

The drc check ran its deck on 68 of the die's 338 windows, as its note
says, so the other windows were not checked in this run. The mutants figure is of commit 05c2d3f's testbench;
commit c47acd7 raises it to 20 of 20 control (see the testbench notes).

Top
---

.. code-block:: text

   SIGNOFF FAIL mee_top (not signed off): 25 passed; failed: ir, drc, levels, record; open: slack
   OPEN  slack  setup/func/SS: -0.003679 ns, ctl_rsp_data[1523] to u_slice5/ctl_rsp_data[243]; 68 of 9213 endpoints miss, by 0.07963 ns in all
                hold/func/FF: -0.001499 ns, ctl_rsp_tag[386] to u_slice6/ctl_rsp_tag[50]; 17 of 9213 endpoints miss, by 0.01278 ns in all
   FAIL  ir     drop/VDD: 3.6077 % (at most 2), 25.3 mV at clkbuf_2_1__f_clk_top_tap_clock (461.052, 277.83)
                drop/VSS: 3.429 % (at most 2), 24 mV at clkbuf_2_1__f_clk_top_tap_clock (461.052, 277.56)
   FAIL  drc     3 of 4 items passed, 7681 s: nothing fails under the pending row mee_top:drc: remove the row
           note: the deck ran on 622 of the die's 3108 windows; --seed draws others
   FAIL  levels  1 of 2 items passed: nothing fails under the pending row mee_top:levels: remove the row
   FAIL  record  0 of 1 items passed: nothing fails under the pending row mee_top:record: remove the row
   PASS  routing 6 of 6 items passed, 4538 s
   figures: power_mw=360.2 period_ns=0.909 setup_slack_ns=-0.003679 hold_slack_ns=-0.001499

The top passed 25 checks, among them routing (12,150 markers in W1, mended
by T10's abstract), gate simulation, LVS, crossings, equivalence, clocks,
coverage and mutants (26 of 30, 15 of 20 control on this testbench). The
drc, levels and record checks failed only on their pending rows, which had
nothing under them and are removed: the drc deck found nothing to judge in
the 622 windows that it ran of 3,108, the slice's whole run passed, and the
run wrote the top's figures to ``runs/signoff.csv``.

Two failures stand. The controller port paths miss by 3.7 ps of setup and
1.5 ps of hold (W1: 4.3 and 7.4 ps). The drop rose from T9's 1.33% and 1.78%
to 3.61% and 3.43%, and only in the outermost rows under the north edge's
pins, read from sign-off's voltage files:

.. list-table::
   :header-rows: 1

   * - Row
     - Worst VDD drop
   * - y 277.83 um, the north edge
     - 25.3 mV at ``clkbuf_2_1__f_clk_top_tap_clock``
   * - y 274.05 um
     - 14.0 mV at ``clkbuf_leaf_17_clk_top_tap_clock``
   * - y 275.13 um
     - 13.7 mV

This is the pattern that the slice showed before R6 removed its outermost
rows at the pin edges. T9, on the old abstract and the same grid, read
1.33%; its voltage files were not compared row by row, so why its north row
stayed low is not known. The top's rows are not changed in this run. Even without that row, the next rows read 14.0 mV (2.0%), so the top
needs a margin as well.

Own checks
----------

The own checks took 30 minutes:

.. code-block:: text

   PASS  signoff-run-mee_slice    FAIL  signoff-run-mee_top   FAIL  flat-timing
   PASS  channels-top             PASS  pin-sides-top         PASS  pin-sides-slice
   PASS  scan-sim                 PASS  top-scan-sim          PASS  reset-sim
   PASS  assert-check             PASS  check-slice-floorplan PASS  cell-mix-slice
   PASS  cell-mix-top

Flat timing read both levels' parasitics stitched at the slice pins (commit
b09eb32), for the first time in a whole run:

.. list-table::
   :header-rows: 1

   * - Figure
     - func SS
     - func FF
     - shift SS
     - shift FF
   * - Loaded drivers without parasitics
     - 0
     - 0
     - 0
     - 0
   * - Worst setup
     - +2.9 ps
     - +119.5 ps
     - +608.3 ps
     - +755.2 ps
   * - Worst hold
     - +10.5 ps
     - -0.4 ps
     - +10.5 ps
     - +0.6 ps
   * - Port registers from the block's mean, worst
     - +21.3 ps
     - +12.6 ps
     - 
     - 
   * - Slice clk pins (first buffer), spread
     - 13.6 ps
     - 12.8 ps
     - 
     - 
   * - Verdict
     - FAIL (spread)
     - FAIL (hold, spread)
     - PASS
     - PASS

The worst setup at SS (+2.9 ps, ``ctl_rsp_tag[311]`` into ``u_slice5``) and
hold at FF (-0.4 ps, ``ctl_rsp_tag[386]`` into ``u_slice6``) are on the same
controller port paths that sign-off's top run reads through the slices'
timing views (-3.7 and -1.5 ps). The slice clock pins spread from 274.7 ps
(``u_slice7``) to 288.2 ps (``u_slice3``) at SS, while the flow's report at
the pins reads 4.3 ps; the two were not reconciled in this run. With the
slice's part of each pin net left out, W1 had read 17.2 ps of spread, port
registers up to 50.3 ps from the mean and -10.6 ps of setup.

Left unchecked: the drc decks of both levels ran on samples of their windows
(68 of 338 and 622 of 3,108), and the top's LVS traced the slices' pins
without looking inside them, as their notes say.

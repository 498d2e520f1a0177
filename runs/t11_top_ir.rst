Top drop at the pin edges
=========================

Run T11 rebuilt the top from its floorplan at four threads, on the slice of
run W3, with its two outermost rows at the north and south edges removed and
M8 straps every 10 um instead of 20 um. It was judged by sign-off's ir check
alone. In W3 the top had read 3.61% on VDD and 3.43% on VSS against its 2%.

Cause
-----

Sign-off's voltage files of W3 show two separate problems.

The outermost rails under the pin edges are fed only at the ends of each
slice's pin row. Over each slice the fabric pins stand 0.4 um into the die,
so the M5 straps end at y 277.313 um (VDD) and 277.043 um (VSS), below the
rails at 277.56 um (VSS) and 277.83 um (VDD). Over ``u_slice3`` only the
straps at x 444.5 and 552.5 um reach them, 108 um apart. The controller pins
leave the rails at y 0 and 0.27 um unfed in the same way, between straps up
to 130 um apart. In W3 a ``BUFx12f`` of the clock tree
(``clkbuf_2_1__f_clk_top_tap_clock``) was placed in the outermost north row
at x 461 um, 16.6 um of 0.018 um rail from the nearest strap, and read
25.3 mV. T9 had no cells in that row, which fits its lower drop on the same
grid.

The inner rows of the north strip lie over 30 um above the nearest VDD bumps
(y 219 to 231 um). Their only VDD M8 strap, at y 267.2 um, was 20 um above
the last one over the slices, and the strip's current climbed that gap on
the M9 straps. The strap above the bump at x 459.2 um carried 0.82 mA there
(W3's current file), close to 4 mV, because 0.52 mW of the top's 1.16 mW in
the strip lies between x 440 and 520 um, nearly all of it (0.50 mW) in the
buffers of the register clock tree. The M5 straps from y 267.2 um up to the
top rows added another 2 to 3 mV there. The slices' supply pins read up to
11.7 mV (``u_slice7``), which also left too little margin.

Fix
---

The floorplan removes the two outermost rows at the north and south edges,
as the slice's floorplan has done since run R6. The core loses 1,198 um2
(0.4%), and the rails left outermost are all reached by M5 straps.

M8 now runs every 10 um from 3.2 um. The north strip then holds VSS straps
at y 263.2 and 273.2 um and VDD straps at 266.4 and 276.4 um, and a VDD
strap at 256.4 um lies over the north end of the slices. The M9 straps, and
with them the feed points under the bumps, are unchanged. The points that
the routed T11 layout gives equal the 330 VDD and 315 VSS points of the
sign-off configuration.

The grid was chosen by a drop analysis of W3's final layout with sign-off's
instance powers and feed points, and with the straps and vias added to the
database by hand. Unchanged, that analysis gives sign-off's 25.3 mV exactly.
It shows the grid's share alone, with the outermost rows still in place.

.. list-table::
   :header-rows: 1

   * - Grid on W3's layout
     - VDD, north strip under its outermost rail
     - VDD, slice pins
   * - As built, M8 every 20 um
     - 14.0 mV
     - 11.7 mV
   * - M8 every 10 um, VDD at 257.2 and 267.2 um in the north
     - 11.9 mV
     - 7.7 mV
   * - Same, and a VDD strap at 276.6 um
     - 9.7 mV
     - 7.7 mV
   * - Same, and M7 straps up through the north strip
     - 9.0 mV
     - 7.6 mV

The M7 straps were left out, because they would take M7 tracks in the
strip for 0.7 mV.

Results
-------

The check's lines, and its two drop items from the run's report:

.. code-block:: text

   FAIL  ir           2 of 3 items passed, 1040 s
           fail pending/*: nothing fails under the pending row mee_top:ir: remove the row
   pass  drop/VDD: 1.2837 % (at most 2), 8.99 mV at clkbuf_leaf_21_clk_top_tap_clock (500.148, 270.81)
   pass  drop/VSS: 0.83157 % (at most 2), 5.82 mV at u_slice7 (1048.33, 128.618)

Both rails pass, and the check failed only on its pending row, which should
be removed with this change. The worst drop per row band, in mV at 0.7 V,
with the band's mean in parentheses, was read from both runs' voltage files
by ``scripts/ir_rows.py --supply 0.7 --north-strip 262.9 --south-strip 4.9``:

.. list-table::
   :header-rows: 1

   * - Band
     - VDD, W3
     - VDD, T11
     - VSS, W3
     - VSS, T11
   * - Outermost north rails (VDD 277.83 um, VSS 277.56 um)
     - 25.3 (7.9)
     - removed
     - 24.0 (4.5)
     - removed
   * - Next north rails (VDD 277.29 um, VSS 277.02 um)
     - 12.9 (6.3)
     - 7.3 (4.3)
     - 8.5 (2.1)
     - 4.0 (1.4)
   * - Rest of the north strip
     - 14.0 (6.2)
     - 9.0 (4.2)
     - 9.2 (1.9)
     - 5.2 (1.3)
   * - Same, x 440 to 520 um
     - 14.0 (11.2)
     - 9.0 (7.3)
     - 9.2 (6.2)
     - 5.1 (3.4)
   * - South strip above the next rails
     - 6.3 (3.4)
     - 3.9 (2.4)
     - 7.5 (5.2)
     - 4.8 (3.7)
   * - Next south rails (VDD 0.81 um, VSS 0.54 um)
     - 6.3 (3.4)
     - 3.9 (2.4)
     - 7.4 (5.2)
     - 4.7 (3.8)
   * - Outermost south rails (VDD 0.27 um, VSS 0 um)
     - 12.3 (6.0)
     - removed
     - 11.0 (7.0)
     - removed
   * - Slice supply pins
     - 11.7 (9.6)
     - 6.8 (5.6)
     - 9.5 (8.0)
     - 5.8 (5.0)
   * - Whole block
     - 25.3 (4.9), 3.61%
     - 9.0 (3.2), 1.28%
     - 24.0 (3.7), 3.43%
     - 5.8 (2.4), 0.83%

The worst VDD point moved from ``clkbuf_2_1__f_clk_top_tap_clock`` at
(461.05, 277.83) um to ``clkbuf_leaf_21_clk_top_tap_clock`` at (500.15,
270.81) um, and the worst VSS point to the supply pins of ``u_slice7``.

Note that the top's ir check takes each slice's power from the slice's own
whole run in the sign-off folder. A first ir run on T11, with no slice run
there, counted the slices as zero (3.4 mW in all) and read 0.80% and 0.62%
with no note. The figures above are from a second run with W3's slice report
in place, which gave the slices 44.6 mW each and the block 360 mW, as in W3.

Timing and cells
----------------

.. list-table::
   :header-rows: 1

   * - Figure (flow)
     - W3
     - T11
   * - Clock tree stage, setup and hold
     - -34.4 ps, +0.5 ps
     - -22.1 ps, +1.1 ps
   * - Routing, setup and hold
     - -32.6 ps, +0.9 ps
     - -18.3 ps, -3.6 ps
   * - ECO stage, setup and hold
     - -3.6 ps, -5.3 ps (880 edits)
     - +0.9 ps, -0.6 ps (4,415 edits)
   * - Slice clk pin spread at SS and FF
     - 4.3 ps, 3.4 ps
     - 4.1 ps, 4.8 ps
   * - Overflow, router violations
     - 0, 0
     - 0, 0
   * - Cells after the ECO stage, utilization
     - 31,840, 83.1%
     - 29,029, 83.3%

The same flow on commit 934c3ff without this change, also at four threads,
reproduced W3 figure for figure, so the movement comes from the new rows and
grid. With the port and clock buffers placed off the removed rows, repair
took another path. At the clock tree stage it inserted 690 hold buffers and
put back 665 port buffers, where W3 took 1,059 and 3,616. The channel,
pin-side, SLVT share and utilization checks pass on T11's DEF, and an early
sign-off run on its placed DEF passes the tap check on the new rows.

The layout took 6 minutes and the ir check 17.

Not checked
-----------

Only the ir check ran on T11, so its sign-off slack and flat timing are not
known. The routing, drc and lvs checks have not seen the new grid. M8 every
10 um doubles the M5 to M8 stacks in the strips (1,093 VDD and 1,118 VSS,
against 640 and 652) and the M7 to M8 and M8 to M9 arrays, all with the vias
of the earlier grid. The top's GDS was not rebuilt.

Clock slew of the pulled late registers
=======================================

Run W6 failed the top's sign-off on clock pin slew: the ECO stage's pull of
late port registers (commit c9ccedd) had hung ``slice_reset_pipe[6]`` and
``[7]`` on the branch net ``clknet_3_3__f_clk_top_tap_clock``, 160 um from
its BUFx12f, and sign-off read 74.8 ps at TT against 60. Run T26 reran the
top's ECO stage of commit 8366823 at four threads on a copy of W6's routed
top, by the make rules' own commands for the ECO, image and GDS stages
rather than through make (the copied stamps named W6's checkout), then
sign-off's parasitics, clocks and slack checks (``--only``) and flat timing
in both modes at SS and FF, with W6's slice. A whole run at eight threads
will make a different layout.

Commit 8366823 moves a late register onto the branch net only within 40 um
of the branch buffer. The farther ones keep a leaf, placed again midway
between the branch buffer and them. Trials on W6's layout found that a leaf
right beside the far registers left them as late as before, and one at the
midpoint took about 10 ps off them. The ECO stage now stops when the clock
slew it reports is over 55 ps, since sign-off read the pulled registers 5%
above the stage's own figure. With the reach set to 1,000 um, which hangs
every late register on the branch as W6 did, the stage stopped with
``clock pin slew 71.5 ps is over 55 ps``.

.. code-block:: text

   clock pull: slice_reset_pipe\[5\]$_DFF_P_ moved to clknet_3_3__f_clk_top_tap_clock, 26.9 um from its buffer
   clock pull: clkbuf_leaf_48_clk_top_tap_clock placed again at (769.0, 264.0) for 2 loads over 40 um from clkbuf_3_3__f_clk_top_tap_clock
   clock pull: slice_reset_pipe[6]$_DFF_P_/CLK at +0.7 ps at the slow corner, +9.0 ps at the fast one, slew 27.4 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - W6
     - T26
   * - Sign-off clock pin slew at TT (limit 60 ps)
     - 74.8 ps, two pins over
     - 33.6 ps, none over
   * - Sign-off setup and hold
     - +1.3 ps, +3.1 ps
     - +1.3 ps, +7.0 ps
   * - Flat timing, port registers from the mean (limit 30 ps), SS and FF
     - +19.3 ps, +17.5 ps
     - +19.3 ps, +22.2 ps
   * - Flat timing, setup at SS and hold across an edge at FF
     - +8.2 ps, +5.1 ps
     - +5.9 ps, +5.5 ps
   * - ECO stage edits
     - 423
     - 424

Flat timing passes in shift mode too, at SS and FF. Not run: the top's
other sign-off checks, among them drc and lvs on the new GDS. A whole run of
commit 8366823 or later is the next run.

Weaknesses: the 55 ps stop compares the stage's slow-corner slew with a
limit that sign-off applies at TT, and the stage's extraction reads long
wires low (4.6% on W6). The 40 um reach and the midpoint were chosen on this
one layout. Sign-off's hold rose from +3.1 to +7.0 ps only because the FF
reference register of the controller ports became ``slice_reset_pipe[5]``,
and the reroute moved the flat clock pins of slices 4 and 5 by 0.3 to
0.4 ps, which took flat setup at SS from +8.2 to +5.9 ps. The slice's ECO
stage has no such stop: its slow-corner figure (66 ps) reads above what
sign-off measures (45.5 ps).

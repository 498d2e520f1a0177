Top of T11 and T12 on the new slice
===================================

Run T13 rebuilt the top of commit 1574e3a, which holds the grid and edge
rows of run T11 and the clock trunk and ECO balancing of run T12, on the
slice of run W4 (the RTL of e8eef74 with the counter-block check). The slice
stages were taken from W4's build folder unchanged. The top ran from its
floorplan to GDS at eight threads in 7 minutes, beside W4's slice sign-off
run. Only sign-off's slack check was run on it, at four threads, in 5.5
minutes.

Layout
------

.. list-table::
   :header-rows: 1

   * - Figure (flow)
     - W4's top (W3's clock flow, T11's grid)
     - T13
   * - Clock tree stage, setup and hold
     - -22.4 ps, +0.7 ps
     - -22.1 ps, +4.1 ps
   * - Slice clk pins at SS after the clock tree, mean and spread
     - 287.9 ps, 5.2 ps
     - 253.6 ps, 2.5 ps
   * - Routing, setup and hold
     - -37.9 ps, -7.4 ps
     - -3.7 ps, -0.1 ps
   * - ECO stage, setup and hold
     - -8.2 ps, +7.2 ps (8,234 edits)
     - -4.5 ps, -5.3 ps (3,228 edits)
   * - Slice clk pin spread at SS after the ECO stage
     - 5.4 ps (router's extraction)
     - 10.4 ps (sign-off's extraction)
   * - Cells after the ECO stage, SLVT share
     - 39,509, 27.8%
     - 28,351, 16.2%

The ECO stage of T13 slowed the buffer ahead of 699 slice pins whose hold was
under 10 ps with at least 20 ps of setup, where T12 on W3's slice slowed
three. Its own figures come from the extraction before its edits were
routed, and read worse than sign-off, as in T12.

Sign-off slack
--------------

.. code-block:: text

   OPEN  slack        37 of 39 items passed, 330 s
           fail hold/func/FF: -0.000445 ns (at least 0), ctl_rsp_data[402] to u_slice1/ctl_rsp_data[146]; 10 of 9809 endpoints miss, by 0.001751 ns in all
           fail hold/shift/FF: -0.000445 ns (at least 0), ctl_rsp_data[402] to u_slice1/ctl_rsp_data[146]; 10 of 8401 endpoints miss, by 0.001751 ns in all
   figures: period_ns=0.909 setup_slack_ns=0.003203 hold_slack_ns=-0.000445

Setup passes with +3.2 ps at SS (W3: -3.7 ps). Hold misses by 0.4 ps at FF
on ten controller response inputs of ``u_slice1`` and ``u_slice5``, 1.8 ps
in all (W3: -1.5 ps on 17). The window of a controller port path is still a
few picoseconds wide. The ECO stage read hold above its 10 ps margin on
these ten pins, or their setup below 20 ps, so it left them; which of the
two held was not read from its log.

Hold at the slice edge (T14 and T15)
------------------------------------

The ten pins that missed were driven by a BUFx2 already, either the port's
buffer slowed by T12's rule or a hold buffer of the repair, so the rule
passed them by. It also looked at only the 1,000 worst hold paths, fewer
than the pins under its margin on the new slice. The ECO stage now looks at
every such path, puts a second BUFx2 ahead of a pin whose buffer is a BUFx2
already, and takes a second pass, so that a pin whose buffer it slowed in
the first pass gets the second buffer if it is still short. Both runs
rebuilt T13's top at four threads (its layout up to the ECO stage is the
same) and ran sign-off's slack check alone.

.. list-table::
   :header-rows: 1

   * - Run
     - ECO rule
     - Buffers slowed, added
     - Sign-off setup at SS
     - Sign-off hold at FF
     - Cells, SLVT share
   * - T13
     - T12's rule
     - 699, 0
     - +3.2 ps
     - -0.4 ps (10 endpoints)
     - 28,351, 16.2%
   * - T14
     - every path, second buffer, one pass
     - 1,020, 782
     - +2.2 ps
     - -0.15 ps (1 endpoint, ``u_slice6/ctl_rsp_data[21]``, slowed
       with 4.1 ps of hold as the stage read it)
     - 29,133, 14.5%
   * - T15
     - the same in two passes
     - 1,020, 1,701
     - +1.9 ps
     - +3.5 ps
     - 30,052, 14.0%

.. code-block:: text

   FAIL  slack        39 of 40 items passed, 294 s
           fail pending/*: nothing fails under the pending row mee_top:slack: remove the row
   figures: period_ns=0.909 setup_slack_ns=0.001897 hold_slack_ns=0.003452

T15 meets setup and hold at sign-off, with 1.9 ps of setup and 3.5 ps of
hold to spare, both thin. The slice clk pin spread after its ECO stage reads
9.8 ps at SS and 4.6 ps at FF on sign-off's extraction.

Not checked
-----------

T14 and T15 ran the slack check alone. A full sign-off run of the top
(without the drc check) was started on T13's layout beside them. Flat
timing, the own checks that read the top's layout, and the drc check have
not seen T15's layout.

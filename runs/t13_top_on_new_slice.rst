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

Not checked
-----------

Only the slack check ran. Flat timing, the ir check with the new slice's
power, routing, LVS, drc and the own checks have not seen T13's layout.

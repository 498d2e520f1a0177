First placement of the top
==========================

Run T1 placed the top of commit 2e3fcc5 with eight abstracts of the placed
slice (run S2) in a row, 10 um apart, and its own 4,809 synthesized cells and
9,766 port buffers.

An earlier placement of the same netlist missed by 344 ps on ``scan_out[0]``
to ``scan_out[7]`` in functional mode. These chains return from
``u_slice7`` at the east end, about 1 mm from their pins at the west end,
and the top's SDC gave them a 300 ps output budget, which the
specification does not ask for. The tester ignores the scan ports in
functional mode, so their functional budget was set to 0 and the whole
period is left to the wire.

.. list-table::
   :header-rows: 1

   * - Scan port budget in func
     - WNS (ps)
     - TNS (ps)
   * - 300 ps
     - -344.0
     - -2,433
   * - 0 ps
     - -15.9
     - -29.6

The top's slice views come from the placed slice without a clock tree, so
these figures are estimates. Flat timing, the clock trunk and the port
register skew were not run.

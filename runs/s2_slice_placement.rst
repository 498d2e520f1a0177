First placement of the slice
============================

Run S2 took the slice of commit 2e3fcc5 from synthesis through floorplan,
power grid, scan swap, global placement, chain stitching, repair and detailed
placement, at 8 threads.

The floorplan sized the core from the synthesized cell area at 46%: 126.0 x
251.9 um (31,736 um2), with the four data macros flush with the west and east
edges, pins facing the centre, and the tag macros above the west column.
14,753 flops became scan flops, in eight chains of 1,844 cells, and 6,776 of
them take the delayed scan enable.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Cells
     - Utilization
     - SLVT
   * - Global placement
     - -28.9
     - -878
     - 62,929
     - 51.6%
     - 11.2%
   * - Placement, stitched and repaired
     - -33.4
     - -1,540
     - 63,688
     - 51.9%
     - 11.0%
   * - Detailed placement
     - +29.7
     - 0
     - 62,885
     - 51.8%
     - 12.7%

The worst placed path runs from the slot head pointer through the 20-to-1
line-buffer read select into the hash input buffer::

   Startpoint: u_slice_ctrl.head[2]$_SDFFE_PP0P_
   Endpoint: u_slice_ctrl.u_hash_feed.g_entry[0].hash_input_line_inverse[49]$_DFF_P_
                                -33.4   slack (VIOLATED)

After detailed placement and its repair the worst path is inside the cipher
round, with 29.7 ps to spare::

   Startpoint: u_aes_pad.state[0][45]$_DFFE_PP_
   Endpoint: u_aes_pad.state[0][109]$_DFFE_PP_
                                 29.7   slack (MET)

The placed slack before detailed placement is within the 5% of the period
(45 ps) that the trial netlist allows, so no RTL change was made for timing.
The floorplan and scan check and the SLVT check passed on the placed design.
Clock tree, routing, hold and parasitics were not run.

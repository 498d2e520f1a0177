Key-derived registers on the delayed scan enable, and the tag-mask flag
=======================================================================

Run S3 placed the slice of commit 2e3fcf5. Two changes since run S2 moved its
timing.

The scan shift simulation of the placed slice found 1,864 flops (the slots' tag
masks, the sequencer's masks, the snapshot and the hash input buffer) on the
plain scan enable, so that the first shift cycle would unload them instead of
clearing them. The scan settings now put them on the delayed enable, and the
check passes. The delayed enable then drove 8,640 flops, and placement moved
the logic around them. The placed slack fell to -56.9 ps, on a path from a
slot's tag mask through its 56-bit OR, the response select and the line-buffer
read select into the hash input buffer::

   Startpoint: u_slice_ctrl.g_slot[0].tag_mask[18]$_DFF_P_
   Endpoint: u_slice_ctrl.u_hash_feed.g_entry[0].hash_input_line_inverse[213]$_DFF_P_
                                -56.9   slack (VIOLATED)

The OR was the only logic on that path that did not need to be there in the
same cycle: each slot now holds a flag, set from the OR of the mask's next
value, and the response select starts from it.

.. list-table::
   :header-rows: 1

   * - Stage
     - S2 (2e3fcc5)
     - Scan fix only
     - S3 (2e3fcf5)
   * - Synthesized cells
     - 52,285
     - 52,285
     - 52,391
   * - Global placement WNS (ps)
     - -28.9
     - -48.5
     - -10.6
   * - Placement WNS (ps)
     - -33.4
     - -56.9
     - -12.7
   * - Placement TNS (ps)
     - -1,540
     - -3,509
     - -185
   * - Detailed placement WNS (ps)
     - +29.7
     - not run
     - +49.0
   * - Utilization, placed
     - 51.9%
     - 51.8%
     - 51.9%
   * - SLVT share, placed
     - 11.0%
     - 11.0%
     - 11.3%

The worst placed path of S3 lies inside the cipher round::

   Startpoint: u_aes_pad.state[0][41]$_DFFE_PP_
   Endpoint: u_aes_pad.state[0][111]$_DFFE_PP_
                                -12.7   slack (VIOLATED)

The floorplan and scan check, the SLVT check and the equivalence of the placed
netlist passed. All twelve testbench runs pass on the changed RTL.

First clock tree, route and sign-off of the top
===============================================

Run T3 took the top through its clock tree, routing, GDS merge and one whole
sign-off run (76 minutes), with the flow of commit e6e8864, the RTL of commit
2526bdf and the slice views of run R4. Run T4 repeated the layout with the
RTL of commit e9f32c2, whose chains run from ``u_slice7`` back to ``u_slice0``.

.. list-table::
   :header-rows: 1

   * - Stage
     - T3 setup WNS / TNS (ps)
     - T3 hold (ps)
     - T4 setup WNS / TNS (ps)
     - T4 hold (ps)
   * - Placement
     - +50.9 / 0
     - not run
     - +58.4 / 0
     - not run
   * - Clock tree
     - -83.3 / -161,450
     - +0.6
     - -66.8 / -98,900
     - -5.9
   * - Global route, repaired
     - -68.8
     - +4.3
     - -99.5
     - -3.2
   * - Detailed route, extracted
     - -36.2 / -39,012
     - -9.6
     - -98.5 / -237,188
     - -14.6

Run T5 routed the top again at the frozen RTL (commit 56e2c39) with the
slice of run R5: -44.1 ps setup (TNS -48,868 ps) and -18.2 ps hold after
routing, 727 router violations, no overflow, 39,905 cells at 83.3%.

A partial sign-off run on T5 passed equivalence. Its structure check still
found the 56 undriven pins: timing-driven placement had already buffered the
synthesized chain nets between the slices, and the restitch left those
buffers without a driver. The place stage now removes them, and run T6
(-49.9 ps setup, -19.1 ps hold, 724 router violations, 42,737 cells) passed
structure and crossings, the latter once the bridge's synchronizers were
listed for shift mode too, where their scan muxes carry the chains.

T3 and T4 routed with no overflow and left 652 (T3) and 647 (T4) router
violations. The slice clk pins arrive at 428 ps at SS, within 21 to 22 ps of
each other after routing (5 ps after the tree), and the top's register mean
lies within 11 ps of the slices' at both corners. The top has 41,883 cells
(T3) at 83.4% of its core, most of the area being the slices. The merged GDS
holds the eight slice instances.

Sign-off of T3: SIGNOFF FAIL, 20 checks passed (placement, grid, macros,
power, ir, clocks, electrical, sdc, constrained, exceptions, corners,
parasitics, the RTL match, coverage, mutants, bench). The failures:

* slack: setup -29.2 ps at SS (1,261 of 9,213 endpoints, all port paths such
  as ``ctl_rsp_data[2026]`` into ``u_slice7``), hold -21.1 ps at FF (2,009
  endpoints on ``ctl_`` inputs). A port path counts from a top register
  whose clock arrives about 650 ps after the port, and the 5% derates act on
  that whole latency on each side, about 65 ps in all, of which the common
  trunk returns only about 29 ps. Hold repair then lengthens the same paths
  that setup needs short. This is the main open item of the top.
* routing: 664 markers, all at the slices' north and south edges (M4 spacing
  340, M6 shorts 196 with the slices' M6), where the top reaches the slices'
  M5 pins. The slice now keeps M6 clear there (run R4); the top has not been
  rerouted with it.
* drc: the same M4 and via spacings, and 755 M6 shapes wider than 640 nm in
  the north strip.
* lvs: one short between ``ctl_rsp_tag_280_buffered`` and
  ``ctl_rsp_tag_281_buffered``, one of the routing markers.
* equiv: 64 slice scan inputs and 1,223 registers differed from the
  synthesized netlist, because the layout ran the chains east to west while
  the RTL ran them west to east, and the kept delay flops of the scan enable
  left the key registers' enables free. Fixed in the RTL of commit e9f32c2
  (T4), not yet rerun.
* structure: 56 undriven pins on buffers of emptied chain nets, and
  ``apb_paddr[1:0]`` unread. Fixed in commit e9f32c2, not yet rerun.
* crossings: 82 crossings unlisted. Listed in commit 069c4c2, not yet rerun.
* gatesim: every run failed at the second clock edge on a slice assertion
  from every random start. The assertions skip two edges since commit
  87d870f, not yet rerun.
* levels: the slice's own whole run has not judged this GDS.
* record: no row in ``runs/signoff.csv``.

The failures of the slack, routing and drc checks are figures of layout runs
that are estimates where they touch the SRAMs, whose views are typical only.

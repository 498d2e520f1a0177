Integrity status applied to the routed slice
============================================

Run E2L applied the integrity-status ECO of commit d1c776c (record register
named ``record_slot`` in the RTL patch) to the signed-off base slice of run
W4, whose final DEF is the same as W5's, with ``make eco-layout-slice
eco-gds-slice`` at four threads, and then ran sign-off's frozen, equiv and
slack checks of ``signoff/mee_slice_eco.toml`` and the scan shift simulation
on its netlist and chain list. The first pass named the record's slot
register ``record_key``, which the scan check takes for key material
(``u_slice_regs.*key*``); the patch was renamed and the ECO run again at four
threads, on which the frozen and equiv checks below ran. A later make in the
same build ran the stage once more at the flow's eight threads, the default
of ``make eco-layout-slice``, and the scan shift simulation ran on that
layout. The two layouts were not compared. At eight threads the stage
reports +3.6 ps of setup and +3.9 ps of hold on the router's extraction,
with the same 138 cells added and 21 removed.

Patch and layout
----------------

The patch stage compared the routed base netlist with the patched synthesis
by simulation and found the nine record flops and the next state of
``reg_rdata[16..24]`` changed, and nothing else. It copied their fan-in
cones, reusing base nets of the same function, and checked base plus patch
against the revision on all 15,344 register inputs.

.. code-block:: text

   eco_patch:   new u_slice_regs.record_slot[0]$_SDFFE_PP0P_
   eco_patch:   new u_slice_regs.record_slot[1]$_SDFFE_PP0P_

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (W4, W5)
     - E2L
   * - Cells added, removed, moved, resized (extent check)
     -
     - 138 (9 flops, 94 gates, 35 buffers), 21, 0, 0: 159 of 300
   * - Macros, pins, grid shapes, clock cells changed
     -
     - none
   * - Flow setup and hold, router's extraction
     - +6.3 ps, +3.9 ps
     - +6.0 ps, +3.9 ps
   * - Router and antenna violations
     - 0, 0
     - 0, 0

The nine flops are clocked from the existing ungated leaves
``clknet_leaf_165_clk`` and ``clknet_leaf_172_clk`` and stitched into chain
0 between ``ctr_base[4]`` and ``ctr_base[5]``, so chain 0 is nine flops
longer than the others. The specification asks for the revision's new flops
to be spread so that no two chains of a slice differ by more than one; this
layout does not yet do that. Thirty-five base nets that gained far or many
new loads got a BUFx4f beside their driver, without which the failure
counter's base paths fell to -129 ps.

Sign-off checks
---------------

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 204 s
   PASS  frozen       5 of 5 items passed, 326 s
   PASS  slack        36 of 36 items passed (first pass, before the rename)
   figures: setup_slack_ns=0.0069 hold_slack_ns=0.0041

Equivalence proved 15,175 registers, 638 outputs and 630 macro inputs
against the resynthesized patched RTL. The frozen check kept ports, pins,
outline and clock tree, with the nine flops listed under ``except``, and
counted 138 cells added, 21 removed and 859 nets routed again. The scan shift
simulation of the renamed layout passes. Setup at sign-off reads 3.8 ps less
than the base's +10.7 ps on an unchanged path, because the register that
sign-off takes as the port delays' reference moved from 280.1 to 283.9 ps.

Not run
-------

The slack check was not repeated after the rename, which changes no cell;
the revision's other sign-off checks (ir, drc, lvs, power, bench, coverage
and mutants among them), its timing views, the top with the revised slice
and the views folder of the revision were not run.

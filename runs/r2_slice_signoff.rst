First whole sign-off run of the slice
=====================================

Run R2 routed the slice again at commit bc1b4d6 and ran every sign-off check
on it once, in 92 minutes. The testbench was that of the working tree,
which already held the write-tracker test that was committed after it.

Before this run, the partial run of R1 had failed hold on ``scan_in[5]`` and
``scan_in[6]`` by about 30 ps. The cause was not the reference register, as
R1 guessed. The flow named its added port buffers ``scan_in[5]_buffer``, with
bare brackets, and gave the delayed scan enable flop and the scan enable
fanout buffers the names of their own nets. Extraction writes instances and
nets into one name map, and sign-off's timer then found neither the buffers
nor those nets (1,241 warnings), so their wires were timed unloaded: 17 ps
through the port buffer where the flow saw 50 ps. The flow now refuses such
names, and the same paths pass.

The route stage also moved each SRAM up to 1.5 um onto the M4 tracks. That
move now happens in the floorplan, before the grid is built.

.. list-table::
   :header-rows: 1

   * - Figure
     - R1
     - R2
   * - Setup WNS at SS, flow / sign-off
     - +9.3 / +12.8 ps
     - +1.4 / +10.2 ps
   * - Hold WNS at FF, flow / sign-off
     - +5.2 / -29.8 ps
     - +5.3 / +4.9 ps
   * - Router violations, overflow
     - 0, 0
     - 0, 0
   * - Cells, utilization
     - 72,851, 55.0%
     - 71,145, 54.5%
   * - Power at TT, workload
     - not run
     - 44.8 mW

Verdict: SIGNOFF FAIL, 23 checks passed. Passed among others: slack (36
items, every mode and corner), clocks, sdc, constrained, exceptions,
crossings, equivalence and the RTL match, placement, routing, DRC (68
windows), LVS, coverage and the bench. The failures and what followed:

* electrical: 60 clock-gate ``SE`` pins at 342 ps slew against 320. Cloning the
  clock gates in the tree hung a large enable buffer of each clone on the scan
  enable tree, and with ``scan_en`` held by case analysis the flow's repair
  left those nets alone. The tree stage now repairs them with ``scan_en`` free
  (commit d0e0445, 0 violations left).
* ir: 2.19% on VDD and 1.28% on VSS, against the 1% of the specification,
  at the fab request flops along the north edge and at a tag SRAM. The M5
  straps now stand 2.7 um apart instead of 5.4 (commit 12dd01c).
* structure: ``ctl_rsp_write`` and ``ctl_rsp_last`` are read only by
  assertions. They are listed as unread inputs, with that reason.
* gatesim: every run failed from the third random start and from all ones,
  at the first clock edge, on the re-encryption limiter's assertion. The
  core reset pipeline is synchronous, so its flops start released, and the
  assertions judged random state. Each assertion now skips the cycle after a
  random start (commit 2526bdf). The ordering run also failed from every
  start on the synthesized netlist, because the write tracker never held more
  than 8 writes there; this is open.
* mutants: passed (the pending row was no longer needed), with the working
  tree's write-tracker test.
* record: no row in ``runs/signoff.csv`` yet.

Not judged: levels and faults (nothing listed). The SRAM paths are estimates,
since the macros have a typical view only.

Whole sign-off on the new RTL, stopped after the slice
======================================================

Run W4 was ``make signoff SIGNOFF_RUN_FLAGS=--record`` in a clean checkout
of commit fc1318e with an empty build folder, at eight threads. Commit
fc1318e holds the RTL of e8eef74 (the counter-block check), the frozen
slice outline, the top's grid and edge rows of run T11, the two-decimal
throughput figure and the make target that runs the top's sign-off beside
the own checks. It started at 19:56. The slice's layout took 10 minutes and
its sign-off run 87 minutes (20:09 to 21:36), with the top's layout beside it and a CI dry
run and other layout work on the machine.

The run was stopped at 21:40, a minute into the top's sign-off run, because
run T12 had meanwhile replaced the top's clock flow that W4's top used. Its
top layout is compared with T13, the replacing top, in that run's record.
The slice's results stand.

Slice layout
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - W3 (RTL of 87d870f)
     - W4 (RTL of e8eef74)
   * - Floorplan, starting utilization
     - 46.0% (8,768.6 um2 of cells)
     - 46.8% (9,017.1 um2 of cells)
   * - Detailed placement, setup
     - +42.1 ps
     - +38.2 ps
   * - Clock tree, setup and hold
     - +1.9 ps, +5.2 ps
     - +2.2 ps, +5.2 ps
   * - Routing and ECO stage, setup and hold
     - +6.2 ps, +2.4 ps (no edit)
     - +6.3 ps, +3.9 ps (no edit)
   * - Overflow, router violations
     - 0, 0
     - 0, 0
   * - Cells, utilization, SLVT share
     - 71,417, 54.9%, 14.1%
     - 73,400, 55.9%, 15.3%

The outline is the frozen 125.82 x 251.64 um (31,661 um2 against the goal
of 31,740 um2), so the counter-block check shows as 0.8 points of starting
utilization and 1.0 point routed.

Slice sign-off
--------------

.. code-block:: text

   SIGNOFF PASS mee_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: bench_cycles_per_line=50 bench_miss_cycles=170 bench_counter_miss_clean_cycles=196.5
     synth_cells=53816 die_area_um2=31661 power_mw=44.874 setup_slack_ns=0.010681 hold_slack_ns=0.004118
   PASS  ir           2 of 2 items passed, 4221 s
   pass  drop/VDD: 0.49757 % (at most 1), 3.48 mV at u_ctr_cache.g_tag[1].u_tag_ram.u_mem (7.315, 219.744)
   pass  drop/VSS: 0.53243 % (at most 1), 3.73 mV at u_ctr_cache.g_tag[1].u_tag_ram.u_mem (7.315, 219.36)

.. list-table::
   :header-rows: 1

   * - Figure
     - W3
     - W4
   * - Setup at SS, hold at FF
     - +13.7 ps, +2.4 ps
     - +10.7 ps, +4.1 ps
   * - Static drop, VDD and VSS
     - 0.50%, 0.53%
     - 0.50%, 0.53%
   * - Power on the workload, TT
     - 44.6 mW
     - 44.9 mW
   * - Miss cost, dirty victims (cycles a line)
     - 108
     - 170
   * - Synthesized cells
     - 52,385
     - 53,816

Every check that applies passed: lock, size, structure, design, placement,
grid, crossings, equiv, lvs, rtl, bench, coverage, macros, electrical,
parasitics, slack, corners, routing, power, drc, gatesim, ir, mutants,
exceptions, constrained, clocks, sdc and goals. The drc check ran on 68 of
the die's 338 windows, as sign-off samples them. ``runs/signoff.csv`` holds
W4's slice rows, written by the sign-off command, and W3's top rows.

Not run
-------

The top's sign-off run, flat timing and the own checks did not run in W4.
Run T13 took the top of the following commit through sign-off on W4's slice.

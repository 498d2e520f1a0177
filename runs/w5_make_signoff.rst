Whole sign-off with the top registers at the slices' mean
=========================================================

Run W5 was ``make signoff SIGNOFF_RUN_FLAGS=--record`` in a clean checkout
of commit df9aa01 with an empty build folder, at eight threads. Commit
df9aa01 holds the RTL of e8eef74 (the counter-block check), the frozen slice
outline, the top's grid of run T11, its clock trunk of run T12, and the
ECO stage of run T21, which keeps the top registers at the slices' mean
(runs T17 to T21). It started at 00:21 on a machine that also ran the ECO
revision's work and the runs T22 to T25.

.. list-table::
   :header-rows: 1

   * - Part
     - Time
   * - Slice, synthesis to GDS and views
     - 00:21 to 00:34
   * - Top, synthesis to GDS, beside the slice's sign-off run
     - 00:34 to 00:47
   * - Slice sign-off run
     - 00:34 to 02:39 (125 minutes)
   * - Top sign-off run, beside the own checks
     - 02:40 to 04:51 (131 minutes, 130 of them in the drc check)
   * - Flat timing, after the top's run
     - 04:51 to 05:08

Slice
-----

The slice's layout repeated W4's exactly: its final DEF has the same digest
(73acd3c5...), and every stage reported W4's figures.

.. code-block:: text

   SIGNOFF PASS mee_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: bench_cycles_per_line=50 bench_miss_cycles=170 bench_counter_miss_clean_cycles=196.5
     synth_cells=53816 die_area_um2=31661 power_mw=44.874 setup_slack_ns=0.010681 hold_slack_ns=0.004118
   pass  drop/VDD: 0.49757 % (at most 1), 3.48 mV at u_ctr_cache.g_tag[1].u_tag_ram.u_mem (7.315, 219.744)
   pass  drop/VSS: 0.53243 % (at most 1), 3.73 mV at u_ctr_cache.g_tag[1].u_tag_ram.u_mem (7.315, 219.36)

The drc check ran its deck on 68 of the slice's 338 windows and found
nothing beyond the stock classes. The bench took 47 s on the loaded machine
(note of the bench check: over 40 s makes gate simulation and mutants slow).

Top
---

The top's layout repeated T21's: the same ECO stage figures and edits.

.. code-block:: text

   report: stage eco wns_ps -0.4 tns_ps -0.4 hold_wns_ps 2.2 ... edits 422 drc 0 antennas 0
   clock aligned at slow: slice pins 235.6 ps (spread 4.5), slice registers 477.7, top registers 485.5, offset +7.8
   eco: 42 hold buffers ahead of slice pins taken out

Its sign-off run passed every check:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 1292 s
   PASS  gatesim      24 of 24 items passed, 1317 s
   PASS  power        4 of 4 items passed, 1345 s
   PASS  lvs          7 of 7 items passed, 2126 s
   PASS  ir           2 of 2 items passed, 2310 s
   PASS  routing      6 of 6 items passed, 4734 s
   PASS  drc          3 of 3 items passed, 7821 s
           note: the deck ran on 622 of the die's 3108 windows; --seed draws others
           note: 557085 markers lie in 17 rules that stock blocks break too, and are not judged
   figures: synth_cells=5793 die_area_um2=3.0828e+05 power_mw=362.69 setup_slack_ns=0.000193 hold_slack_ns=0.004568
   SIGNOFF PASS mee_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The drop reads 1.30% on VDD and 0.84% on VSS, as in T13, so with the
slice's 0.50% and 0.53% the block drops 1.80% and 1.37% against the
specification's 3% a rail. Setup (+0.2 ps) and hold (+4.6 ps) are thin.
This is the first top sign-off run to pass since the project began; W3's
failed on slack, ir and drc.

Flat timing
-----------

Flat timing ran first by hand on W5's top and slice sign-off outputs,
beside the top's drc check, with the same make targets, and then in W5 itself
after the top's run, with the same figures:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
     - Port registers from the mean
     - Slice clk pin spread
     - Verdict
   * - func SS
     - +5.1 ps, ``ctl_rsp_data[808]`` into ``u_slice3``
     - +17.3 ps
     - +33.0 ps at ``slice_reset_pipe[5]``
     - 5.2 ps
     - FAIL
   * - func FF
     - +132.7 ps
     - +4.1 ps (+6.0 ps across a slice edge)
     - +34.7 ps at ``slice_reset_pipe[5]``, +32.2 ps at ``[6]`` and ``[7]``
     - 6.8 ps
     - FAIL
   * - shift SS
     - +675.3 ps
     - +22.0 ps
     - not judged in shift
     -
     - PASS
   * - shift FF
     - +789.6 ps
     - +6.3 ps (+7.9 ps across a slice edge)
     - not judged in shift
     -
     - PASS

Setup across the slice edge, -15.3 ps in T16, now passes; the one miss is
the port-register figure of the reset pipeline's last stages, which run T18
first showed and run T25 (commit c9ccedd) closes.

Own checks
----------

W5 ended at 05:08 with exit status 2:

.. code-block:: text

   == whole summary
   PASS  signoff-run-mee_slice
   PASS  signoff-run-mee_top
   FAIL  flat-timing
   FAIL  channels-top     (cannot read build/signoff/mee_top/layout/final.def)
   FAIL  pin-sides-top    (cannot read build/signoff/mee_top/layout/final.def)
   PASS  pin-sides-slice
   PASS  scan-sim
   PASS  top-scan-sim
   PASS  reset-sim
   PASS  assert-check
   PASS  check-slice-floorplan
   PASS  cell-mix-slice
   PASS  cell-mix-top     (SLVT share 19.6%)

The two failures read the top's sign-off folder while its run had just
emptied it. Run by hand once the run had written its final layout, both
pass (channels 9.972 to 10.020 um; every port group on its side). Commit
a27d87f runs them after the top's run.

A second draw of the slice's drc
--------------------------------

Run D2 was ``signoff run signoff/mee_slice.toml --only drc --seed 2`` on
W4's build of the slice, whose final DEF is W5's, beside W5's top drc check,
in 19 minutes:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1162 s
           note: the deck ran on 68 of the die's 338 windows; --seed draws others
           note: 80620 markers lie in 12 rules that stock blocks break too, and are not judged

How many of its windows the default draw had already checked is not
reported.

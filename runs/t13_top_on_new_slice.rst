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
   * - T16
     - the same, with no second buffer at ``*_ready`` pins
     - 1,020, 1,690
     - +1.9 ps
     - +1.8 ps
     - about 30,040

.. code-block:: text

   FAIL  slack        39 of 40 items passed, 294 s
           fail pending/*: nothing fails under the pending row mee_top:slack: remove the row
   figures: period_ns=0.909 setup_slack_ns=0.001897 hold_slack_ns=0.003452

T15 meets setup and hold at sign-off, with 1.9 ps of setup and 3.5 ps of
hold to spare, both thin. The slice clk pin spread after its ECO stage reads
9.8 ps at SS and 4.6 ps at FF on sign-off's extraction.

Flat timing on T15 then failed functional setup at SS by 16.0 ps, from
``ctl_req_ready[3]`` to the enable of a clock gate in ``u_slice3``
(``clone_10_u_ctl_request_u_pin_gate_u_icg/ENA``), a pin that the stage had
given a second buffer with 22.4 ps of setup as it read it through the
slice's timing view. The view leaves out the clock gate's enable check, so a
handshake input reads about 24 ps more setup at the top than in flat
timing. T16 gives the ``*_ready`` pins no second buffer. It passes sign-off's
slack check with +1.9 ps of setup and +1.8 ps of hold.

.. code-block:: text

   miss: setup slack -16.0 ps across a block edge
   FLAT FAIL (func SS): 2 misses
   clk_pin_spread_ps                  5.2 limit 10

Flat timing on T16 reads both levels' sign-off parasitics, with every loaded
driver annotated:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
     - Slice clk pin spread
     - Verdict
   * - func SS
     - -15.3 ps, ``ctl_rsp_tag[203]`` into ``u_slice3``
     - +17.3 ps
     - 5.2 ps
     - FAIL
   * - func FF
     - +130.0 ps
     - +4.1 ps
     - 6.8 ps
     - PASS
   * - shift SS
     - +675.3 ps
     - +22.0 ps
     - 
     - PASS
   * - shift FF
     - +789.6 ps
     - +6.3 ps
     - 
     - PASS

The clock pins' spread now passes at both corners (W3: 13.6 and 12.8 ps).
The functional setup miss is of the same kind as T15's: a controller
response input that the stage gave a second buffer with about 20 ps of
setup as the slice's view showed it. Flat timing reads setup at the slice's
inputs about 24 ps worse than the top does through the view, so the stage's
20 ps floor for slowing a pin is too low by about that much. Raising the
floor, or taking the view's difference into the stage's reading, is the
next change; it has not been run.

Sign-off of T13 without drc
---------------------------

Sign-off ran every check on T13's top except drc and record, at eight
threads, in 70 minutes beside T14 to T16, with the slice's W4 report in
place for the slice power:

.. code-block:: text

   SIGNOFF PARTIAL mee_top (not signed off): 27 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults; not run: drc, record
   figures: synth_cells=5793 die_area_um2=3.0828e+05 power_mw=362.67 setup_slack_ns=0.003203 hold_slack_ns=-0.000445

Routing, LVS, gate simulation, crossings, equivalence, clocks, mutants and
coverage passed, and ir passed with 1.30% on VDD (9.1 mV at
``clkbuf_leaf_18_clk_top_tap_clock``, 457.7 um, 273.0 um) and 0.84% on VSS
(5.9 mV at the supply pins of ``u_slice7``), read by ``scripts/ir_rows.py``.

Own checks on T15 and T16
-------------------------

On T15's sign-off layout the channel, pin-side (both levels), cell-mix
(both levels) and slice floorplan checks, the scan shift simulations of both
levels, the reset simulations and the assertion check passed.

Not checked
-----------

The drc check has not seen the top's new grid or T13 to T16. T14 to T16
ran sign-off's slack check alone, so routing and LVS were read on T13, whose
ECO stage made fewer edits.

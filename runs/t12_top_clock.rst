Top clock latency and the slice clock pins
==========================================

Run T12 rebuilt the top from its floorplan at four threads with a new clock
trunk, on the slice of run W3. The slice was rebuilt from its floorplan as
well, since its settings file had changed (the frozen outline), and came out
identical to W3's (same DEF, netlist and parasitics), so W3's slice sign-off
files serve flat timing. Sign-off's slack check ran on the top alone, and
flat timing ran as ``make flat-timing`` does.

Latency budget of W3
--------------------

Every failing endpoint of W3 is a ``ctl_rsp_*`` input port into a slice. Its
input delay counts from a top register (580.5 ps at SS in sign-off's report),
and it is captured by a slice register behind the slice's ``clk`` pin
(257.7 ps at the pin, early, plus 271 ps inside the slice). The two clock
paths share only the port, so the 5% derates act on both latencies whole:
the setup and hold slacks of one path add up to a constant less a tenth of
the two latencies.

The trunk to ``u_slice3`` in sign-off's extraction, early at SS:

.. list-table::
   :header-rows: 1

   * - Stage
     - Wire (ps)
     - Cell (ps)
   * - Port, ``clk_trunk_root``, ``clk_trunk``
     - 0.6
     - 42.1
   * - Two repeaters to ``clk_trunk_west``
     - 29.9
     - 77.5
   * - Repeater to ``clk_trunk_west_east``
     - 15.0
     - 51.0
   * - Leaf (BUFx4f) and pin
     - 13.3
     - 36.4
   * - Total, eight buffers
     - 58.8
     - 207.0

Four fifths of the trunk was cell delay. The root and ``clk_trunk`` stood at
the same place, and each repeater cost about 25 ps to save about 10 ps of
wire delay. The top registers were delayed by nine BUFx2 to meet the
slices' mean, and that chain speeds up from SS to FF faster than the slices'
clock does, so the top registers came out 23 ps late at SS and 4 ps early at
FF after the tree (the offsets of the flow's report). Setup at SS and hold at
FF both lose such an offset.

Slice clock pin spread
----------------------

Flat timing read 13.6 ps of spread where the flow read 4.3 ps. Both are
right for the parasitics they read. The same ECO layout of W3, extracted in
the flow and as sign-off extracts it, gives these pin arrivals at SS:

.. list-table::
   :header-rows: 1

   * - Extraction
     - u_slice0 to u_slice7 (ps)
     - Spread
   * - The router's (ECO stage)
     - 266.2 266.1 267.9 268.7 266.6 267.4 270.4 266.8
     - 4.3
   * - Sign-off's
     - 278.9 278.9 283.4 284.1 276.5 275.5 275.7 269.4
     - 14.7

The two give the trunk nets about the same total resistance and capacitance,
but sign-off's puts up to a third more delay on the trunk wires, and
unevenly. Before the ECO, W3's routed trunk spread 16.1 ps in the router's extraction
and 29.1 ps in sign-off's. The ECO balanced the leaves on the router's
figures, which left 14.7 ps for sign-off and flat timing. Via resistance is
not the cause: the router's extraction gives the same figures with and
without the cut resistances that sign-off sets.

The point of measurement adds a near constant. Flat timing reads the first
buffer inside the slice, behind the slice's own 1.25 kOhm, 8 fF ``clk`` net,
which comes 15.7 to 16.7 ps after sign-off's early arrival at the pin, at
FF, for every slice. The slice pin net's load (10.5 fF in the timing view, a
resistive network in flat timing) moved the leaves' delays by at most 1 ps
relative to each other.

Changes
-------

Top clock tree (``flow/top/cts.tcl``, ``flow/top/settings.tcl``):

- The trunk routes on M6 and M7 (M4 to M7 before), with BUFx16f and at most
  one repeater on a branch (span 140 um). The port feeds ``clk_trunk``
  directly. From port to pin there are five buffers instead of eight.
- The top registers' delay chain is BUFx12f at light load instead of BUFx2,
  and the tap at the pair node is a BUFx2, so that it loads its half of the
  trunk little.
- The tree is kept (and so priced on the trunk's layers) before the delay
  chain is sized. In W3 the estimate read the slice pins 74 ps later at that
  point than after it, and the chain was sized on the wrong figure.

ECO stage (``flow/layout_top.mk``, ``flow/top/extract.tcl``,
``flow/top/clock.tcl``, ``flow/eco.tcl``): the routed top is extracted with
OpenROAD's extractor and the cut resistances that sign-off uses, and the ECO
stage balances the slice pins and repairs timing on that extraction. The
alignment of the top registers can now take delay buffers out of the chain
as well as add them. Last, a slice pin with under 10 ps of hold at FF and at
least 20 ps of setup at SS gets a BUFx2 in place of the faster buffer ahead
of it. In T12 that took three ``ctl_req_ready`` inputs (into ``u_slice0``,
``u_slice6`` and ``u_slice7``).

Tried and not kept:

- A non-default rule of 0.16 um on M6 and M7 for the trunk (the width table
  allows 0.032, 0.16, 0.288 um and up; at 0.064 um the router tapered every
  segment back to the default). Sign-off's extraction rules hold one width a
  layer, so sign-off priced the wide trunk at the default resistance, while
  the estimate and the router's extraction credited it. The top registers
  came out 38 ps early at SS in sign-off's extraction, more than the ECO's
  alignment could take up.
- The top registers tapped at the first node, with double spacing on the
  trunk. The estimate balanced the slice pins to 0.5 ps, but the chain then
  needed 18 buffers, and as routed the top registers came out 17 ps late at
  SS and 12 ps early at FF in sign-off's extraction (T12's pair-node tap:
  9 ps and 2 ps late).
- Hold repair in the ECO stage with a 10 ps margin everywhere (T12b):
  2,056 hold buffers and 4,518 edits. Sign-off's hold rose to +5.4 ps, but
  setup fell to -14.8 ps on ``ctl_req_ready[7]`` into ``u_slice7`` (five
  endpoints), so the top keeps hold repair off in that stage.
- Slice leaf clusters of 40 registers within 50 um and clock wires on M5
  and M6. Insertion at the clock tree stage read 260.6 ps against W3's
  275.6 ps on W3's placement, but the changed settings also changed the
  placement, and there the full run read 273.6 ps with 58.6 ps of skew
  (W3: 36.1). On that placement W3's own settings read 266.5 ps, and M5 and
  M6 with W3's clusters 319.6 ps. The slice keeps W3's settings.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - W3
     - T12
   * - Slice pins at SS after the clock tree (estimate)
     - 288.7 ps
     - 254.0 ps
   * - Slice pins at SS after routing (router's extraction)
     - 254.4 ps
     - 218.5 ps
   * - Slice pins at SS after the ECO, sign-off's extraction: mean, spread
     - 277.8 ps, 14.7 ps
     - 248.9 ps, 7.8 ps
   * - Trunk to the worst setup endpoint's pin, early at SS (sign-off)
     - 257.7 ps
     - 230.3 ps
   * - Top register of the port budgets at SS (sign-off)
     - 580.5 ps
     - 543.4 ps
   * - Slice insertion at SS (slice sign-off)
     - 271 ps
     - 271 ps
   * - Flow setup and hold after the clock tree
     - -34.4 ps, +0.5 ps
     - -22.0 ps, +3.5 ps
   * - Flow setup and hold after routing
     - -32.6 ps, +0.9 ps
     - +3.8 ps, +1.1 ps
   * - Flow setup and hold after the ECO
     - -3.6 ps, -5.3 ps
     - -9.4 ps, +1.0 ps
   * - ECO edits
     - 880
     - 20
   * - Cells after the ECO
     - 31,840
     - 27,760
   * - Sign-off setup at SS, hold at FF
     - -3.7 ps (68 endpoints), -1.5 ps (17)
     - +1.5 ps, +5.5 ps
   * - Flat timing, worst setup and hold (func SS, FF)
     - +2.9 ps, -0.4 ps
     - +1.3 ps, +2.4 ps
   * - Flat timing, worst hold in shift at FF
     - +0.6 ps
     - +1.2 ps
   * - Flat timing, slice clk spread (func SS, FF)
     - 13.6 ps, 12.8 ps
     - 9.1 ps, 7.2 ps

The ECO stage's own figures come from the router's extraction after its
edits, which disagrees with sign-off's by up to 15 ps between slices, so
they read worse than sign-off. The ECO decided on sign-off's extraction:
setup -12.4 ps and hold +1.3 ps as routed, -0.5 ps and +7.0 ps after the
balance and one added BUFx4f, and 20 edits in all. Without the last step
(T12a) sign-off read the same setup and +3.8 ps of hold, and flat timing
missed hold at FF by 0.9 ps (func) and 2.2 ps (shift) on ``ctl_req_ready[6]``
into ``u_slice6``.

.. code-block:: text

   FAIL  slack        39 of 40 items passed, 318 s
           fail pending/*: nothing fails under the pending row mee_top:slack: remove the row
   figures: period_ns=0.909 setup_slack_ns=0.001471 hold_slack_ns=0.005475

Every timing item passed, and only the pending row failed. The worst setup
path is ``ctl_rsp_data[594]`` into ``u_slice2`` and the worst hold path
``ctl_req_ready[3]`` into ``u_slice3``, whose 17.6 ps of setup was too little
for the last step.

Flat timing passed in both modes at SS and FF:

.. list-table::
   :header-rows: 1

   * - Figure
     - func SS
     - func FF
     - shift SS
     - shift FF
   * - Worst setup
     - +1.3 ps
     - +130.6 ps
     - +611.5 ps
     - +758.5 ps
   * - Worst hold
     - +10.5 ps
     - +2.4 ps
     - +10.5 ps
     - +1.2 ps
   * - Slice clk pins (first buffer), spread
     - 9.1 ps
     - 7.2 ps
     - 
     - 
   * - Port registers from the block's mean, worst
     - +16.8 ps
     - +16.7 ps
     - 
     - 
   * - Verdict
     - PASS
     - PASS
     - PASS (T12a)
     - PASS

The worst setup across a slice edge is ``ctl_rsp_data[571]`` into
``u_slice2`` and the worst hold ``ctl_req_ready[3]`` into ``u_slice3``, as in
sign-off. The shift run at SS is T12a's: the last ECO step only slows three
input buffers, which adds to hold and leaves shift setup 600 ps in hand, and
that run was not repeated. All four runs found every loaded driver
annotated, the clock nets that the ECO changed among them.

Left open
---------

- The margins are thin: 1.5 ps of setup at SS and 5.5 ps of hold at FF in
  sign-off, and 1.2 ps of hold in flat timing (shift, FF). The slice pin
  spread in flat timing is 9.1 ps against its limit of 10. General hold
  repair at the top still costs setup on the port paths (T12b), so only the
  three ``ctl_req_ready`` inputs were slowed; ``ctl_req_ready[3]`` had too
  little setup for it.
- The ECO reroutes only signal nets whose pins changed, and its balance
  edits clock nets. The router reported no violation and every new net is
  routed, but sign-off's routing, parasitics and LVS checks were not run on
  T12, nor the top's GDS merge.
- Only sign-off's slack check ran. The pending row ``mee_top:slack`` has
  nothing under it in this run and goes once a whole run agrees.
- The slice will change with its new RTL. The top's trunk does not depend
  on it, but the delay chain is sized on the slice's insertion, and the
  slice insertion lever above was not settled.

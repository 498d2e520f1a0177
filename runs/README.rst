Runs
====

Each run that decided something has a record in this folder. Figures are at
the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 27 ps setup uncertainty,
with ideal clocks before the clock tree and propagated clocks after it. Hold
is at FF. A figure of a stage that a run did not reach reads "not run".

RTL freeze was declared at commit 87d870f and declared again at commit
e8eef74, which carries the counter-block check (case S5 of the design
review and the failing run ``+test=counter_tamper``, in commits b2778f7,
0349ce7 and e8eef74). Runs up to W3 use the RTL of 87d870f, and later runs
that of e8eef74, up to W7. The mends of the sequencer's tracker question
(763ab55) and of the APB bridge across a core reset (a77f401), behind the
failing runs ``+test=reenc_lines`` and ``+test=resets`` (run M1), change the
RTL again, and runs from T27 on use it. Any later RTL change names the
report, review case or failing test behind it.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - S1
     - 2e3fcc5
     - slice
     - synthesis, R = 1 and R = 2
     - estimate -27
     - 
     - not run
     - not run
     - not run
     - 8,800 um2 cells (R = 1)
     - First synthesis and the choice of ROUND_STAGES
   * - S2
     - 2e3fcc5
     - slice
     - detailed placement
     - -33.4 placed, +29.7 detailed
     - -1,540 placed, 0 detailed
     - not run
     - not run
     - not run
     - 10,635 um2 cells, 51.8%
     - First placement of the slice
   * - T1
     - 2e3fcc5
     - top
     - placement
     - -15.9
     - -29.6
     - not run
     - not run
     - not run
     - 1,866 um2 cells
     - First placement of the top
   * - E1
     - 2e3fcc5, check of be86638
     - slice
     - equivalence of the placed netlist: EQUIVALENT
     - 
     - 
     - 
     - 
     - 
     - 
     - Equivalence of the placed slice

   * - S3
     - 2e3fcf5
     - slice
     - detailed placement
     - -12.7 placed, +49.0 detailed
     - -185 placed, 0 detailed
     - not run
     - not run
     - not run
     - 10,631 um2 cells, 51.9%
     - Key-derived registers on the delayed scan enable, and the tag-mask flag
   * - R1
     - RTL 2e3fcf5, stages aec2a16
     - slice
     - detailed route, GDS, views
     - +9.3
     - 0
     - +5.2 at FF
     - 0
     - 0 router violations
     - 72,851 cells, 55.0%
     - First clock tree and route of the slice
   * - T2
     - 80ab24f
     - top
     - placement
     - -68.5
     - -137.0
     - not run
     - not run
     - not run
     - 1,866 um2 cells
     - Top placement with the slice of run S3
   * - R2
     - bc1b4d6
     - slice
     - whole sign-off run: FAIL (electrical, ir, gatesim, structure, record)
     - +1.4 (sign-off +10.2)
     - 0
     - +5.3 (sign-off +4.9)
     - 0
     - 0 router violations, DRC pass
     - 71,145 cells, 54.5%
     - First whole sign-off run of the slice
   * - R3
     - d0e0445
     - slice
     - detailed route, GDS, views
     - +3.9
     - 0
     - +4.7
     - 0
     - 0 router violations
     - 72,052 cells, 54.8%
     - Slice scan enable slew, pin edges and grid
   * - X1
     - not committed
     - slice and top
     - detailed route, rejected
     - +8.0 slice
     - 0
     - +4.5 slice
     - 0
     - 115 slice, 1,194 top
     - 
     - Slice scan enable slew, pin edges and grid
   * - R4
     - 12dd01c
     - slice
     - detailed route, partial sign-off: ir fails (VDD 1.36%)
     - +10.8 (sign-off +9.7)
     - 0
     - +4.6 (sign-off +4.7)
     - 0
     - 0 router violations
     - 71,870 cells, 54.9%
     - Slice scan enable slew, pin edges and grid
   * - T3
     - e6e8864, RTL 2526bdf
     - top
     - whole sign-off run: FAIL (slack, routing, drc, lvs, equiv, structure, crossings, gatesim, levels, record)
     - -36.2 (sign-off -29.2)
     - -39,012
     - -9.6 (sign-off -21.1)
     - 0
     - 652 router violations
     - 41,883 cells, 83.4%
     - First clock tree, route and sign-off of the top
   * - T4
     - e9f32c2
     - top
     - detailed route, GDS
     - -98.5
     - -237,188
     - -14.6
     - 0
     - 647 router violations
     - 43,719 cells, 83.4%
     - First clock tree, route and sign-off of the top
   * - T5
     - 56e2c39
     - top
     - detailed route, GDS, partial sign-off
     - -44.1
     - -48,868
     - -18.2
     - 0
     - 727 router violations
     - 39,905 cells, 83.3%
     - First clock tree, route and sign-off of the top
   * - T6
     - a9074a9
     - top
     - detailed route, GDS, partial sign-off: structure, crossings pass
     - -49.9
     - -59,282
     - -19.1
     - 0
     - 724 router violations
     - 42,737 cells, 83.4%
     - First clock tree, route and sign-off of the top
   * - T7
     - 422fd5d (before it was committed)
     - top
     - detailed route
     - -23.6
     - -1,779
     - -8.1
     - 0
     - 37 router violations
     - 29,332 cells, 83.0%
     - Top clock entry, slice abstract and ECO stage
   * - T8
     - 66cf948 (before it was committed)
     - top
     - ECO stage, partial sign-off: slack
     - -7.8 routed, -4.3 sign-off after the ECO
     - -634 routed, -41 sign-off
     - -6.8 routed, -7.4 sign-off
     - 0
     - 0 router violations
     - 30,309 cells routed, 83.0%
     - Top clock entry, slice abstract and ECO stage
   * - R6
     - committed with its record
     - slice
     - ECO stage (no edits), GDS, partial sign-off: slack, power, ir
     - +6.2 flow, +13.7 sign-off
     - 0
     - +2.4
     - 0
     - 0 router violations
     - 71,417 cells, 54.9%
     - Slice drop at the pin edges
   * - W1
     - ff3a473
     - both
     - make signoff from a clean checkout: both whole sign-off runs and the
       own checks
     - slice +5.8, top -4.3 (sign-off)
     - top -41 (sign-off)
     - slice +5.0, top -7.4
     - 0
     - 0 router violations
     - slice 71,398 cells, 54.7%; top 30,312 cells, 83.0%
     - Whole sign-off from a clean checkout
   * - T9
     - committed with its record
     - top
     - ECO stage, partial sign-off: slack, power, ir
     - -1.0 flow, -2.5 sign-off
     - -10.9 flow
     - -7.0 flow, -5.4 sign-off
     - 0
     - 0 router violations
     - 30,602 cells, 83.0%
     - Top clock entry, slice abstract and ECO stage
   * - T10
     - 05c2d3f
     - top
     - ECO stage and GDS, sign-off routing check alone
     - -3.6 flow
     - -44.5 flow
     - -5.3 flow
     - 0
     - 0 router violations, routing check passed
     - 31,840 cells, 83.1%
     - Slice pins in the abstract
   * - W3
     - 05c2d3f
     - both
     - make signoff from a clean checkout, one invocation: both whole
       sign-off runs and the own checks
     - slice +13.7, top -3.7 (sign-off)
     - top -80 (sign-off)
     - slice +2.4, top -1.5
     - 0
     - 0 router violations; routing check passed at both levels
     - slice 71,417 cells, 54.9%; top 31,840 cells, 83.1%
     - Whole sign-off from a clean checkout, second pass
   * - T11
     - be18131 (its change on 934c3ff)
     - top
     - ECO stage, partial sign-off: ir (VDD 1.28%, VSS 0.83%)
     - +0.9 flow
     - 0 flow
     - -0.6 flow
     - 0
     - 0 router violations
     - 29,029 cells, 83.3%
     - Top drop at the pin edges
   * - L1
     - 05c2d3f (W3's outputs)
     - both
     - no new layout: equivalence reruns on W3's placed slice, the router's
       checker on W3's sign-off databases
     - not run
     - not run
     - not run
     - not run
     - 273 tile markers of the routing check, all on tile halo edges
     - not run
     - Loose ends of W3
   * - T12
     - 5d49d43 and its script (its change on 934c3ff)
     - top
     - ECO stage, sign-off slack check alone, flat timing
     - +3.8 routed, -9.4 after the ECO (flow); +1.5 (sign-off)
     - 0 routed, -287 after the ECO (flow)
     - +1.1 routed, +1.0 after the ECO (flow); +5.5 (sign-off)
     - 0
     - 0 router violations
     - 27,760 cells, 82.9%
     - Top clock latency and the slice clock pins
   * - W4
     - fc1318e
     - both
     - make signoff from a clean checkout, stopped after the slice's whole
       sign-off run (SIGNOFF PASS) and the top's layout
     - slice +10.7 (sign-off)
     - 0
     - slice +4.1 (sign-off)
     - 0
     - 0 router violations; routing check passed on the slice
     - slice 73,400 cells, 55.9%
     - Whole sign-off on the new RTL, stopped after the slice
   * - T13
     - 1574e3a
     - top
     - ECO stage on W4's slice, sign-off slack check (the whole top run
       follows in its record)
     - +3.2 (sign-off)
     - 0
     - -0.4 (sign-off, 10 endpoints)
     - 0
     - 0 router violations
     - 28,351 cells, 83.3%
     - Top of T11 and T12 on the new slice
   * - T14
     - ddd99b5's rule in one pass, on 1574e3a
     - top
     - ECO stage on W4's slice, sign-off slack check alone
     - +2.2 (sign-off)
     - 0
     - -0.15 (sign-off, 1 endpoint)
     - 0
     - 0 router violations
     - 29,133 cells, 83.3%
     - Top of T11 and T12 on the new slice
   * - T15
     - ddd99b5 (its change on 1574e3a)
     - top
     - ECO stage on W4's slice, sign-off slack check alone
     - +1.9 (sign-off)
     - 0
     - +3.5 (sign-off)
     - 0
     - 0 router violations
     - 30,052 cells, 83.3%
     - Top of T11 and T12 on the new slice
   * - T16
     - af6a83d (its change on 1574e3a)
     - top
     - ECO stage on W4's slice, sign-off slack check, own checks and flat
       timing (func SS fails)
     - +1.9 (sign-off), -15.3 (flat, func SS)
     - 0
     - +1.8 (sign-off)
     - 0
     - 0 router violations
     - about 30,040 cells, 83.3%
     - Top of T11 and T12 on the new slice
   * - T17
     - edge edits undone below 22 ps of setup, on 1574e3a
     - top
     - ECO stage on T16's routed top, no sign-off
     - -4.5 (stage)
     - -215.5 (stage)
     - -5.3 (stage)
     - 0
     - 0 router violations
     - 4,027 edits
     - Top registers at the slices' mean
   * - T18
     - top registers aligned first, on 1574e3a
     - top
     - ECO stage, sign-off slack check alone, flat timing func SS and FF
     - -0.04 (sign-off), +5.0 (flat, func SS)
     - 0
     - +5.1 (sign-off), +6.7 (flat, edge)
     - 0
     - 0 router violations
     - 1,170 edits
     - Top registers at the slices' mean
   * - T19
     - setup repaired to 3 ps, on 1574e3a
     - top
     - ECO stage, sign-off slack check alone
     - -0.05 (sign-off)
     - 0
     - +5.1 (sign-off)
     - 0
     - 0 router violations
     - 388 edits
     - Top registers at the slices' mean
   * - T21
     - df9aa01 (its ECO stage on 1574e3a)
     - top
     - ECO stage, sign-off slack check alone, flat timing func SS and FF
     - +0.2 (sign-off)
     - 0
     - +4.6 (sign-off)
     - 0
     - 0 router violations
     - 422 edits
     - Top registers at the slices' mean
   * - T25
     - late top registers pulled up, on 1574e3a
     - top
     - ECO stage on T16's routed top, sign-off slack check alone, flat timing
       func SS and FF (both pass)
     - +1.3 (sign-off), +8.2 (flat, func SS)
     - 0
     - +3.1 (sign-off), +5.1 (flat, edge)
     - 0
     - 0 router violations
     - ECO stage as T21's with the pull
     - Top registers at the slices' mean
   * - W5
     - df9aa01
     - both
     - make signoff from a clean checkout: SIGNOFF PASS at both levels; flat
       timing fails on three port registers; two own checks read too early
     - slice +10.7, top +0.2 (sign-off)
     - 0
     - slice +4.1, top +4.6 (sign-off)
     - 0
     - 0 router violations; drc passed at both levels
     - slice 69,407 cells, 55.9%; top 28,231 cells, 83.3%
     - Whole sign-off with the top registers at the slices' mean
   * - E2L
     - d1c776c
     - slice, ECO revision
     - integrity-status ECO on W4's routed slice; sign-off frozen, equiv and
       slack checks
     - +6.0 (flow), +6.9 (sign-off)
     - 0
     - +3.9 (flow), +4.1 (sign-off)
     - 0
     - 0 router violations
     - 159 cells of 300 (138 added, 21 removed)
     - Integrity status applied to the routed slice
   * - D2
     - fc1318e (W4's build, the same layout as W5's)
     - slice
     - sign-off drc check with ``--seed 2``
     -
     -
     -
     -
     - drc passed on another 68 of 338 windows
     -
     - Whole sign-off with the top registers at the slices' mean
   * - W6
     - 67b8d10
     - both
     - make signoff from a clean checkout: slice SIGNOFF PASS, top SIGNOFF
       FAIL on clock pin slew (74.8 ps against 60 at two pins); flat timing
       and every own check pass
     - slice +10.7, top +1.3 (sign-off); func SS +8.2 (flat)
     - 0
     - slice +4.1, top +3.1 (sign-off); edge +5.1 (flat, FF)
     - 0
     - 0 router violations; drc passed at both levels
     - slice 55.9%; top cell area 2,391 um2
     - Whole sign-off with the late port registers pulled up the clock tree
   * - D3
     - 67b8d10 (W6's build)
     - top
     - sign-off drc check with ``--seed 2``
     -
     -
     -
     -
     - drc passed on another 622 of 3,108 windows
     -
     - Whole sign-off with the late port registers pulled up the clock tree
   * - T26
     - 8366823
     - top
     - ECO stage on W6's routed top at four threads, sign-off parasitics,
       clocks and slack checks, flat timing in both modes at SS and FF (all
       pass)
     - +1.3 (sign-off), +5.9 (flat, func SS)
     - 0
     - +7.0 (sign-off), +5.5 (flat, edge)
     - 0
     - 0 router violations
     - 424 edits; clock slew 33.6 ps at TT
     - Clock slew of the pulled late registers
   * - E3
     - 015afb0
     - slice, ECO revision
     - both ECOs as layout stages on W4 to W6's routed slice: integrity
       status laid out and its flops spread over the chains; overflow
       headroom stopped at its patch (507 cells of 300)
     - +6.2 (flow, first stage)
     - 0
     - +3.9 (flow, first stage)
     - 0
     - 0 router violations
     - first stage 156 cells of 300
     - Both ECOs as layout stages of their own
   * - W7
     - ac81db6
     - both
     - make signoff of the base alone from a clean checkout: slice SIGNOFF
       PASS, top SIGNOFF PASS; flat timing and every own check pass
     - slice +10.7, top +1.3 (sign-off); func SS +5.9 (flat)
     - 0
     - slice +4.1, top +7.0 (sign-off); edge +5.5 (flat, FF)
     - 0
     - 0 router violations; drc passed at both levels
     - slice 55.9%; top clock slew 33.6 ps at TT
     - Whole sign-off of the base with the clock slew fix
   * - D4
     - ac81db6 (W7's build)
     - slice
     - sign-off drc check with ``--seed 3``
     -
     -
     -
     -
     - drc passed on another 68 of 338 windows
     -
     - Whole sign-off of the base with the clock slew fix
   * - E4
     - 47e71bc
     - slice, ECO revision
     - the patch script alone on E3's bases, with the page question on the
       cache's page register: integrity status 9 flops and 73 gates;
       overflow headroom 813 cells of 300 (stops at its patch)
     -
     -
     -
     -
     -
     -
     - The overflow-headroom patch with the page register on the query port
   * - E5
     - f44f421
     - slice, ECO revision
     - the integrity-status stage alone with E4's patch script on W4 to W7's
       routed slice: patch, layout and extent check
     - +6.3 (flow)
     - 0
     - +3.9 (flow)
     - 0
     - 0 router violations
     - 143 cells of 300 (126 added, 17 removed)
     - The overflow-headroom patch with the page register on the query port
   * - M1
     - 72d1db7
     - testbench
     - ``reenc_lines`` and ``resets`` on the RTL before the mends (b1b64e1):
       both fail; on the mended RTL all twelve runs pass
     -
     -
     -
     -
     -
     -
     - Two base mends and the tests that show them
   * - T27
     - ccdf2eb, 7ba4584
     - both
     - layout of the mended RTL; the top's ECO read -6.2 ps and -4.8 ps on
       the router's extraction and +8.4 ps and +1.3 ps on sign-off's, with
       no edit in the new second pass
     - slice +11.0 (route); top +8.4 (second ECO pass)
     - 0
     - slice +4.7; top +1.3 (second ECO pass)
     - 0
     - 0 router violations
     - slice 56.7%
     - Layout of the mended RTL and the top's second ECO pass
   * - W8
     - 7ba4584, 1859958 (the top)
     - both
     - make signoff of the mended base from a clean checkout: slice SIGNOFF
       PASS; the top's first run failed electrical (31 pins over their slew
       limit), and the top laid out again on 1859958 gave SIGNOFF PASS; flat
       timing misses hold at FF by 2.6 ps; every other own check passes
     - slice +6.0, top +8.2 (sign-off); func SS +19.2 (flat)
     - 0
     - slice +3.8, top +1.2 (sign-off); edge -2.6 (flat, FF)
     - 0
     - 0 router violations; drc passed at both levels
     - slice 56.7%; top clock slew 36.5 ps at TT
     - Whole sign-off of the mended base
   * - D5, D6
     - 7ba4584 (W8's build)
     - slice
     - sign-off drc check with ``--seed 2`` and ``--seed 3``
     -
     -
     -
     -
     - drc passed on two more draws of 68 of 338 windows
     -
     - Whole sign-off of the mended base
   * - D7
     - 1859958 (W8's build)
     - top
     - sign-off drc check with ``--seed 2`` (``--seed 3``, run D8, stopped
       unfinished)
     -
     -
     -
     -
     - drc passed on another 622 of 3,108 windows
     -
     - Whole sign-off of the mended base
   * - T28
     - 1859958 with a trial change
     - top
     - the second ECO pass made to run the edge-hold step below 10 ps of
       hold: no edit; not kept
     -
     -
     -
     -
     -
     -
     - Whole sign-off of the mended base

   * - T29
     - 15d48e3 (a copy of W8's build)
     - top
     - flat timing's lists of paths across a slice edge on W8's layouts: 508
       slice input pins under 3 ps of hold at FF; the top's second ECO pass
       slowed each with a BUFx2, and flat timing at FF on the result passed
       in both modes (func SS not measured)
     - stage estimate of flat setup +10.8 (SS)
     -
     - edge +3.0 (flat, FF, router's extraction of the top)
     - 0
     - 0 router violations
     - 508 buffers
     - Flat hold at the slice input pins
   * - W9
     - 938de2d
     - both
     - make signoff of the base from a clean checkout: slice and top SIGNOFF
       PASS, every own check passes, flat timing included
     - slice +6.0, top +0.1 (sign-off); func SS +11.3 (flat)
     - 0
     - slice +3.8, top +1.2 (sign-off); edge +3.0 (flat, FF)
     - 0
     - 0 router violations; drc passed at both levels
     - top 29,025 cells, 17.3% SLVT
     - Whole sign-off with the flat hold step
   * - F1
     - 4e50acb
     - testbench
     - the page-order check of the initialization command: all twelve runs
       pass on the RTL and fail on the one-line fault
       ``init_page_idle_ones``, which the testbench of 4c7ad3a passed
     -
     -
     -
     -
     -
     -
     - The initialization command's pages and a fault that wrote one more

Records
-------

.. toctree::
   :maxdepth: 1

   s1_first_synthesis
   s2_slice_placement
   t1_top_placement
   e1_slice_equivalence
   s3_scan_enable_and_mask
   r1_slice_route
   t2_top_placement
   r2_slice_signoff
   r3_slice_grid
   t3_top_route
   t7_top_clock_entry
   r6_slice_edge_rows
   w1_make_signoff
   t10_top_abstract_pins
   w3_make_signoff
   t11_top_ir
   l1_loose_ends
   t12_top_clock
   w4_make_signoff
   t13_top_on_new_slice
   t17_port_reference
   w5_make_signoff
   e2l_integrity_status_eco
   w6_make_signoff
   w7_make_signoff
   e3_eco_stages
   e4_eco_patch
   t26_clock_slew
   m1_base_mends
   t27_top_second_eco_pass
   w8_make_signoff
   t29_flat_hold_pins
   w9_make_signoff
   f1_init_page_fault

Whole sign-off of the mended base
=================================

Run W8 was ``make signoff SIGNOFF_RUN_FLAGS=--record SIGNOFF_REVISIONS=base``
in a clean checkout of commit 7ba4584 with an empty build folder, at eight
threads. It carries the RTL with the two base mends (run M1) and the top's
second ECO pass (run T27). It started at 01:23. Both levels' layouts took
about twelve minutes, and the slice's sign-off run passed at 02:35. The
top's first sign-off run failed its electrical check at 274 s and was
stopped there, together with the make, after 22 of its checks had
reported. Commit 1859958 mended the top's ECO stage, the top was laid out
again in the same build, and its sign-off run and the own checks that read
the top were made again part by part (below).

.. list-table::
   :header-rows: 1

   * - Part
     - Result
   * - Slice sign-off run
     - SIGNOFF PASS, 28 checks
   * - Top sign-off run on 7ba4584's layout
     - electrical FAIL (31 pins over their slew limit); stopped
   * - Top sign-off run on 1859958's layout
     - SIGNOFF PASS, 29 checks
   * - Flat timing, func and shift at SS and FF
     - SS passes in both modes; FF fails in both on hold (-2.6 ps func, -2.5 ps shift) on one path across the edge into ``u_slice7``
   * - Own checks: pin sides (slice), scan shift (slice), assertions,
       slice floorplan, cell mix (slice)
     - all pass, in the make of 7ba4584
   * - Own checks that read the top: scan shift (top), reset, channels, pin
       sides (top), cell mix (top)
     - all pass, made again on 1859958's layout
   * - The revision's slice, top and own checks
     - SKIP (``SIGNOFF_REVISIONS=base``)

The slice
---------

.. code-block:: text

   PASS  bench        15 of 15 items passed, 520 s
           note: the runs took 47 s in all; over 40 s makes gatesim and mutants slow
   PASS  drc          3 of 3 items passed, 2754 s
           note: the deck ran on 68 of the die's 338 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 3420 s
   PASS  ir           2 of 2 items passed, 3726 s
   SIGNOFF PASS mee_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... power_mw=45.27 period_ns=0.909 setup_slack_ns=0.005995 hold_slack_ns=0.003793

.. list-table::
   :header-rows: 1

   * - Figure
     - W7
     - W8
   * - Setup at SS, hold at FF
     - +10.7 ps, +4.1 ps
     - +6.0 ps (``ctl_rsp_data[25]`` into its port register), +3.8 ps
   * - Static drop, VDD and VSS (limit 1%)
     - 0.50%, 0.53%
     - 0.50% (3.48 mV), 0.53% (3.73 mV)
   * - Power, workload at TT
     - 44.9 mW
     - 45.3 mW
   * - Clock pin slew at TT (limit 60 ps)
     - 
     - 42.5 ps
   * - Port registers from the mean clock arrival at SS (limit 45.45 ps)
     - 
     - 9.5 ps
   * - Coverage, lines and branches
     - 100%, 99.7%
     - 100%, 99.7% (573 of 575)
   * - Mutants, all and control
     - 86.7%, 100%
     - 86.7% (26 of 30), 100% (20 of 20)

Two more draws of the slice's drc deck ran on W8's slice beside the run,
each with ``--only drc -j 4`` and its own output folder: run D5 with
``--seed 2`` (1003 s) and run D6 with ``--seed 3`` (1076 s). Both passed, so
the deck has run on three draws of 68 of the slice's 338 windows of this
layout; how far they overlap is not reported.

The top's first run
-------------------

.. code-block:: text

   PASS  slack        39 of 39 items passed, 272 s
   FAIL  electrical   11 of 13 items passed, 274 s
           fail slew/func/SS: 31 pins over; worst _07244_/A 0.3571 ns (at most 0.32), _07247_/A 0.3571 ns (at most 0.32)
           fail slew/shift/SS: 31 pins over; worst _07244_/A 0.3571 ns (at most 0.32), _07247_/A 0.3571 ns (at most 0.32)

The 31 pins are the loads of one INVx1 of ``scan_en``, which gates the
bridge's 32-bit read data now that the core reset no longer clears it. The
first ECO pass's setup repair, which resized 4,230 instances, had left that
inverter at the smallest drive, and the ECO stage did not count slews at the
top. The other checks that reported before the stop passed: lock, size,
structure, equiv, design, crossings, placement, rtl, parasitics, slack,
corners, bench, coverage, grid, gatesim, macros, power and lvs.

Commit 1859958 makes the ECO stage count slew violations with ``scan_en``
free, as sign-off does, enter its edits at the top when there are any, and
repair them after its timing edits. Laid out again in W8's build, the
slice's ECO stage ran again with no edit, and its DEF, database, GDS and
views came out byte for byte the same, so the slice's sign-off run stands.
At the top, the repair stage repaired the 31 violations (4,070 edits in
all), and the second pass read the same figures as before, with no edit:

.. code-block:: text

   eco: 31 slew violations repaired, 0 left
   report: stage eco wns_ps 8.4 tns_ps 0.0 hold_wns_ps 1.3 ... slow_slice_pin_spread_ps 7.1 ... fast_slice_pin_spread_ps 7.6 ... slew_violations 0

The top's second run
--------------------

The top's sign-off run was ``make signoff-run-mee_top SIGNOFF_CORES=14
SIGNOFF_RUN_FLAGS=--record`` in W8's build at commit 1859958, from 03:01 to
03:44. Its levels check read the slice's run of the same make as PASS on the
same GDS and RTL.

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        39 of 39 items passed, 268 s
   PASS  ir           2 of 2 items passed, 1124 s
   PASS  clocks       16 of 16 items passed, 1323 s
   PASS  drc          3 of 3 items passed, 2616 s
           note: the deck ran on 622 of the die's 3108 windows; --seed draws others
   SIGNOFF PASS mee_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... power_mw=365.91 period_ns=0.909 setup_slack_ns=0.008242 hold_slack_ns=0.001214

.. list-table::
   :header-rows: 1

   * - Figure
     - W7
     - W8
   * - Setup at SS
     - +1.3 ps
     - +8.2 ps (``ctl_rsp_tag[276]`` into ``u_slice4``)
   * - Hold at FF
     - +7.0 ps
     - +1.2 ps (a scan path, ``u_regs.access_on_bus`` to ``u_regs.slot_q[0]``)
   * - Static drop, VDD and VSS (limit 2%)
     - 1.30%, 0.84%
     - 1.37% (9.62 mV), 0.84% (5.91 mV)
   * - Power, workload at TT
     - 362.7 mW
     - 365.9 mW
   * - Clock pin slew at TT (limit 60 ps)
     - 33.6 ps
     - 36.5 ps
   * - Channels between slices (limit 12 um)
     - 9.97 to 10.02 um
     - 9.97 to 10.02 um
   * - SLVT share, slice and top (limit 28%)
     - 15.3%, 19.6%
     - 16.7%, 17.7%

The mutants check left the same survivors as on the RTL before the mends,
at both levels (slice 1, 2, 11 and 27; top 0, 4, 27, 92, 94, 96, 98 and
106), which the testbench notes explain.

Own checks and flat timing
--------------------------

The own checks that read the top were made again on 1859958's layout in W8's
build: ``make top-scan-sim reset-sim`` beside the top's run, and ``make
channels-top pin-sides-top cell-mix-top`` after it had written its final
layout; all pass. ``make flat-timing FLAT_JOBS=2`` read both levels' final
netlists and parasitics from the two sign-off runs:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Setup
     - Hold
     - Port registers, slice pins
   * - func SS
     - FLAT PASS
     - +19.2 ps (``ctl_rsp_data[929]`` into ``u_slice3``)
     - +17.8 ps
     - +20.6 ps, spread 8.3 ps
   * - func FF
     - FLAT FAIL
     - +131.9 ps
     - -2.6 ps, ``ctl_rsp_data[1935]`` into ``u_slice7``'s
       ``u_ctl_response.pin_data_q[200]``
     - +22.5 ps, spread 8.0 ps
   * - shift SS
     - FLAT PASS
     - +668.5 ps
     - +20.2 ps
     -
   * - shift FF
     - FLAT FAIL
     - +780.2 ps
     - -2.5 ps, the same path
     -

Sign-off's slack check reads the same slice pins through the slice's
timing view and passes (worst top hold +1.2 ps), so flat timing reads this edge at least 3.8 ps
worse. The ECO stage's edge-hold step slows the buffer ahead of a slice pin
whose hold is under 10 ps and whose setup is at least 20 ps. Trial T28 ran
that step in the second ECO pass, on sign-off's extraction, on a copy of
this layout (the pass entered its edits whenever the top's hold was under
10 ps): it made no edit, and which of the step's rules stopped it at these
pins was not looked into. The change was not kept, and the miss stands in
``signoff/pending`` as ``flat_timing_hold``.

Flat timing's path report shows where the margin goes. The capturing
register gets its clock at 356.1 ps, 25.9 ps after the mean of every
``clk`` register (330.2 ps), and 4.0 ps after its leaf buffer, while the
data leaves the port at the reference register's 306.5 ps and passes the
top's input buffer, the slice's input buffer and two hold buffers inside the
slice (61.5 ps in all). The miss therefore comes from a late port register
in the slice's clock tree at FF, which the slice's own check of its port
registers (within 7.5 ps of their mean at FF) does not show against the mean
of all registers.

.. code-block:: text

     1.3  307.8 v ctl_rsp_data[1935] (in)
     8.1  315.8 v input1092/Y (BUFx6f_ASAP7_75t_SL)
     9.1  324.9 v u_slice7/input50/Y (BUFx2_ASAP7_75t_SL)
    24.4  349.4 v u_slice7/hold16758/Y (HB3xp67_ASAP7_75t_L)
    18.6  368.0 v u_slice7/hold16759/Y (HB2xp67_ASAP7_75t_L)
     4.0  356.1 ^ u_slice7/u_ctl_response.pin_data_q[200]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     8.0  364.1   clock uncertainty
     6.6  370.6   library hold time
          -2.6   slack (VIOLATED)

Two more draws of the top's drc
-------------------------------

Run D7 was ``signoff run signoff/mee_top.toml --only drc --seed 2 -j 8`` with
its own output folder on the final top (1859958's layout), beside the views
and a CI dry run:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3841 s
           note: the deck ran on 622 of the die's 3108 windows; --seed draws others
           note: 581972 markers lie in 17 rules that stock blocks break too, and are not judged

Run D8, the same with ``--seed 3`` at six cores, was stopped unfinished to
let D7 end in time, and gives no result.

Hand-off views
--------------

``make views`` in W8's build after the runs wrote the base's views from
W8's layouts and sign-off runs (1859958's top) into ``build/views/base/``:
23 files, and the manifest check passes.

Not run
-------

The revision's parts (``SIGNOFF_REVISIONS=base``). ``make signoff`` did not
run to its end as one make: after the top's first run failed, its top run,
the top's own checks and flat timing were made part by part as above.

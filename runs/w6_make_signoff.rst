Whole sign-off with the late port registers pulled up the clock tree
===================================================================

Run W6 was ``make signoff SIGNOFF_RUN_FLAGS=--record`` in a clean checkout
of commit 67b8d10 with an empty build folder, at eight threads. Against run
W5 it carries the order of the own checks after the top's run (a27d87f) and
the ECO stage's pull of late top registers (c9ccedd, run T25). It started at
05:35 and ended at 10:17 with exit status 2, on a machine that also ran the
ECO revision's work and run D3.

.. list-table::
   :header-rows: 1

   * - Part
     - Result
   * - Slice sign-off run
     - SIGNOFF PASS, 28 checks; the same final DEF as W4 and W5
       (73acd3c5...)
   * - Top sign-off run
     - SIGNOFF FAIL: 28 checks pass, ``clocks`` fails on clock pin slew
   * - Flat timing, func and shift at SS and FF
     - all four pass
   * - Own checks: channels, pin sides (both levels), cell mix (both),
       scan shift (both), reset, assertions, slice floorplan
     - all pass

The slice
---------

.. code-block:: text

   SIGNOFF PASS mee_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... power_mw=44.874 period_ns=0.909 setup_slack_ns=0.010681 hold_slack_ns=0.004118

The top
-------

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 3118 s
           fail slew/func/TT: 74.755 ps (at most 60), slice_reset_pipe[7]$_DFF_P_/CLK; 2 of 1595 pins over
           fail slew/shift/TT: 74.755 ps (at most 60), slice_reset_pipe[7]$_DFF_P_/CLK; 2 of 1595 pins over
   PASS  drc          3 of 3 items passed, 8334 s
           note: the deck ran on 622 of the die's 3108 windows; --seed draws others
   SIGNOFF FAIL mee_top (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record

The ECO stage's pull (c9ccedd) took out the lone leaf buffers of
``slice_reset_pipe[5..7]`` and hung the registers on the branch net above
them, ``clknet_3_3__f_clk_top_tap_clock``. Its driver, a BUFx12f at
x = 689 um, then drives ``slice_reset_pipe[6]`` and ``[7]`` at x = 849 um
over 160 um of bare wire, and their clock pins see 74.8 ps of slew at TT.
The ECO stage's own report showed it (``clock_slew_ps 71.5``), and nothing in
the flow stopped on it. Run T25, which introduced the pull, ran only
sign-off's slack check and flat timing, so the slew went unseen until this
run. The top's other figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - W5
     - W6
   * - Sign-off setup and hold
     - +0.2 ps, +4.6 ps
     - +1.3 ps, +3.1 ps
   * - Static drop, VDD
     - 1.30%
     - 1.30%
   * - Power, workload at TT
     - 362.7 mW
     - 362.7 mW
   * - Clock pin slew at TT (limit 60 ps)
     - within the limit
     - 74.8 ps at two pins

Flat timing
-----------

The pull brings the port registers within the limit at both corners, and
every other figure passes:

.. list-table::
   :header-rows: 1

   * - Figure
     - func SS
     - func FF
     - shift SS
     - shift FF
   * - Setup, worst (ps)
     - +8.2
     - +133.2
     - +675.3
     - +789.6
   * - Hold, worst (ps)
     - +17.3
     - +4.1
     - +22.0
     - +6.2
   * - Hold across a slice edge (ps)
     - +42.7
     - +5.1
     - +40.0
     - +6.2
   * - Port registers from the mean clock arrival (limit 30 ps)
     - +19.3
     - +17.5
     -
     -
   * - Slice clk pins' spread (limit 10 ps)
     - 5.2
     - 6.8
     -
     -

A further draw of the top's drc
-------------------------------

Run D3 was ``signoff run signoff/mee_top.toml --only drc --seed 2 -j 4`` on
W6's top GDS, from 06:07 to 09:27:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 11991 s
           note: the deck ran on 622 of the die's 3108 windows; --seed draws others

With W6's own draw, the deck has run on up to 1,244 of the top's 3,108
windows of this layout; how far the two draws overlap is not reported. A
change of the top's ECO stage, as the slew fix needs, makes another layout.

What follows
------------

The pull must keep a driver near far registers, and the ECO stage must stop
when its clock slew is over the limit. ``runs/signoff.csv`` holds W6's
figures.

Whole sign-off of the base with the clock slew fix
==================================================

Run W7 was ``make signoff SIGNOFF_RUN_FLAGS=--record SIGNOFF_REVISIONS=base``
in a clean checkout of commit ac81db6 with an empty build folder, at eight
threads. Against run W6 it carries the clock slew fix of the top's ECO stage
(8366823: a leaf buffer midway to far late registers, and a stop above
55 ps of clock slew) and the base-only switch of ``make signoff`` (ac81db6).
It built and checked the base alone: the ECO revision's parts read SKIP,
because its overflow-headroom stage stops at its patch (runs E3 and E4). It
started at 11:33 and ended at 15:40 (4 h 07 min) with exit status 0, on a machine
that also ran the patch script's trials (run E4), the revision's bench and
run D4.

.. list-table::
   :header-rows: 1

   * - Part
     - Result
   * - Slice sign-off run
     - SIGNOFF PASS, 28 checks; the same final DEF as W4 to W6
   * - Top sign-off run
     - SIGNOFF PASS, 29 checks
   * - Flat timing, func and shift at SS and FF
     - all four pass
   * - Own checks: channels, pin sides (both levels), cell mix (both),
       scan shift (both), reset, assertions, slice floorplan
     - all pass
   * - The revision's slice, top and own checks
     - SKIP (``SIGNOFF_REVISIONS=base``)

The slice
---------

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4058 s
           note: the deck ran on 68 of the die's 338 windows; --seed draws others
   SIGNOFF PASS mee_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... power_mw=44.874 period_ns=0.909 setup_slack_ns=0.010681 hold_slack_ns=0.004118

The slice's figures equal W4's to W6's, as its layout does. Its bench check
noted 53 s for the runs, against the 40 s that it names (W5: 47 s), on the
loaded machine.

The top
-------

.. code-block:: text

   PASS  ir           2 of 2 items passed, 2174 s
   PASS  clocks       16 of 16 items passed, 2717 s
   PASS  drc          3 of 3 items passed, 7472 s
           note: the deck ran on 622 of the die's 3108 windows; --seed draws others
   SIGNOFF PASS mee_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... power_mw=362.67 period_ns=0.909 setup_slack_ns=0.001343 hold_slack_ns=0.007011

.. list-table::
   :header-rows: 1

   * - Figure
     - W6
     - W7
   * - Sign-off setup and hold
     - +1.3 ps, +3.1 ps
     - +1.3 ps, +7.0 ps
   * - Clock pin slew at TT (limit 60 ps)
     - 74.8 ps at two pins
     - 33.6 ps worst
   * - Static drop, VDD and VSS (limit 2%)
     - 1.30%, 0.84%
     - 1.30% (9.11 mV), 0.84% (5.86 mV)
   * - Power, workload at TT
     - 362.7 mW
     - 362.7 mW
   * - Channels between slices (limit 12 um)
     - 9.97 to 10.02 um
     - 9.97 to 10.02 um

The figures are those of run T26, which ran the same ECO stage on a copy of
W6's routed top at four threads; W7 made it from a clean checkout at eight.
The hold figure rose because the ports' FF reference register changed with
the pull (T26), not because any path gained margin.

Flat timing
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - func SS
     - func FF
     - shift SS
     - shift FF
   * - Setup, worst (ps; W6 in brackets)
     - +5.9 (+8.2)
     - +133.5 (+133.2)
     - +675.3 (+675.3)
     - +789.6 (+789.6)
   * - Hold, worst (ps)
     - +17.3 (+17.3)
     - +4.1 (+4.1)
     - +22.0 (+22.0)
     - +6.2 (+6.2)
   * - Hold across a slice edge (ps)
     - +40.2 (+42.7)
     - +5.5 (+5.1)
     - +41.6 (+40.0)
     - +6.2 (+6.2)
   * - Port registers from the mean clock arrival (limit 30 ps)
     - +19.3 (+19.3)
     - +22.2 (+17.5)
     -
     -
   * - Slice clk pins' spread (limit 10 ps)
     - 5.5 (5.2)
     - 6.8 (6.8)
     -
     -

The worst setup path at SS runs from ``ctl_rsp_data[808]`` into
``u_slice3``'s response register, as in W6, with 2.3 ps less; the port
register farthest from the mean at FF is ``slice_reset_pipe[7]``, which the
slew fix now drives through its midway leaf buffer. Both equal run T26's.

A third draw of the slice's drc
-------------------------------

Run D4 was ``signoff run signoff/mee_slice.toml --only drc --seed 3 -j 4``
with its own output folder, on W7's slice, beside W7's top run, in 26
minutes:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1563 s
           note: the deck ran on 68 of the die's 338 windows; --seed draws others
           note: 80203 markers lie in 11 rules that stock blocks break too, and are not judged

The slice's layout is the same since W4, so the deck has run on three draws
of 68 of its 338 windows (W4 to W7, D2 and D4), at most 204 windows; how far
the draws overlap is not reported. The top's layout is new in W7, and its
deck has run on W7's one draw of 622 of 3,108 windows; D3's draw was on
W6's layout.

The base's hand-off views
-------------------------

After the run, ``make views`` in W7's checkout wrote the base's views from
W7's final layouts and sign-off runs into ``build/views/base/``, from 15:43
to 16:10, beside other work:

.. code-block:: text

   manifest: 23 files in build/views/base match manifest.txt

For each level: the GDS, the LEF, Liberty at SS, TT and FF (each corner in
a session of its own, from an SDC without ``set_driving_cell``), the
netlist, the SPEF of each corner (the three are the same file's content,
since one set of extraction rules serves every corner) and the SDC of each
mode. The revision's views were not built.

What follows
------------

W7 is the base revision for the ECOs: its slice is the database that the
revision's stages edit, and its top the one that the revised slice's views
go into. ``runs/signoff.csv`` holds W7's figures.

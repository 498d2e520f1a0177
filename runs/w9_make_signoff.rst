Whole sign-off with the flat hold step
======================================

Run W9 was ``make signoff SIGNOFF_RUN_FLAGS=--record SIGNOFF_REVISIONS=base``
in a clean checkout of commit 938de2d with an empty build folder, at eight
threads and eight sign-off cores. It carries the RTL with the two base mends
(run M1) and the top's flat hold step with W8's list of 508 pins (run T29).
It started at 06:49 and ended at 09:40 with every part passing: the slice's
layout took 8 minutes, its sign-off run 70 minutes beside the top's layout,
the top's sign-off run 77 minutes (its drc check 62 of them) and flat timing
13 minutes. The make was the only heavy job on the machine except for flat
timing sessions of run T29 in its first 40 minutes.

.. code-block:: text

   == whole summary
   PASS  signoff-run-mee_slice
   PASS  signoff-run-mee_top
   PASS  channels-top
   PASS  pin-sides-top
   PASS  cell-mix-top
   PASS  pin-sides-slice
   PASS  scan-sim
   PASS  top-scan-sim
   PASS  reset-sim
   PASS  assert-check
   PASS  check-slice-floorplan
   PASS  cell-mix-slice
   PASS  flat-timing
   SKIP  revision: not built or checked (SIGNOFF_REVISIONS=base)
   SKIP  revision: not built or checked (SIGNOFF_REVISIONS=base)
   SKIP  revision: not built or checked (SIGNOFF_REVISIONS=base)

The layouts
-----------

The slice's DEF and its fast timing view are byte-identical to W8's, and
its sign-off run gave the same figures (setup +6.0 ps at SS, hold +3.8 ps at
FF, 45.3 mW, drop 0.50% and 0.53%, clock slew 42.5 ps at TT). The top's
DEF is byte-identical to the one that T29 made in a copy of W8's build. Its
second ECO pass:

.. code-block:: text

   eco: flat hold list 508 pins, 508 slowed with 508 buffers, 0 left under 3 ps
   report: stage eco wns_ps -6.3 tns_ps -252.1 hold_wns_ps 0.7 slow_hold_wns_ps 16.7 routed_wns_ps 8.4
     routed_hold_wns_ps 1.3 edits 508 drc 0 antennas 0 flat_hold_pins 508 flat_hold_buffers 508
     flat_hold_short 0 ... slew_violations 0 clock_slew_ps 52.3 ... cells 29025 slvt_pct 17.3

The stage's closing figures come from the router's own extraction (run
T27); sign-off's follow.

The top's sign-off run
----------------------

.. code-block:: text

   PASS  slack        39 of 39 items passed, 391 s
   PASS  electrical   13 of 13 items passed, 394 s
   PASS  ir           2 of 2 items passed, 1420 s
   PASS  clocks       16 of 16 items passed, 1956 s
   PASS  drc          3 of 3 items passed, 4651 s
           note: the deck ran on 622 of the die's 3108 windows; --seed draws others
   SIGNOFF PASS mee_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - W9
     - W8
   * - Setup at SS, both modes
     - +0.1 ps (func), ``ctl_rsp_tag[126]`` into ``u_slice2/ctl_rsp_tag[14]``
     - +8.2 ps
   * - Hold at FF, both modes
     - +1.2 ps, ``u_regs.access_on_bus`` to ``u_regs.slot_q[0]``
     - +1.2 ps, the same path
   * - Drop, VDD and VSS
     - 1.37%, 0.84%
     - 1.37%, 0.84%
   * - Power on the workload, TT
     - 365.9 mW
     - 365.9 mW
   * - Clock pin slew at TT
     - 36.5 ps
     - 36.5 ps
   * - Cell area
     - 2,530.9 um2
     - 2,493.8 um2

The worst setup path runs from the port through its port buffer and the
BUFx2 that the flat hold step put ahead of ``u_slice2/ctl_rsp_tag[14]``
(27.2 ps at SS) into the slice's timing view, whose setup arc at that pin
asks 89.0 ps. The step estimated the pin's flat setup after its edit at
+10.8 ps and flat timing read +11.4 ps, but through the slice's view the top
reads +0.1 ps: the step does not check the top's own setup at the pins that
it slows. This stands in ``signoff/pending`` (``top_setup_margin``).

Flat timing
-----------

.. code-block:: text

   PASS  flat timing func SS    setup +11.3 ps (ctl_rsp_data[766] into u_slice2), hold +17.8 ps
   PASS  flat timing func FF    hold +1.2 ps overall (the top's scan path), +3.0 ps across a slice edge
                                (ctl_rsp_data[707] into u_slice2), setup +131.9 ps
   PASS  flat timing shift SS   setup +668.5 ps, hold +20.2 ps
   PASS  flat timing shift FF   hold +1.2 ps overall, +3.9 ps across a slice edge, setup +780.2 ps

The port registers lie within +20.6 ps (SS) and +22.5 ps (FF) of the mean
(limit 30 ps), and the slice clock pins within 8.3 ps and 8.0 ps (limit
10 ps), as on W8. The FF runs listed 2,649 (func) and 2,252 (shift) paths
across a slice edge under 10 ps of hold, none under 3.0 ps, so ``make
flat-hold-pins`` on this run adds no pin to the list.

After the runs
--------------

``make views`` in W9's build wrote the base's hand-off views, 23 files,
and its manifest check passed. ``make check`` passed in dry runs from
clean clones of 35d3979 (587 s) and a4b7d2f (582 s) with an empty home;
after 938de2d these commits add only the ECO stage's flat hold self-test
target, a message of the list's script, records and documents. That
self-test, run in a copy of W8's build, passed: the stage stopped on a list
with ``u_slice7/no_such_pin`` ("flat hold list: u_slice7/no_such_pin is not a
connected input of u_slice7"), and ``make flat-hold-pins-selftest`` refused
a cut list, a short path out of a slice and a listed pin still short.

Not run here: the drc check on other window draws of the final top, and
the ECO revision.

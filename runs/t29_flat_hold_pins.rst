Flat hold at the slice input pins
=================================

Run W8's flat timing failed hold at FF in both modes, on one path each
(-2.6 ps func, -2.5 ps shift, ``ctl_rsp_data[1935]`` into ``u_slice7``'s
response port register ``pin_data_q[200]``), which the top's sign-off passes
through the slice's timing view. Run T29 looked for every such pin, found the
cause, and tried the mend in a copy of W8's build.

Every short pin
---------------

Flat timing at commit 15d48e3 lists each path across a slice edge within
10 ps of failing at FF (hold) and within 60 ps at SS (setup). On W8's final
netlists and sign-off parasitics (``make flat-timing`` with W8's files, in a
folder of its own) it listed:

.. list-table::
   :header-rows: 1

   * - Run
     - Paths listed
     - Under 0 ps
     - Worst
   * - func FF, hold
     - 3,028 under 10 ps
     - 80
     - -2.6 ps, ``u_slice7/ctl_rsp_data[143]``
   * - shift FF, hold
     - 3,001 under 10 ps
     - 77
     - -2.5 ps, the same pin
   * - func SS, setup
     - 2,669 under 60 ps
     - 0
     - +19.2 ps, ``u_slice3/ctl_rsp_data[161]``
   * - shift SS, setup
     - 0 under 60 ps
     - 0
     -

Under 3 ps of hold in either mode there are 508 pins, all slice inputs:
451 ``ctl_rsp_data``, ``ctl_rsp_tag`` and ``ctl_rsp_valid`` pins and 57
``fab_req_data`` pins (none of ``u_slice6``), the worst setup among them
+32.7 ps at SS. No path out of a slice is short.

Cause
-----

The failing path (W8, func FF) launches at the reference register's clock
pin, ``u_slice4``'s ``pending_entry[3][2]``, at its early arrival of
306.5 ps, 23.7 ps before the mid-point of its early and late arrivals,
which is the mean of all 122,838 ``clk`` registers (330.2 ps), as the port
budgets require. It is captured at the capturing register's late arrival,
356.1 ps, 25.9 ps after that mean. Early and late arrivals differ by the 5%
derates on the whole clock paths from the ``clk`` port, about 330 ps long
at FF, and an input delay gets no reconvergence credit for the trunk that
the two paths share. The data path (the top's port buffer, the slice's
input buffer and the slice's two hold buffers) gives 61.5 ps against the
64.1 ps that hold needs with the 8 ps uncertainty.

The slice's own run derates only the slice's tree, about half as long, and
counts from the slices' registers, so its hold repair leaves these pins
short at the top. The top's sign-off reads the slice through its timing
view and counts from the mean of the top's own registers, 14.0 ps after the
slices' at FF, so it passes them. The top's ECO stage reads them the same
way, which is why its edge-hold step made no edit there (trial T28).

The mend
--------

Commit 15d48e3 writes the 508 pins, each with the hold and setup that flat
timing read, to ``flow/top/flat_hold_pins.txt`` (``make flat-hold-pins``)
and has the top's second ECO pass put a BUFx2 ahead of each pin, where its
driver stands, until the flat hold, moved by the change in the stage's own
hold slack at the pin, reaches 3 ps. A buffer stands only where the flat
setup, moved the same way, keeps 10 ps.

In a copy of W8's build at 15d48e3 (``make eco-top``, eight threads), the
slice's stages ran again and gave byte-identical files, and the top's second
pass gave:

.. code-block:: text

   eco: flat hold list 508 pins, 508 slowed with 508 buffers, 0 left under 3 ps
   eco: 508 instances added, resized, moved or removed, 1016 nets to route again
   router: 0 violations left, 0 antenna violations
   report: stage eco wns_ps -6.3 tns_ps -252.1 hold_wns_ps 0.7 ... edits 508 ... flat_hold_short 0 ...

One buffer raised each pin's hold by 9.3 to 11.4 ps at FF and cost 21 ps or
so of setup at SS, since the BUFx2 now drives the long net; the lowest flat
setup that the stage estimates after its edits is +10.8 ps. The stage's
closing figures (-6.3 ps setup, +0.7 ps hold) come from the router's own
extraction, which reads the top's clock trunk fast (run T27).

Flat timing on that top, with the router's flow extraction of its wires
(flow/top/extract.tcl, not sign-off's) and W8's slice parasitics:

.. list-table::
   :header-rows: 1

   * - Run
     - Hold across a slice edge
     - Result
   * - func FF
     - +3.0 ps, ``ctl_rsp_data[707]`` into ``u_slice2`` (not listed: +3.0 ps or more on W8)
     - FLAT PASS
   * - shift FF
     - +3.9 ps, the same path
     - FLAT PASS
   * - func SS
     - not measured: the session was stopped by the kernel for memory,
       beside the slice's sign-off run of W9
     -

Both FF runs read +1.2 ps as the worst hold overall, on the top's own scan
path that sign-off reads too (pending ``top_hold_margin``). The build of
938de2d from a clean checkout, run W9, gave a byte-identical top.

Weaknesses
----------

* The list holds the figures of the layout that it was made from. On a new
  layout of either level it must be made again (remove it, lay out, run flat
  timing, ``make flat-hold-pins``, lay out the top again), or it slows pins
  that may no longer need it on setup figures that no longer hold.
* The stage estimates the flat hold and setup after its edits from its own
  extraction's change at each pin, not from flat timing; only the next flat
  timing run shows them.
* Pins at 3 ps or more were not touched, so the margin after the mend is
  3.0 ps on pins that W8 read just above the target.
* The stage checks the flat setup that it estimates, not the setup that the
  top reads through the slice's timing view. At ``u_slice2/ctl_rsp_tag[14]``
  the view reads less: the top's sign-off gave +0.1 ps there (run W9).

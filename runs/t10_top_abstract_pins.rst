Slice pins in the abstract
==========================

Run T10 rebuilt the top on R6's slice with the abstract of commit 05c2d3f,
at four threads, and ran sign-off's routing check alone on it. Run W1 had
failed that check with 12,150 M5 end-of-line keep-out markers at the slices'
pin edges, such as:

.. code-block:: text

   Lef58EolKeepOut/M5: _01393_ and inst:u_slice0 at 38.400 259.340 um

Cause
-----

The abstract gives the slice's metal as drawn within 2 um of each edge.
That drawn band listed the metal of every net as an obstruction, the pin's
own net included: each M5 pin (0.024 x 0.4 um) lay under an obstruction
rectangle of the same size or longer, since the slice's wire runs on from
the pin into the block. A top wire that ended on the pin therefore had
another net's metal within its end-of-line keep-out. The router had reported
no violation, while sign-off's check counted one or two markers a pin.

Fix
---

Metal on a signal pin's layer that overlaps or touches the pin, directly or
through other such metal, belongs to the pin's net. The abstract now gives
it as part of the pin's port, clipped to the band, and keeps the rest of the
band as an obstruction. 1,303 M5 rectangles moved (all signal pins but the
two unused inputs ``ctl_rsp_last`` and ``ctl_rsp_write``), and the
rectangle count of the abstract is unchanged (91,226).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - T9 (old abstract, 4 threads)
     - T10 (new abstract, 4 threads)
   * - Flow setup after the ECO stage
     - -1.0 ps
     - -3.6 ps
   * - Flow hold after the ECO stage
     - -7.0 ps
     - -5.3 ps
   * - Slice clk pin spread at SS
     - 6.4 ps
     - 4.3 ps
   * - Cells after the ECO stage
     - 30,602
     - 31,840
   * - Router violations, overflow
     - 0, 0
     - 0, 0
   * - Sign-off routing check
     - 12,150 markers (W1)
     - every rule item passed

.. code-block:: text

   FAIL  routing      6 of 7 items passed, 3589 s
           fail pending/*: nothing fails under the pending row mee_top:routing: remove the row

Every rule item of the check passed, and only the pending row failed, which
commit 05c2d3f removes. The check's tile runs list 60 markers between them
(40 in one tiling, none in two others, such as a Min Width on M3 of a top
net in the north strip), none of which the check reports as a failing
item. They were not investigated further. The channel and pin-side checks pass on T10's DEF.
The other checks were not run on T10; the whole run W3 covers this commit.

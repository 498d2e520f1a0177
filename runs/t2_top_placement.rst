Top placement with the slice of run S3
======================================

Run T2 placed the top with abstracts of the slice of run S3 and the top's own
key-derived write-data registers (``u_regs.*wdata*``, ``u_bridge.*wdata*``)
added to the delayed scan enable, which run T1 had left on the plain enable.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Cells
   * - T1
     - -15.9
     - -29.6
     - 16,249
   * - T2
     - -68.5
     - -137.0
     - 16,271

Every failing path is a functional-mode scan return from ``u_slice7``, 1 mm
from the scan pins at the west end::

   Startpoint: u_slice7 (rising edge-triggered flip-flop clocked by clk)
   Endpoint: scan_out[5] (output port clocked by clk)
        233.5   233.5 v u_slice7/scan_out[5] (mee_slice)
        ...     (20 repeaters of about 33 ps)
                             -68.5   slack (VIOLATED)

The slice's own clock-to-output on ``scan_out`` is 233.5 ps in this abstract,
because its stitcher ends each chain at the last flop of a location order and
not next to the ``scan_out`` pin. Ending each chain on a flop beside its pin
is the fix to try; it was not run. The top's timing rests on the placed slice
without a clock tree, so all of these figures are estimates.

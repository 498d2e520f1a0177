Slice scan enable slew, pin edges and grid
==========================================

Runs R3 to R5 took the fixes of run R2's sign-off through the slice flow at
8 threads (about 8 minutes from the floorplan to the views) and checked them
with partial sign-off runs.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Change
     - Setup / hold after routing (ps)
     - Router violations
     - Cells, utilization
   * - R2
     - bc1b4d6
     - (whole sign-off run, see its record)
     - +1.4 / +5.3
     - 0
     - 71,145, 54.5%
   * - R3
     - d0e0445
     - scan enable nets repaired after the tree, typical view
     - +3.9 / +4.7
     - 0
     - 72,052, 54.8%
   * - X1
     - not committed
     - M4 and M6 kept clear along the pin edges, top blockages over the
       slices
     - +8.0 / +4.5
     - 115
     - 
   * - R4
     - 12dd01c
     - M5 straps every 2.7 um, M6 clear along the pin edges
     - +10.8 / +4.6
     - 0
     - 71,870, 54.9%
   * - R5
     - 56e2c39
     - M5 straps every 1.35 um
     - +1.7 / +5.2
     - 0
     - 71,398, 54.7%

R3 left no slew violation with ``scan_en`` free (the route stage now counts
them). X1 blocked M4 as well as M6 along the pin edges, which the slice's own
router needs to reach its M5 pins: 108 of its 115 violations were M4 shorts
with that blockage, and the top reached 1,194 violations with it. It was
dropped, and R4 keeps only M6 clear.

A partial sign-off run on R4 (structure, electrical, slack, power, ir) gave:

* structure, electrical, slack: pass, setup +9.7 ps, hold +4.7 ps;
* power: 45.5 mW at TT on the workload;
* ir: VSS passes, VDD fails at 1.36% (9.5 mV) against 1%, again at the fab
  request flops in the top row (``u_fab_if.u_request.pin_data_q[160]``). It
  was 2.19% in R2, with straps every 5.4 um.

R5 puts the M5 straps every 1.35 um. Its drop has not been judged: the
second whole sign-off run of the slice was cut off after its first 11
checks (all passed), and a partial run of power and ir stopped at the
45-minute limit it was given, during the power check's workload.

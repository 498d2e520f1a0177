First clock tree and route of the slice
=======================================

Run R1 took the placed slice of run S3 (RTL of commit 2e3fcf5) through the
clock tree, global and detailed routing, fill, GDS and the timing views, with
the stages of commit aec2a16 at 8 threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS at SS (ps)
     - Hold WNS at FF (ps)
     - Clock
     - Overflow, router violations
     - Cells, utilization
     - Time
   * - Clock tree
     - -4.0 / -15.2
     - +5.3
     - latency 321 ps mean at SS, spread 57 ps, pin slew 59.6 ps
     - 
     - 70,697, 54.5%
     - 2 min 41 s
   * - Global route, repaired
     - +5.3 / 0
     - +5.3
     - 
     - 0 overflow
     - 
     - 
   * - Detailed route, filled, extracted
     - +9.3 / 0
     - +5.2
     - latency 309 ps at SS, 187 ps at FF, pin slew 60.3 ps
     - 0 violations
     - 72,851, 55.0%
     - 2 min 14 s

Every port register lies within 7 ps of the mean clock arrival at both
corners. The tree has 910 buffers, and hold repair added 5,980 buffers after the
tree and 1,839 at global route, with the hold delay cells allowed for that
repair only.

The router first found no access to the SRAM pins, because the floorplan
stacks the macros off the M4 routing tracks. The route stage now moves each
SRAM by at most 1.5 um onto the tracks, in whole periods of its supply pins so
that the grid's vias still land, and the grid check passes afterwards. That
move belongs in the floorplan.

One sign-off run of the slack, electrical and clock checks, on a scratch copy
of the configuration, gave:

* electrical: pass;
* setup: pass, +12.8 ps at SS;
* hold: fail in both modes at every corner, on ``scan_in[5]`` and
  ``scan_in[6]`` (three endpoints), 28 to 30 ps short. Sign-off counts their
  input delay from a clock-gated register about 30 ps earlier than the port
  flop, and the flow's own reference was different, so the flow saw +5 ps and
  did not repair them;
* clocks: no verdict, cut off after 25 minutes.

Not run: DRC and LVS of the GDS, IR drop, power, and a whole sign-off run. The
clock-pin slew at the typical corner, which sign-off holds to 60 ps, was not
measured; at the slow corner it is already 60.3 ps.

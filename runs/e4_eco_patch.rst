The overflow-headroom patch with the page register on the query port
====================================================================

Run E4 was the patch script of commit 47e71bc (``scripts/eco_patch.py``, the
same options as the layout stages, one process a stage) on the bases of run
E3: the first stage on the base's routed slice netlist (the final DEF of
runs W4 to W7), the second on E3's first-stage layout netlist. The stages
were not laid out. Its purpose was to bring the overflow-headroom patch
within the 300 cells that an ECO may add or move a slice.

Two things changed against E3.

The revision's page question
----------------------------

In E3 the page question took the read check's address select in front of
the tracker's compares, switched to the lookup's slot. The routed base
could follow that only by rewiring its three select bits at once. The RTL
patch now puts the cache's page register (the page that it also sends to
the sequencer) on the tracker's query port in cycle 4, beside the read
check's line offset, which the page answer does not read. The read port and
the controller's address select are the base's again. The specification's
"Overflow headroom" text and cost table say so.

``make bench-eco`` ran the revision's twelve runs on the patched RTL, and
all pass. A mutant of the patched RTL with the page off by one on the query
port (``overflow_page ^ 1``) failed ``+test=overflow`` (controller writes
that no request explains), ``+test=reenc_lines`` (no re-encryption writes
where twelve were expected) and ``+test=ordering`` (``SLICE_STATUS`` without
``REENC_BUSY`` while the command waits); the three other runs on it were
not made.

The patch script
----------------

* Patterns: a fifth of the register groups in each pattern now take a
  common value for each bit index with a few bits flipped, so that two
  registers compared bit by bit come out equal but for one or two bits.
  With E3's patterns the tracker's registered answer (``query_hit``) showed
  no difference from the revision, although the page question changes the
  address and the read flag in front of it; with these it differs on 2
  patterns, so E3's 507 cells did not include mending it, and sign-off's
  equivalence would have found that.
* A trial fix is ranked by the patterns that it mends a cell, before the
  patterns left. The fix that mends the registers behind the cipher's
  input (887 inputs in E3, 820 here) took 55 cells in E3 and now takes one.
* A fix that is a function of two or three nets takes the cheapest single
  library cell for it where one serves, and one inverter serves every gate
  that wants the same net inverted.
* The fixes of a changed input also try, for each revised net of a few cells
  that the database lacks, the database net on a wrong pattern's path that
  differs least from it.

Results
-------

.. list-table::
   :header-rows: 1

   * - Part
     - E3
     - E4
   * - Integrity status: flops and gates
     - 9 and 92
     - 9 and 73; all 15,344 register inputs match the revision on 8,192
       patterns
   * - Overflow headroom: changed inputs before rectification
     - 1,171
     - 1,422 on 7,856 patterns
   * - New register ``page_hit`` and its cone
     - 324
     - 495
   * - Tracker's answer ``query_hit`` (its revised cone)
     - not seen
     - 161
   * - New register ``req_key[0]``
     - 60
     - 35
   * - Other fixes and new registers
     - 123
     - 122
   * - All (limit 300)
     - 507
     - 813

.. code-block:: text

   eco_patch: rectified with 17 replaced nets, 1 inputs take their revised cone whole
   eco_patch: cells: 495 for new register u_wr_tracker.page_hit$_SDFF_PP0_
   eco_patch: cells: 161 for fix of u_wr_tracker.query_hit$_SDFF_PP1_/D
   eco_patch: patch: 6 registers, 807 gates, 33 pins rewired
   eco_patch: 813 cells exceed the limit of 300

The count rose because the patterns now show a change that E3 missed, and
the two largest parts are still copies: each tracker entry's page match,
which the routed base holds only inside its 27-bit compare, and the
tracker's answer, whose read flag the page question also changes. The
second stage therefore still stops at its patch.

Tried and not kept
------------------

A pass before the rectification rewired each database net that differs
from a revised net of the new registers' cones on a few patterns only (the
tracker's query bits, 37 to 54 patterns apart) to one cell on itself and at
most three cheap revised nets, with the fixes of one operand's bits kept
together. It mended all 20 query bits with 2 to 4 cells each (59 cells),
but the entries' page matches still found no AND of at most twelve existing
nets and were copied (495 cells), and the tracker's answer again took its
cone (159 cells): 867 cells in all. A version that also searched the cones
of inputs that differ on few patterns took over ten minutes a round and was
stopped. Neither is in this commit.

A probe on the netlist that the first of these passes left (the same
simulation, outside the script) found 268 of the 297 bit compares of the
page-hit register's revised cone equal to database nets with the same cut
points, and 29 without one; copying the rest of that cone down to the shared
nets would take 188 cells (the entries' AND and OR trees, 29 compares and
inverters). So even with the query bits mended, the page-hit register needs
well over the specification's 32 to 64 cells for the entries' page matches
unless each is rebuilt from existing subtrees of its compare.

The first stage laid out (run E5)
---------------------------------

Run E5 was ``make eco-extent-integrity_status`` at eight threads on commit
f44f421, in E3's build, whose base slice has the final DEF of runs W4 to W7
(73acd3c5...): the first stage's patch with this script, its layout, and its
extent check.

.. code-block:: text

   eco_patch: patch: 9 registers, 73 gates, 11 pins rewired
   eco_patch: check: with the patch, all 15344 register inputs match the revision on 8192 patterns
   report: stage eco_integrity_status wns_ps 6.3 tns_ps 0.0 hold_wns_ps 3.9 ... flops_added 9 gates_added 73 gates_removed 17 drc 0 antennas 0 slew_violations 0 clock_slew_ps 66.0
   eco_extent: added 126: ...
   eco_extent: removed 17: ...
   PASS: 143 cells touched of 300, macros, pins, power grid and clock cells unchanged

The chains hold 1,897 flops in chains 0 to 5 and 1,896 in chains 6 and 7, as
in E3. Against E3's first stage (156 cells touched, 92 gates), the patch
takes 19 fewer gates and the layout 13 fewer cells. The scan shift
simulation (``make scan-sim`` with this stage's netlist and chain list, in a
folder of its own) passes on it:

.. code-block:: text

   chain_map: 15174 scan cells, lengths 1897 1897 1897 1897 1897 1897 1896 1896, 8832 hold key material
   scan_shift_tb: chain 0 length 1897 inverting: 256 bits compared, 0 wrong
   scan_shift_tb: chain 7: 1345 key cells, 0 not cleared, 0 unknown
   PASS  build/scan_sim_e5/scan_sim.log

The sign-off checks were not run on this layout.

What the patch needs next
-------------------------

* Each entry's page match from the subtrees of its compare that read page
  bits alone, found in the compare's own AND tree rather than by a greedy
  cover over every net.
* The query port's read flag mended at its net, so that the entries'
  read-age terms follow it, rather than copying the answer's cone.

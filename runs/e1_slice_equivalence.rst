Equivalence of the placed slice
===============================

Run E1 checked the placed slice of commit 2e3fcc5, with the check as committed
in be86638 (after scan swap, stitching
and repair) against the RTL, with ``scan_en`` held at 0 and ``scan_out`` left
out on both sides.

The first attempt compared the netlist as placed and ended INCONCLUSIVE after
600 s::

   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers
   was found; name the reset, which may be rst_n=0

The key-material flops shift on a delayed scan enable, the output of the
non-scan flop ``scan_en_delayed``, which the scan swap builds and the RTL only
declares. With that flop free, the candidate can power up shifting. A second
attempt that started both sides from three ticks of ``rst_n`` gave no verdict
after 1,080 s and was stopped. The check's copy of the netlist now replaces
that flop by a constant 0, which it is one cycle after ``scan_en`` falls, and
the proof then took about a minute::

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of
   mode replace, with registers free (not paired one to one), assuming inputs
   held at constants: scan_en=0; the run starts from a reset

.. list-table::
   :header-rows: 1

   * - Attempt
     - Netlist copy
     - Result
     - Time
   * - 1
     - as placed
     - INCONCLUSIVE
     - 600 s
   * - 2
     - as placed, from a reset
     - no verdict, stopped
     - over 1,080 s
   * - 3
     - delayed scan enable tied to 0, from a reset
     - EQUIVALENT
     - about 60 s

The reference read of the RTL reports one unknown constant in ``mee_slice``
(``x Const``) whose source was not found, so the check lets the netlist take
any value where the RTL gives an x. The shift behaviour of the delayed enable
is not covered by this proof: the scan shift simulation of the final netlist
(not built yet) is to show it.

The initialization command's pages and a fault that wrote one more
==================================================================

Run F1 is the testbench of commit 4e50acb in Verilator at seed 1, on the
RTL of the design (unchanged since a77f401) and on a copy of it with one
line changed, and the same fault against the testbench of 4c7ad3a. The
fault is listed in ``tests/faults/faults.txt`` as ``init_page_idle_ones``.

The fault
---------

In ``rtl/slice_ctrl.sv``, line 1198, the command's page register is loaded
with all ones instead of zero while the command is idle::

    old: init_page <= '0;
    new: init_page <= '1;

Read from the RTL: the command then starts at page register 2^21 - 1, which
differs from any ``INIT_PAGES`` that a run uses, so the slice computes and
writes the zero counter block of page 0xFFFFF (the register's low 20 bits)
first, with the correct tag for that page under the counter key. The
register then wraps to 0 and the command writes pages 0 to ``INIT_PAGES`` - 1
as it should. With ``INIT_PAGES`` = 0 it writes the one block of page
0xFFFFF. Either way ``mee_top`` shows one more counter-block write at its
controller request port, to the last page of the counter region, and
``INIT_BUSY`` stays up one block longer (about 41 cycles). A page at or
above ``INIT_PAGES`` must keep its old block (Sankuru-MEE interface
specification, "Initialization command"); under the fault page 0xFFFFF
gets a good zero block instead.

Why no run failed
-----------------

The reference model checked the tag of every counter-block write, which is
good for page 0xFFFFF too, and after ``INIT_BUSY`` fell it checked that each
page below ``INIT_PAGES`` held a zero block; it did not check that no other
page was written. No run uses page 0xFFFFF, and the controller model reads
a block that was never written as a zero block under the current counter
key, so the extra block changes no data that a run reads back. No run
measures how long the command takes.

The check
---------

The model now follows the command's next page in each slice from the
command's start (commit b9d8fd5). A zero counter block that reaches the
controller while the command runs must be the block of that page, and
there must be one left to write: a block at another page, out of order or
past ``INIT_PAGES`` fails the run. The model's other checks of the command
stand. The command's blocks are told apart from the drain's write-backs by
their zero content, as before.

Results
-------

=========================  =====================  ==================================================
Testbench                  RTL                    Outcome
=========================  =====================  ==================================================
4c7ad3a (before)           with the fault         run ``apb`` passes (``make bench-faults``, then
                                                  naming that run, reports the fault as surviving)
4e50acb                    design                 all twelve runs pass (``make bench``: 1.9 to 6.0 s
                                                  a run)
4e50acb                    with the fault         all twelve runs fail at the first command, ten
                                                  with "initialization wrote the counter block of
                                                  page fffff, expected page 00000" and ``miss`` and
                                                  ``protocol_traces`` (whose first command has
                                                  ``INIT_PAGES`` = 0) with "... after its 0 pages"
4e50acb, revision          revision               the revision's twelve runs pass (``make
                                                  bench-eco``, patches remade on the new base)
=========================  =====================  ==================================================

The first failure comes at cycle 953 to 962 in eleven runs and at cycle
9,199 in ``apb``, whose first command follows its register tests.

Commit 32fdfa8 then derived the count of unwritten pages from the
command's next page instead of a set of written blocks, with the same
reports: the twelve runs of both revisions pass, ``make bench-faults``
still catches the fault, and a trial fault (not kept) that ends the command
one page early fails with "left 1 of 64 counter blocks unwritten".

``make bench-faults`` builds the fault on its own copy of the RTL and runs
``+test=workload +seed=1``; it fails unless that run fails with the page
0xFFFFF report. It took 56 s (the Verilator build and a run that stops at
the first failure) and runs in ``make check``. Its script's self-test shows
a moved line, a missing or unknown field, a file outside ``rtl/``, a
surviving run, a run that fails for another reason and a missing status or
log each refused.

Not covered
-----------

* A fault that sent a nonzero block to a wrong page while the command runs
  would not be taken for one of the command's blocks by this check. The
  tag check would pass it if the tag is good, and the zero check after the
  command would pass it too when the page is at or above ``INIT_PAGES``.
  The model does not know when the drain, whose write-backs are legal,
  ends.
* No whole sign-off has run with the new testbench. ``make check`` runs
  sign-off's lock, design, bench, coverage and mutant checks at both levels
  with it, and they passed in the dry run of 4e50acb from a clean clone
  (518 s for the whole of ``make check``); ``make bench-sim`` was not run
  with it.

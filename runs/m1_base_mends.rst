Two base mends and the tests that show them
===========================================

Two defects were found in the base RTL that runs W4 to W7 had laid out and
signed off. Both were mended at their cause, and each has a test in the
testbench's own runs that fails on the RTL before the mend. Run M1 is the
testbench of commit 72d1db7 on the RTL of b1b64e1 (before the mends) and on
the mended RTL, in Verilator at seed 1.

Reads of the sequencer on a stale tracker answer
------------------------------------------------

The tracker registers its answer, so the answer in cycle t+1 belongs to the
question of cycle t. The sequencer's ``probe_settled`` was registered as
"the buffer asked about in cycle t equals the one asked about in cycle t-1"
and used in cycle t+1 with the question of that cycle. In the cycle after
one buffer's read was taken, the read buffer moved to the other buffer while
``probe_settled`` was still 1, and that buffer's read went out on the
previous line's answer. Writes to its line that still held tracker entries
then reached memory after the sequencer had read and checked the old line,
which failed against the snapshot's new minors and was left, so both writes
were lost (the read after the run returned zeros with the error).

The mend (763ab55) registers ``probe_settled`` as "a question was asked"
and sends a read only when the buffer asked about in the cycle before is
the buffer to be read, and an assertion checks that a read's address was
the question of the cycle before. The counter cache, the other user of the
query port that can preempt the sequencer, is held in its re-encryption
state for the whole run in both revisions, and the slot reads already
compared their pointer with the one asked about.

The test puts slice 3 of the ``reenc_lines`` run through the failing
sequence: page 0x50 with line 0 at minor 1 and line 40 at minor 127, not in
the counter cache, then two writes of line 1, a write of line 40 and a read
of line 1, back to back. The revision's testbench adds the same sequence
with the early start (line 40 at minor 123 on slice 4).

APB completions inside a core reset
-----------------------------------

The core reset cleared the bridge's acknowledge, read data and error two clk
edges after ``rst_n`` fell, while the ``pclk`` side still saw the old
acknowledge through its synchronizer for up to two ``pclk`` edges and took
the cleared result. A transfer completed inside the reset, and a read
returned 0. The same path broke the crossing's premise that the result
stays put while its synchronized qualifier can be seen.

The mend (a77f401) adds a reset synchronizer of ``rst_n`` on ``pclk``
(``u_core_pclk_reset_sync``) that holds back completions from the start of
a core reset until the core has left it, leaves the held result alone in a
core reset, loads the read data on the synchronized acknowledge alone and
drops the request with ``apb_pready``. The transfer is carried out again
after the reset. The crossing waiver's reason was rewritten to cover the
resets (ccdf2eb).

The ``resets`` run now fails on ``apb_pready`` = 1 at any ``pclk`` edge from
the second after ``rst_n`` falls until the 6th ``clk`` edge after it rises,
in every run, and reads ``REENC_LIMIT`` = 11 across a core reset that falls
at each ``clk`` edge of the transfer, from the setup phase to the
completion, expecting 11 or the reset value 1.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - RTL of b1b64e1
     - Mended RTL
   * - ``reenc_lines``
     - FAIL: ``slice 3: read of line 0001401 (slot 0) fails, the model
       expects its data``
     - PASS
   * - ``resets``
     - FAIL: ``apb_pready is 1 at pclk edge 3 of a core reset``
     - PASS
   * - ``resets`` with ``+max_errors=1000``
     - 22 reads cut by ``rst_n`` return 0; ``apb_pready`` is 1 at ``pclk``
       edge 2 (11 times), 3 (13) and 4 (2) of a core reset
     - PASS

The other ten runs pass on both. The revision's runs (``make bench-eco``)
fail in ``reenc_lines`` and ``resets`` on the revision's RTL without the
mends, including the early-start case on slice 4 (``read of line 0001481
reaches the controller before the re-encryption write of the line is
acknowledged``), and all twelve pass with them. ``make bench-eco`` on
commit 7ba4584, which carries the tests and the revision's patches onto the
mended RTL, passed all twelve revision runs (112 s in all, beside a whole
sign-off run).

The new ``resets`` phase takes the run from about 4 s to about 7 s, and
the twelve runs from about 53 s to about 55 s on a loaded machine, against
the 40 s that the bench check names (pending row ``bench_time``).

Sankuru-MEE design review
=========================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it, recomputed
its budgets, and reported only faults that they could show with a failing
case (R1 to R11). The plan was then corrected for every finding except R10.
Changes to the architecture made since are listed as A1 to A7. A second
review of the same kind, worked on paper with nothing run, gave S1 to S5. The
fix of S5, the counter-block check, was written into the specification and
the interface and then reviewed again in the same way, by a reviewer who had
only the requirements and those two documents (C1 to C7). The chapters of the
ECO revision in the specification and the interface were reviewed in the same
way, with the base chapters that they rely on (E1 to E18).

The last column names the testbench run (``+test=...``) or the flow run that
covers each row. Every testbench run named here passes at commit e8eef74's
RTL with the testbench of run W4. The runs marked "not built yet" do not
exist yet.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - ``ctl_req_ready`` falls in the cycle that a beat is shown. A slice
       that registers it sees the old 1 and loses the beat, or, if it holds
       each beat for the registered ready, sends a taken beat twice.
     - serious
     - The ready input of a sending channel steers its output register in
       the same cycle. Receiving channels take beats into two-entry skid
       buffers.
     - +test=backpressure, placed timing report rows of ``fab_rsp_ready``
       and ``ctl_req_ready``
   * - R2
     - With the lookup of line n+1 starting late in line n, a 150-cycle miss
       fetch idles the AES loop and a streamed workload gives 51.7 cycles a
       line.
     - serious
     - The lookup starts when a request enters, a miss is fetched at once,
       and the 50-cycle rate is promised for hits at 150 cycles of controller
       latency, with misses and re-encryption as bounded exceptions. The
       queue became eight line slots (A1).
     - +test=workload (FIGURE ``cycles_per_line``), +test=miss
   * - R3
     - A write that has taken its minor is still in the pad loop when
       another write overflows the page. The sequencer finds no tracker
       entry, reads the old line and fails it, and the write lands under the
       old major.
     - serious
     - A write takes its tracker entry when it takes its counter and frees it
       at the acknowledgement. The controller keeps the order of requests to
       one address.
     - +test=overflow, Murphi message model
   * - R4
     - A page with only line 0 written reports 63 false failures at each
       overflow, and a line written under another key slot is destroyed.
     - serious
     - A line with counter (0, 0) reads as zeros without a controller access
       and is re-encrypted as zeros. One key slot owns a page, and a line
       under another slot fails as specified. Failed lines are left as they
       are (S1).
     - +test=reenc_lines
   * - R5
     - One line written again and again overflows every 127 writes and then
       holds the loop for 6,400 cycles, about 100 cycles a line.
     - minor
     - The specification states the exception and its bound.
     - +test=overflow (prints the stall)
   * - R6
     - A dirty minor is lost at ``rst_n`` while its entry stays valid in
       SRAM, so the next write reuses the minor under the same key. SRAM
       also starts unknown.
     - serious
     - Valid, dirty and LRU bits in flops, key tables cleared by ``rst_n``,
       a core reset loses the secure region, and both macros have the
       project's own models.
     - +test=core_reset, four-state reset simulation (``make reset-sim``)
   * - R7
     - A core reset between the two beats of a write makes the controller
       take the next request's first beat as the write's second.
     - serious
     - The controllers and the fabric's partner share ``rst_n`` and drop
       transfers in flight, and no port accepts a transfer in reset.
     - +test=core_reset, +test=resets
   * - R8
     - Load slot 0, raise ``scan_en`` and shift: the key tables, round key
       and hash key come out on ``scan_out``.
     - serious
     - Key material is cleared in the first cycle of shift through a
       one-cycle delayed scan enable on its chains. Extended by S3.
     - Scan shift simulation of the placed slice (``make scan-sim``)
   * - R9
     - Counted from the clock port, a ``u_slice7`` controller output spends
       about 395 ps of clock insertion and misses 590 ps by about 230 ps.
     - serious
     - Port delays count from the mean clock arrival at the port registers,
       with every port register within 30 ps of it, a balanced trunk that
       enters at the middle of the north edge (run T7), and the top's
       registers delayed to match.
     - Flat timing script (``make flat-timing``, both levels' parasitics
       stitched at the slice pins), slow-corner port paths
   * - R10
     - One buffer a port is about 9,650 cells and 60 to 80 ps of the
       tightest paths.
     - serious as reported
     - Not taken. Sign-off requires a buffer at each switching port. The top
       estimate of 12,000 cells holds them, and the buffer delay stays in the
       budget table.
     - First synthesis (top cell count), flat timing script (``make
       flat-timing``)
   * - R11
     - The plan's registers are about 4,900 flops, so the cells need about
       4,100 um2, not 3,600.
     - minor
     - The slice core is sized at about 21,500 um2 (104 x 208 um).
     - First synthesis (area), floorplan utilization script

Architecture changes
--------------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - ID
     - Failing case
     - Severity
     - Change
     - Covered by
   * - A1
     - A write holds its place about 225 cycles, until the controller
       acknowledges it, so at 50 cycles a line about 4.5 lines are in flight
       and a four-entry queue idles the cipher.
     - serious
     - Eight line slots, each with a 512-bit line buffer updated by XOR in
       place. Responses leave in order.
     - +test=workload, +test=backpressure
   * - A2
     - A lookup that reads a counter block while the one before is still
       writing its minor back reads the old minor and reuses a pad.
     - serious
     - Lookups start when a request enters its slot and are serialized, the
       next starting after the previous one's macro write. A miss stalls the
       lookups behind it.
     - +test=ordering, +test=miss, Murphi pipeline model
   * - A3
     - Reformatting counter blocks between memory and the macros costs logic
       on the fill and write-back paths.
     - minor
     - Counter blocks are held in their memory format, macro ``k`` holding
       bits [128k +: 128]. Minors 9, 27 and 45 straddle two macros and are
       written in both.
     - +test=miss, +test=workload
   * - A4
     - A key load that takes effect while lines are in flight encrypts or
       checks a line with a mix of the old and the new key.
     - serious
     - A key load takes effect in each slice in one cycle, after the slice
       has drained.
     - +test=apb (key load), +test=ordering
   * - A5
     - Two writes to one line held behind the same older unsent read become
       sendable together. If the younger leaves first, a later read finds
       the older data under the younger counter and fails. Found by the
       Murphi message model.
     - serious
     - Data writes leave the slice in slot order, as data reads do.
     - +test=protocol_traces, +test=ordering, Murphi message model
   * - A6
     - A read of line L waits behind an older write while a younger write
       overflows L's page. The sequencer rewrites L under the new major
       before the read is sent, and the read then fails. Found by the Murphi
       message model.
     - serious
     - The sequencer starts only when no older slot holds an unsent read.
     - +test=protocol_traces, Murphi message model
   * - A7
     - The slice synthesizes to 52,285 cells with 14,753 registers, against
       the plan's 28,000 and 5,000, because the line slots and sequencer
       buffers hold 5,120 bits of line data.
     - minor
     - The slice outline grows to 126 x 252 um at 46% and the block to about
       1,110 x 272 um. ``ROUND_STAGES`` stays at 1, nearest the estimate
       (57,672 cells at 2).
     - Runs S1 and S2

A1 to A7 are not among the second review's cases.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - ID
     - Failing case
     - Severity
     - Fix and status
     - Covered by
   * - S1
     - A line that fails during re-encryption is re-tagged under the new
       counter and stored with its tag inverted. An attacker inverts the
       stored tag back and the line verifies, so data can be forged.
     - serious
     - Fixed in the specification before the RTL: a failed line is not
       written back, and its old ciphertext and tag fail every later read.
     - +test=reenc_lines
   * - S2
     - A read also waits for younger writes to its address, which hangs the
       slice or returns a false integrity error.
     - serious
     - Fixed: reads wait only for older tracker entries, and a younger write
       is held until the older read has been sent.
     - +test=ordering, Murphi message model
   * - S3
     - The AES key can be shifted out through the cipher state, which holds
       the input XOR K0 one cycle after a block enters. Bus stages and the
       hash accumulator also hold key-derived values.
     - serious
     - Fixed: shift entry also clears the cipher and hash state, the hash
       input buffer, every line buffer and mask, the snapshot, and every
       register-bus and APB stage that carries key words.
     - Scan shift simulation of the placed slice (``make scan-sim``), whose
       first run found the tag masks, the snapshot and the hash input buffer
       on the plain scan enable; they now clear too. The top's chains are
       not simulated yet.
   * - S4
     - Initializing the counters under a key that was already used repeats
       its pads.
     - serious
     - Fixed: the initialization command clears every key slot in the top
       and the slices and invalidates the counter cache without write-back.
       The interface requires new keys afterwards.
     - +test=ordering (initialization during traffic), +test=core_reset
   * - S5
     - Counter blocks are fetched without a check, so a zeroed block makes
       written data read as zeros and lets the next write reuse a pad.
     - serious
     - Fixed after RTL freeze, in the specification first and then the RTL:
       every counter block carries a tag under a fifth key slot (the counter
       key), computed on every write-back and checked on every fetch before
       its counters are used (see the counter-block check). Replay of an
       older block with its own valid tag stays undetected, and is stated in
       the specification, the interface and the integration notes.
     - ``+test=counter_tamper``

Review of the counter-block check
---------------------------------

The reviewer worked these cases through the two documents: a tampered block,
a zeroed block, the tag, the major or one minor changed alone, an eviction
racing a fetch, the initialization command, a core reset in mid-fetch and
mid-write-back, a re-encryption around a failure, data-key and counter-key
reloads, and the replay of an older block. The tampered, zeroed and
single-field cases, the same-page race, the core resets, the re-encryption
cases, the key reloads outside the initialization command and the separation
of cipher inputs were found sound.

.. list-table::
   :header-rows: 1

   * - ID
     - Failing case
     - Severity
     - Fix and status
     - Covered by
   * - C1
     - After a core reset the counter key is zero. If the initialization
       command runs before slot 4 is loaded, ``H`` = 0 makes every hash zero,
       so the tags no longer depend on the blocks.
     - serious
     - Fixed: the top refuses the command with ``apb_pslverr`` unless slot 4
       has been loaded with a nonzero hash key since the last command or
       reset. The reset procedure in the interface now loads the counter key
       first.
     - +test=counter_tamper (refused command), +test=apb
   * - C2
     - A dirty victim's write-back reads its block from the macros. If the
       fetch of another page were sent first, its fill could overwrite the
       victim's way before the write-back's beats left, and the victim's
       page would be written back with the other page's counters under a
       valid tag.
     - serious
     - Not a fault of the RTL, which sends the fetch only after both beats
       of the write-back, but the documents did not say so. The rule is now
       in the specification's counter-block check.
     - +test=miss, +test=counter_tamper
   * - C3
     - Replay of an older block with its valid tag rolls a page's counters
       back, and a block recorded under a counter key that survives the
       initialization command could be replayed across commands.
     - serious
     - Accepted as a stated limit within one counter key's period (replay
       needs a counter tree). Across commands it is closed, because each
       command needs a freshly loaded counter key (C1). The opening claim of
       the specification now names the exception.
     - Stated limit, not tested
   * - C4
     - A key load that reaches a slice while the initialization command
       drains is made effective and then cleared by the command, so traffic
       afterwards runs under a zero key.
     - serious
     - Fixed: a slice holds a key load until its command has ended, and the
       command no longer clears the load's staged words, which the first fix
       still did (found by the testbench, fixed in e8eef74). The interface
       forbids ``CTR_BASE`` and ``INIT_PAGES`` writes while any slice shows
       ``INIT_BUSY``, which the RTL does not enforce.
     - +test=counter_tamper (a key load during the initialization command)
   * - C5
     - With a deterministic tag, two written-back versions of one page with
       equal hashes would give away an equation in ``H``. With only 56 hash
       bits in the cipher input such a pair is expected after about 2^28
       write-backs.
     - moderate
     - Fixed: all 64 hash bits enter the cipher input, and the bound of
       about N^2 / 2^65 is stated in the specification.
     - Reasoned, not tested
   * - C6
     - The interface alone did not tell software how to recover, or that
       ``FAIL_COUNT`` also counts failed fetches.
     - moderate
     - Fixed in the interface: the recovery procedure and the counting rule.
       A register with the failing page is not added.
     - Document only
   * - C7
     - ``INIT_BUSY`` with ``INIT_PAGES`` = 0, stale slot counts, and the
       performance section's miss cost were unclear or out of date.
     - minor
     - Fixed in the documents.
     - Document only

Review of the ECO revision
--------------------------

The reviewer worked cases through overflow headroom, counter exhaustion,
ordering and the model of the revision, and integrity status. Each finding was
then checked against the base RTL, the sketch of the overflow-headroom RTL
and the integrity-status patch before the documents were changed. Two
findings were wrong in part (E9 and E11), and the documents now say what
the RTL does. The revision's RTL for overflow headroom is not written yet,
so most rows name the revision's testbench as the cover to come. The
revision's +test=integrity, named below, passes on the sources patched for
integrity status.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - ID
     - Failing case
     - Severity
     - Fix and status
     - Covered by
   * - E1
     - Whether a write at 124 starts its page depends on when another
       write's tracker entry is freed, or when a key load or the
       initialization command reaches the slice, against the write's
       lookup. No port shows either, yet the interface stated the rule as
       if it were fixed.
     - high
     - Fixed in the interface. The outcome is given at the ports for a
       write's interval, from its first ``fab_req`` beat to its first
       ``ctl_req`` beat: a start when an older write to the page is
       acknowledged after the interval and nothing else is in progress, no
       start when every older write has completed before it, and a free
       outcome otherwise, which a testbench must accept.
     - To be covered by the revision's testbench
   * - E2
     - "The first cycle after the trigger" read as cycle 6, the cycle of the
       minor's write-back, so the re-read could return the old word, the
       snapshot would miss the triggering write's minor and the sequencer
       would fail and leave its line.
     - high
     - Fixed. In the base RTL the write is registered into the macros at the
       end of cycle 5 with the counter and stored in cycle 6, and the base
       table now says so. The re-read is registered at the end of cycle 6,
       the next macro access, and the grant comes no sooner than cycle 11.
     - Pipeline model of the revision (``make model``), with a re-read
       missing and one at the write's edge as planted bugs
   * - E3
     - With a stopped cache counted as idle, or a registered stall test kept
       through cycles that are not idle, the previous run's position (64)
       admits an unpassed line just after the renewal.
     - high
     - Fixed. A stopped cache is not idle up to and including the renewal
       cycle, and the test is registered as a stall in every cycle in which
       it is not computed. The position stays reset at the renewal, where
       the RTL resets it, which is safe under these two rules.
     - Pipeline model of the revision, with both slips as planted bugs
   * - E4
     - A key load during a run waits for a request in a slot whose line is
       not yet passed. Read literally, the slice takes no lookup after word
       5, so the drain never ends.
     - high
     - Fixed in both documents and in the base text. A load or the
       initialization command stops only the intake into the line slots, as
       the RTL does, and every request already in a slot is drained. The
       message model of the revision now has a key load.
     - Message model of the revision (``make model``), with the literal
       reading as a planted bug, which deadlocks; a directed key load with
       waiting requests to be covered by the revision's testbench
   * - E5
     - The end of a re-encryption was not defined. Whether the sequencer's
       last tracker entry can start a second run, and when other pages
       resume, depend on it.
     - high
     - Fixed in both documents. A run ends once line 63 is passed and every
       write of the run is acknowledged, as the base sequencer does.
       ``REENC_BUSY``, ``REENC_PAGES``, the grant and the waiting requests
       follow from it, and the sequencer's writes never answer the trigger
       test.
     - Message model of the revision; to be covered by the revision's
       testbench
   * - E6
     - A failure counted during the APB write that clears the record may or
       may not stay recorded, and the interface decided only the core cycle
       of the clear, which no port shows.
     - high
     - Fixed in the interface. A failure seen at ``fab_rsp`` before the
       write's setup phase is cleared, one counted after ``apb_pready`` is
       recorded, and between them the outcome is free. Software compares
       ``FAIL_COUNT`` before and after the clear.
     - +test=integrity on the revision (failure in the cycle of the clear)
   * - E7
     - At R = 2 the run is set by the sequencer's two line buffers, at least
       96 cycles a line, not by the cipher, so 3,200 cycles, the 80% hash
       load and the bound of 6,400 beside a stream do not hold.
     - medium
     - Fixed in the documents. The run length is derived from both bounds,
       6,400 cycles at R = 1 and about 6,150 at R = 2, and the figures
       beside a stream and the grant wait at R = 2 are marked to be
       measured.
     - +test=overflow with ``ROUND_STAGES`` = 2 on the revision, not built
       yet
   * - E8
     - A key load can wait for the re-encryptions of all eight slices one
       after the other, far longer than the "several microseconds" stated.
     - medium
     - Fixed in the interface's base text, since the bound holds for both
       revisions: about 54,000 cycles with one re-encryption a slice and up
       to about 430,000 with one for every line slot, with ``apb_pready``
       low throughout.
     - Reasoned, not tested
   * - E9
     - The record would take a failed re-encrypted line's offset from the
       sequencer's last write, line 4 where line 5 failed.
     - medium
     - Not a fault of the RTL. The sequencer's write address is formed from
       the line index of the buffer being written or left, so in the cycle
       of the failure it names the failing line, and the integrity patch
       needs no change. The specification now says so.
     - +test=integrity on the revision (line 1 fails after line 0 is
       rewritten, and line 1 must be recorded). It passes on the patch and
       fails with the source moved to the line before.
   * - E10
     - The registered stall test would add a cycle to every lookup, so a hit
       would reach the cipher in 6 cycles, the limit.
     - medium
     - Fixed in the specification. Outside a run the test is not used and
       the hit latency stays at 5 cycles. During a run a passed line takes
       6 cycles.
     - +test=workload on the revision; the run case to be covered by the
       revision's testbench
   * - E11
     - The cost table had a 6-bit position compare for a position of 0 to
       64, no row for the position counter, and none for a write at 127
       during a run.
     - medium
     - Fixed in part. The compare is against the 7-bit position. The
       counter is the sequencer's line pointer, which the base already has,
       and a write at 127 during a run takes the base's stop, so both rows
       add no cell. The patch then measured 6 flops and 87 cells of added
       logic, plus 32 to 64 cells to rebuild the tracker's page match in the
       routed base: 119 to 151 cells in all.
     - The revision's synthesis of the added logic alone
   * - E12
     - "The read's is recorded first, then the counter block's" reads as if
       later failures overwrite the first.
     - low
     - Fixed in both documents: only one failure is recorded, chosen in that
       order.
     - +test=integrity on the revision (read and counter block in one
       cycle)
   * - E13
     - With ``fab_rsp_ready`` low, ``FAIL_SEEN`` and ``FAIL_COUNT`` show a
       read's failure before ``fab_rsp_error`` is seen, which only the
       specification said.
     - low
     - Fixed in the interface, with the two-cycle distance when the port
       takes responses at once.
     - +test=integrity on the revision (read held)
   * - E14
     - A read of a passed line that failed verification is sent at once and
       fails, which the interface did not say.
     - low
     - Fixed in the interface.
     - To be covered by the revision's testbench
   * - E15
     - With ``FAIL_COUNT`` at 255 the advice to count failures since the
       clear gives 0.
     - low
     - Fixed in the interface.
     - Document only
   * - E16
     - "Usually" in the row of two pages at 124 is no outcome that a
       verifier can check.
     - low
     - Fixed in the interface: the waiting write is tested under the general
       rule, with the end of the first run in its interval.
     - To be covered by the revision's testbench
   * - E17
     - The revision adds 16 flops a slice to the chains, and the chain
       lengths that the scan shift simulation needs were not restated.
     - low
     - Fixed in the specification: the revision adds 15 flops a slice,
       spread so that four chains hold 1,897 flops and four 1,898 (the
       base's 1,895 and 1,896 of run W5). The integrity-status layout of
       run E2L still puts its nine flops into chain 0.
     - Scan shift simulation of the revision, to be run on its layout (E2L
       ran it on the integrity status alone)
   * - E18
     - A correct design can exceed the 12,800 cycles of the trace "Slots keep
       their priority on the cipher", which leave out the first read and the
       last acknowledgement.
     - low
     - Fixed in the specification: 13,200 cycles from the sequencer's first
       read to its last acknowledgement at a 150-cycle controller.
     - +test=protocol_traces on the revision, to be written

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
only the requirements and those two documents (C1 to C7).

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

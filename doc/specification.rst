Sankuru-MEE specification
=========================

Sankuru-MEE encrypts and authenticates the secure region's traffic between
an inference accelerator's fabric and its eight LPDDR5X channel controllers.
The block is built in ASAP7 for a 1.1 GHz core clock. Its top level,
``mee_top``, holds the APB register file, the key table and the
re-encryption limiter, and instantiates the hardened partition ``mee_slice``
eight times in a row (``u_slice0`` to ``u_slice7``, west to east). Slice
``s`` serves channel ``s`` and works apart from the others.

A slice takes 64-byte line reads and writes from its fabric port and issues
the encrypted lines, each with a 56-bit tag, on its controller port. Every
line is encrypted with AES-128 in counter mode under the key slot that the
request names. The counter of a line is its page's 64-bit major and the
line's own 7-bit minor. Every write increments the minor, so a pad is never
used twice under one key, unless an older counter block is replayed in
memory (see the counter-block check). The tag is a polynomial hash of the
ciphertext, the line's address and its counter, masked by a fifth AES block.
Counter blocks carry a tag of their own under a separate counter key.

The ports, registers, data formats and the outcome of every case where
requests meet are given in the interface document (Sankuru-MEE interface).
This document describes how the block produces them, and the sizes, budgets
and structures that the implementation must keep. Figures that only a run can
give are marked "to be measured", with the run that gives them.

Slice
-----

Requests enter one of eight line slots. Each slot holds one request, its
512-bit line buffer and its tag mask until the response has left. Responses
leave in request order, so the slots are freed in order.

A write arrives as two beats and its plaintext fills the slot's buffer. Its
counter-cache lookup increments the line's minor and takes a write-tracker
entry. The pad generator then computes five blocks for the line: four pads,
which are XORed into the buffer in place to give the ciphertext, and the tag
mask. The line hash takes the ciphertext words as they appear. The slice
sends the ciphertext and tag to the controller, and answers the fabric when
the controller acknowledges the line, which frees the tracker entry and the
slot.

A read arrives as one beat. Its lookup finds the line's counter and leaves it
unchanged. A line whose counter is (0, 0) has never been written, and the slot
answers with zeros at once, without a controller access. Otherwise the
controller read is sent as soon as no older tracker entry holds the address.
The pads and the returned ciphertext are XORed into the buffer in whichever
order they arrive, and the ciphertext also goes through the hash. The
computed tag is compared with the stored tag, and the slot returns the
plaintext, or zeros with ``fab_rsp_error`` when they differ.

.. list-table:: Slice units
   :header-rows: 1
   :widths: 18 14 68

   * - Unit
     - Module
     - Function and key figures
   * - Fabric interface
     - ``fab_if``
     - Request and response channels, two 256-bit beats a line.
   * - Port stages
     - ``skid_buffer``, ``send_port``
     - Two-entry skid buffer on each receiving channel, and an output
       register loaded under the ready input on each sending channel.
   * - Request control
     - ``slice_ctrl``
     - Eight line slots, each with a line buffer and a 64-bit mask.
       Runs accept, lookup, pad job, combine, hash job, compare and respond.
   * - Line buffer
     - ``line_store``
     - One a slot. 512 bits in four 128-bit banks behind clock gates,
       updated by XOR in place.
   * - Counter cache
     - ``ctr_cache``
     - 64 sets, 4 ways, pseudo-LRU, write-back. Tags in two
       ``fakeram7_64x28`` (two 14-bit ways an entry), counter blocks in four
       ``fakeram_256x128`` addressed by {set, way}. Valid, dirty and LRU bits
       in flops. A hit delivers the counter at the cipher input in 6 cycles.
   * - Pad generator
     - ``aes_pad``
     - AES-128 encrypt only, key expanded on the fly, ``ROUND_STAGES`` (R)
       round stages in the loop. 10 / R cycles a block, 50 / R a line.
   * - Line hash
     - ``line_hash``
     - Horner hash in GF(2^64), ten steps of two cycles a line, 20 cycles.
   * - Write tracker
     - ``wr_tracker``
     - 16 entries, page and line offset compared apart.
   * - Re-encryption sequencer
     - ``reenc_seq``
     - 512-bit snapshot of the old counters, 64 lines a page, 6,400 cycles a
       page at R = 1. Also writes the zero counter blocks of the
       initialization command.
   * - Slice registers
     - ``slice_regs``
     - Copy of the four data key slots and the counter key, the copies of ``CTR_BASE`` and
       ``INIT_PAGES``, ``SLICE_STATUS`` and the counters.
   * - Macro wrappers
     - ``ram_256x128``, ``ram_64x28``
     - The project's own behavioral models stand behind them, because the kit
       ships none for the 64x28 and its 256x128 model ORs each write into the
       old word.

Line slots
~~~~~~~~~~

Eight slots replace the four-entry request queue of the first plan, because
a write holds its place until the controller acknowledges it. With the
controller answering in 150 cycles, a write is held for about 6 cycles of
lookup, 50 of pads, the hash's last steps, 2 beats out, 150 cycles of
acknowledgement and its response, about 225 cycles in all. At one line every
50 cycles that is 4.5 lines in flight, so four places would idle the cipher,
and eight give 400 cycles. A read is held for a shorter time, about 185
cycles, since its controller access starts before its pads.

At R = 2, eight slots cover only 8 x 25 = 200 cycles of a write's 225, so a
stream of writes is expected to reach about one line every 225 / 8 = 28
cycles, not 25. The figure at R = 2 is to be measured by +test=workload run
with ``ROUND_STAGES`` = 2.

Counter cache
~~~~~~~~~~~~~

A page's counter block is 512 bits: the major in bits [63:0] and minor ``i``
in bits [64 + 7i +: 7]. It is held in the four data macros in that memory
format, with macro ``k`` holding bits [128k +: 128], so a fill from the
controller and a victim write-back move the two beats without reformatting.
Minors 9, 27 and 45 straddle two macros and are written in both. The set is
``addr[11:6]`` and the tag ``addr[25:12]``.

The lookup of a request starts when it enters its slot. Lookups are
serialized: the next one starts after the previous one's macro write, which
removes the read-modify-write hazard inside the cache. A hit takes these
cycles:

.. list-table:: Counter-cache hit
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Action
   * - 1
     - The set address is registered into the two tag macros.
   * - 2
     - The four ways are compared with the valid bits and the hit way is
       registered.
   * - 3
     - {set, way} is registered into the four data macros.
   * - 4
     - The major and the line's minor are selected from the 512 read bits
       and registered, together with the 128-bit words that hold the minor.
   * - 5
     - The pad input is registered at the cipher, with the minor incremented
       for a write.
   * - 6
     - For a write, the macros store the word (or both words) holding the new
       minor, which was registered into them whole at the end of cycle 5
       together with the counter at the cipher, and the entry is marked
       dirty. The next lookup can start in this cycle.

The macros have no write mask, which is why cycle 4 keeps the whole words.
The macros read in 218 ps, or 240 ps with the 10% derate that their
typical-only views get. Cycle 4 then leaves 909 - 240 - 27 = 642 ps, less the
register's setup, for the 64-to-1 minor select. Because the lookup takes 6
cycles and a line 50, the lookups stay ahead of the cipher on hits.

A miss stalls the lookups behind it. A dirty victim is read out and written
back as a counter-block write, which takes a tracker entry. The fetch of the
new block waits for every older tracker entry on its address, then fills the
four macros, and the lookup is repeated. The cost of a miss is the fetch's
round trip less the lead that the slots have built up, and is to be measured
by +test=miss.

Counter-block check
~~~~~~~~~~~~~~~~~~~

Every counter block that leaves the slice carries a 56-bit tag, and every
block that is fetched is checked before any of its counters is used. The tag
binds the block's 512 bits and its controller address under the counter key,
a fifth key-table entry (slot 4) that no data line uses. It is computed in two
steps with the data lines' own hash and cipher:

1. The hash absorbs ten words under the counter key's ``H``: the block's eight
   64-bit words, the block's address word and a zero word.
2. The cipher encrypts the 64-bit hash, placed with the block's address and
   block index 5, under the counter key's AES key. The low 56 bits of the
   result are the tag.

Both layouts are in the interface document. Because the cipher's input holds
the hash and not a counter, the tag is a deterministic function of the block
and its address, and no nonce is needed. A forger must find a second block
with the same 64-bit hash without knowing ``H``, which succeeds with a
probability of about 10 / 2^64 a try. Two written-back versions of one page
with equal hashes would give away an equation in ``H``, and after N
write-backs of one page under one counter key such a pair exists with a
probability of about N^2 / 2^65 (N = 2^24 gives 2^-17). The counter key is
therefore replaced with every initialization command, which the top enforces.
Block index 5 and the separate key keep every counter-block input apart from
every pad input.

The write-back of a dirty victim reads the block from the data macros, runs
both steps and then sends the block with the tag on its second beat. The
fetch of the new block is sent only after both beats of the write-back have
been sent, so the fill can never overwrite the victim's way before its block
has left, whatever the two addresses. The tracker entry is taken when the
victim is chosen, as before, so a fetch of the same block still waits for
the write-back's acknowledgement. A fetch fills the
victim's way in the data macros as the beats arrive and feeds the same beats
to the hash, then runs the cipher step and compares. Only a block that matches
gets its tag written and its way marked valid, after which the lookup is
repeated. A block that fails leaves the way invalid, and the lookup ends with
a failed counter instead of a hit:

* A read with a failed counter sends nothing to the controller and answers
  with zeros and ``fab_rsp_error`` on both beats.
* A write with a failed counter takes no minor and no tracker entry, gets no
  pads and is not sent. Once its second beat is in, it is answered with
  ``fab_rsp_error`` = 1.
* ``FAIL_COUNT`` counts the failed fetch once. Every later access to the page
  misses, fetches the block again and fails again, and each of those fetches
  counts.

The steps share the hash and the cipher with the line slots. The hash takes
the block as one more ten-step job behind those already queued. The cipher
takes the counter-block input ahead of any slot's block, since every lookup
waits behind the miss, so the step waits at most for the loop's block in
progress, 10 cycles at R = 1. A clean miss gains the hash and cipher steps of
its fetch, about 20 + 10 cycles and the waits for the two units, and a dirty
miss gains the same again for its write-back. The miss cost before and after
the change is measured by +test=miss and +test=counter_tamper.

The check cannot detect the replay of an older block with its own correct
tag, because the tag binds no version. Such a replay rolls the page's
counters back, so its pads can repeat and older data reads back without
error. Detecting it needs a tree of counters up to a root kept on chip, which
this design does not have. Because every initialization command needs a new
counter key, a block recorded before a command fails after it, so a replay
works only within one counter key's period.

AES loop and throughput
~~~~~~~~~~~~~~~~~~~~~~~

The pad generator is the basic iterative architecture of "Comparison of the
Hardware Performance of the AES Candidates Using Reconfigurable Hardware"
(section 4.2), with the Rijndael round of its section 6.3.1 and the key
expanded one round at a time beside the state. A block enters the loop as
its input XOR K0 in the same edge that the previous block's tenth round
leaves, so a block holds the loop for exactly 10 cycles. At R = 2 two blocks
circulate through two round stages, each stage with its own key step (the
outer round pipelining of section 4.4). Counter mode lets any block be
computed in any order (section 4.1.3), which is what allows this. The
cipher input layout is in the interface document.

A line needs five blocks, so the loop is busy for 5 x 10 / R cycles a line:
50 cycles at R = 1. At 909 ps a cycle that is 64 B / 45.45 ns = 1.41 GB/s a
slice, the secure region's budgeted share of a channel. Every other unit has
room: the hash needs 20 cycles a line, each port two beats, and the counter
cache at most four macro accesses. Note that the loop is the bottleneck with
no idle cycle to spare, and the throughput goal is 50 cycles a line exactly.
The figure is measured as ``cycles_per_line`` by +test=workload, which streams
hits across many cached pages with a 150-cycle controller model.

The rate holds for counter-cache hits with the controller answering within
150 cycles. A miss costs its fetch's round trip, as above. A re-encryption
holds the loop for 64 lines x 10 blocks x 10 / R cycles, 6,400 cycles at
R = 1. One line written repeatedly overflows every 127 writes, which gives
(127 x 50 + 6,400) / 127, about 100 cycles a line, for that pattern.

Line hash
~~~~~~~~~

The hash absorbs ten 64-bit words a line (eight ciphertext words, then
{slice, minor, line address}, then the major) as ``h = (h ^ w) * H`` in
GF(2^64). Each step is a two-stage registered pipeline. The first stage adds
the word to the accumulator and forms two 32 x 64 half products, and the
second joins and reduces them into the accumulator. A step therefore
completes in two cycles and a line takes 20 cycles. The tag is
``(h ^ mask[63:0])[55:0]``. The polynomial and word layout are in the
interface document.

Ordering
~~~~~~~~

The slice keeps these rules, from which the outcomes in the interface
document follow:

* Responses leave the fabric port in request order, and the controller
  returns its responses in request order.
* A data write takes a tracker entry when it takes its counter, and a
  counter-block write-back when its victim is chosen. The entry is freed by
  the controller's acknowledgement.
* A read sent to the controller, data or counter block, waits only while an
  older tracker entry holds its address. Younger writes never hold it.
* A write is not sent to the controller before an older, unsent read of its
  line. The controller keeps the order of requests to one address.
* Data reads leave in slot order among themselves, and so do data writes, so
  two writes to one line never pass each other, even when both were held
  behind the same read.
* The sequencer starts a re-encryption only when no older slot holds an
  unsent read, so it never rewrites a line that an older read still waits
  for.
* Lookups are serialized, a miss stalls the lookups behind it, and a full
  tracker stalls the write's lookup and everything behind it.
* A page under re-encryption is locked in the cache, and no new request
  enters the lookup until the re-encryption ends.

The counter and write ordering is the block's main hazard, since a stale
counter reuses a pad. It is checked with two small Murphi models (``make
model``): one of the messages between request control, cache, tracker,
sequencer, limiter and controller, with two lines, two pages and one set, and
one of the cache's lookup pipeline cycle by cycle. They check that no (key,
counter, address) is used for two different writes, that every read is
decrypted with the counter it was written with, response order and deadlock.
The last run of ``make model`` explored 3,904,988 states of the message model
in 52 s and 11,776,555 states of the pipeline model in 146 s, with no error and
every cover reached. The message model has three slots, two tracker entries,
one cache way, two pages of two lines, minors 0 to 2 and five requests; it
leaves out key loads, initialization during traffic, tampering and
back-pressure, and models the limiter at a limit of 1 with one competitor. The
pipeline model has one set of two ways and two data macros, and an abstract
sequencer. The message model found the last two rules above, which the first
version of the rules lacked; each of its counterexamples is replayed by the
testbench run ``+test=protocol_traces``. The decisions that writing the models
forced are listed in Sankuru-MEE models, "Rules decided for the models".

Re-encryption
~~~~~~~~~~~~~

A write whose minor is 127 waits, and the slice raises ``reenc_req``. On
``reenc_gnt`` it copies the old major and 64 minors into the sequencer's
512-bit snapshot and writes the new block (major + 1, minors 0) into the
cache, where the entry stays locked. For each line in turn the sequencer
asks the tracker whether an entry holds the line. The answer is registered,
so the read of the line is sent only on a clear answer for that same line,
asked in the cycle before. The sequencer then verifies and decrypts the line
under the snapshot, encrypts and tags it under the new counter, and writes
it. A line whose old counter is (0, 0) is not read and is written as
encrypted zeros.
The sequencer uses the triggering write's key slot.

A line that fails verification is not written back. Its old ciphertext and
tag stay in memory and fail every later read, because its counter has moved
on. It counts in ``FAIL_COUNT``. Writing it back re-encrypted with its tag
inverted would not be safe, because an attacker who inverts the stored tag
again then holds a valid line of forged data.

When the last line is done and the controller has acknowledged every write
of the page, the grant is released and the waiting write proceeds with
minor 1.

The top grants at most ``REENC_LIMIT`` re-encryptions at once, round-robin,
treating 0 as 1.

Keys and initialization
~~~~~~~~~~~~~~~~~~~~~~~

A key load reaches every slice as six words on the register bus. The slice
holds the words apart until word 5 arrives, then stops taking new requests
from the fabric port into its line slots. It waits until every request
already in a slot has completed and no re-encryption uses any key, and then
makes the slot take effect in one cycle, so a line never mixes keys.

The initialization command clears the four data key slots, in the top and in
every slice, and invalidates the counter cache without write-back. The sequencer
then writes zero counter blocks to pages 0 to ``INIT_PAGES`` - 1. Because
every counter starts again from zero, every key loaded afterwards must be new,
or its pads would repeat.

The counter key (slot 4) is not cleared by the initialization command,
because the command tags the zero counter blocks that it writes under it. The
top refuses the command unless slot 4 has been loaded with a nonzero hash key
since the last command or core reset, so every command runs under a freshly
loaded counter key. For each page the command runs the hash and cipher steps
of a zero block at that page's address, then writes the block and its tag.
The next page's steps start only after both beats have been sent, so a page
takes 41 cycles. A core reset clears the counter key with the other
slots. A key load that reaches a slice during the command waits until the
command has ended, so the command's clear never undoes it.

Resets
------

Each clock domain has its own reset, ``rst_n`` for ``clk`` and ``presetn`` for
``pclk``. Each asserts asynchronously at its ``reset_sync`` and is released
through its two stages. The reset synchronizers are the only flops with an
asynchronous clear, since ASAP7 scan flops have none, and every other flop
resets synchronously. The core reset reaches every slice through the same
number of flops, so all slices leave reset in one cycle.

A core reset clears the counter cache's valid, dirty and LRU bits, every key
table, the trackers, the slots and every buffer, the limiter and the
registers. The macro contents are left, but unused, so the secure region is
lost and software must initialize it again. The controllers and the fabric's
partner share ``rst_n`` and drop transfers in flight. An APB reset alone
clears only the bridge's ``pclk`` side, and the four-phase handshake returns
to idle on both sides. While a domain is in reset its ports accept nothing and
present no valid beat.

The bridge takes ``rst_n`` through a third ``reset_sync``, on ``pclk``, which
asserts at once and releases on the second ``pclk`` edge after ``rst_n``
rises. It holds back APB completions from the start of a core reset until the
core has left reset, and a transfer in progress completes after the core has
performed it again. The core reset leaves the bridge's held read data and
error as they are, because the ``pclk`` side can still see the acknowledge
from before the reset for two edges and take the data then.

The minimum lengths and the first accepted transfer are given in the
interface document. +test=resets runs each reset at its minimum length, alone
and together, in mid-traffic and in each cycle of an APB transfer.

Top level
---------

.. list-table:: Top-level units
   :header-rows: 1
   :widths: 20 16 64

   * - Unit
     - Module
     - Function
   * - APB bridge
     - ``apb_bridge``
     - ``pclk`` side of APB, four-phase request and acknowledge to the core
       through ``sync_2ff`` wrappers, address and data held while qualified.
       The request falls on ``apb_pready``, a cycle after the result is taken.
   * - Register file
     - ``mee_regs``
     - Global control and status, ``REENC_LIMIT``, ``CTR_BASE``,
       ``INIT_PAGES`` and the write-only key table of five slots (four data
       slots and the counter key) of 128-bit AES key and 64-bit hash key.
   * - Key loader
     - ``key_loader``
     - Sends a slot over the ``reg_`` bus to all eight slices.
   * - Re-encryption limiter
     - ``reenc_limit``
     - Counts grants, round-robin among ``reenc_req[7:0]``.
   * - Resets
     - ``reset_sync``
     - One synchronizer a domain, and one of ``rst_n`` on ``pclk`` for the
       bridge.
   * - Slices
     - ``mee_slice``
     - Eight instances, hardened once.
   * - Port buffers
     - (cells)
     - One buffer at each block port, about 9,700.

The register bus (``reg_valid``, ``reg_write``, ``reg_addr[5:0]``,
``reg_wdata[31:0]`` in, ``reg_rvalid``, ``reg_rdata[31:0]`` out) is registered
at both ends and carries one access at a time.

Clocking
--------

``clk`` enters on the north edge, in the channel between ``u_slice3`` and
``u_slice4``, and runs in a balanced trunk along the north strip, dropping to
each slice's ``clk`` pin, all eight within 10 ps of each other. The farthest
pin is then about 540 um from the port instead of about 1,080 um from the
west end. The top's own ``clk`` registers are delayed to the slices'
insertion delay, as the slices' timing views give it, so that top and slice
registers share one mean arrival. SRAM clock pins hang on the register tree.
``pclk`` enters at the west end and serves only the bridge there.

Port delays count from the mean clock arrival at the port registers of their
domain, not from the clock port, so clock insertion is not part of any port
budget. The 5% derates still act on it: sign-off credits no common clock path
between a port's reference register and the register that captures, so each
picosecond of clock latency costs about 0.1 ps of the window that setup and
hold share on a port path. This is why the clock enters in the middle of the
block. What the budget must then hold is each port register's skew from that
mean. Every port register, in the top and in all eight slices, must lie within
30 ps of it. The flat timing script measures this (``make flat-timing``).
In run W3 every port register lies within 21.3 ps of it at SS and 12.6 ps
at FF.

Every ``ctl_`` and ``fab_`` input of a slice is registered within a few
microns of its pin, and every output comes from a flop. Receiving channels
(``fab_req``, ``ctl_rsp``) take beats into a two-entry skid buffer, because
their registered ready falls a cycle late. On sending channels the ready
input (``fab_rsp_ready``, ``ctl_req_ready``) steers the output register's load
in the same cycle, through the clock gates of that bank. These two are the
only pin paths with logic, and they have their own rows in the placed timing
report.

Timing budgets
~~~~~~~~~~~~~~

The core period is 909 ps with 27 ps setup uncertainty, 5% OCV on cells and
nets and 10% on the macros. The slice's share of a port path is the period
less the slice SDC delay and the uncertainty.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 22 13 20 15 30

   * - Path
     - Block budget
     - Top share
     - Slice SDC delay
     - Left inside the slice
   * - Controller in or out
     - 590 ps
     - 60 ps (port buffer, 5 um)
     - 590 + 60 = 650 ps
     - 909 - 650 - 27 = 232 ps
   * - Fabric in or out
     - 410 ps
     - 80 ps (port buffer, north strip)
     - 410 + 80 = 490 ps
     - 909 - 490 - 27 = 392 ps
   * - ``reg_``, ``reenc_``, ``rst_n``
     - register to register
     - up to 500 ps along the strip
     - 500 ps
     - 909 - 500 - 27 = 382 ps
   * - APB
     - 5 ns of 10 ns
     - all of it (top only)
     -
     -

The slice's share must still hold the flop's clock-to-output or setup, the
derate and up to 30 ps of skew. The controller's 590 ps leaves the block
909 - 590 = 319 ps, the tightest budget in the design, which is why the
controller port buffers sit in a 5 um strip directly under the slice pins.
Hold is checked at SS and FF with 8 ps uncertainty and 0 ps outside delay.
The placed slack of every row is to be measured at placement of each level.

Floorplan
---------

Slice
~~~~~

The slice core is sized from its cell and macro area at 46% starting
utilization, as OpenROAD counts it:

* Data macros: 4 x 16.72 x 84.0 um = 5,617.9 um2.
* Tag macros: 2 x 14.63 x 6.0 um = 175.6 um2.
* Standard cells: 8,800 um2 at the first synthesis (run S1), against the
  plan's estimate of 4,100 um2 from about 5,000 flops. The slice holds 14,753
  registers, 5,120 bits of them in the eight line slots and the sequencer's
  two line buffers.
* Core: (8,800 + 5,794) / 0.46 = 31,730 um2, so a 1:2 rectangle of
  126.0 x 251.9 um (31,736 um2), which the floorplan computes from the
  netlist.

Two data macros stand flush with the west edge and two with the east edge,
stacked in the middle of the height (168 of 252 um), pins facing the centre,
the west column mirrored. The two tag macros sit above the west column, beside
the cache control. The centre column, 126 - 2 x 16.72 = 92.6 um less the
macro halos, about 85 um, runs from the fabric interface at the north edge
through request control, cache control and the AES loop to the hash, line
buffers and controller interface at the south edge. Leave free area near the
slice control, because the later revisions add up to 300 cells a slice there.

Controller pins (659) are on the south edge and fabric pins (549) on the
north edge, on M5, in slice bit order. At the 48 nm M5 pitch the 126 um edge
has 2,624 tracks, so the south edge uses about one track in four. The
``reg_``, ``reenc_``, ``rst_n`` and scan pins sit at the west end of the north
edge and ``clk`` at its centre. Signals route on M1 to M6.

Top
~~~

The eight slices stand in a row with 10 um channels (the limit is 12 um). The
top logic and the APB, clock, reset and scan pins take a region about 30 um
wide at the west end. M7, the only top layer above the slices, runs
north-south, so every east-west top net runs in a 15 um strip along the north
edge on M2, M4 and M6, with its repeaters and pipeline flops. A 5 um strip
along the south edge holds the controller port buffers. Fabric and controller
block pins sit directly above and below their slice's pins.

* Width: 30 + 8 x 126 + 7 x 10 = 1,108 um, with the slice of run S2 (the
  plan's 104 um slice gave 932 um).
* Height: 15 + 252 + 5 = 272 um (the plan's 208 um slice gave 228 um).
* Ports: 8 x (549 + 659) = 9,664 channel ports, 81 APB ports and 25 clock,
  reset and scan ports, 9,770 in all.

The top's cell count is about 9,700 port buffers and 2,500 to 3,000 cells of
logic and repeaters (to be measured by the first synthesis and placement).

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The slice grid uses M1 and M2 followpins and M5 and M6 straps, with supply
pins on M6. At the top, M8 runs east-west and M9 north-south over the whole
block, joined to the slices' M6 straps and the top rows' M5 straps by via
stacks. Each rail is fed at 16 um bumps on a 50 um grid, which sign-off takes
as the strap points under each bump. The block covers about 18 x 4 grid
points of each rail.

The 3% static drop allowed per rail is split between the levels, since
their drops add: 1% (6.3 mV at 0.63 V) inside a slice and 2% (12.6 mV) at the
top. The macros count 3 mW for each 256x128 and 0.5 mW for each 64x28, 13 mW
a slice and 104 mW for the block. The logic power comes from the activity of
+test=workload. The drop at each level is to be measured by sign-off.

Test and low power
------------------

Every flop except the reset synchronizers and the one flop that delays
``scan_en`` is a scan flop. Chains are built for each clock domain by
location, with no lockup latch, and never end on a synchronizer's first
stage. A slice has 8 chains, and the block 10: chain ``k`` (0 to 7) runs
from ``scan_in[k]`` through chain ``k`` of slices 7 down to 0 and leaves from
``u_slice0``, beside the scan pins, since a functional-mode return from
``u_slice7`` would not fit its port budget. Chain 8 holds the top's ``clk``
registers and chain 9 its ``pclk`` registers. Shift runs both clocks at 10 ns
with ``scan_en`` = 1 and both resets inactive.

.. list-table:: Chain lengths, scan flops
   :header-rows: 1

   * - Chain
     - Slice
     - Block
   * - 0, 2 and 5
     - 1,895
     - 15,160
   * - 1, 3, 4, 6 and 7
     - 1,896
     - 15,168
   * - 8 (top ``clk``)
     - 
     - 1,505
   * - 9 (top ``pclk``)
     - 
     - 80

The lengths are those of the routed layouts of run W5.

Registers that load rarely (line buffers, key copies, snapshot, tracker
entries) sit behind ``clock_gate`` wrappers on the ASAP7 ICG, whose test
enable is ``scan_en``.

Key material must not leave through the chains. In the first cycle of shift,
before anything shifts, these registers are cleared:

* the key tables and the round-key and hash-key registers,
* the cipher state, which holds the input XOR K0 one cycle after a block
  enters,
* the hash state and the hash input buffer,
* every line buffer and mask, and the snapshot,
* every register-bus and APB stage that carries key words.

Their chains take a ``scan_en`` delayed by one cycle in a non-scan flop, so
they are cleared before they shift. The scan shift simulations of the
routed slice and of the routed top with the slice netlist in every slice
(``make scan-sim top-scan-sim``) show every chain shifting and every such
register at zero after a key load.

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Item
     - Need
     - Provided
   * - Cycles a line at R = 1
     - 50
     - 50.00 on every slice (+test=workload at commit e8eef74, the lower edge
       of the write completions over a 300-line window, error below 0.01),
       no margin
   * - Hit lookup at the cipher input
     - 6 cycles
     - 5 cycles, macro write in 6
   * - Hash a line
     - 50 cycles
     - 20 cycles
   * - Line slots at R = 1
     - about 4.5
     - 8
   * - Minor select after the macro read
     - 1 cycle
     - 642 ps less setup
   * - Slice utilization
     - 46%
     - 46.8% at the floorplan with the outline frozen at 125.82 x 251.64 um
       (46.0% before the counter-block check), 55.9% routed (run W4)
   * - Channel between slices
     - at most 12 um
     - 10 um
   * - Controller pins on the south edge
     - 659
     - 2,624 M5 tracks
   * - Port register skew
     - within 30 ps
     - +21.3 ps at SS, +12.6 ps at FF (run W3, flat timing)
   * - Static IR drop
     - 3% a rail, 1% slice and 2% top
     - slice 0.50% (VDD) and 0.53% (VSS) in run W4; top 1.30% and 0.84% in
       run T13, so at most 1.80% and 1.37% in all
   * - SLVT share of cells
     - at most 28%
     - 7.1% synthesized, 11.0% placed (runs S1, S2)
   * - Slice cells
     - about 28,000
     - 52,285 synthesized at R = 1, 57,672 at R = 2 (run S1)
   * - Top cells
     - about 12,000
     - 4,815 synthesized, 16,249 placed with 9,766 port buffers (run T1)

ECO revision
------------

The ECO revision adds two functional changes to the frozen base design,
overflow headroom and integrity status, delivered together as one revised
design. Both lie inside ``mee_slice`` and add no pin. The re-encryption
handshake and the register bus already carry all that they need, so the top
is not changed. The chapters above describe the base, which stays buildable.
Where the revision differs, this chapter applies, and the chapter "ECO
revision" of the interface document gives what you see at the ports and
registers.

Each change may add or move at most 300 cells a slice. The macros, the
existing pins, the power grid and the clock buffers stay in place, and new
flops join existing clock leaves and scan chains. Overflow headroom awaits
the customer's review of the counter-exhaustion analysis below, and
integrity status the approval of the customer's safety case.

The revision adds 15 scan flops a slice, 6 for overflow headroom and 9 for
integrity status. The revision's synthesis keeps 15,180 registers a slice,
15 more than the base. The new flops are spread so that no two chains of a
slice differ by more than one flop: four chains then hold 1,897 flops and
four 1,898 (15,176 and 15,184 in the block), and the top's chains 8 and 9
keep 1,505 and 80. Each ECO's layout stage puts each new flop into one of
the shortest chains, so the integrity-status stage of run E3 leaves six
chains of 1,897 flops and two of 1,896, and overflow headroom's six flops
would fill the two short chains and four others.

Overflow headroom
~~~~~~~~~~~~~~~~~

In the base, a page is re-encrypted only when a write finds its line's minor
at 127, and the slice then takes no lookup until the whole page is done. The
revision starts the re-encryption earlier on a page that is still being
written, and lets requests to the lines that the sequencer has already
rewritten go ahead while it works through the rest of the page. All other
requests wait as in the base. No counter-cache miss, eviction or fetch can
therefore happen during a re-encryption, and the cache needs no lock on the
page's way.

A write starts the re-encryption of its page when it takes a minor of 124 or
more while the write tracker holds another data write to the same page, which
can only be an older one. The write's own entry does not count. If it did, the
condition would always hold, and every line that reached 124 would start its
page whether or not the page is still being written. Writes that take 125, 126
or 127 make the same test, which gives a page that passed 124 with no other
write in flight another chance to start early.

The test is made inside the write's own lookup and costs no cycle. In cycle 4
of the lookup (see "Counter cache") the lookup's page, which the cache has
held in a register since cycle 1, is put on the tracker's query port beside
the read check's line offset, which the page answer does not read, and in
cycle 5 the tracker answers whether a valid entry with a data address holds
the page. The write takes its own entry at
the end of cycle 5, after the answer. In cycle 5 the cache also compares the
minor that it found with 123.

The test has no effect while the slice holds a re-encryption, from a trigger
or a write at 127 to the end of its run, or while a key load or the
initialization command waits for the slice to drain. The write then takes
its minor as in the base. The first case keeps to one re-encryption a slice.
In the other two an early start would only lengthen the drain. The
sequencer's own writes never answer the test, because the end of a run
waits for the acknowledgement of every one of them, which frees its tracker
entry.

When the test succeeds, the write takes its minor under the old counter,
takes its tracker entry and completes as usual. The cache then stops as it
does for a write at 127 and takes no further lookup. The sequencer records
the page and the write's key slot and raises ``reenc_req``. The cache keeps
the key slot from the lookup, because by the grant the lookup pointer has
moved on to the next slot.

The renewal copies the data macros' read register into the snapshot, as in
the base. After a trigger that register still holds the words read in cycle
3, without the triggering write's minor. The cache therefore registers a
read of the page's block into the data macros at the end of cycle 6, the
first cycle after the trigger. This read is the first macro access after the
write of the new minor, which was registered at the end of cycle 5, so it
returns that minor, and its words appear in cycle 7. The grant reaches the
cache no sooner than cycle 11, because the request and the grant cross four
registers on their way, so the snapshot always holds the re-read words. The
cache makes the same read after a write at 127, which writes nothing. On the
grant the cache writes the new block (major + 1, minors 0) as in the base.

From the trigger to the renewal no request is looked up. From the renewal to
the end of the re-encryption, a request is looked up only if it addresses
the page under re-encryption and its line offset is below the sequencer's
position, the count of lines passed. The sequencer passes a line once both
beats of its write of the line have been sent, or once it has left a line
that failed verification. Every other request waits before its lookup, and
because lookups stay in request order it holds the requests behind it, to
any page. Only the page under re-encryption is looked up, and it always
hits, so it stays in its way without a lock. The cache's own request page
register holds that page from the trigger to the end of the run, and the
stall test compares the request with it.

A run ends in the sequencer's release cycle, which follows the later of two
events: the pass of line 63, and the controller's acknowledgement of the last
write of the run. A run whose line 63 failed verification therefore still
waits for the acknowledgements of its earlier writes. In the release cycle
``REENC_PAGES`` counts and the grant is released. From the next cycle
``REENC_BUSY`` reads 0, the stall test is no longer used and every waiting
request is looked up in request order.

The stall test is registered at the end of every cycle. It is computed, for
the slot at the lookup pointer, only in a cycle in which the cache is idle
and that slot waits for its lookup, and it is registered as a stall in every
other cycle. The cache is not idle while a lookup, a miss or a stop is in
progress, and a stop lasts from the trigger, or a write at 127, up to and
including the cycle of the renewal. The lookup pointer moves only when a
lookup delivers, so a lookup always starts on a test registered for its own
slot. The sequencer's position is set to 0 at the renewal, with the
snapshot, and only grows during a run, so a position one cycle old never
admits a line early. In the renewal cycle the position of the previous run
(64) is still shown, but the cache is stopped and the test registered in
that cycle is a stall.

Outside a run the registered test is not used, and a lookup starts when its
request enters its slot, as in the base, so a hit still reaches the cipher
input in 5 cycles. During a run a lookup starts in the cycle after its test
is registered, so a request to a passed line that finds the cache idle
reaches the cipher input in 6 cycles, the limit that the requirements set.

The cache keeps no run flag of its own and takes the sequencer's busy state
instead. That state is set from the cycle in which the sequencer takes a
stop as its request, at the earliest the cycle after the cache stops, up to
and including the release cycle. While the cache is idle it is therefore set
exactly from a renewal to the end of its run. The trigger test reads the
same state. The cycles in which the cache is stopped and the state is clear,
before the request and between a release and the request of a write at 127
that waited for it, do not matter to either test, because nothing is looked
up while the cache is stopped.

A write to a passed line is looked up under the new counter, with minor 1 if
it is the line's first write since the pass. It reaches the controller after
the sequencer's write of the line, because it is looked up only after both
beats of that write have been sent, and its own beats leave at least 50 / R
cycles later. A read of a passed line waits for the tracker entry of the
sequencer's write, which counts as older than every read, and is sent after
that write's acknowledgement. The controller keeps the order of requests to
one address, so the read would return the rewritten data even without that
wait. A line that was never written returns zeros after the controller has
been read, because the sequencer wrote it as encrypted zeros.

While the sequencer and a slot both have a block waiting, they take the cipher
in turn, one block each. The counter-block tag keeps its priority over both,
although no fetch happens during a run. In the base the slots always go first,
which is safe there because nothing is looked up during a run and the slots
drain. In the revision a stream of writes to passed lines could hold the
sequencer back without limit, and with it its grant and the re-encryptions of
other slices. With turns the sequencer has at least half of the cipher. At R =
1, beside a full stream, a line of the run then takes 200 cycles, during which
the slots complete two lines. The hash is then busy for 2 x 20 cycles for the
slots and 2 x 20 for the sequencer's old and new ciphertext, 40% of the time,
so the slots' priority on the hash cannot hold the sequencer back either. At R
= 2 the sequencer's two line buffers, not the cipher, set its pace (see
"Counter exhaustion"). While it waits for its reads the slots take the idle
cipher, and the eight slots alone can then load the hash to 20 cycles in every
28, or 71%, which leaves less than a third of it for the sequencer's 40 cycles
a line. The length of a run and the hash load at R = 2 are to be measured by
+test=overflow run with ``ROUND_STAGES`` = 2 on the revision.

The base's rule at 127 stays as the backstop. A write that finds its line's
minor at 127 takes no counter and the cache stops with it, as in the base.
If a run is in progress, it can only be a run of the same page that has
passed the write's line, since no other request is looked up, and the write
waits for it to end before the sequencer asks for a new grant. After the
renewal the write waits like any request to the page until its line is
passed, and then takes minor 1.

The sequencer starts its first line once every read looked up before the
renewal has been sent, as in the base. Nothing is looked up between the
renewal and the first pass, so these are the only reads that can still need
an old counter. ``FAIL_COUNT`` still counts at most two failures a cycle,
a read's and a fetched block's or a re-encrypted line's, because no fetch
happens during a run.

A core reset clears the registered stall test, the sequencer and the
limiter with everything else, and drops the requests that
wait, without a response. The page is left partly re-encrypted in memory,
which does not matter, since a core reset loses the secure region anyway.
An APB reset has no effect on a re-encryption.

A key load and the initialization command stop taking requests from the
fabric port into the line slots, as in the base, and turn the trigger test
off. Every request already in a slot is drained with the rest of the run. A
request that waits for a line that the sequencer has not passed is looked
up when the line is passed, and a request to another page after the run
ends, in request order, so the drain always ends. A write at 127 among them
starts one more re-encryption, which the drain also includes. Requests
behind word 5 of the load, or behind the command, wait in the fabric port.

.. list-table:: Overflow headroom, cost a slice
   :header-rows: 1
   :widths: 70 15 15

   * - Part
     - Flops
     - Cells
   * - Trigger test: found minor at least 123, no re-encryption held, no
       drain, stop after the write
     - 0
     - 4
   * - Page match of each tracker entry, rebuilt in the routed base
     - 0
     - 32 to 64
   * - Page-only answer of the tracker: the OR of the entries' page matches,
       registered
     - 1
     - 10
   * - Lookup page on the tracker's query port in cycle 4 (20 page bits and
       the data-address bit)
     - 0
     - 22
   * - Stall test: 20-bit page compare, line offset against the 7-bit
       position, registered, and its bypass outside a run
     - 1
     - 45
   * - Position: the sequencer's count of lines passed (0 to 64), which the
       base already keeps and sends out as its line pointer
     - 0
     - 0
   * - Write at 127 during a run: the base's stop at 127 holds the write and
       leaves its slot without a counter, so the write looks up again after
       the next renewal, and the sequencer takes the stop as a new request
       after its release
     - 0
     - 0
   * - Read of the block after the trigger, renewal without a run state
     - 1
     - 3
   * - Key slot of the triggering write
     - 2
     - 7
   * - Tracker kept from the sequencer's writes while a lookup can take an
       entry
     - 0
     - 2
   * - Cipher turns
     - 1
     - 9
   * - Total
     - 6
     - 133 to 165

The cells include the flops. Each part but the page match was synthesized
alone, on the nets that the base already has as inputs, and together they
took 87 cells, one fewer than their sum, with an earlier form of the page
question that switched the read check's address select to the lookup's slot
(8 cells). That form changed the select in front of the tracker's compares,
which the routed base could follow only by rewiring its three select bits
at once, so the base's compares could not be shared and the patch took 507
cells (run E3). The page question now puts the cache's page register on the
query port: a two-input select on each of the 20 page bits and one gate on
the data-address bit, about 22 cells, counted here rather than synthesized
alone. The whole revised slice gives no
useful figure, because its cell count moves by more than the change from one
synthesis run to another. The total leaves at least 149 of the 300 cells for
those that the placement moves or resizes around the new ones. The lookup
start, which drives the tag macros, and the slot select of the cipher input,
which steers a 128-bit multiplexer, each gain one gate and may need a
stronger driver.

In the routed base slice the page compare of a tracker entry does not exist
as one net, because synthesis merged the page and line bits of each entry's
27-bit compare. The page bits of every entry are covered by 5 to 11 nets
that depend on page bits alone, which are AND trees of the compare's XNOR
outputs and OR trees of its XOR outputs. The page match of an entry is
rebuilt from them with 2 to 4 cells, where a new 21-bit compare would take
about 28 cells an entry, 450 in all. The exact count is known only once the
layout stage of the revision has made the change.

Counter exhaustion
~~~~~~~~~~~~~~~~~~

The analysis asks whether a minor can wrap before the sequencer has passed
its line. It rests on these figures, at ``ROUND_STAGES`` = R:

.. list-table:: Figures for the counter-exhaustion analysis
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Figure
   * - Minors left above 124
     - 3 (125, 126 and 127)
   * - Where a minor is taken
     - at the write's lookup, one lookup at a time, with the test at 127
       in the same lookup
   * - Line slots
     - 8, so at most 7 writes besides the triggering one hold counters of
       the page at the trigger
   * - Minors taken on a line of the page after the trigger, under the old
       major
     - 0
   * - Controller latency of the sequencer's reads
     - 150 cycles. Each of the two line buffers holds its line for the read,
       the verification hash (20 cycles), the re-tag hash (20) and two
       beats, at least 192 cycles, so a line takes at least 96 cycles.
   * - Re-encryption of a page, no competing request
     - 64 lines of 10 blocks at max(100 / R, 96) cycles a line: 6,400
       cycles at R = 1, where the cipher sets the pace, and about 6,150 at
       R = 2, where the line buffers do, each plus the first read
   * - Re-encryption of a page beside a full stream to passed lines
     - 200 cycles a line at R = 1, 12,800 cycles. At R = 2 at least 100
       cycles a line, 6,400 cycles, with the upper bound to be measured by
       +test=overflow run with ``ROUND_STAGES`` = 2 on the revision
   * - Slot writes beside the sequencer
     - one line every 100 / R cycles while the sequencer has a block
       waiting
   * - Wait for a grant at ``REENC_LIMIT`` = 1
     - up to 7 other slices' re-encryptions, 7 x 12,800 cycles at R = 1,
       and 7 times the measured figure at R = 2

Three cases arise.

When the early start is taken, the writes already looked up hold the minors
they took, at most 127, and take no more. Nothing is looked up until the
renewal, however long the grant takes, and afterwards only requests to
passed lines, which take minors under the new major. No line of the page
takes a minor under the old major after the trigger, so the minors above
the trigger's stay unused. At most 8 writes hold counters of the page at the
trigger, and none takes one after it.

When the early start is not taken, because no other write to the page was in
flight or because a re-encryption, a key load or the initialization command
was held, writes go on taking minors one lookup at a time. The line takes
125, 126 and 127, and the fourth write finds 127 and meets the rule at 127.
A writer that waits for each write's completion before it sends the next
meets this case on every page.

A line that the sequencer has passed can be written again during the same
run. At R = 1, beside a full stream of writes to line 0, line 0 is passed
after about 200 cycles, and the other 63 lines take up to 12,600 cycles,
during which line 0 can take 126 minors, one every 100 cycles. It can therefore
reach 124, where the test has no effect because a run is held, and with the
drain of the run's acknowledgements it can reach 127. At R = 2 a line's
cipher work beside the stream (100 cycles) is shorter than the read latency,
so the sequencer can wait for its reads while the slots use the idle cipher,
and line 0 reaches 127 sooner. The write that finds 127 waits for the end of
the run, a new grant and the new run up to line 0. Fewer writes, or lines
never written (five blocks each), make the run shorter and the count lower.

No minor wraps in any case, because every minor is taken at the lookup, one
lookup at a time, and the rule at 127 holds every write that finds 127. The
early start avoids the wait at 127 only in the first case. The second and
the third rest on the rule at 127, which then stops the slice's lookups as
in the base, in the third case for the rest of the run, a new grant and the
new run up to the line. The rule at 127 therefore stays in the revision, and
the message model reaches it by both paths.

Ordering in the revision
~~~~~~~~~~~~~~~~~~~~~~~~

The base's ordering rules hold, except the last one, on a page under
re-encryption, which becomes:

* From a trigger, or a write at 127, to the renewal, no request is looked
  up. From the renewal to the end of the re-encryption, only a request to a
  line of the page that the sequencer has passed is looked up. Lookups stay
  in request order.

Six rules are added:

* The sequencer passes a line once both beats of its write of the line have
  been sent, or once it has left a line that failed verification.
* A run ends once line 63 has been passed and every write of the run has
  been acknowledged. Only then are other pages looked up and the trigger
  test used again.
* A key load or the initialization command drains every request already in
  a line slot, including those that wait for their lines, and takes no new
  one until the load has taken effect or the command has ended.
* While the sequencer and a slot both have a block waiting, they take the
  cipher in turn.
* The trigger's page question takes the tracker's query port in cycle 4 of
  the lookup, behind the fetch and sequencer questions and ahead of the read
  check. Its answer is used only when no re-encryption is held, when neither
  of the other two questions is asked. The read check takes no answer in the
  cycle after, as after any other question.
* The sequencer's write takes a tracker entry only in a cycle in which no
  lookup is in progress and none can start, that is while the cache is
  stopped, or idle with a stall registered.

The last rule is needed because a write lookup checks for a free tracker
entry in its first cycle and takes the entry in cycle 5. Without it, the
sequencer could take the last free entry in between, or take an entry in
cycle 5 itself, and the tracker would take two entries in one cycle.
Between two lookups of a run the cache is idle with a stall registered for
at least one cycle, so the sequencer's writes still get their turns.

Model of the revision
~~~~~~~~~~~~~~~~~~~~~

The revision's message model (``model/murphi/protocol_eco.m``, run by ``make
model``) extends the base's message model with the trigger below the top minor
and its tracker condition, the sequencer's position over the page's lines, the
stall test, the cipher turns, the rule at the top minor during a run, the
initialization command during a stall, a key load of another slot at any point
and a core reset during a stall. The base model runs unchanged. The model, its
sizes and its properties are described in Sankuru-MEE models, "Message model
of the revision". The last run of ``make model`` explored 8,780,700 states of
the model in 166 s on a busy machine, and 13,389,048 states of its second size
(five requests, minors 0 to 2, trigger at 1, without the initialization
command, the key load and the reset) in 93 s, with no error and every cover
reached. The model leaves out the cycle-level parts of the revision, integrity
failures, back-pressure, the hash and the controller port, and counts the
cipher in lines. Its key load changes no key, since only the drain matters for
the order of requests. The model ends a run once every write of the run has
been acknowledged, as the design does, and it found no counterexample against
the rules of this chapter.

The revision's pipeline model (``model/murphi/cache_pipeline_eco.m``, also run
by ``make model``) extends the base's pipeline model with the trigger's step
from cycle 5 to the stop after the write, the re-read of the block after the
write of the new minor, the renewal's snapshot from the macros' read
register, the sequencer's position, set to 0 at the renewal, the registered
stall test and the rule at the top minor during a run. It checks that the
snapshot at the renewal equals the sequential counters, that no lookup
starts between a stop and its renewal or on a line that the sequencer has
not passed, and that no lookup misses during a run. Its size and limits are
described in Sankuru-MEE models, "Pipeline model of the revision". The same
run explored 9,868,078 states of it in 127 s, with no error and every cover
reached, so it found no counterexample either.

These rules were decided for the revision's model, and are not stated in the
interface document:

#. The trigger's tracker question is answered before the write takes its own
   entry, and counts entries of data writes only. The sequencer's own write
   entries cannot answer it, because a run ends only once all of its writes
   have been acknowledged, so none is left when no run is held.
#. A write that meets the top minor during a run waits with the cache
   stopped, and the sequencer asks for a new grant when the run ends.
#. The sequencer waits, before its first line, for every read looked up
   before the renewal, and makes no other read check before its writes.
   Reads looked up during a run are of passed lines, which it does not write
   again in that run.
#. The sequencer's writes take no tracker entry in the model. A read of a
   passed line is sent after the sequencer's write in the model, and the
   controller keeps the order of one address, which is all that the read
   needs. The RTL's entry adds a wait that the model leaves out. For the
   same reason the model cannot show a sequencer's write and a write
   lookup competing for tracker entries, which the last rule of "Ordering
   in the revision" settles. +test=overflow of the revision must cover it,
   with a controller slow enough that the sequencer's unacknowledged writes
   and the slots' writes to passed lines fill the tracker during a run.
#. Only a request looked up during a run competes for the cipher in the
   model, and the model counts the cipher in lines, not blocks. Earlier
   pads would only delay a request, which the free order of the rules
   already covers.
#. A core reset is allowed once a model run. A reset that is always enabled
   from a stall would hide a deadlock in the stall, since a state with an
   enabled rule is not a deadlock. Every state before the reset is reached
   again after it, where the deadlock and liveness checks see it without
   the reset.
#. A key load of another slot is allowed once between initializations, in
   any state. It stops the fabric requests and the trigger, takes effect
   once every request in a slot has completed, and changes no key.
#. In the pipeline model the tracker's page answer is a free input whenever
   a data write is tracked, and the grant comes only after the re-read, as
   in the design. The model writes the minor in cycle 6 and re-reads in
   cycle 7, a cycle later than the design on both counts, so the two
   accesses keep their order.

Each planted bug below is a slip that the RTL could make and gives a
counterexample in ``make model-bugs``, and each trace is a testbench case for
``+test=protocol_traces``. In the traces,
P is the page that is re-encrypted, and a write's counter is given as
(major, minor) at the model's size, minors 0 to 3 with the trigger at 2 in the
message model and 0 to 2 with the trigger at 1 in the pipeline model.

Stall test ignores the position
  Two writes to line 1 of P take (0, 1) and (0, 2) with the first still in
  the tracker, so the second starts the re-encryption. Right after the
  renewal a read of line 0 of P, which was never written, is looked up
  before the sequencer has passed any line. It takes (1, 0) and reads line 0
  as memory holds it, under (0, 0), so it would fail. This is why the stall
  test compares the line offset with the sequencer's position, not only the
  page. Testbench case: an early start on line 1, then a read and a write of
  line 63 of the page at once.

Stall test ignores the page
  Two writes to line 1 of P start the re-encryption, and a read of line 0 of
  the other page waits behind them. Once the sequencer has passed line 0 of
  P, the read is looked up because its offset is below the position,
  misses, and evicts P from the one-way cache during the run. In the design
  the victim could be P's own way, which the revision does not lock. This is
  why the stall test compares the page too, and why no other page is looked
  up during a run. Testbench case: an early start, then reads of line 0 of
  four other pages of the same cache set, which must wait for the end of the
  run.

Lookups go on between the trigger and the grant
  Two writes to line 0 of P start the re-encryption, and a read of line 0 is
  looked up before the grant and takes (0, 2) from the block that the
  renewal replaces. With the direct check removed, a third write to line 0
  takes (0, 3) and starts a second re-encryption while the first is held. In
  the design that write's minor would be missing from the snapshot, which
  copies the block read after the trigger, and a miss could evict P before
  the renewal. This is why the cache stops at the trigger, as it does at 127.
  Testbench case: writes to one line at 123, 124 and 125 back to back, with
  the grant held off by another slice.

Sequencer passes a line at its read
  Two writes to line 0 of P take (0, 1) and (0, 2) and start the
  re-encryption. With the pass counted when the sequencer sends its read of
  line 0, a read of line 0 is looked up next and takes (1, 0) while memory
  still holds the line under (0, 2), so it would fail. With the direct check
  removed, a write to line 0 takes (1, 1) and reaches the controller before
  the sequencer's write under (1, 0), which would then overwrite it. This is
  why a line is passed only once both beats of the sequencer's write have
  been sent. Testbench case: an early start with a slow controller, and a
  read and a write of line 0 offered as soon as the sequencer has read it.

Sequencer starts before older reads are sent
  A write to line 0 of P takes (0, 1), a write to line 1 takes (0, 1), and a
  read of line 1 takes (0, 1) and waits for the second write. A later write
  to line 0 takes (0, 2) while the write to line 1 is still in the tracker,
  and starts the re-encryption. The sequencer starts at once, rewrites line 1
  under (1, 0) after the write's acknowledgement, and the read, sent
  afterwards, finds data under (1, 0) for its counter (0, 1). The base's wait
  for older reads stays. Testbench case: a write to line 1, a read of line 1
  and a write to line 0 that starts the re-encryption, with the read held by
  a slow acknowledgement, where the read must return the written data.

Sequencer reads past a write taken before the trigger
  Two writes to line 0 of P take (0, 1) and (0, 2), and the second starts the
  re-encryption. The sequencer reads line 0 before either write has been
  sent, so memory still holds the line under (0, 0) while the snapshot holds
  (0, 2). This is R3 of the Sankuru-MEE design review, which the early start
  meets in every run, since a tracked write to the page is its condition.
  Testbench case: an early start whose tracked write is to line 0 and is
  still in the pad loop when the grant comes.

Write at the top minor takes a counter
  Writes to line 0 of P, each looked up after the one before has been
  acknowledged, take (0, 1), (0, 2) and (0, 3) with no other write of the
  page in flight, so nothing starts early. The fourth finds the top minor and
  takes one beyond it. This is why the rule at 127 stays as the backstop.
  Testbench case: writes to one line up to 127 and one more, each sent after
  the previous completion.

Slots keep their priority on the cipher
  Two writes to line 0 of P start the re-encryption. After the sequencer has
  passed line 0, two reads of line 0 are looked up and take the cipher one
  after the other while the sequencer waits for it to write line 1. With
  more requests the sequencer would wait without limit. This is why the
  sequencer and the slots take turns. Testbench case: an early start followed
  by a stream of writes to line 0, where the run must end within 13,200
  cycles at R = 1 with a 150-cycle controller, counted from the sequencer's
  first read of the page at ``ctl_req`` to the acknowledgement of its last
  write. Of these, 12,800 are the cipher's turns, 150 the first read, 150
  the last acknowledgement and 100 the last line's hash and beats.

Key load stops the lookups
  Two reads wait in their slots for their lookups when a key load of
  another slot arrives. With the lookups stopped, instead of the intake into
  the line slots, neither read can take its counter, the drain never ends
  and the load never takes effect, so the slice deadlocks. During a run the
  same happens to a request that waits for its line. This is why a key load
  stops only the intake, in the base as in the revision. Testbench case: a
  key load of an unused slot while a re-encryption is held, with a read
  waiting for a line not yet passed and one to another page, which must
  both complete before the load takes effect.

Renewal without the re-read (pipeline model)
  Two writes to line 0 of P take (0, 1) and (0, 2), and the second starts
  the re-encryption with the first still tracked. Without the re-read the
  macros' read register still holds the words of the second write's cycle 3,
  with minor 1 for line 0, and the renewal copies them into the snapshot. In
  the design the sequencer would then check line 0 under (0, 1) while memory
  holds it under (0, 2), fail it and leave it, so the second write's data
  would be lost. This is why the block is read again after the trigger.
  Testbench case: two writes to one line back to back, the second taking
  124, and a read of the line after the run, which must return the second
  write's data.

Re-read at the edge of the write (pipeline model)
  A write to line 1 of P takes (0, 1), and a write to line 0 takes (0, 1)
  with the first still tracked, which starts the re-encryption. The block is
  read at the same edge as the write of line 0's new minor, so the read
  returns the old word, and the snapshot holds (0, 0) for line 0. In the
  design the sequencer would then take line 0 for never written and write it
  as encrypted zeros over the write's data. This is why the re-read is the
  macro access after the write. Testbench case: a write to one line of a
  page, then the first write to another line of it, taking 124, and a read
  of that line after the run.

Stall test kept while it is not computed (pipeline model)
  Two writes to line 0 of P start the re-encryption, and reads of lines 0
  and 1 wait behind them. Once line 0 is passed, the read of line 0 is
  admitted, and the registered test keeps its value through that read's
  lookup. The read of line 1 then starts on the old test in the first idle
  cycle, before line 1 is passed, and takes (1, 0) while memory holds the
  line under its old counter, so it would fail. This is why the test is a
  stall in every cycle in which it is not computed. Testbench case: an early
  start, then reads of lines 0 and 1 back to back, offered while line 1 is
  still to be passed.

Stopped cache counted as idle (pipeline model)
  A run of P ends with both lines passed. Writes to line 1 of another page Q
  then reach the top minor, and the cache stops for Q. The stall test is
  computed while the cache is stopped, against the last run's position,
  which still shows every line passed, and it admits the waiting write in
  the cycle after the renewal, before the sequencer has passed any line of
  Q. The write takes (1, 1), and in the design the sequencer's write of the
  line under (1, 0) would later overwrite its data. This is why a stopped
  cache is not idle up to and including the renewal cycle. Testbench case: a
  run of one page, then writes to one line of another page up to 127 and one
  more, where the last write must reach the controller after the
  sequencer's write of its line.

Two further changes were tried in the model. With the trigger left active
while the initialization command waits, the model gives no error, and only
the cover of a write at the trigger minor during the drain is no longer
reached. The test is still turned off during a drain, only to shorten the
drain. With the write's own entry counted by the trigger's test, the model
gives no error either, but every write at the trigger minor starts its page,
and the covers of a write at the trigger minor with no other write tracked
and of the rule at the top minor outside a run are no longer reached. This
confirmed that the own entry must not count, since the tracker condition
would otherwise have no effect.

Integrity status
~~~~~~~~~~~~~~~~

The slice keeps a record of the first integrity failure since the record was
last cleared, as a flag, the failing line's offset and its key slot, in
``SLICE_STATUS`` bits [24:16]. The bit layout is in the interface document.
The record is taken in the cycle in which ``FAIL_COUNT`` counts a failure,
for the same events, and only while the flag is 0. A count that has stopped
at 255 does not stop the record. Later failures are only counted.

.. list-table:: Failures that set the record
   :header-rows: 1
   :widths: 25 25 25 25

   * - Failure
     - Counted when
     - Line offset
     - Key slot
   * - A read's tag does not match
     - its last response beat enters the fabric port's output stage, which
       can be cycles before it leaves the port while ``fab_rsp_ready`` is
       low
     - the read's ``addr[5:0]``
     - the read's
   * - A line fails verification during re-encryption
     - the sequencer leaves the line
     - the line's own
     - the re-encryption's, which is the starting write's
   * - A fetched counter block fails its check
     - the check ends
     - that of the request whose lookup fetched the block
     - that request's

A counter block is tagged under slot 4, which the 2-bit field cannot hold, and
the fetching request's slot says more about the data at risk. When more than
one failure is counted in one cycle, the read's is recorded. If no read
failed, the counter block's is recorded, and otherwise the re-encrypted
line's. The read's failure is the one that the fabric also sees as an error
response, which lets software match the record to it. A counter block and a
re-encrypted line never fail in one cycle, because no fetch runs during a
re-encryption, in the revision as in the base.

A register-bus write to ``SLICE_STATUS`` with bit 16 set clears bits
[24:16]. The other bits of the write are ignored, and ``FAIL_COUNT`` is not
changed. A failure counted in the cycle of the clear is recorded, as if the
clear came first, so that a failure after a clear is never lost. The top
already forwards writes to slice registers above 0x20, so the clear needs no
change in the top.

A core reset clears the record with the other registers. An APB reset leaves
it. The initialization command leaves it, as it leaves ``FAIL_COUNT``,
because the failure that led software to initialize the region is the one
that the record most likely holds. The nine flops join the scan chains, and
since they hold no key material they are not cleared at the start of shift.

.. list-table:: Integrity status, expected cost a slice
   :header-rows: 1
   :widths: 70 15 15

   * - Part
     - Flops
     - Gates
   * - Flag, line offset and key slot
     - 9
     - 0
   * - Line offset and key slot of the head slot for a read (8 bits, 8 to 1)
     - 0
     - 30
   * - Choice among the three sources, load and clear
     - 0
     - 25
   * - Clear decode and read-back in ``SLICE_STATUS``
     - 0
     - 15
   * - Total
     - 9
     - 70

About 80 cells are added. The counter block's source reuses the lookup's
address and key select, and the re-encrypted line's the sequencer's write
address and key. The sequencer's write address is formed from the line
index held with the buffer at the head of the sequencer, the line that is
written or left in that cycle, so a line that fails records its own offset
even though it is never written. The count is to be measured by the
revision's synthesis.

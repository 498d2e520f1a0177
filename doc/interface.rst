Sankuru-MEE interface
=====================

Sankuru-MEE sits between an accelerator fabric and eight LPDDR5X channel
controllers. Channel ``s`` of the block is served by slice ``u_slice<s>``.
Every line that the fabric writes is encrypted in AES-128 counter mode and
carries a 56-bit tag, and every line that it reads is decrypted and checked.
This document gives what you see at the block's ports and registers. The
internal structure is in the specification (Sankuru-MEE specification).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Description
   * - ``clk``
     - Core clock, 909 ps (1.1 GHz). Every ``fab_`` and ``ctl_`` signal is
       sampled and driven on its rising edge.
   * - ``pclk``
     - APB clock, 10 ns, asynchronous to ``clk``. Every ``apb_`` signal
       belongs to it.
   * - ``rst_n``
     - Core reset, active low, asynchronous at the pin. It is released into
       the core through a two-stage synchronizer, one pipeline stage at the
       top and one in each slice, so every slice leaves reset in the same
       cycle.
   * - ``presetn``
     - APB reset, active low, asynchronous at the pin, released through a
       two-stage synchronizer on ``pclk``.

A core reset clears the counter cache's valid, dirty and LRU bits, both key
tables (the top's and every slice's copy), the write trackers, every queue and
buffer, the re-encryption limiter and all registers. The secure region is
lost: you must load a new counter key, run the initialization command, wait
until ``INIT_BUSY`` is 0 in every slice, and then load new data keys.
The controllers and the fabric port's partner share ``rst_n`` and drop every
transfer in flight, as the slices do.

An APB reset alone clears only the APB side of the bridge. A transfer in
progress on the core side completes there, and its result is discarded.

.. list-table:: Reset lengths and port behaviour
   :header-rows: 1

   * - Reset
     - Minimum assertion
     - Ports while asserted
     - First accepted transfer after release
   * - ``rst_n``
     - 64 ``clk`` cycles and 4 ``pclk`` cycles, whichever is longer
     - ``fab_req_ready``, ``fab_rsp_valid``, ``ctl_req_valid`` and
       ``ctl_rsp_ready`` are 0 at every ``clk`` edge from the fourth after
       ``rst_n`` falls until the release, because the reset passes the top's
       pipeline stage, the slice's input register and then the port
       registers. The partners share ``rst_n`` and present no valid beat
       while it is low, so no transfer happens in the first three edges
       either. ``apb_pready`` is 0 from the second ``pclk`` edge after the
       reset falls. At the first it can still complete a transfer whose
       ``apb_pready`` rose before the fall, with its result from before the
       reset.
     - A fabric request can be accepted from the 6th ``clk`` edge after
       ``rst_n`` rises. Any ``fab_req_valid`` held from the first cycle is
       taken when ``fab_req_ready`` rises.
   * - ``presetn``
     - 4 ``pclk`` cycles
     - ``apb_pready`` is 0 from the second ``pclk`` edge after the reset
       falls. At the first it can still complete a transfer whose
       ``apb_pready`` rose before the fall, with its result from before the
       reset.
     - An APB transfer can start in the first ``pclk`` cycle after the
       synchronized release (the 3rd ``pclk`` edge). It waits in its access
       phase until the core side has finished any transfer that the reset cut
       short.

An APB transfer that is in progress when ``rst_n`` is asserted, and does not
complete at the first ``pclk`` edge as the table allows, completes after the
core leaves reset. The core performs its access after the reset, even if it
had already performed it before, and the transfer completes with the result
of that access, as if it had started then. Repeat your other register writes
after a core reset. Both resets together leave both sides idle.

Data formats
------------

A line is 64 bytes, held as a 512-bit value ``line[511:0]``. Beat 0 of a
transfer carries ``line[255:0]`` and beat 1 carries ``line[511:256]``, on both
the fabric and the controller port.

The counter of a line is its page's 64-bit major counter and the line's own
7-bit minor counter. A page is 4 KB, 64 lines. The line address
``addr[25:0]`` splits into the page ``addr[25:6]`` and the line offset
``addr[5:0]``.

.. list-table:: Cipher input of block ``b`` (0 to 4) of a line
   :header-rows: 1

   * - Bits
     - Field
   * - [127:64]
     - major counter
   * - [63:57]
     - minor counter
   * - [56:31]
     - line address ``addr[25:0]``
   * - [30:28]
     - slice number
   * - [27:25]
     - block index ``b``
   * - [24:0]
     - zero

Bits [127:120] of a 128-bit value are byte 0 of FIPS-197. The pad of block
``b`` (0 to 3) is the AES-128 encryption of its input under the line's key
slot, and ``ciphertext[128b +: 128] = plaintext[128b +: 128] ^ pad_b``. Block
4 is the tag mask.

The hash is a Horner hash in GF(2^64) with the reduction polynomial
x^64 + x^4 + x^3 + x + 1, where bit ``i`` of a word is the coefficient of x^i.
Starting from 0, ten words are absorbed as ``h = (h ^ w) * H``, with ``H`` the
slot's 64-bit hash key:

.. list-table:: Hash words
   :header-rows: 1

   * - Step
     - Word
   * - 0 to 7
     - ``ciphertext[64j +: 64]``, ``j`` = 0 to 7
   * - 8
     - ``{28'b0, slice[2:0], minor[6:0], addr[25:0]}``
   * - 9
     - major counter

The tag is ``(h ^ mask[63:0])[55:0]``, with ``mask`` the encryption of block 4.

A counter block holds one page's counters in 512 bits: the major in bits
[63:0] and minor ``i`` in bits ``[64 + 7i +: 7]``. A line whose counter is
(major 0, minor 0) has never been written.

A counter block is stored with a 56-bit tag under the counter key, key slot 4.
With ``H`` the counter key's hash key, the hash absorbs ten words as above:

.. list-table:: Counter-block hash words
   :header-rows: 1

   * - Step
     - Word
   * - 0 to 7
     - ``block[64j +: 64]``, ``j`` = 0 to 7
   * - 8
     - ``{28'b0, slice[2:0], 7'b0, CTR_BASE[5:0], page[19:0]}``
   * - 9
     - zero

The tag is bits [55:0] of the AES-128 encryption of the following input under
the counter key:

.. list-table:: Cipher input of a counter-block tag
   :header-rows: 1

   * - Bits
     - Field
   * - [127:64]
     - hash
   * - [63:57]
     - zero
   * - [56:31]
     - ``{CTR_BASE[5:0], page[19:0]}``
   * - [30:28]
     - slice number
   * - [27:25]
     - 5
   * - [24:0]
     - zero

Fabric port
-----------

Each slice has its own fabric request and response channel. At the block each
signal is a packed vector of eight channels, with slice ``s`` at
``[s*W +: W]``. A beat is transferred in a cycle where valid and ready are both
1. Valid, once asserted, stays asserted with its payload unchanged until the
beat is taken. This holds on every channel of both ports, and the beats of one
transfer may have idle cycles between them.

.. list-table:: Fabric request (per slice)
   :header-rows: 1

   * - Signal
     - Width
     - Direction
     - Description
   * - ``fab_req_valid``
     - 1
     - in
     - Beat valid
   * - ``fab_req_ready``
     - 1
     - out
     - Beat taken
   * - ``fab_req_write``
     - 1
     - in
     - 1 for a write, 0 for a read
   * - ``fab_req_addr``
     - 26
     - in
     - Line address
   * - ``fab_req_key``
     - 2
     - in
     - Key slot
   * - ``fab_req_data``
     - 256
     - in
     - Write data, ignored for a read
   * - ``fab_req_last``
     - 1
     - in
     - Last beat of the request

.. list-table:: Fabric response (per slice)
   :header-rows: 1

   * - Signal
     - Width
     - Direction
     - Description
   * - ``fab_rsp_valid``
     - 1
     - out
     - Beat valid
   * - ``fab_rsp_ready``
     - 1
     - in
     - Beat taken
   * - ``fab_rsp_write``
     - 1
     - out
     - 1 for a write completion, 0 for read data
   * - ``fab_rsp_data``
     - 256
     - out
     - Read data, zero for a write completion or a failed read
   * - ``fab_rsp_last``
     - 1
     - out
     - Last beat of the response
   * - ``fab_rsp_error``
     - 1
     - out
     - Integrity failure, on both beats of a read, or a refused write

A read request is one beat with ``fab_req_last`` = 1. A write request is two
beats, ``fab_req_last`` = 0 then 1, with ``fab_req_write``, ``fab_req_addr``
and ``fab_req_key`` equal on both. The slice takes them from the first beat.
A request whose beats break this rule has no defined outcome.

A read is answered with two beats of plaintext, the second with
``fab_rsp_last`` = 1. A write is answered with one beat with
``fab_rsp_write`` = 1 and ``fab_rsp_last`` = 1, sent when the controller has
acknowledged the line. Responses leave in the order of the requests.

A read of a line that has never been written returns zeros with
``fab_rsp_error`` = 0 and makes no controller access. A read whose tag does
not match returns zeros with ``fab_rsp_error`` = 1 on both beats and counts in
``SLICE_STATUS.FAIL_COUNT``. A write is refused, and its completion carries
``fab_rsp_error`` = 1, only when its page's counter block fails its check (see
counter-block failures).

All lines of a page must use one key slot. A line written under another slot
than the one that a later read names fails that read.

Controller port
---------------

.. list-table:: Controller request (per slice)
   :header-rows: 1

   * - Signal
     - Width
     - Direction
     - Description
   * - ``ctl_req_valid``
     - 1
     - out
     - Beat valid
   * - ``ctl_req_ready``
     - 1
     - in
     - Beat taken
   * - ``ctl_req_write``
     - 1
     - out
     - 1 for a write
   * - ``ctl_req_addr``
     - 27
     - out
     - Line address in the controller's space
   * - ``ctl_req_data``
     - 256
     - out
     - Write data
   * - ``ctl_req_tag``
     - 56
     - out
     - Tag, valid on the last beat of a write
   * - ``ctl_req_last``
     - 1
     - out
     - Last beat

.. list-table:: Controller response (per slice)
   :header-rows: 1

   * - Signal
     - Width
     - Direction
     - Description
   * - ``ctl_rsp_valid``
     - 1
     - in
     - Beat valid
   * - ``ctl_rsp_ready``
     - 1
     - out
     - Beat taken
   * - ``ctl_rsp_write``
     - 1
     - in
     - 1 for a write acknowledgement
   * - ``ctl_rsp_data``
     - 256
     - in
     - Read data
   * - ``ctl_rsp_tag``
     - 56
     - in
     - Stored tag, valid on the last beat of read data
   * - ``ctl_rsp_last``
     - 1
     - in
     - Last beat

The slice sends four kinds of request:

.. list-table::
   :header-rows: 1

   * - Request
     - Address
     - Beats
     - Response
   * - Data read
     - ``{1'b0, addr[25:0]}``
     - 1, data and tag zero
     - 2 beats of data, tag on the last
   * - Data write
     - ``{1'b0, addr[25:0]}``
     - 2, tag on the last
     - 1 beat, ``ctl_rsp_write`` = 1
   * - Counter block read
     - ``{1'b1, CTR_BASE[5:0], page[19:0]}``
     - 1
     - 2 beats of data, tag on the last
   * - Counter block write
     - ``{1'b1, CTR_BASE[5:0], page[19:0]}``
     - 2, tag on the last
     - 1 beat, ``ctl_rsp_write`` = 1

``ctl_req_write`` and ``ctl_req_addr`` are equal on both beats of a write.
The controller must return every response in the order of the requests, and
keep the order of requests to one address. It stores the tag with the line.
The slice asserts ``ctl_rsp_ready`` whenever its two-entry input buffer has
room, which is every cycle unless the controller answers faster than the slice
can forward.

The controller stores a counter block's tag as it does a line's.

APB port and top registers
--------------------------

The APB port is an APB3 slave on ``pclk`` with wait states (``apb_pready``)
and an error response (``apb_pslverr``). ``apb_paddr`` is a byte address; the
two low bits are ignored. Every register is 32 bits. An access to an address
that is not listed below completes with ``apb_pslverr`` = 1, reads as zero and
has no effect. A transfer takes about 8 ``pclk`` cycles, because it is carried
into the core domain and back through synchronizers.

.. list-table:: Top registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x4D454531
     - Block identifier
   * - 0x004
     - ``COMMAND``
     - WO
     - 0
     - Bit 0 ``INIT``: start the initialization command. Bit 1 ``LOAD``:
       load key slot ``SLOT`` into every slice. Bits [6:4] ``SLOT``, 0 to 4.
       A load of a higher slot number is ignored. With ``INIT`` and
       ``LOAD`` both set, the initialization command starts first and the
       load follows it. Reads as 0.
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - Bit 0 ``LOAD_BUSY``: a key load or a broadcast is in progress. Bits
       [11:8] ``GRANTS``: re-encryptions granted now. Bits [23:16]
       ``GRANTED``: one bit for each slice holding a grant.
   * - 0x00C
     - ``REENC_LIMIT``
     - RW
     - 1
     - Bits [3:0]: the most re-encryptions granted at once. 0 acts as 1, and
       values above 8 act as 8.
   * - 0x010
     - ``CTR_BASE``
     - RW
     - 0
     - Bits [5:0]: the counter region's base, bits [25:20] of the controller
       address. A write is copied into every slice. Write it only before the
       initialization command, with no request in flight. The outcome of a
       change during traffic is not defined.
   * - 0x014
     - ``INIT_PAGES``
     - RW
     - 0
     - Bits [20:0]: the number of pages (0 to 2^20) whose counter blocks the
       initialization command writes. A write is copied into every slice.
   * - 0x100 + 0x20*k + 4*w
     - ``KEY[k][w]``
     - WO
     - 0
     - Key table, slot ``k`` (0 to 4), word ``w`` (0 to 5). Words 0 to 3
       hold AES key bytes 4w to 4w+3, byte 4w in bits [31:24]. Word 4 holds
       ``H[63:32]`` and word 5 ``H[31:0]``. Slots 0 to 3 are the data key
       slots that requests name, and slot 4 is the counter key. Reads as 0.
   * - 0x400 + 0x100*s + 4*r
     - slice ``s``
     - per register
     -
     - Slice register ``r`` of slice ``s`` (0 to 7), forwarded over the
       slice register bus.

Writes to ``CTR_BASE``, ``INIT_PAGES`` and ``COMMAND.INIT`` complete on APB
when every slice has acknowledged the copy. A key load completes in the
background and ``STATUS.LOAD_BUSY`` shows it. During a key load, reads of the
top registers are answered at once, and every access that needs the slice
register bus (the slice window and the writes that are copied into the slices)
waits until the load has finished. Writes to ``KEY`` and ``COMMAND`` also wait
until the load has finished. A key load waits for every slice to drain.
A slice's drain includes the re-encryption that it holds and one more for
each write in its line slots that finds minor 127, up to eight in all, and
with ``REENC_LIMIT`` = 1 the re-encryptions of all slices run one after the
other. At ``ROUND_STAGES`` = 1 such an access therefore waits about 8 x 6,700
= 54,000 cycles (49 microseconds) when every slice holds one re-encryption,
and up to about 64 x 6,700 = 430,000 cycles (390 microseconds), with
``apb_pready`` low throughout.

APB writes to slice registers 0x00 to 0x20 (the key slots and
``SLICE_COMMAND``) are refused with ``apb_pslverr`` = 1 and have no effect. Keys
and the initialization command reach the slices only through ``KEY``,
``COMMAND.LOAD`` and ``COMMAND.INIT``, so that the top's key table and the
slices' copies are always cleared together.

Slice registers
---------------

Word address ``r`` in the slice window:

.. list-table:: Slice registers
   :header-rows: 1

   * - ``r``
     - Name
     - Access
     - Reset
     - Description
   * - 0x00 + 6k + w
     - ``SLOT_KEY[k][w]``
     - WO
     - 0
     - Slice copy of key slot ``k`` (0 to 4), word ``w`` as in ``KEY``. The slot takes
       effect as a whole when word 5 is written, as described under key
       loading. Reads as 0.
   * - 0x20
     - ``SLICE_COMMAND``
     - WO
     - 0
     - Bit 0 ``INIT``: start the initialization command in this slice.
       Reads as 0.
   * - 0x21
     - ``SLICE_CTR_BASE``
     - RW
     - 0
     - Copy of ``CTR_BASE``
   * - 0x22
     - ``SLICE_INIT_PAGES``
     - RW
     - 0
     - Copy of ``INIT_PAGES``
   * - 0x28
     - ``SLICE_STATUS``
     - RO
     - 0
     - Bits [7:0] ``FAIL_COUNT``: integrity failures of reads, of
       re-encrypted lines and of counter-block fetches, saturating at 255.
       Only a core reset clears it. Bit 8 ``INIT_BUSY``. Bit 9
       ``REENC_BUSY``: 1 from the slice's request for a grant to the end of
       the re-encryption. Bit 10 ``KEY_PENDING``: a slot waits to take
       effect. Bits [24:16] are reserved and read as 0. Other bits read as
       0.
   * - 0x29
     - ``READ_LINES``
     - RO
     - 0
     - Fabric reads answered, failed reads included, wrapping at 2^32
   * - 0x2A
     - ``WRITE_LINES``
     - RO
     - 0
     - Fabric writes answered, refused writes included
   * - 0x2B
     - ``CTR_MISSES``
     - RO
     - 0
     - Counter-cache misses
   * - 0x2C
     - ``REENC_PAGES``
     - RO
     - 0
     - Re-encryptions completed

Other slice addresses read as 0 and ignore writes. The slice register bus
inside the block carries one access at a time, and every access, read or
write, is answered by one ``reg_rvalid`` pulse.

Key loading
-----------

You write the six words of a slot into the top's key table, then write
``COMMAND`` with ``LOAD`` = 1 and the slot number. The top sends the six words
to every slice. Each slice holds the new words apart until word 5 arrives,
then stops taking new requests. ``fab_req_ready`` falls, after the second
beat of a write that has started, and a request that waits in the port's
input buffer is not taken into a line slot. The slice waits until every
request already in a slot has completed and no re-encryption uses any key,
then makes the slot take effect in one cycle and acknowledges word 5. A
request has completed once its last response beat has entered the fabric
port's output stage, where it can still wait while ``fab_rsp_ready`` is 0.
Requests in a slot when word 5 arrives use the old key in full, and requests
behind them use the new key in full. A line is never encrypted or checked
with a mix of the two.

Lines written under the old key fail a read under the new key, so reload a
slot only after the initialization command, with a new key.

Initialization command
----------------------

Writing ``COMMAND`` with ``INIT`` = 1 clears the data key slots of the top's
key table and sends
``SLICE_COMMAND.INIT`` to every slice. Each slice then stops taking fabric
requests (``fab_req_ready`` = 0), lets every request already in a slot
complete, as under key loading, and any re-encryption finish, clears its four
data key slots, invalidates its counter cache without writing back dirty
blocks, and writes zero counter blocks, each with its tag, to pages 0 to
``INIT_PAGES`` - 1 of its counter region in ascending page order. With
the controller always ready it writes one block every 41 cycles, at any
controller latency, because a page's tag (a hash and a cipher step) starts
only after the previous page's two beats have been sent. A region of 2^20
pages takes about 43 million cycles (39 ms).
``SLICE_STATUS.INIT_BUSY`` is 1 from the command until the last of these
writes is acknowledged. Fabric requests are then taken again.

The command keeps the counter key (slot 4), in the top and in every slice,
because it tags the zero blocks under it. The top refuses the command, with
``apb_pslverr`` = 1 and no effect, unless slot 4 has been loaded with a
nonzero hash key (``KEY[4][4]`` or ``KEY[4][5]`` nonzero) since the last
command or core reset. Load a new counter key before each command: a key that
was used before would let blocks recorded under it be replayed. Blocks written
under a counter key that is later replaced fail their check, so replace the
counter key only ahead of a new initialization command. With ``INIT_PAGES`` =
0 the command writes no block, and ``INIT_BUSY`` falls once the slice has
drained and cleared its slots.

A key load that reaches a slice while its command runs waits until
``INIT_BUSY`` falls, so the command's clear never undoes it, and
``STATUS.LOAD_BUSY`` stays 1 meanwhile. Do not write ``CTR_BASE`` or
``INIT_PAGES`` while any slice shows ``INIT_BUSY``: the copies take effect at
once, and the command would then write part of the region at one base or
count and the rest at the other.

Every key that you load after the initialization command must be new. Because
the command clears the keys and every counter, a key that was used before
would repeat its pads.

Re-encryption
-------------

A write whose line's minor counter is 127 cannot take a new counter. The
slice then asks the top for a re-encryption grant. The top grants at most
``REENC_LIMIT`` re-encryptions at once, round-robin among the slices. With the
grant, the slice moves the page to major + 1 with every minor 0, and streams
its 64 lines through decrypt, verify, encrypt and re-tag under the triggering
write's key slot. A line whose old counter is (0, 0) is not read, and is
written as encrypted zeros. A line that fails verification is not written: its
old ciphertext and tag stay in memory, where they fail every later read, and
it counts in ``FAIL_COUNT``. The waiting write then takes minor 1.

While a slice re-encrypts, it takes no new request into its lookup, so every
access behind the triggering write waits until the page is done. Requests
ahead of it complete normally.

Counter-block failures
----------------------

A counter block is checked against its tag each time the slice fetches it,
before any of its counters is used. A block that fails is not kept in the
counter cache. The request that missed, and every later request to that page,
ends as follows until the block in memory is good again:

* A read returns zeros with ``fab_rsp_error`` = 1 on both beats and makes no
  data access to the controller.
* A write is not encrypted and not sent. Its completion has
  ``fab_rsp_write`` = 1 and ``fab_rsp_error`` = 1, and the line in memory is
  unchanged.
* ``FAIL_COUNT`` counts each failed fetch once. Each request that misses on
  the page fetches the block again, and so counts again.

The slice cannot tell an attack from a corrupted memory, and it holds no
copy from which to repair the block, so the page's data cannot be trusted.
A read error does not say whether the line or its counter block failed, and
no register holds the failing page. To recover, you stop using the secure
region and treat all of it as lost, because the command clears every data
key: load a new counter key, run the initialization command with
``INIT_PAGES`` covering the whole region that you use, wait until
``INIT_BUSY`` is 0 in every slice, load new data keys and write the data
again. Pages at or above ``INIT_PAGES`` keep their old blocks, which now fail
their check, so never use them without initializing them. A counter key that
was replaced since a block was written makes that block fail in the same way.

The check does not detect the replay of an older counter block of the same
page with its own valid tag. Such a replay rolls the page's counters back, so
later writes can repeat pads, and earlier lines can read back without error.

A change of ``REENC_LIMIT`` applies to the next grant. Grants already held
stay held until their re-encryptions finish, even when the new limit is below
the number held.

Ordering of requests that meet
------------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A read after a write to one line
     - The read waits for the write's acknowledgement, then reads the
       controller, and returns the written data.
   * - A write after a read to one line
     - The write is not sent to the controller before the read, so the read
       returns the older data.
   * - Two writes to one page in the pipeline
     - Each takes its own minor counter in request order. Two writes to one
       line take consecutive minors and reach the controller in request
       order, even when both were held behind an older read, and a later read
       returns the second.
   * - A re-encryption of a page while an older read of one of its lines
       waits to be sent
     - The sequencer does not write that line before the read has been
       sent, so the read returns the data it was looking for.
   * - A write or read to a page under re-encryption
     - It waits in its line slot until the re-encryption finishes, then uses
       the new major.
   * - A counter miss behind its own victim's write-back
     - The fetch of a counter block waits until every write-back of that
       block in flight has been acknowledged, so it returns the written-back
       counters with their tag and passes its check. The write-back's tag is
       computed before the write-back is sent.
   * - A key reload while the slot is in use
     - See key loading: each line uses the old key or the new key in full.
   * - A counter-key reload
     - Blocks held in the counter cache are written back later with tags
       under the new counter key. Blocks in memory that carry tags under the
       old key fail their next fetch (see counter-block failures).
   * - A counter block that fails its check
     - See counter-block failures. Requests to other pages, ahead of and
       behind the failing one, complete normally and in order.
   * - ``REENC_LIMIT`` changed, or 0, while grants are held
     - See re-encryption. A limit of 0 acts as 1.
   * - A full write tracker
     - The next write waits at its lookup, and so does every request behind
       it, until an acknowledgement frees an entry.
   * - An integrity failure during re-encryption
     - The line is left as it is in memory and counted. The re-encryption
       continues with the next line.
   * - Requests of different slices
     - Slices are independent. Only the re-encryption grant and the key
       broadcast are shared, and the order among slices is free.

Scan and test
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``scan_en``
     - 1
     - Shift enable. In shift mode both clocks run at 10 ns and both resets
       are held inactive.
   * - ``scan_in``
     - 10
     - Chain ``k`` (0 to 7) runs through chain ``k`` of slices 7 down to
       0. Chain 8 holds the top's ``clk`` registers and chain 9 its
       ``pclk`` registers.
   * - ``scan_out``
     - 10
     - Chain outputs

In the first cycle with ``scan_en`` = 1, before anything shifts, the key
tables, the round-key and cipher state registers, the hash key, hash state,
line buffers, tag masks, the re-encryption snapshot and line buffers, the hash
input buffer, and every register-bus and APB stage that carries key words are
cleared. A shift therefore never unloads key material. Every register
holds shifted data after a scan test, so assert both resets before the block
is used again.

Performance
-----------

With ``ROUND_STAGES`` = 1, a slice sustains one line every 50 cycles (1.41
GB/s) for reads and writes that hit the counter cache, when the controller
answers reads and acknowledges writes within 150 cycles and the fabric takes
responses at once. With ``ROUND_STAGES`` = 2 the cipher allows one
line every 25 cycles, and the eight line slots bound the rate at about one line
every 28 cycles under the same conditions. Two cases are slower:

* A counter-cache miss stalls the lookups behind it for the fetch's round
  trip and the check of the fetched block (a hash job and a cipher block,
  about 30 cycles with the waits for the two units). A dirty victim adds its
  write-back ahead of the fetch, with the same tag steps before its two
  beats.
* A re-encryption holds the cipher for 64 lines of 10 blocks, 6,400 cycles at
  ``ROUND_STAGES`` = 1, plus the controller latency of the first read.

ECO revision
------------

The ECO revision changes two things that you see. A page that is still being
written is re-encrypted earlier, and requests to the lines that are already
re-encrypted go ahead before the rest of the page is done. ``SLICE_STATUS``
records the first integrity failure. The rest of this document holds for the
revision, except where this chapter says otherwise. The first change awaits
the customer's review of its counter-exhaustion analysis (Sankuru-MEE
specification, "ECO revision"), and the second the approval of the
customer's safety case.

Re-encryption in the revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A slice starts to re-encrypt a page when a write takes a minor counter of 124
or more while an older write to the same page has taken its counter and has
not yet been acknowledged by the controller. The write itself completes as
usual under the old counter. No re-encryption starts this way while the
slice already holds one, requested or running, or while a key load or the
initialization command waits. The slice's own re-encryption writes never
count as the older write.

The slice makes this test at the write's counter lookup, which no port
shows. For a write W that takes 124 or more, W's interval runs from the
acceptance of its first beat at ``fab_req`` to the first beat of its own write
at ``ctl_req``. A re-encryption is in progress from the first beat of the
write that starts it at ``fab_req`` until it ends, a key load from its
``COMMAND`` write until ``STATUS.LOAD_BUSY`` falls, and the initialization
command from its ``COMMAND`` write until ``INIT_BUSY`` falls in the slice. The
ports fix the outcome as follows:

.. list-table::
   :header-rows: 1

   * - Outcome
     - When
   * - W starts a re-encryption of its page
     - An older write to the page is acknowledged at ``ctl_rsp`` only after
       W's first beat at ``ctl_req``, and no re-encryption, key load or
       initialization command is in progress at any time in W's interval.
   * - Nothing starts
     - Every older write to the page has completed at ``fab_rsp`` before W's
       first beat is accepted, or a re-encryption is in progress for the
       whole of W's interval.
   * - Either
     - In every other case, for example when an older write's
       acknowledgement, the end of a re-encryption, a key load or the
       initialization command falls within W's interval.

Where either outcome is allowed, a testbench must accept both, tell them
apart by the sequencer's reads of the page at ``ctl_req``, and check the data
as usual.

A re-encryption ends once the sequencer has passed line 63 and the
controller has acknowledged every write of the re-encryption. At the ports
that is the acknowledgement at ``ctl_rsp`` of its last write, unless line 63
fails verification after that acknowledgement, in which case it ends once
line 63 has been checked. ``SLICE_STATUS.REENC_BUSY`` is 1 from the start
until the end, and at the end ``REENC_PAGES`` counts the re-encryption, the
grant is released and the requests that wait for the end are taken into the
lookup again.

From the start until the grant, the slice takes no request into its lookup,
as the base does at 127. Every request that has not yet taken its counter
waits in its line slot. After the grant the sequencer takes the lines in
order from line 0, and passes a line once it has sent both beats of the
line's write to the controller, or has left a line that fails verification.
A read or write of a passed line then goes ahead under the new major:

* A write takes minor 1 if it is the line's first write since the pass, and
  reaches the controller after the sequencer's write of the line.
* A read is sent after the sequencer's write of the line has been
  acknowledged, and returns the data last written. A line that was never
  written returns zeros after the controller has been read, because the
  sequencer wrote it as encrypted zeros.

Every other request, to a line not yet passed or to another page, waits in
its slot until its line is passed or the re-encryption ends. The slice
handles requests in order, so a request that waits holds all that follow it,
and ``fab_req_ready`` falls once all eight slots are held. At the controller
port, the sequencer's reads and writes of the page are interleaved with the
requests to passed lines.

The sequencer and the requests take the cipher in turn. At ``ROUND_STAGES`` =
1 a re-encryption takes 6,400 cycles when no request competes, and up to
12,800 cycles beside a full stream of requests to passed lines, which then
get one line every 100 cycles. A grant can be held twice as long as in the
base, so with ``REENC_LIMIT`` = 1 a slice can wait up to 7 x 12,800 cycles
(about 81 microseconds) for its grant, plus the controller's latency, and
takes no request into its lookup meanwhile. At ``ROUND_STAGES`` = 2 the
sequencer's two line buffers set its pace, at least 96 cycles a line with a
150-cycle controller, so a re-encryption takes about 6,150 cycles even when
no request competes. The figure beside a stream, and with it the grant wait,
is to be measured at ``ROUND_STAGES`` = 2.

The wait of a key load given in "APB port and top registers" holds in the
revision. An early start makes it more likely that several slices hold a
re-encryption when a load arrives, so expect the figure for one
re-encryption in every slice more often. ``apb_pready`` stays low for that
long on every access that needs the slice register bus, the clear of the
integrity record included.

The rule at 127 stays. A write that finds its line's minor at 127 takes no
counter and waits, with all requests behind it. Once the slice's sequencer
is free, the write starts its page's re-encryption whether or not other
writes are in flight, then waits for its line to be passed like any other
request to the page, and takes minor 1.

Requests that meet in the revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the revision, the rows below replace the row "A write or read to a page
under re-encryption" of the table in "Ordering of requests that meet". The
other rows hold.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A write takes minor 124 or more while an older write to its page is
       in flight, and no re-encryption, key load or initialization command is
       held
     - It completes under the old counter, and the page's re-encryption
       starts. The requests behind it wait as described above. The ports
       leave the outcome free in the cases given above.
   * - A write takes minor 124 or more with no older write to its page in
       flight
     - It completes under the old counter and nothing starts. A later write
       to the page that takes 125 or more with another in flight starts the
       re-encryption, and a write that finds 127 meets the rule at 127.
   * - A write takes minor 124 or more while the slice holds a re-encryption
     - It completes and nothing starts. Such a write can only be to a passed
       line of the page under re-encryption.
   * - A write to a line that the sequencer has passed
     - It goes ahead under the new major, with minor 1 if it is the line's
       first since the pass, and reaches the controller after the
       sequencer's write of the line.
   * - A write to a line that the sequencer has not passed, which includes
       every line of the page before the grant
     - It waits in its slot, with the requests behind it, until the line is
       passed, and then goes ahead as above.
   * - A read of the page during a re-encryption
     - A read of a passed line goes ahead and is sent once the sequencer's
       write of the line has been acknowledged. A read of a line not yet
       passed waits as a write does. Either returns the data last written,
       except a read of a line that the sequencer left after it failed
       verification. That line is not written, so the read is sent at once
       and fails, as every read of the line does until it is written again.
   * - A request to another page during a re-encryption
     - It waits in its slot, with the requests behind it, until the
       re-encryption ends, and is then served as usual. Requests ahead of the
       triggering write complete normally.
   * - Two pages reach 124 together, ``REENC_LIMIT`` = 1
     - In one slice, the write looked up first starts its page, and the
       other page's write waits for its lookup until that re-encryption has
       ended. It is then looked up and tested under the same rule as any
       write, with the end of that re-encryption within its interval. If it
       completes without a start, its page starts from a later write or
       meets the rule at 127. In two slices, both ask and the top grants one.
       The other slice takes no request into its lookup until the first
       re-encryption ends and its own grant comes.
   * - A write finds its line's minor at 127
     - See the rule at 127. If a re-encryption of its page is running, which
       passed the line early, after which the line was written up to 127
       again, the write first waits for that re-encryption to end.
   * - ``rst_n`` during a re-encryption, or while requests wait for their
       lines
     - As for any core reset. Requests that wait are dropped without a
       response, and the page is left partly re-encrypted, which does not
       matter because the secure region must be initialized again.
   * - The initialization command during a re-encryption
     - The slice stops taking requests, and no further re-encryption starts
       early. The re-encryption runs to its end, the waiting requests
       complete, those to the page under the new major, and the command then
       clears the slots and writes the counter blocks. ``INIT_BUSY`` is 1
       throughout.
   * - A key load during a re-encryption
     - The slice takes no new request into its line slots from word 5 on,
       and every request already in a slot completes under the old key. A
       request that waits for a line not yet passed goes ahead when the
       line is passed, and a request to another page after the re-encryption
       ends, in request order. A write at 127 among them starts one more
       re-encryption, which the load also waits for. No re-encryption starts
       early while the load waits.
   * - A counter-cache miss during a re-encryption
     - It cannot happen. Only requests to the page under re-encryption are
       looked up, and that page stays in the cache until the end.

Integrity status
~~~~~~~~~~~~~~~~

In the revision, bits [24:16] of ``SLICE_STATUS`` hold a record of the first
integrity failure in the slice since you last cleared it.

.. list-table:: ``SLICE_STATUS`` in the revision
   :header-rows: 1

   * - Bits
     - Name
     - Access
     - Reset
     - Description
   * - [7:0]
     - ``FAIL_COUNT``
     - RO
     - 0
     - As in the base
   * - 8
     - ``INIT_BUSY``
     - RO
     - 0
     - As in the base
   * - 9
     - ``REENC_BUSY``
     - RO
     - 0
     - From the start of a re-encryption to its end
   * - 10
     - ``KEY_PENDING``
     - RO
     - 0
     - As in the base
   * - 16
     - ``FAIL_SEEN``
     - RO, write 1 to clear
     - 0
     - 1 once a failure has been recorded. Writing 1 clears bits [24:16].
   * - [22:17]
     - ``FAIL_LINE``
     - RO
     - 0
     - Line offset ``addr[5:0]`` of the recorded failure
   * - [24:23]
     - ``FAIL_SLOT``
     - RO
     - 0
     - Key slot of the recorded failure
   * - Others
     -
     - RO
     - 0
     - Read as 0

A failure is recorded in the cycle in which ``FAIL_COUNT`` counts it, or
would count it if it had not stopped at 255, while ``FAIL_SEEN`` is 0. Later
failures leave the record as it is and are only counted. After a core reset
or a clear, ``FAIL_LINE`` and ``FAIL_SLOT`` read as 0 until a failure is
recorded. A scan shift loads the nine bits with shifted data, which the core
reset after the scan test clears.

* A read whose tag does not match records its own line offset and key slot.
* A line that fails verification during a re-encryption records its line
  offset and the key slot of the re-encryption, which is that of the write
  that started it.
* A counter block that fails its check records the line offset and key slot
  of the request whose counter lookup fetched it.

When failures are counted in the same cycle, the read's is recorded. If no
read failed, the counter block's is recorded, and otherwise the re-encrypted
line's. The record holds neither the page nor the kind of failure.

A read's failure is counted and recorded when its last response beat enters
the fabric port's output stage. With ``fab_rsp_ready`` at 1 from the read's
first beat on, that is two cycles before the last beat appears at
``fab_rsp``. While ``fab_rsp_ready`` is 0 it can be many cycles earlier, so
``FAIL_COUNT`` and the record can show the read in ``SLICE_STATUS`` before
``fab_rsp_error`` is seen at the port.

To clear the record, write ``SLICE_STATUS`` of slice ``s`` (APB address
0x4A0 + 0x100*s) with bit 16 = 1. Bits [24:16] become 0, and the other bits
of the write are ignored. A write with bit 16 = 0 has no effect. A failure
counted in the same cycle as the clear takes effect is recorded, so it is
not lost, and one counted before that cycle is cleared with the record. The
clear takes effect in a core cycle between the start of the APB write's
setup phase and its ``apb_pready``, which no port shows more closely. At the
ports:

* A failure whose error response appears at ``fab_rsp`` before the setup
  phase starts is always cleared.
* A failure counted after ``apb_pready`` is always recorded, unless an
  earlier one since the clear already is. For a read with ``fab_rsp_ready``
  at 1, that is one whose last beat appears at ``fab_rsp`` more than two
  cycles after ``apb_pready``.
* A failure counted between the two may or may not remain recorded.

The top still refuses APB writes to slice registers 0x00 to 0x20.
``SLICE_STATUS`` lies above them, so the write completes with
``apb_pslverr`` = 0 and reaches the slice, and writes to the other read-only
slice registers are still ignored. Like every access to the slice window,
the clear waits while a key load runs.

A core reset clears the record. An APB reset alone leaves it, but a clear
that the APB reset cuts short may or may not have taken effect, so read
``SLICE_STATUS`` again. The initialization command leaves the record and
``FAIL_COUNT`` as they are, so a failure that led you to initialize the
region can still be read afterwards.

When you see ``fab_rsp_error`` or a rise of ``FAIL_COUNT``, read
``SLICE_STATUS`` of the slice. ``FAIL_LINE`` and ``FAIL_SLOT`` name the first
failing line since your last clear, and the rise of ``FAIL_COUNT`` since the
clear shows how many failures there have been in all, as long as
``FAIL_COUNT`` stays below 255. At 255 it has stopped, and only a core reset
returns it to 0. Clear the record once you have logged it, and read
``SLICE_STATUS`` again after the clear. If ``FAIL_COUNT`` has risen since
your last read and ``FAIL_SEEN`` is 0, the failures counted in between were
cleared with the record before you could log them.

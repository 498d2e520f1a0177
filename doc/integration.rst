Sankuru-MEE integration notes
=============================

Sankuru-MEE is delivered as one hard block, ``mee_top``, 1,110 x 278 um in
ASAP7, containing eight hardened copies of ``mee_slice``. It sits between the
accelerator fabric and the eight LPDDR5X channel controllers and serves one
channel a slice. The ports and registers are in the interface document
(Sankuru-MEE interface), and the structure, budgets and floorplan in the
specification (Sankuru-MEE specification). These notes give what you must
provide around the block and what software must do.

Hand-off views
--------------

The Makefile builds every view from a clean checkout. None has been built
yet.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - View
     - Content
     - Use
   * - GDS
     - ``mee_top`` with both slice levels merged
     - Chip assembly, DRC and LVS
   * - LEF
     - Abstract of ``mee_top``: outline, pins, obstructions on M1 to M7,
       supply straps on M8 and M9
     - Chip floorplan and routing
   * - Liberty
     - One timing model for each corner: SS (0.63 V, 100 C) and FF
     - Chip timing, setup at SS and hold at SS and FF
   * - Netlist
     - Verilog of ``mee_top`` and ``mee_slice``
     - Chip netlist, equivalence and simulation
   * - SPEF
     - Parasitics of each level, for each corner
     - Chip timing with the block flattened
   * - SDC
     - One file for each mode, ``func`` and ``shift``
     - Block constraints, read with the netlist and SPEF

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Port
     - What you provide
   * - ``clk``
     - 909 ps (1.1 GHz) in ``func``, 10 ns in ``shift``. The pin is on the
       north edge, in the channel between ``u_slice3`` and ``u_slice4``, so
       bring the clock to the middle of the block. It must reach the
       partners' flops in step with the mean arrival at the block's port
       registers, about 560 ps at SS after the block's own tree (run T8,
       flow report). The block's Liberty gives that insertion delay.
   * - ``pclk``
     - 10 ns, asynchronous to ``clk``, in both modes.
   * - ``rst_n``
     - Active low, asynchronous assertion. Drive it to the block, the eight
       controllers and the fabric port's partner together, because they all
       drop the transfers in flight.
   * - ``presetn``
     - Active low, asynchronous assertion, from the APB master's reset.

The minimum reset lengths are given in the interface document. In ``shift``
both resets must be held inactive and ``scan_en`` held at 1.

Port budgets
------------

The budgets count from the mean clock arrival at the block's port registers,
not from the clock port. Your side of each path must fit the time below,
including your own flop's clock-to-output or setup and your clock skew from
that mean. The minimum outside delay is 0 ps, so your earliest change must not
come before the clock edge at the block's port registers.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Ports
     - Outside the block
     - Inside the block
   * - ``ctl_`` in and out
     - 590 ps
     - 319 ps
   * - ``fab_`` in and out
     - 410 ps
     - 499 ps
   * - ``apb_`` in and out
     - 5 ns of ``pclk``
     - 5 ns
   * - Every port in ``shift``
     - 3 ns of 10 ns
     - 7 ns

The ``ctl_`` pins of slice ``s`` are on the south edge directly below the
slice, and its ``fab_`` pins on the north edge directly above it. Place each
controller and the fabric's endpoints to match, because 590 ps leaves little
room for wire across the block.

Power
-----

The block's supply is on M8 (east-west) and M9 (north-south) straps over the
whole block, for VDD and VSS. Each rail must be fed at 16 um bumps on a 50 um
grid, placed directly over its straps. The block's static drop was budgeted
with an ideal supply at each bump: 3% of 0.63 V per rail, 2% at the top and 1%
inside a slice. Any drop in the package and the chip grid above the bumps is
yours. Keep your own routing off M8 and M9 over the block.

The macros alone take 104 mW (eight slices of 13 mW). The block's total power
is to be measured from the activity of the sustained workload run.

Scan
----

The block has 10 chains. Chain ``k`` (0 to 7) runs through chain ``k`` of
slices 7 down to 0 (14,760 flops, 14,768 for chain 7), chain 8 holds the
top's 1,304 ``clk`` registers, and chain 9 its 80 ``pclk`` registers. Chains 0 to 8 shift on ``clk`` and chain 9 on ``pclk``,
both at 10 ns. Connect ``scan_in[9:0]``, ``scan_out[9:0]`` and ``scan_en``
to your test controller, which must hold ``scan_en`` at 0 in functional
operation.

The first cycle with ``scan_en`` = 1 clears every register that holds key
material before it shifts, so the first words shifted out of a block that was
running are zeros in those positions. A test pattern that needs a key must
load it through the chains.

Initialization and keys
-----------------------

After every core reset the secure region is lost. Software must follow these
steps before the first secure access (register addresses are in the interface
document):

1. Wait until both resets have been released.
2. Write ``CTR_BASE`` and ``INIT_PAGES``.
3. Write ``COMMAND`` with ``INIT`` = 1. Read ``SLICE_STATUS`` of each slice
   until ``INIT_BUSY`` is 0.
4. For each key slot that you use, write the six words of ``KEY[k]`` with a
   key that has never been used before, then write ``COMMAND`` with ``LOAD``
   = 1 and ``SLOT`` = k. Read ``STATUS`` until ``LOAD_BUSY`` is 0.
5. Start secure traffic. Every line of one page must use one key slot.

Every key loaded after an initialization must be new, because the command
sets every counter back to zero and an old key would repeat its pads. Take
keys from a source that never repeats them. A slot can be reloaded with a new
key while traffic runs. Lines written under the old key then fail their
reads, so reload a slot only for pages that you will write again.

Use the top's ``COMMAND`` and ``KEY`` registers for these steps. A direct
write of a slice's ``SLICE_COMMAND`` or ``SLOT_KEY`` through the slice window
does not clear the top's key table, which could then load an old key again.

Open items
----------

The slice is signed off on the RTL with the counter-block check (run W4).
The block is not. On the new slice the top meets setup and hold at sign-off
with +1.9 ps and +1.8 ps (run T16), 27 of its sign-off checks pass without
the drc check (run T13), and its static drop reads 1.30% and 0.84% (T13).
Flat timing still misses functional setup at SS by 15.3 ps across a slice
edge (T16), and no whole run has been made on the final commit. The open
items and their figures are listed in the project's pending list, and the
runs in the run table (Runs).

Counter blocks are tagged under the counter key (key slot 4) and checked on
every fetch. The replay of an older counter block of the same page with its
own valid tag is not detected: it rolls the page's counters back, so pads can
repeat and older data reads back without error, until the next
initialization command with a new counter key. A system that must detect it
needs a counter tree with an on-chip root around this block. The two later
revisions, the
overflow headroom and the integrity status flag in ``SLICE_STATUS`` bits
[24:16], are not delivered yet.

Sankuru-MEE integration notes
=============================

Sankuru-MEE is delivered as one hard block, ``mee_top``, in ASAP7 at
1.1 GHz. It holds the APB register file, the key table and the
re-encryption limiter, and eight placements of one hardened slice,
``mee_slice``. The block sits between the accelerator fabric and the eight
LPDDR5X channel controllers, and slice ``s`` serves channel ``s``. The ports
and registers are given in Sankuru-MEE interface, and the structure and
budgets in Sankuru-MEE specification. These notes give what you must
provide around the block, what software must do, and how far the block has
been checked.

Every figure names the run that measured it, and the runs are listed in
Runs. The figures are of the base design, the RTL with the counter-block
check and the two mends of run M1. The whole run W9 rebuilt both levels from
a clean checkout of commit 938de2d and signed both off, with every own check
passing. Its slice is byte-identical to that of run W8, and its top is W8's
with a buffer ahead of each of 508 slice input pins that flat timing read
short of hold on W8 (run T29). Figures named by W8 hold for the slice and
for the parts of the top that the buffers do not touch. Figures named by an
earlier run were measured on the layouts before the mends, whose pins and
floorplan W8 and W9 keep. A figure that no run gives is marked "not measured".

Outline and pins
----------------

The block is 1,109.592 x 277.830 um and the slice 125.820 x 251.640 um, as
the routed DEFs of runs T14 and W4 give them. The slices stand in a row with
their lower edge at y = 8.100 um and channels of 9.972 to 10.020 um between
them. The top's own logic and the west pins take the 30 um at the west end.
Above the slices an 18.09 um strip runs along the north edge, and below them
an 8.1 um strip along the south edge.

.. list-table:: Slice placements, lower left corner at y = 8.100 um
   :header-rows: 1

   * - Instance
     - ``u_slice0``
     - ``u_slice1``
     - ``u_slice2``
     - ``u_slice3``
     - ``u_slice4``
     - ``u_slice5``
     - ``u_slice6``
     - ``u_slice7``
   * - x (um)
     - 30.000
     - 165.840
     - 301.632
     - 437.472
     - 573.264
     - 709.104
     - 844.896
     - 980.736

The top's pins, from the PINS section of run T14's routed DEF, with
x\ :sub:`s` the place of slice ``s`` in the table above:

.. list-table:: Block pins
   :header-rows: 1
   :widths: 26 9 8 9 22 26

   * - Ports
     - Edge
     - Layer
     - Pins
     - Pitch
     - Place
   * - ``fab_`` (549 a slice)
     - north
     - M5
     - 4,392
     - 0.096 um, 0.192 um between data bits
     - x\ :sub:`s` + 10.236 to x\ :sub:`s` + 113.820 um over slice ``s``
   * - ``clk``
     - north
     - M5
     - 1
     -
     - x = 568.284 um, between ``u_slice3`` and ``u_slice4``
   * - ``ctl_`` (659 a slice)
     - south
     - M5
     - 5,272
     - 0.096 um, 0.192 um between data bits
     - x\ :sub:`s` + 1.020 to x\ :sub:`s` + 113.820 um under slice ``s``
   * - ``apb_``
     - west
     - M4
     - 81
     - 0.192 um
     - y = 241.452 to 256.812 um
   * - ``pclk``, ``rst_n``, ``presetn``, ``scan_en``, ``scan_in[9:0]``,
       ``scan_out[9:0]``
     - west
     - M4
     - 24
     - 0.192 um
     - y = 236.844 to 241.260 um
   * - ``VDD``
     -
     - M9
     - 44 straps
     - 25 um
     - 1.6 um wide, full height, from x = 9.2 um
   * - ``VSS``
     -
     - M9
     - 45 straps
     - 25 um
     - 1.6 um wide, full height, from x = 6.0 um

Signal pins are 0.024 x 0.4 um on M5 and 0.4 x 0.024 um on M4, and reach
0.4 um into the die from its edge. On the north and south edges the data
buses of the two directions alternate, so each data bus has a pitch of
0.384 um. Bit 0 of every bus lies at its west end on those edges and at its
north end on the west edge, where the pins follow the alphabetical order of
their names from ``apb_paddr`` in the north to ``scan_out`` in the south.

Each ``fab_`` and ``ctl_`` pin of slice ``s`` stands at the same x as the
slice's own pin (the pins of ``u_slice6`` one 48 nm track to the east), so
the top's net runs straight from the edge to the slice, over 18.09 um at the
north edge and 8.1 um at the south edge. Place each controller and the
fabric's endpoints of channel ``s`` at the matching part of the edge,
because the port budgets leave little room for wire along the block.

For reference, the slice's own pins, from run W4's routed DEF:

.. list-table:: Slice pins
   :header-rows: 1
   :widths: 34 9 8 9 20 20

   * - Ports
     - Edge
     - Layer
     - Pins
     - Pitch
     - x (um)
   * - ``ctl_``
     - south
     - M5
     - 659
     - 0.096 um, 0.192 um between data bits
     - 1.020 to 113.820
   * - ``fab_``
     - north
     - M5
     - 549
     - 0.096 um, 0.192 um between data bits
     - 10.236 to 113.820
   * - ``reg_``, ``reenc_``, ``rst_n``, ``scan_en``, ``scan_in[7:0]``,
       ``scan_out[7:0]``
     - north
     - M5
     - 96
     - 0.096 um
     - 1.020 to 10.140
   * - ``clk``
     - north
     - M5
     - 1
     -
     - 62.892
   * - ``VDD``, ``VSS``
     -
     - M6
     - 47 straps each
     - 5.4 um
     - east-west, 0.288 um wide, full width

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 34 18 12 24

   * - Clock
     - Port
     - Functional mode
     - Shift mode
     - Uncertainty, setup and hold
   * - ``clk``
     - north edge, M5, x = 568.284 um
     - 909 ps (1.1 GHz)
     - 10 ns
     - 27 ps, 8 ps
   * - ``pclk``
     - west edge, M4, y = 241.260 um
     - 10 ns, asynchronous to ``clk``
     - 10 ns
     - 27 ps, 8 ps

``clk`` enters in the middle of the north edge and runs in a balanced trunk
along the north strip to each slice's ``clk`` pin and to the top's own
registers. ``pclk`` serves only the APB bridge at the west end. Every
crossing between the two clocks passes the bridge's two-flop synchronizers
under a four-phase handshake, and the constraints bound each crossing to
909 ps with no hold check.

The clock arrivals of flat timing on run T18, counted from the ``clk`` and
``pclk`` ports in functional mode, are given below. Each is the midpoint of
a register's early and late arrival with the 5% derates.

.. list-table:: Clock arrivals, run T18
   :header-rows: 1
   :widths: 60 20 20

   * - Figure
     - SS
     - FF
   * - Mean arrival at every ``clk`` register (122,838)
     - 480.5 ps
     - 307.0 ps
   * - Mean arrival at the top's own ``clk`` registers (1,510)
     - 485.5 ps
     - 303.7 ps
   * - Mean arrival in each slice, lowest to highest
     - 478.2 to 482.1 ps
     - 303.4 to 310.2 ps
   * - Slice ``clk`` pins, read at the first buffer inside each slice
     - 238.1 to 243.3 ps
     - 157.0 to 163.8 ps
   * - Spread of the slice ``clk`` pins (limit 10 ps)
     - 5.2 ps
     - 6.8 ps
   * - Mean arrival at the ``pclk`` registers (85)
     - 233.0 ps
     - 153.8 ps

The first buffer inside a slice lies behind the slice's own ``clk`` net. In
run T12 it read 15.7 to 16.7 ps after sign-off's early arrival at the pin,
at FF.

Clock your partner flops so that their edge meets the block's mean arrival,
480.5 ps after the ``clk`` port at SS and 307.0 ps at FF. The port budgets
below count from that mean, so your skew from it comes out of your share.

Every corner is timed with 5% on-chip variation on cell and net delays
(early 0.95, late 1.05), and with 10% on the SRAM macros (see SRAM views).
Sign-off credits no common clock path between a port's reference register
and the register that captures, so each picosecond of clock latency costs
about 0.1 ps of the window that setup and hold share on a port path
(Sankuru-MEE specification, "Clocking").

Port timing
-----------

Each port delay counts from the clock arrival at a reference register, the
one whose arrival lies nearest the mean of its clock domain, and not from
the clock port. The clock's insertion delay is therefore outside every
budget. Your side of each path must fit the time in the table, including
your own flop's clock-to-output or setup, your wire and your skew from the
block's mean.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 30 12 18 12 28

   * - Ports
     - Clock
     - Outside, maximum
     - Outside, minimum
     - Left to the block
   * - ``ctl_`` in and out
     - ``clk``
     - 590 ps
     - 0 ps
     - 319 ps
   * - ``fab_`` in and out
     - ``clk``
     - 410 ps
     - 0 ps
     - 499 ps
   * - ``apb_`` in and out
     - ``pclk``
     - 5 ns
     - 0 ps
     - 5 ns
   * - ``scan_in``, ``scan_out`` in functional mode
     - ``clk`` (chain 9 ``pclk``)
     - 10 ps
     - 0 ps
     - the rest of the period, since the tester ignores these ports in this
       mode
   * - Every port in shift mode
     - ``clk`` or ``pclk``
     - 3 ns
     - 0 ps
     - 7 ns

The block's share includes the 27 ps setup uncertainty. Every input is timed
as driven by a ``BUFx4_ASAP7_75t_L`` and every output as loaded with 10 fF,
so a weaker driver or a larger load takes time from the block's share. The
minimum outside delay is 0 ps, so your earliest change must not come before
the clock edge at the block's reference register. Hold is checked at SS and
FF with the 8 ps uncertainty.

Sign-off and flat timing count from different reference registers. Sign-off
times the top with each slice as a box through the slice's timing view, so
its mean is that of the top's own 1,510 ``clk`` registers. Flat timing
(``make flat-timing``) reads both levels' netlists and parasitics and takes
the mean of every register, which the slices' 121,000 decide (Runs, "Top
registers at the slices' mean"). The two means differ by the offset of the
top's registers from the slices', which run T18 read as 5.1 ps late at SS
and 3.4 ps early at FF. Flat timing also requires every port register, in
the top and in every slice, to lie within 30 ps of the mean, and the slice
``clk`` pins to lie within 10 ps of each other.

.. list-table:: Latest port timing
   :header-rows: 1
   :widths: 34 10 28 28

   * - Check
     - Run
     - Setup
     - Hold
   * - Sign-off, slack check
     - W9
     - +0.1 ps at SS, ``ctl_rsp_tag[126]`` into ``u_slice2``
     - +1.2 ps at FF (a scan path between top registers)
   * - Flat timing, functional, SS
     - W9
     - +11.3 ps, ``ctl_rsp_data[766]`` into ``u_slice2``
     - +17.8 ps
   * - Flat timing, functional, FF
     - W9
     - +131.9 ps
     - +1.2 ps (the same scan path); +3.0 ps across a slice edge,
       ``ctl_rsp_data[707]`` into ``u_slice2``
   * - Flat timing, shift, SS and FF
     - W9
     - +668.5 ps, +780.2 ps
     - +20.2 ps, +1.2 ps (+3.9 ps across a slice edge)
   * - Flat timing, worst ``clk`` port register from the mean (limit 30 ps)
     - W9
     - +20.6 ps at SS (``u_core_reset_sync.stage1``) and +22.5 ps at FF
       (``slice_reset_pipe[6]``)
     -
   * - Flat timing, worst ``pclk`` port register from the mean
     - W9
     - -3.2 ps at SS, -5.7 ps at FF
     -

The top's ECO stage hangs late port registers on the branch above their
leaf (commit c9ccedd), with a leaf buffer midway to far ones (commit
8366823), which keeps the clock pin slew at 36.5 ps at TT (W9). Flat timing
reads hold into a slice input worse than sign-off does through the slice's
timing view: it counts the port budgets from the mean of every register and
derates the capturing register's whole clock path against the reference
register's. The top's ECO stage therefore puts a BUFx2 ahead of each slice
input pin that the last flat timing read under 3 ps of hold
(``flow/top/flat_hold_pins.txt``, 508 ``ctl_rsp_*`` and ``fab_req_data``
pins on W8's layouts). The controller response and fabric request inputs
thus keep at least 3.0 ps of hold in flat timing at FF, beyond the 8 ps
uncertainty, and the slowed pins at least 11.3 ps of setup at SS (run W9).
The list holds the figures of the layout that it was made from, so a new
layout of either level needs a new list (Runs, "Flat hold at the slice
input pins").

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 12 24 30 34

   * - Port
     - Minimum assertion
     - Synchronizer
     - First transfer after release
   * - ``rst_n``
     - 64 ``clk`` cycles and 4 ``pclk`` cycles, whichever is longer
     - Two stages on ``clk`` (``u_core_reset_sync``), then one pipeline
       stage for each slice (``slice_reset_pipe``) and the slice's input
       register. Two stages on ``pclk`` (``u_core_pclk_reset_sync``) hold
       back APB completions.
     - A fabric request can be taken from the 6th ``clk`` edge after
       ``rst_n`` rises.
   * - ``presetn``
     - 4 ``pclk`` cycles
     - Two stages on ``pclk`` (``u_apb_reset_sync``)
     - An APB transfer can start at the 3rd ``pclk`` edge after the release.

Both resets are active low and assert at once at their synchronizers. Inside
the block each raw reset reaches both stages of each of its synchronizers
within 909 ps of the pin. Its release needs no timing from you, because the
synchronizer takes it at any time, and the pin has no hold or removal check.
The release of ``rst_n`` passes the same number of flops to every slice, so
all slices leave reset in one cycle. The port behaviour while a reset is
asserted is given in Sankuru-MEE interface, "Clocks and resets".

Drive ``rst_n`` to the block, the eight controllers and the fabric port's
partner together, because they all drop the transfers in flight. Drive
``presetn`` from the APB master's reset. In shift mode both resets must be
held inactive, and after a scan test both must be asserted before the block
is used again.

Scan
----

The block has 10 chains, built by location for each clock domain. Every
flop is a scan flop except the reset synchronizers and the flops that delay
``scan_en``. Both clocks shift at 10 ns with ``scan_en`` = 1 and both resets
inactive.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 14 10 40 22 14

   * - Chain
     - Clock
     - Runs through
     - Scan flops
     - Output
   * - 0, 2, 5
     - ``clk``
     - chain ``k`` of ``u_slice7`` down to ``u_slice0``
     - 15,160 (8 x 1,895)
     - true
   * - 1, 3, 4, 6, 7
     - ``clk``
     - chain ``k`` of ``u_slice7`` down to ``u_slice0``
     - 15,168 (8 x 1,896)
     - true
   * - 8
     - ``clk``
     - the top's ``clk`` registers
     - 1,505
     - inverted
   * - 9
     - ``pclk``
     - the top's ``pclk`` registers
     - 80
     - true

The lengths are counted from the chain lists that the layout writes, the
slice's of run W4 and the top's of run T14. Each scan flop inverts from its
scan input to its output, so a chain of odd length delivers the complement
of what was shifted in. Chain ``k`` leaves from ``u_slice0``, beside the
scan pins. Connect ``scan_in[9:0]``, ``scan_out[9:0]`` and ``scan_en`` to
your test controller, which must hold ``scan_en`` at 0 in functional
operation.

In the first cycle with ``scan_en`` = 1, before anything shifts, every
register that holds key material is cleared (Sankuru-MEE interface, "Scan
and test"). Those registers take a ``scan_en`` delayed by one cycle in a non-scan
flop. The first words shifted out of a running block are therefore zeros in
their places, and the same registers go on shifting for one cycle after
``scan_en`` falls. A test pattern
that needs a key must load it through the chains.

Power
-----

The block's supply is on M8 (east-west, every 10 um for each rail) and M9
(north-south, every 25 um for each rail) over the whole block, for VDD and
VSS. Keep your own routing off M8 and M9 over the block.

Each rail must be fed at 16 um bumps on its own 50 um grid, each bump placed
directly over an M9 strap of its rail. Sign-off's ir check feeds the grid at
three points along the strap under each bump, at the bump's centre and 6 um
to either side. The points are written from the routed layout by ``make
power-sources-top`` and held in the top's sign-off configuration.

.. list-table:: Bumps of the ir check
   :header-rows: 1
   :widths: 10 30 30 15 15

   * - Rail
     - Bump centres, x (um)
     - Bump centres, y (um)
     - Bumps
     - Feed points
   * - VDD
     - 9.2 to 1,059.2, every 50 (22)
     - 25 to 225, every 50 (5)
     - 110
     - 330
   * - VSS
     - 56.0 to 1,056.0, every 50 (21)
     - 50 to 250, every 50 (5)
     - 105
     - 315

The specification allows a static drop of 3% a rail and splits it between
the levels, whose drops add. A slice may drop 1% from its M6 supply pins
inward, and the top 2% from the feed points down to the slices' pins. The top's ir check takes each
slice's current from the slice's own whole run. Sign-off reads the drop at
the typical corner, and its percentages are of that corner's 0.7 V.

.. list-table:: Static drop
   :header-rows: 1
   :widths: 16 10 8 22 22 22

   * - Level
     - Limit
     - Run
     - VDD
     - VSS
     - Worst place
   * - Slice
     - 1%
     - W8
     - 0.50% (3.48 mV)
     - 0.53% (3.73 mV)
     - the tag macro ``u_ctr_cache.g_tag[1].u_tag_ram.u_mem``
   * - Top
     - 2%
     - W9
     - 1.37% (9.6 mV)
     - 0.84% (5.9 mV)
     - VDD at ``clkbuf_leaf_32_clk_top_tap_clock`` (468.5, 267.6 um), VSS
       at the supply pins of ``u_slice7``
   * - Sum
     - 3%
     -
     - 1.87% (13.1 mV)
     - 1.37% (9.6 mV)
     -

The sum is a bound, because the worst places of the two levels differ. In
millivolts it stays under 18.9 mV, which is 3% of the slow corner's 0.63 V.
The figures hold for bumps at these places with an ideal supply at each.
Any drop in the package and in the chip's grid above the bumps is yours.

Sign-off's power run on the workload gives 45.3 mW a slice and 365.9 mW
for the block (run W9) at the typical corner. The specification
counts 13 mW a slice for the macros, 104 mW for the block.

SRAM views
----------

Each slice holds four ``fakeram_256x128`` and two ``fakeram7_64x28``. The kit
gives them a typical Liberty view and a LEF only, with no layout and no SS
or FF view. The figures that rest on them are therefore estimates:

* Timing. The slice's constraints derate the macros' delays by 10% (early
  0.90, late 1.10), twice the cells' derate, at SS and FF, and flat timing
  repeats it. A read takes 218 ps in the typical view and 240 ps with the
  derate (Sankuru-MEE specification, "Counter cache").
* Power and drop. The macros' power comes from the typical view, and
  sign-off adds 3.0 mW for each ``fakeram_256x128`` and 0.5 mW for each
  ``fakeram7_64x28``. In run W3 the SRAMs took 31.5 mW of the slice's
  44.6 mW.
* Layout. The GDS holds each macro as the abstract of its LEF, so drc and
  lvs see only its outline and pins.

The port paths are registered within a few microns of the slice pins, so no
port budget passes through a macro.

Hand-off views
--------------

``make views`` writes the views of each level into
``build/views/REVISION/LEVEL/``, with one folder for each design revision and
one for each level (``mee_top`` and ``mee_slice``):

.. list-table::
   :header-rows: 1
   :widths: 15 50 35

   * - View
     - Content
     - Use
   * - GDS
     - The level's layout, with the slice merged into the top
     - Chip assembly, DRC and LVS
   * - LEF
     - Abstract: outline, signal pins on M4 and M5, supply pins and
       obstructions
     - Chip floorplan and routing
   * - Liberty
     - One timing model for each corner: SS (0.63 V, 100 C), TT and FF
     - Chip timing with the block as a box
   * - Netlist
     - Verilog of the level
     - Chip netlist, equivalence and simulation
   * - SPEF
     - Parasitics of the level, one file for each corner
     - Chip timing with the block flattened
   * - SDC
     - One file for each mode, ``func`` and ``shift``
     - Block constraints, read with the netlist and SPEF

The SDC files are written with their references resolved, so each port delay
names the clock pin of its reference register. The project's flat timing
completes each net that crosses a slice pin from both levels' SPEF files
before it reads them, because the timer keeps one parasitic network a net.
Do the same if you time the block flat, and read the slice's SPEF at each
slice instance.

The ECO revision's views go to ``build/views/eco/`` (``make views-eco``).
Its slice files are those of the revised slice, and its top is the base's
layout, signed off again on the revised slice's views.

Initialization and keys
-----------------------

After every core reset the secure region is lost. Software must follow
these steps before the first secure access (register addresses are in
Sankuru-MEE interface):

1. Wait until both resets have been released.
2. Write ``CTR_BASE`` and ``INIT_PAGES``.
3. Write the six words of ``KEY[4]`` with a new counter key whose hash key
   is nonzero, then write ``COMMAND`` with ``LOAD`` = 1 and ``SLOT`` = 4.
   Read ``STATUS`` until ``LOAD_BUSY`` is 0.
4. Write ``COMMAND`` with ``INIT`` = 1. Read ``SLICE_STATUS`` of each slice
   until ``INIT_BUSY`` is 0.
5. For each data key slot that you use, write the six words of ``KEY[k]``
   with a key that has never been used before, then write ``COMMAND`` with
   ``LOAD`` = 1 and ``SLOT`` = k. Read ``STATUS`` until ``LOAD_BUSY`` is 0.
6. Start secure traffic. Every line of one page must use one key slot.

The top refuses the initialization command, with ``apb_pslverr`` = 1, unless
slot 4 has been loaded with a nonzero hash key since the last command or
core reset. Every key loaded after the command must be new, because the
command sets every counter back to zero and an old key would repeat its
pads. Take keys from a source that never repeats them. Lines written under
a slot's old key fail their reads under its new key, so reload a data slot
only after the initialization command. Do not write ``CTR_BASE`` or
``INIT_PAGES`` while any slice shows ``INIT_BUSY``.

Keys and the initialization command reach the slices only through the top's
``KEY`` and ``COMMAND`` registers. APB writes to a slice's ``SLOT_KEY`` and
``SLICE_COMMAND`` through the slice window are refused with ``apb_pslverr``
= 1, so the top's key table and the slices' copies are always cleared
together.

ECO revision
------------

The ECO revision adds overflow headroom and integrity status to
``mee_slice``. Neither adds a pin or changes the top. The macros, the
existing pins, the power grid and the clock buffers stay in place, and each
change may add or move at most 300 cells a slice. The extent check (``make
eco-extent``) fails a revised slice layout that moves a macro, a pin, a grid
shape or a clock cell, or touches more than 300 cells. The pins and their
places therefore stay as given above.

What software sees changes in two ways (Sankuru-MEE interface, "ECO
revision"):

* ``SLICE_STATUS`` bits [24:16] hold a record of the slice's first integrity
  failure since you last cleared it.
* A page is re-encrypted from minor 124 while another write to it is in
  flight, and the slice serves other pages meanwhile. With ``REENC_LIMIT``
  = 1 a slice can wait up to 7 x 12,800 cycles (about 81 us) for its grant.

.. list-table:: ``SLICE_STATUS`` bits [24:16] in the revision
   :header-rows: 1
   :widths: 12 14 24 50

   * - Bits
     - Name
     - Access
     - Description
   * - 16
     - ``FAIL_SEEN``
     - RO, write 1 to clear
     - 1 once a failure has been recorded. Writing 1 clears bits [24:16].
   * - [22:17]
     - ``FAIL_LINE``
     - RO
     - Line offset ``addr[5:0]`` of the recorded failure
   * - [24:23]
     - ``FAIL_SLOT``
     - RO
     - Key slot of the recorded failure

To clear the record, write ``SLICE_STATUS`` of slice ``s`` (APB address
0x4A0 + 0x100*s) with bit 16 = 1. The write completes with ``apb_pslverr``
= 0. In the base design these bits read as 0.

Overflow headroom awaits the customer's review of its counter-exhaustion
analysis, and integrity status the approval of the customer's safety case.
Both changes exist as RTL patches. The integrity-status stage has been laid
out alone, but no layout holds the whole revision, so none of the figures in
these notes is of it. The revision's new flops (9 a slice for integrity
status and 6 for overflow headroom) join the existing scan chains, so its
chain lengths differ from those above and are not measured.

Status and what was not checked
-------------------------------

The base is signed off at both levels on the RTL with the counter-block
check and the two mends: run W9 gave SIGNOFF PASS for the slice (28 checks,
setup +6.0 ps at SS and hold +3.8 ps at FF) and for the top (29 checks,
setup +0.1 ps and hold +1.2 ps), and every own check passed, flat timing
included. The ECO revision is not signed off: its overflow-headroom change
is not laid out (runs E4 and E5).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - What was and was not checked
   * - drc
     - The kit has no sign-off deck, so sign-off runs the flow's KLayout deck.
       On a die of more than 36 windows of 10 um it checks 36 of them or a
       fifth, whichever is more. On the final layouts it ran on three draws
       of 68 of the slice's 338 windows (W8, and ``--seed 2`` and
       ``--seed 3`` in runs D5 and D6) and on one draw of 622 of the top's
       3,108 (W9); the top before the flat hold buffers passed two draws
       (W8, and ``--seed 2`` in run D7). How far the draws overlap is not
       reported; the other windows are not checked.
   * - lvs
     - On ASAP7, lvs holds each cell's layout to its library's and traces
       metal and vias to every pin, supplies included. It extracts no
       device. The top's lvs traces the slices' pins without looking inside
       them, which the slice's own run covers (run W3). The SRAMs are seen
       only at their pins. The top's lvs and routing checks passed on W9's
       layout.
   * - Antenna
     - Not applicable, because ASAP7 has no antenna rules.
   * - Flat timing
     - The project's own check, not a sign-off check. It reads the SRAMs'
       typical views at both corners and reduces each net's parasitics to a
       pi model. On W9 it passes in both modes at SS and FF (port registers
       within +22.5 ps of the mean, limit 30 ps; hold across a slice edge
       +3.0 ps at FF, setup +11.3 ps at SS).
   * - Sign-off slack at the slice pins
     - Sign-off reads each slice through its timing view, which leaves out
       the enable check of the slice's clock gates. A handshake input
       therefore reads about 24 ps more setup at the top than in flat timing
       (run T13). Other pins read less there: ``u_slice2``'s
       ``ctl_rsp_tag[14]`` has +0.1 ps of setup at the top and +11.4 ps in
       flat timing (run W9).
   * - ``scan_en``
     - The functional constraints hold it at 0 and the shift constraints at
       1, so its own transitions are not timed. The time it needs to settle
       is not measured.
   * - Static drop
     - Measured on W9's layouts: VDD 1.37% and VSS 0.84% at the top, with
       the slice's own 0.50% and 0.53%.
   * - Slice equivalence
     - Proved with the x constants of the RTL reference taken as don't-care.
       The stricter setting did not finish on the slice with the
       counter-block check in 30 minutes (Runs, "Loose ends of W3").
   * - Counter-block replay
     - The replay of an older counter block of the same page with its own
       valid tag is not detected. It rolls the page's counters back, so pads
       can repeat and older data reads back without error, until the next
       initialization command with a new counter key (Sankuru-MEE
       specification, "Counter-block check"). A system that must detect it
       needs a counter tree with an on-chip root around this block.
   * - APB completion at a core reset
     - The bridge's ``pclk`` copy of ``rst_n`` asserts at once, so a fall
       of ``rst_n`` inside the setup window of a ``pclk`` edge can resolve
       ``apb_pready`` and ``apb_pslverr`` differently at that edge when the
       access had failed. Simulation cannot show this.
   * - ECO revision
     - Not laid out, so its timing, drop, cell count and chain lengths are
       not measured.

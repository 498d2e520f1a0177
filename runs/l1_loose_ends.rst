Loose ends of run W3 (L1)
=========================

Two questions were left open by runs E1, T10 and W3: the unknown constant
for which the slice's equivalence check treated x as don't-care, and the
markers that sign-off's routing check lists in its tile runs without failing
them. Both were traced on W3's outputs (commit 05c2d3f), with no new layout.

Unknown constant in the slice's reference
-----------------------------------------

Source
~~~~~~

The x is on the RTL side, in the word-level reference that synthesis writes
of ``mee_slice`` for the equivalence step. W3's placed netlist holds no x
constant and no tie cell. The reference holds four x constants, which its
findings report as one for the module:

.. list-table::
   :header-rows: 1

   * - Register
     - RTL
     - Bits
     - Branches that load it
   * - ``u_slice_ctrl.init_page``
     - ``slice_ctrl.sv``, block from line 1026
     - 21
     - ``init_state`` is ``INIT_IDLE`` or ``INIT_WRITE``
   * - ``u_slice_ctrl.expect_second``
     - ``slice_ctrl.sv``, lines 344 to 354
     - 1
     - ``take_first``, ``take_second``
   * - ``u_reenc_seq.outstanding``
     - ``reenc_seq.sv``, lines 311 to 319
     - 5
     - ``write_taken && !write_acked``, ``!write_taken && write_acked``
   * - ``u_ctr_cache.set_word``
     - ``ctr_cache.sv``, lines 348 to 354
     - 11
     - ``state == TAG``, ``set_update``

In each block the branches that load the register exclude one another
(``take_first`` needs ``!expect_second`` and ``take_second`` needs
``expect_second``, and every term of ``set_update`` names a state other than
``TAG``). The reference then selects the loaded value with a parallel mux
whose input for "no branch taken" is x, and a hold mux after it loads the
register only when one of the branches does. That x can never reach the
register. It is not an uninitialized register, a case default, an undriven
net, a macro model or a tie cell. A small test module gives the same x for
a register loaded in exclusive branches, and an explicit final
``else r <= r`` does not change it. The RTL is therefore not at fault, and no
change to it is proposed.

Setting
~~~~~~~

On W3's placed slice, with the netlist required to agree whatever an x
holds, the slice is proved equal to the RTL in 42 s, and two netlists with
one gate changed each fail:

.. list-table::
   :header-rows: 1

   * - Netlist (W3's placed slice)
     - x handling
     - Result
     - Wall time
   * - As built
     - don't-care (recipe as committed)
     - equivalent
     - 32 s
   * - As built
     - must agree with any x
     - equivalent
     - 42 s
   * - Inverter ``_053040_`` before ``reenc_req`` made a buffer
     - must agree with any x
     - not equivalent, at ``reenc_req``
     - 269 s
   * - ``_090324_`` at the D pin of ``expect_second``, AO33 made OA33
     - must agree with any x
     - not equivalent, at ``fab_req_ready``
     - 219 s

A third attempt, a NAND2 made an AND2 at ``_053173_``, was stopped after
600 s without a verdict and proves nothing either way. The placed slice of
the RTL with the counter-block check (commit e8eef74), which adds registers
of the same form, did not finish under the strict setting in 30 minutes and
was stopped. The recipe therefore keeps the don't-care setting whenever the
reference reports an x, and the reason now stands in the tools notes.

Routing check tile markers
--------------------------

How the check judges them
~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's routing check runs the router's rule checker in tiles of seven
by seven global routing squares, first at a tile of 17 um, and keeps a
marker only where the same rule, layer and nets come back at an overlapping
place with tiles of 21.3 um and then 13.1 um. Its help says why:

.. code-block:: text

   (A bare drt::check_drc also reports false markers at its tiles' edges;
   those are left out here.)

In W3 no 17 um marker came back at 21.3 um, so the 13.1 um run was skipped
and ``violations.txt`` is empty at both levels. Each tile size is run in
three strips of the layout (``tile17``, ``tile17-1`` and ``tile17-2`` are one
tiling), so T10's "40 in one tiling, none in two others" describes strips of
the 17 um run. The tile runs list:

.. list-table::
   :header-rows: 1

   * - Level
     - 17 um tiles
     - 21.3 um tiles
     - Distinct places
     - Kept
   * - Top
     - 47
     - 13
     - 24
     - 0
   * - Slice
     - 157
     - 56
     - 94
     - 0

Every one of the 273 markers has an edge or its centre between 1.995 and
2.034 um from a tile edge of the run that found it, in x or in y (tiles of
16.996 um and 21.294 um). The router's checker reads each tile with a halo of
2.0 um (2,000 database units), and a marker on the halo's edge is where that
tile sees part of a net's metal without the rest. At ``net11182`` on the top,
for example, the net's M5 wire runs without a break from a V5 via at
y = 266.256 um to a V4 via at 266.316 um, at x = 460.908 um. The halo of the
tile west of it ends at x = 460.892 um, 4 nm short of the wire, and the
checker reports a 10 nm gap in the net's own M5 between the two vias:

.. code-block:: text

   violation type: Metal Spacing
           srcs: net:net11182
           bbox = (460.8960, 266.2830) - (460.9200, 266.2930) on Layer M5

Of the 273 markers, 238 are of one net against itself (Metal Spacing, Min
Width, end-of-line keep-out and spacing). The 24 Corner Spacing markers and
11 end-of-line keep-outs name two nets, and sit on a halo's edge as well.
Each M4 Min Width marker of the top is one of the router's patches (20 or
14 nm by 24 nm) read without the M4 wire that it joins. Five of them sit
beside the via down from an M5 pin of the top or of a slice.

Classes
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level, place
     - Markers
     - Rules, layers
     - Examples
     - Slice edge
     - Real
   * - Top, standard cells north of the slices (y 263.2 to 275.2 um)
     - 49
     - Metal Spacing, Min Width, end-of-line, Corner Spacing on M1, M3, M5
     - ``net10173`` M3 at 320.913 265.812, ``clknet_leaf_21_clk_top_tap_clock``
       M1 at 477.887 266.969 on a ``u_regs.key_table`` flop
     - no (3.5 to 15.5 um above)
     - no
   * - Top, port pins and port buffers on the die's north and south edges
     - 9
     - Min Width, Metal Spacing, end-of-line, Corner Spacing on M3, M4
     - ``fab_req_data[20]`` at 53.001 277.620, ``ctl_req_tag[208]`` at
       445.167 0.348, ``ctl_rsp_data[1123]`` and its port buffer at
       626.859 0.174
     - no
     - no
   * - Top, slice pin edges
     - 2
     - Min Width on M4
     - ``net1431`` to ``u_slice1`` pin ``ctl_rsp_data[141]`` at
       235.935 8.076, ``net2886`` to ``u_slice4`` pin ``fab_req_data[70]``
       at 615.519 259.740
     - yes
     - no
   * - Slice, core
     - 213
     - all five rules on M1 to M6
     - ``_019465_`` M3 at 53.001 52.170, ``net1302_tree_0_1`` M4 at
       42.513 214.956, VDD and ``_007161_`` M4 at 49.032 44.577
     - no (nearest 1.8 um under the north edge, not at a pin)
     - no

None of the classes is a layout problem, so nothing in the layout needs a
fix. The two slice-edge markers are Min Width on M4 at the top's wire end,
not the M5 end-of-line keep-out that W1 failed on, and they did not come
back at 21.3 um.

Checked and not checked
~~~~~~~~~~~~~~~~~~~~~~~

The router's checker was run again on W3's sign-off database with tiles of
13.1 um, the size that the check had skipped, at two threads. It was given
the top's north band (y above 255 um) and south band (y below 12 um), which
hold all 60 top markers, and the whole slice:

.. list-table::
   :header-rows: 1

   * - Region
     - Markers at 13.1 um
     - Same rule, layer, nets and place as at 17 or 21.3 um
     - Distance from a 13.1 um tile edge
     - Run time
   * - Top, north band
     - 41
     - 0
     - 1.994 to 2.031 um
     - 22 minutes, with reading the database
   * - Top, south band
     - 11
     - 0
     - 1.996 to 2.022 um
     - 16 minutes
   * - Slice, whole
     - 309
     - 0
     - 1.993 to 2.034 um
     - 10 minutes, with reading the database

Each tiling thus finds its own markers, all on its own halo edges, and none
of the 273 markers of W3 is found again. The same structures show up where a
halo happens to cross them. For example, a port net's M3 against the net of
its port buffer gave a Corner Spacing marker at ``ctl_rsp_data[1123]``
(626.859 0.174) with 17 um tiles and at ``ctl_req_data[1444]``
(787.815 0.174) with 13.1 um tiles.

A first attempt at 17 um tiles, with 18 boxes reaching 1 um beyond the top's
marker places, found only one place again (``net11182``). A box that small
does not always reach the tile whose halo cuts the wire, which fits the
cause above.
The drc deck's sampled windows were not compared with the marker places.

Both ECOs as layout stages of their own
=======================================

Run E3 was ``make eco-layout-slice`` at eight threads with both changes in
the series, on a build whose base slice has the final DEF of runs W4 to W6
(73acd3c5...), at commit 015afb0 (the patch script of d909e36 gave the
figures in parentheses below). Each RTL patch is now one layout stage:
``integrity_status`` edits the base's routed database, and
``overflow_headroom`` would edit the result. The first stage completed; the
second stopped at its patch, which needs more cells than the 300 that an
ECO may add or move.

Integrity status
----------------

The patch is the one of run E2L: nine record flops and the next state of
``reg_rdata[16..24]``. The stage now spreads the nine flops over the scan
chains. Each joins one of the shortest chains at the link between two
plain-enable flops that adds the least scan wire:

.. code-block:: text

   eco: u_slice_regs.record_line\[3\]$_SDFFE_PP0P_ joins chain 0 between u_slice_ctrl.pending_entry\[12\]\[1\]$_DFFE_PP_ and ...
   eco: u_slice_regs.record_line\[4\]$_SDFFE_PP0P_ joins chain 3 between u_wr_tracker.g_entry\[2\].stored_addr\[19\]$_DFF_P_ and ...
   eco: chain 0 holds 1897 flops
   eco: chain 6 holds 1896 flops

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (W4 to W6)
     - E2L
     - E3, first stage
   * - Chains 0 to 7 (flops)
     - 1,895 and 1,896
     - chain 0 1,904, others as the base
     - 1,897 in chains 0 to 5, 1,896 in chains 6 and 7
   * - Cells touched (extent check)
     -
     - 159 of 300
     - 156 of 300 (9 flops, 92 gates, 38 buffers added, 17 removed)
   * - Flow setup and hold, router's extraction
     - +6.3 ps, +3.9 ps
     - +3.6 ps, +3.9 ps (eight threads)
     - +6.2 ps, +3.9 ps (d909e36: +1.1 ps, +3.9 ps)
   * - Router and antenna violations
     - 0, 0
     - 0, 0
     - 0, 0

The scan shift simulation passes on the stage's netlist and chain list
(``make scan-sim`` with that netlist and list). The sign-off checks were not
run on this layout.

Overflow headroom
-----------------

The patch script compares the first stage's netlist with the whole
revision's synthesis. It finds six new registers and 1,171 changed inputs
(1,153 register inputs and 18 SRAM enables), most of them behind the cipher's
slot select, which the revision's turn-taking with the sequencer changes, and
the tracker's and controller's address select, which the page question
borrows.

Copying each changed input's revised cone took 6,217 cells. The script now
rectifies first: on the paths that carry the difference it finds one net
whose loads, rewired to a revised net or to a small function of it, mend the
input, and keeps the fix that leaves the fewest differing patterns over all
inputs. Twelve such fixes mend all 1,171 inputs. Where a revised net has no
equal in the database, the script then builds it as an AND or OR of up to
twelve existing nets when that is cheaper than copying its cone.

.. code-block:: text

   eco_patch: fix: net20173 at 1 loads takes net _034112_, 887 inputs mended, 0 others changed, 472 patterns left, 73 cells
   eco_patch: fix: _025879_ at 3 loads takes net _029885_, 234 inputs mended, 0 others changed, 3 patterns left, 5 cells
   eco_patch: rectified with 12 replaced nets, 0 inputs take their revised cone whole
   eco_patch: patch: 6 registers, 501 gates, 14 pins rewired
   eco_patch: 507 cells exceed the limit of 300

.. list-table::
   :header-rows: 1

   * - Part of the patch
     - Cells, copy alone
     - Cells, with rectification (d909e36)
     - Cells, with AND and OR trees (015afb0)
   * - Changed inputs
     - 6,211 gates with the new registers' cones, and 1,171 rewired pins
     - 84 and 14 rewired pins
     - 73 and 14 rewired pins
   * - New register ``u_wr_tracker.page_hit`` and its cone
     -
     - 561
     - 324
   * - New register ``u_ctr_cache.req_key[0]`` and its cone
     -
     - 63
     - 60
   * - Other new registers' cones and the fixes' small functions
     -
     - 90
     - 44
   * - The six new flops
     - 6
     - 6
     - 6
   * - All (limit 300)
     - 6,217
     - 804
     - 507

The patch stops there, so the stage is not laid out. The page-hit
register's cone holds the 16 entries' page compares and the address select
in front of them, because the page question takes the read check's address
through a select that the revision changes (``check_pointer``), and the
base's compares read the old select. Its AND trees of existing page-bit nets
cannot be used while their address differs. Mending the base's address select
so that the page compares could share the existing per-bit compares needs a
fix of three select bits at once, which the script does not try; the
specification's estimate of 119 to 151 cells assumed that sharing.

Revision sign-off
-----------------

The revision's top configuration and its own-check targets were tried on
run E2L's one-change layout and W5's top: sign-off's lock, design and macros
checks of ``signoff/mee_top_eco.toml`` pass, its frozen table (ports,
netlist, clock tree against the base top's routed netlist) passes and fails
when one slice's clock is moved to another leaf, the revised slice's views
build, the scan shift simulations of the revised slice pass alone and in the
top, and flat timing with the revised slice passes in shift mode and fails
in functional mode on the same port-register offset as W5's top (+32.9 ps at
SS, +34.7 ps at FF). No whole sign-off of either revised level ran.

Both ECOs as layout stages of their own
=======================================

Run E3 was ``make eco-layout-slice`` at eight threads with both changes in
the series, on a build whose base slice has the final DEF of runs W4 to W6
(73acd3c5...), at commit d909e36. Each RTL patch is now one layout stage:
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
     - 158 of 300
   * - Flow setup and hold, router's extraction
     - +6.3 ps, +3.9 ps
     - +3.6 ps, +3.9 ps (eight threads)
     - +1.1 ps, +3.9 ps
   * - Router and antenna violations
     - 0, 0
     - 0, 0
     - 0, 0

The scan shift simulation passes on the stage's netlist and chain list
(``make scan-sim`` with that netlist and list). Setup fell by 2.5 ps against
E2L, with the longer scan wires and a different legalization; the sign-off
checks were not run on this layout.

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
inputs. Twelve such fixes mend all 1,171 inputs:

.. code-block:: text

   eco_patch: fix: net20173 at 1 loads takes net _034112_, 887 inputs mended, 0 others changed, 472 patterns left, 73 cells
   eco_patch: fix: _025879_ at 3 loads takes net _029885_, 234 inputs mended, 0 others changed, 3 patterns left, 5 cells
   eco_patch: rectified with 12 replaced nets, 0 inputs take their revised cone whole

.. list-table::
   :header-rows: 1

   * - Part of the patch
     - Cells
   * - New register ``u_wr_tracker.page_hit`` and its cone
     - 561
   * - New register ``u_ctr_cache.req_key[0]`` and its cone
     - 63
   * - The fix that mended 887 inputs (the cipher's slot select), found at
       the request stage's clock-gate enable
     - 59
   * - The ten other fixes that added cells
     - 25
   * - New registers ``seq_turn``, ``req_key[1]`` and ``reread``
     - 8
   * - Gates and inverters of the fixes' small functions
     - 82
   * - The six new flops
     - 6
   * - All
     - 804 (limit 300)

The patch stops there: ``eco_patch: 804 cells exceed the limit of 300``.
The page-hit register's cone holds the 16 entries' 21-bit page compares and
the address select in front of them (272 XOR and XNOR gates, the rest
multiplexers and AND trees), because the page question takes the read
check's address through a select that the revision changes, and no net of
the base carries the compared address or a page compare of its own. The base
compares the whole 27-bit address in one tree an entry. Copying the page
register's cone after the rectification, with the memo cleared, gave the
same 561 cells. Mending the address select in the base, so that the page
compares could share the existing per-bit compares, needs a fix of three
select bits at once, which the script does not yet try; even then, about 120
cells of page-only AND trees would remain.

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

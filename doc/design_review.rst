Lechwe-VMAP design review
=========================

The plan was reviewed before design work by reviewers who had taken no part in it
and worked from the requirements and the plan alone. Each case below was worked
step by step through the plan, and the plan was changed where the case failed. A
second review of the revised plan added R2-1 to R2-6. The fixes are part of the
Lechwe-VMAP specification and the Lechwe-VMAP interface specification.

The last column names the bench run, protocol model or flow check that covers the
case. The message model and the ring model are the two Murphi models run by
``make model``. A case counts as covered only when that run has passed, and the run
records say which runs have been made.

.. list-table::
   :header-rows: 1
   :widths: 6 32 7 35 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The kit's SRAM models OR each write into the word, and the 64x256 macro has
       no model, so March C- fails at address 0 and a fill over an older node
       stores a mix of both.
     - high
     - The project has its own behavioural model of each macro (plain overwrite,
       unknown at power-up, read data in the next cycle), used in every simulation.
       BIST results are stated to rest on these models.
     - bench run bist on RTL and on the routed netlists
   * - DR-2
     - A cold burst of 64 tags to one bank fills the four miss entries, further
       missing walks hold every ring slot, the first fill never gets a slot, and
       the shared fill bus stops every slice.
     - high
     - A bank admits at most eight walks, each with a context entry. A walk that
       misses with no free miss entry, or meets a latched slot, leaves the ring and
       replays later. Fill and writeback passes come first for a free ring slot.
     - ring model (deadlock); bench run cold_miss_burst
   * - DR-3
     - Behind a two-flop synchronizer, ``req_ready`` and ``fill_ready`` stay high for
       two edges after ``rst_n`` falls, and the volume table holds stale SRAM data
       after reset.
     - high
     - The handshake outputs close in the cycle in which their logic enters reset
       (R2-5 sets how). The interface specification states that transfers in the
       first two edges are lost and that neighbours stop first. After reset a
       256-cycle sweep clears the volume table with ``req_ready`` low.
     - bench runs resets and register_port
   * - DR-4
     - Fetch id 0 is out for node A when the core alone is reset. The new miss on
       root R reuses id 0, A's fill is installed as R, and walks return wrong
       extents with status OK. A reset also splits fill and writeback bursts.
     - high
     - Each node's header is its own tag, and a fill is installed only if its id
       names a waiting entry and its header matches. Beats carry their index and
       cut bursts are dropped. A core reset loses dirty leaves. R2-4 completes the
       fix.
     - bench run reset_mid_fill
   * - DR-5
     - An overwrite succeeds in the cache, the next one returns LEAF_FULL, and
       firmware rebuilds the leaf from memory without the first change.
     - high
     - Before a SPAN or LEAF_FULL completion the leaf is written back if dirty and
       invalidated. Commands write back and invalidate a node or a bank, each with
       a done bit. The interface specification gives the firmware rebuild order.
     - message model; bench run firmware_rebuild
   * - DR-6
     - A fetch of parent P reads the old P, firmware then writes a new P and
       invalidates it (not cached), and the old P is installed.
     - high
     - An invalidate also checks the bank's miss entries. A matching entry drops
       its fill and fetches again.
     - message model; bench run invalidate_fetch
   * - DR-7
     - An overwrite reads leaf L in slot s while a fill for another node of slot s
       is granted in the same cycle, and the slot ends with parts of both.
     - high
     - No fill or writeback pass is granted for a slot while a walk holding it is in
       the ring. The writeback pass clears the slot's valid bit.
     - ring model; bench run overwrite_fill_slot
   * - DR-8
     - The cache dropped the header of a filled node, so a writeback would send an
       invented one.
     - medium
     - The header is the node's tag, kept in key macro 0 and returned unchanged.
     - memory image against the reference model in bench runs overwrite_fill_slot
       and firmware_rebuild
   * - DR-9
     - The cut next to a central memory port carries about 1,740 wires against
       about 1,700 usable tracks in the spine.
     - high
     - 2:1 fetch and writeback arbiters in each half of the spine and a completion
       pre-merge in the east half reduce the busiest cut to about 1,080 wires. The
       eastern slices' completions take one more cycle.
     - global-route overflow and congestion at the first top placement
   * - DR-10
     - Scan pins are on the south edge and every top chain segment starts in the
       spine, more than 154 um away, over the 40 um hop limit.
     - high
     - The hop limit applies between consecutive scan cells. The nets from
       ``scan_in`` and to ``scan_out`` are port nets, buffered in the west channel,
       timed in shift mode and reported apart.
     - chain check at each level; shift simulation on the routed netlists
   * - DR-11
     - The S1 compare and select takes about 440 ps at RVT against 335 to 450 ps
       left after the derated macro read.
     - medium
     - The compare and select stay in one cycle and are built in SLVT from the
       first synthesis. Key macros sit between their payload pairs.
     - placed timing at SS of the trial netlist
   * - DR-12
     - With one volume per slice, each bank runs at 71% load and in-order dispatch
       gives 0.949 to 0.953 translations per cycle with four-entry queues.
     - medium
     - Slice queues hold eight requests, and the workload spreads its volumes over
       every slice and bank.
     - bench runs workload and one_volume_per_slice
   * - DR-13
     - The clock to the northeast slice crosses at least 601 um, about 337 ps with
       ordinary repeaters, over a 300 ps budget.
     - medium
     - The trunk is a non-default-rule M6 and M7 route with x12 to x16 drivers about
       160 um apart, budgeted at 260 ps. The slice's 330 ps run to its farthest
       sink of any kind.
     - insertion and skew check on the routed top
   * - R2-1
     - A dirty leaf's last writeback beat enters the spine arbiter while
       ``wb_ready`` is low at the pins. The slice releases the waiting fetch of the
       leaf, which passes the writeback at the north port and reads the old leaf.
       A LEAF_FULL completion can overtake its writeback the same way.
     - high
     - The top returns ``wb_done`` to the slice when the last beat transfers at the
       north port. Fetches of that node, SPAN and LEAF_FULL completions and command
       done bits wait for it.
     - message model; bench runs overwrite_fill_slot (with ``wb_ready`` held low) and
       firmware_rebuild
   * - R2-2
     - A second overwrite parked on the latch of a full leaf replays after the
       LEAF_FULL writeback, changes the refetched leaf and returns OK. Firmware
       rebuilds from memory without it, and a stale cached copy can later
       overwrite the rebuilt leaf.
     - high
     - Firmware first drains the volume's overwrites, then writes back and
       invalidates the leaf (INVALIDATE_NODE writes back before it invalidates),
       writes rebuilt leaves at new addresses, and invalidates the parent and the
       old leaf before overwrites resume.
     - message model; bench run firmware_rebuild
   * - R2-3
     - Lookups to a depth-1 volume hit slot s every second cycle, so some walk
       always holds s, and a fill for another node of slot s is never granted. The
       fill then blocks the shared fill bus for every slice.
     - high
     - Once a fill or writeback pass waits for a slot, no further walk starts a
       node step on that slot until the pass is done.
     - ring model; bench run overwrite_fill_slot (hits on the slot every second
       cycle)
   * - R2-4
     - A fill for node A from before a core reset returns after it, with the same id
       and the same tag as a new miss on node B, and is installed as B.
     - high
     - The memory side must discard every fetch accepted before a core reset,
       including a fill in progress. The interface specification states this
       requirement and the reason.
     - bench run reset_mid_fill
   * - R2-5
     - A gate on the raw ``rst_n`` drops ``wb_valid`` inside the memory side's setup
       window, and the neighbour records half a transfer. Timing has no clock
       relation for this path.
     - high
     - Each handshake output is gated by registers of its own domain, closed by the
       synchronized reset in the cycle in which the logic enters reset and opened
       one cycle after it leaves. The raw gates are removed.
     - bench run resets; the sign-off clock-domain crossing check
   * - R2-6
     - Two overwrites of one cached leaf in adjacent ring slots both pass the S2
       latch check before either sets the bit, and the second writes a leaf built
       from the old copy.
     - high
     - The latched bit is checked again in S1 for the slot being read, and a walk
       that meets another overwrite's latch is parked until it clears.
     - ring model; bench run overwrite_fill_slot (two overwrites of one leaf in
       adjacent slots)

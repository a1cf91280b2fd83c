Lechwe-VMAP design review
=========================

The cases below come from reading the requirements and the plan before design work.
Each case was worked step by step through the plan, and the plan was changed where
the case failed. A second reading of the revised plan gave R2-1 to R2-6. After the first synthesis the
number of banks per slice was changed from two to one (B = 1), and the new
configuration was worked through in the same way, which gave B1-1 to B1-4. PM-1 and
PM-2 do not come from a review. The protocol models found them. The fixes are part
of the Lechwe-VMAP specification and the Lechwe-VMAP interface specification.

The last column names the bench run, protocol model or flow check that covers the
case. The message model and the ring model are the two Murphi models run by
``make model``. A case counts as covered only when that run has passed, and the run
records say which runs have been made.

Each of R2-1 to R2-6 also has a directed run in ``make review-cases``, listed in
``tb/review/cases.txt``. The run passes on the design as it stands, and it is run a
second time on a bad input that takes away the design's answer to the case: a patch
of the RTL in ``tests/cases/review/``, or a bench setting that makes the memory side
or the firmware break its rule. Each bad input must make the bench fail with the
case's own message. The table names the bad input in the last column. The first
run of the target on the design at commit 45449d5 passed every line and caught every
bad input (section Directed runs of the review cases).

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
     - With one bank per slice, the workload spread over the four slices loads each
       bank to 71% of its node steps at 0.95 translations per cycle, and in-order
       dispatch gives 0.949 to 0.953 translations per cycle with four-entry queues.
     - medium
     - Slice queues hold eight requests, estimated at 0.998 translations per cycle,
       and the workload spreads its volumes over every slice.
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
       firmware_rebuild; bad input: ``wb_done`` taken from the slice port's last beat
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
     - message model; bench run firmware_rebuild; bad input: firmware that reads the
       leaf without draining the volume's overwrites and invalidating the leaf first
   * - R2-3
     - Lookups to a depth-1 volume hit slot s every second cycle, so some walk
       always holds s, and a fill for another node of slot s is never granted. The
       fill then blocks the shared fill bus for every slice.
     - high
     - Once a fill or writeback pass waits for a slot, no further walk starts a
       node step on that slot until the pass is done.
     - ring model; bench run overwrite_fill_slot (hits on the slot every second
       cycle, also run alone); bad input: a waiting pass that parks new walks only
       once no walk holds its slot
   * - R2-4
     - A fill for node A from before a core reset returns after it, with the same id
       and the same tag as a new miss on node B, and is installed as B.
     - high
     - The memory side must discard every fetch accepted before a core reset,
       including a fill in progress. The interface specification states this
       requirement and the reason.
     - bench run reset_mid_fill (two leaves with one tag, the first fetch cut by a
       core reset); bad input: a memory side that answers that fetch after the reset
   * - R2-5
     - A gate on the raw ``rst_n`` drops ``wb_valid`` inside the memory side's setup
       window, and the neighbour records half a transfer. Timing has no clock
       relation for this path.
     - high
     - Each handshake output is gated by registers of its own domain, closed by the
       synchronized reset in the cycle in which the logic enters reset and opened
       one cycle after it leaves. The raw gates are removed.
     - bench run resets, whose link monitor fails an output that changes away from
       its clock edge; the sign-off clock-domain crossing check; bad inputs:
       ``req_ready`` and ``reg_ack`` also gated by their raw resets
   * - R2-6
     - Two overwrites of one cached leaf in adjacent ring slots both pass the S2
       latch check before either sets the bit, and the second writes a leaf built
       from the old copy.
     - high
     - The latched bit is checked again in S1 for the slot being read, and a walk
       that meets another overwrite's latch is parked until it clears.
     - ring model; bench run overwrite_fill_slot (two overwrites of one leaf in
       adjacent slots); bad input: no check in S1 against an overwrite one stage
       ahead
   * - B1-1
     - The first synthesis of the slice with two banks gave 97,927 cells against the
       planned 58,000. The planned 250 x 154 um slice cannot hold them at 62%
       utilization. The placed slice needed a 298 x 184 um core, which widens the
       outline to about 620 um.
     - high
     - B = 1, which the requirements allow: 50,696 cells and six macros per slice,
       30 macros in the tile. The slice, outline, cut, clock and power figures and
       the size table are derived again from the synthesized counts.
     - synthesis of each level; floorplan check on the placed slice
   * - B1-2
     - A volume entry written for two banks names bank 1. The slice queue sends every
       walk to its one bank, so the volume's leaves are cached there, but
       INVALIDATE_NODE for bank 1 reaches no bank and is done at once. Step 2 of a
       rebuild then leaves the dirty leaf in the cache, and firmware rebuilds from
       memory without the acknowledged overwrites.
     - high
     - A request whose entry has bank 1 completes at the top with ERROR and count 0,
       so no node of such a volume is cached. A command for bank 1 finishes at once
       with no effect. ID reads one bank per slice, and fills whose id names bank 1
       to 3 are dropped and counted at the top.
     - bench run register_port (entry and command with bank 1)
   * - B1-3
     - With one bank and the slice's BIST ports left at 12 fail flags and 96 address
       bits, the upper half of each has no driver, as the first synthesis reports.
       The top's pass bit and six results of each slice then read unknown.
     - medium
     - Slice ports ``bist_fail[5:0]`` and ``bist_fail_addr[47:0]``. Macros are
       numbered 6s + k, 30 in all, the TAP's BIST register has 33 bits and the
       results are at 0x840 + m for m up to 29.
     - bench runs bist and tap; four-state reset simulation
   * - B1-4
     - A slice now resolves at most 1/3 depth-3 translation per cycle. A workload on
       three slices needs each bank at 95% of its capacity for 0.95 translations per
       cycle, and one on two slices cannot pass 2/3.
     - medium
     - None in the design. The requirements spread the workload over the slices,
       and the interface specification states the limit per slice, so that firmware
       spreads busy volumes.
     - bench runs workload and one_volume_per_slice
   * - PM-1
     - A fill evicts dirty leaf A into the writeback buffer. INVALIDATE_NODE for A
       then finds the slot empty and sets done at once. Firmware reads A from memory
       before the writeback's last beat has reached it and rebuilds the leaf without
       an acknowledged overwrite.
     - high
     - A node command also compares against the writeback buffer and, on a match,
       sets done at that writeback's ``wb_done``. A bank command waits for every
       writeback in the buffer.
     - message model; bench case flush_misses_writeback_buffer
   * - PM-2
     - A lookup reads root R (child A), and its fetch of A is slow. Firmware rebuilds
       A at B and invalidates R and A before the fetch is accepted, so the old A is
       installed. A later rebuild moves the leaf back to address A, the stale copy
       hits, and the overwrites made since the first rebuild disappear from every
       lookup.
     - high
     - Firmware invalidates each new leaf address after writing it to memory and
       before writing the parent (step 5 of the rebuild order). A late copy is then
       dropped, and a fetch still out fetches again.
     - message model; bench case stale_copy_of_reused_leaf

Directed runs of the review cases
---------------------------------

The results of ``make review-cases`` at commit 45449d5 (``build/review/results.txt``):

.. list-table::
   :header-rows: 1
   :widths: 8 34 36 22

   * - Case
     - Run
     - Bad input
     - Result
   * - R2-1
     - ``+test=overwrite_fill_slot``
     - ``fetch_overtakes_writeback.patch``
     - passes; bad input caught: a fetch accepted before the newer copy was written back
   * - R2-1
     - ``+test=firmware_rebuild``
     - ``fetch_overtakes_writeback.patch``
     - passes; bad input caught: LEAF_FULL offered before the leaf reached memory
   * - R2-2
     - ``+test=firmware_rebuild``
     - ``+unsafe_rebuild``
     - passes; bad input caught: the leaf that firmware reads lacks a completed overwrite
   * - R2-3
     - ``+test=overwrite_fill_slot +part=steady_hits``
     - ``fill_starved_by_hits.patch``
     - passes (the lookup behind the busy slot completes in 49 cycles); bad input caught: the fill is never
       installed
   * - R2-4
     - ``+test=reset_mid_fill``
     - ``+stale_fill``
     - passes; bad input caught: the old fill, with the same id (0x30) and tag, is installed and a lookup
       returns the other leaf's extents
   * - R2-5
     - ``+test=resets``
     - ``raw_reset_gate_req_ready.patch``, ``raw_reset_gate_reg_ack.patch``
     - passes; both bad inputs caught: ``req_ready`` changes 0.214 ns after the ``clk`` edge, ``reg_ack``
       1.5 ns after the ``reg_clk`` edge
   * - R2-6
     - ``+test=overwrite_fill_slot``
     - ``latch_race_s1.patch``
     - passes; bad input caught: the first of two overwrites is lost

R2-4 rests on a requirement on the memory side, which the tile cannot check: with a
memory side that breaks it, the design installs the wrong node, as the bad input
shows. The interface specification states the requirement, and the bench's memory
model keeps it. R2-2 likewise rests on the firmware order of the interface
specification. The tile's part in it is that INVALIDATE_NODE writes a dirty leaf back
before its done bit.

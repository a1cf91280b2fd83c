Lechwe-VMAP specification
=========================

Lechwe-VMAP is the extent-map walker of the DPU's block-virtualization tile. It
takes one request per cycle (volume, LBA, length, operation, tag), walks the
volume's B+tree of extent maps, and returns up to four mapped extents per tag. The
tile is built in ASAP7 at 1.4 GHz as a top level ``vmap_top`` with four copies of
one hardened partition ``vmap_slice`` (``u_slice0`` to ``u_slice3``), about 243,000
cells and 30 SRAM macros in all.

The top reads a 1,024-entry volume table, dispatches each request to the slice that
the volume's entry names, merges the slices' completions and returns them from a
64-tag buffer. Each slice caches tree nodes in one bank (B = 1) and walks them with
a fixed three-cycle node step. Misses leave on the node-fetch link, and
fills and dirty-leaf writebacks use 256-bit links. A register port on its own clock
loads the table and reads status, and an IEEE 1149.1 TAP runs the memory self-test
and selects scan mode.

Everything that is seen at the ports, registers and TAP, with the walk semantics,
the ordering rules and the resets, is given in the Lechwe-VMAP interface
specification. This document describes how the design provides it.

Names
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Names
   * - levels
     - ``vmap_top``, ``vmap_slice``
   * - clocks
     - ``clk`` (714 ps), ``reg_clk`` (5 ns), ``tck`` (20 ns)
   * - resets
     - ``rst_n``, ``reg_rst_n``, ``trst_n``, all active low
   * - modes
     - ``func``, ``shift``, ``capture``, ``bist``
   * - slices
     - ``u_slice0`` southwest, ``u_slice1`` northwest, ``u_slice2`` southeast,
       ``u_slice3`` northeast; slice index bit 1 is the east half and bit 0 the north
       row
   * - wrappers
     - ``vmap_sram_256x128``, ``vmap_sram_256x64``, ``vmap_sram_64x256``,
       ``vmap_clock_gate``, ``vmap_sync``, ``vmap_reset_sync``

Field layouts, status codes and opcodes are defined once in the package
``vmap_pkg``.

Top
---

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - request input
     - input register, 64-bit tag-in-flight table, duplicate-tag hold
   * - volume table
     - 1,024 x 64 bits in four 256x64 macros, volume[9:8] selects the macro;
       cleared by a 256-cycle sweep after reset
   * - dispatcher
     - one broadcast dispatch bus along the spine with a valid and a ready for each
       slice; NO_VOLUME and ERROR completions formed at the top
   * - completion merge
     - 2:1 pre-merge of slices 2 and 3 in the east half of the spine, then a
       round-robin pick of one completion a cycle; bypass to the output register
       when nothing waits
   * - completion buffer
     - 64 tags x 256 bits in two 64x256 macros used as banks, with a 64-bit table
       of the bank that holds each tag; ready tags leave oldest first
   * - memory port
     - 2:1 node-fetch and writeback arbiters in each half of the spine and a final
       2:1 stage in the middle; fill router by ``fill_id`` onto one fill bus shared
       by all slices; ``wb_done`` back to the slice that sent a writeback
   * - register port
     - front end on ``reg_clk``, request and acknowledge synchronizers, register
       file on ``clk``, commands to the slices on ``ctl_*``, status from ``sts_*``
   * - TAP
     - IEEE 1149.1 controller on ``tck``, 4-bit IR, IDCODE, BYPASS, BIST and
       SCAN_MODE
   * - BIST
     - two March C- engines for the top's macros (8 and 6 address bits), start
       and result collection for the slices
   * - reset
     - ``vmap_reset_sync`` for ``clk`` and ``reg_clk``, reset pipeline to the
       slices, handshake gate registers

Request path
~~~~~~~~~~~~

A request is taken into the input register when ``req_ready`` is high. In the
next cycle the volume macro selected by volume[9:8] is read at volume[7:0]. Its
entry is decoded in the cycle after, and the request leaves on the dispatch bus
with the entry's root and depth in the dispatch word, whose bank bit is 0. A request
whose entry is not valid, whose depth is 0 or whose bank bit is 1, or whose op is 2
or 3, is completed by the top itself and never reaches a slice.

``req_ready`` is low while the tag of the request in the input register is in
flight, while the target slice's queue is full, during the volume sweep, in the
cycle in which a register access uses the volume table, and from a BIST start until
the next core reset. The tag-in-flight table sets a tag's bit when its request is
taken and clears it when its completion transfers at the port. A request whose tag
is still in flight is held in the input register, and the duplicate-tag counter
counts it once.

Dispatch is in order. A slice takes requests into an eight-entry queue, and a full
queue stops the dispatch bus for every slice. Eight entries are enough for the
throughput target (section Performance budget).

Completion path
~~~~~~~~~~~~~~~

Slices 0 and 1 send completions straight to the merge at the west end of the
spine. Slices 2 and 3 first meet in a 2:1 pre-merge register in the east half,
which costs them one cycle and halves the completion wires along the spine. The
merge picks one completion a cycle, round-robin. When the buffer is empty and the
output register is free, the completion bypasses the buffer. Otherwise it is
written into the buffer bank that is not being read in that cycle, and the 64-bit
bank table records where the tag is, so one write and one read proceed every cycle.
Tags leave the buffer oldest first.

Memory port
~~~~~~~~~~~

Node fetches and writebacks from slices 0 and 1 are arbitrated 2:1 in the west half
of the spine, those from slices 2 and 3 in the east half, and the two results in a
final 2:1 stage in the middle, next to the north pins. A writeback holds every
arbiter stage from its first to its last beat, so its three beats stay together.
When the last beat of a writeback transfers at the north pins, the final stage
sends a one-cycle ``wb_done`` back to the slice that sent it. Writebacks of one
slice reach the pins in the order the slice sent them, so the done pulses return
in that order.

Fill beats enter one register and are routed by ``fill_id`` slice field onto the
shared fill bus, with one valid per slice. Beats whose bank field is 1, 2 or 3 are
discarded and counted, because no slice has a second bank. ``fill_ready`` is low
while the target slice's fill buffer is full, and because the target is known only
from the beat itself, the top looks at the beat held in its input register.

Register port
~~~~~~~~~~~~~

The front end on ``reg_clk`` registers the port's inputs and holds one access. It
raises a request level that ``vmap_sync`` carries into ``clk``. The register file
performs the access, loads the read data into a register that does not change
again before the handshake ends, and raises an acknowledge level that is carried
back into ``reg_clk``. The read data crosses as a held value, sampled two cycles
after it was last written. The clock-domain crossing check sees this as a
handshake-qualified bus.

The register file performs an access only while its synchronized request is high.
An access whose request falls first, because ``reg_rst_n`` reset the front end, is
abandoned. When the core leaves reset with the request already high, the register
file answers that access with read data 0 and no effect, because it cannot know
whether the access began before the reset.

Volume table accesses wait for the sweep, and a volume table access takes one cycle
of the volume macro, in which ``req_ready`` is low.

An acknowledge can already be crossing back when the core enters reset, and
``reg_ack`` must not rise once the core is in reset. The front end therefore takes
``rst_n`` itself through a two-flop synchronizer on ``reg_clk`` and withholds the
answer from the second edge after the first one that samples it low, so ``reg_ack``
never rises later than the third ``reg_clk`` edge after ``rst_n`` falls. The read
data that the front end samples comes from a ``clk`` register that loads only while
the register file acknowledges, so a core reset cannot change it while the
synchronized acknowledge is still high. A withheld answer leaves the request high.
The core reset clears the acknowledge level, and the register file answers the
access again, with read data 0, once the core has left reset.

Slice
-----

A slice has one bank of six 256x128 macros, a request queue, a fill buffer, a
writeback serializer and the port registers toward the spine. A volume's walks all
run in the slice that its entry names, so a node is cached in one slice only. The
RTL keeps the bank count as the parameter ``BANKS`` of ``vmap_pkg``, set to 1.

.. list-table::
   :header-rows: 1

   * - Macro (256x128)
     - Count
     - Word at slot
   * - key macro 0
     - 1
     - tag, keys 0 to 2
   * - key macro 1
     - 1
     - keys 3 to 6
   * - payload macros 0 to 3
     - 4
     - children or records 0 and 1, 2 and 3, 4 and 5, 6 and 7

The bank caches 256 nodes, direct mapped at slot = node_addr[7:0] xor
node_addr[15:8] with tag node_addr[39:8]. The xor spreads the nodes of a tree that
firmware allocates in one region over all slots. The valid, dirty and latched bits
of each slot are flip-flops cleared by reset, because the macros are unknown at
power-up.

The bank has eight walk contexts, four miss entries and one writeback buffer
entry. A context holds a walk's op, tag, LBA range, new PBA, depth, current level,
current node address and the bounds L and U inherited from its parent.

Node step
~~~~~~~~~

A node step takes exactly three cycles, and the bank starts one step every
cycle. Three walks share the bank as a ring of three slots, one in each stage.

.. list-table::
   :header-rows: 1
   :widths: 12 8 80

   * - Stage
     - Cycle
     - Work
   * - S1 READ
     - 1
     - all six macros read at the slot; tag match, the slot's latched bit, and the
       seven key compares against the search LBA at once; child select (the 64-bit
       pointer and the child's bounds) or, in a leaf, the four-record window and
       the keys that bound it; registered
   * - S2 NEXT
     - 2
     - next slot from the child pointer; checks against the next slot's latched
       bit, the slot reservations and the miss entries; ring arbitration; in a leaf,
       record ends, gap detection and trimming against the request's range
   * - S3 ADDRESS
     - 3
     - BIST multiplexers and the address and enables to the six macros, sampled at
       the end of S3; in a leaf, the completion register

The loop S1 to S3 is the critical loop of the design: the payload read in S1
decides the next key address in S3, through the eight-way compare fanout and the
BIST multiplexers at the macro pins.

A continuing walk always owns its ring slot, and it gives the slot up at its
leaf's S2. The completion register is loaded in the next cycle without the macros,
so that this S3 goes to the next owner of the slot. A free ring slot is given, in
this order, to a fill or writeback pass, the lowest-numbered replayable context,
then a new walk from the queue. A walk leaves the ring into its context at S2 when
it misses, when no miss entry is free, when the next slot is latched by another
overwrite, or when the next slot is reserved for a pass. A new or replayed walk that
would be parked for one of these reasons stays in the queue or its context and takes
no ring slot. A parked walk replays when its fill lands, a miss entry frees, the
latch clears or the pass is done. A lone cached depth-3 walk holds a ring slot for
eight cycles, and its completion is formed in the ninth.

Walks
~~~~~

A walk starts at the root with L = 0 and U = 2^32. In each inner node S1 counts the
used keys that are at most the LBA (an all-ones key never counts), selects that
child pointer, and selects the keys on either side of it as the child's bounds. S2
checks the pointer's kind against the remaining depth and ends the walk with ERROR
on a mismatch.

In the leaf, S1 selects the window of four records starting with the record that
holds the LBA, and the five keys that bound them. S2 computes each record's end,
whether a gap follows it, and the trimmed lengths, and S3 packs the first four
pieces that overlap the range into the completion register and sets the status.
The piece rules are those of the interface specification, section Leaf lookup. If
the packing needs a register stage after S3, that stage is outside the ring and
costs one cycle of the latency margin.

Misses and fills
~~~~~~~~~~~~~~~~

A tag mismatch in S1 takes the walk out of the ring. Its context joins the miss
entry that already waits for the same node, or takes a free one, which issues one
node fetch with id {slice, 2'b00, entry}. With no free entry the walk waits in its
context and replays when an entry frees.

The slice fill buffer collects the three beats of a fill. A fill is installed only
if its id names a miss entry that waits for a fill and its header equals that
entry's tag. Any other fill is dropped and counted. After a core reset the buffer
drops beats, without counting them, until one with index 0.

Installing takes ring passes. If the victim slot holds a dirty leaf, a first pass
reads it into the writeback buffer and clears the slot's valid bit. A second pass
writes the fill into the six macros. The walks of the entry then replay from the
step that missed. Three rules keep passes and walks apart:

* no fill or writeback pass is granted while any walk is in S3 or S1, whatever
  node it holds, nor for a dirty victim while the writeback buffer is full,
* once a pass waits for a slot, the slot is reserved, and a walk that would newly
  start a step on it is parked until the pass is done,
* after a fill is installed, the walks of its entry read it before another pass is
  granted for the same slot.

The first rule stops a walk from seeing parts of two nodes. It is stronger than a
compare against the slot and costs little, because the ring model found that a
waiting pass enters the ring within six cycles. The second rule stops a stream of
hits from starving a fill, which would hold the shared fill bus and stop the misses
of every slice. The third stops two walks whose nodes share a slot from evicting
each other's node for ever.

A miss entry has at most one fetch outstanding. When an invalidate command matches
an entry whose fetch is out, the entry is marked. Its fill is dropped and counted on
arrival, and only then does the entry fetch the node again, so that two fills with
one id are never expected at once. An entry whose fetch has not yet left the slice
is not marked, because that fetch will read memory after the command.

Writebacks
~~~~~~~~~~

The writeback buffer entry holds one dirty leaf until the top returns ``wb_done``
for it, which happens when its last beat has transferred at the north pins. A fetch
of a node that is still in a writeback buffer waits for that ``wb_done``, so the
memory side, which orders fetches after writebacks only at its own port, returns the
new leaf. A writeback's header is the node's tag from key macro 0, which is the
node's own header, so a writeback returns exactly what firmware wrote plus the
overwrites.

Leaf latch and overwrite
~~~~~~~~~~~~~~~~~~~~~~~~

An overwrite walks to its leaf like a lookup. In the leaf's S1 it sets the slot's
latched bit. The bit is checked in S2 of every walk that is about to enter the slot
and again in S1 of the slot being read, because two overwrites in adjacent ring
slots can both pass the S2 check before either sets the bit. A walk that meets
another overwrite's latch is parked until the bit clears.

The overwrite keeps its ring slot. In the leaf's S2 it checks that the range lies
inside one record, forms the head, new and tail records and shifts the later records
and keys. In the next S3 it writes the new leaf into all six macros at once. That
write sets the dirty bit and clears the latch, the OK completion is formed, and the
ring slot is given up at the following S2.

A range outside one record, or a new record or tail that would start at 0xFFFFFFFF,
returns SPAN, and a result with more than eight records returns LEAF_FULL. Before
either is sent the leaf is written back if dirty and its slot invalidated, and the
completion waits in the context for the ``wb_done`` of that writeback and of every
writeback already open in the bank's buffer, such as a command's writeback of the
same leaf. The latch is cleared when the slot is invalidated, which is also when
the dirty leaf enters the writeback buffer. Walks parked on the latch then miss, and
their fetch waits for the same ``wb_done``.

Commands
~~~~~~~~

The register file sends one command at a time to a slice on ``ctl_*``. The bank
runs a command as passes over the named slot or over all 256 slots. Each pass
follows the slot rules above, and a command waits at a latched slot until the latch
clears. A writeback pass reads a dirty leaf into the writeback buffer. An invalidate
pass writes back a dirty leaf first and then clears the valid bit. Invalidate
commands also compare against the bank's miss entries.

A node command also compares against the writeback buffer. When a fill has already
evicted the node into the buffer, the slot no longer holds it, but memory does not
hold it either until that writeback's ``wb_done``, so the command waits for it. A
bank command waits for every writeback in the buffer. ``sts_done`` pulses when the
last pass has finished and all these ``wb_done`` pulses have returned. A command
naming bank 1 is finished at once by the slice shell and reaches no bank.

Resets
------

``rst_n`` and ``reg_rst_n`` each pass through a two-flop ``vmap_reset_sync`` in
their own domain at the top. The synchronized core reset reaches the slices through
two pipeline registers, each of which is a port register or sits near one. The
core logic therefore enters reset at the second ``clk`` edge after ``rst_n`` is
sampled low, and the slices two cycles later. The synchronizer's first stage feeds
only its second stage. The gate registers below take the second stage, and in test
mode the first, through a kit AO22 selected by ``test_mode``.

Each handshake output, and ``reg_rdata`` with ``reg_ack``, is the output of a
register of its own domain, ANDed with a gate register of the same domain. The gate
register follows the reset that the logic sees and that reset delayed by one cycle,
so it closes in the cycle in which the logic enters reset and opens one cycle after
the logic leaves it. Because the gate term is a register, the output changes only at
an edge of its own clock in test mode too, where the synchronizers pass ``rst_n``
and ``reg_rst_n`` straight through. No reset reaches a port except through a
register.

The minimum lengths in the interface specification cover the following. For
``rst_n``, the synchronizer and the slice pipeline delay the start and the end of
the reset alike, and the synchronizer can lose one cycle at either end. With 16
cycles every flip-flop on ``clk`` is held for at least 14 edges, more than the
depth of any pipeline, so each stage is cleared while the stage before it is also
held, and the ``clk`` side of the register handshake is cleared. The 16 cycles
(11.4 ns) also span two ``reg_clk`` edges, so the register port's own copy of
``rst_n`` sees every core reset. For ``reg_rst_n``, eight ``reg_clk`` cycles keep the
front end's request low for about 40 ns, long enough for the
register file to see it fall and drop its acknowledge before the front end samples
the acknowledge again. ``trst_n`` acts at once and needs only to overlap a ``tck``
edge.

After the core leaves reset, the four volume macros are written with zeros at one
address per cycle, all four in parallel, so the sweep takes 256 cycles.

Performance budget
------------------

Latency
~~~~~~~

.. list-table:: Lone cached depth-3 lookup
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - Work
   * - 0
     - request transfers into the input register
   * - 1
     - volume macro address
   * - 2
     - volume entry decoded, dispatch register
   * - 3
     - spine to the slice queue
   * - 4
     - ring admission: root slot, arbitration, key and payload macro address
   * - 5 to 13
     - three node steps; completion register at the end of the leaf's S3
   * - 14
     - slice to spine (slices 2 and 3 spend one more cycle in the pre-merge)
   * - 15
     - merge and bypass into the output register
   * - 16
     - ``cpl_valid`` high and the completion transfers (17 for slices 2 and 3)

The latency is 16 or 17 cycles against the interface specification's limit of 19,
a margin of two cycles for the eastern slices.

Throughput
~~~~~~~~~~

The links limit the tile to one request a cycle. A slice's bank finishes one
depth-3 translation every three cycles, so a slice sustains 1/3 and the tile 4/3,
1.33 times the link rate. The sustained workload spreads its volumes over every
slice. At the required 0.95 translations a cycle each bank then carries 0.2375
translations, or 0.71 node steps, a cycle, about 71% of its step capacity, and 75%
when the requests arrive at the full link rate.

In-order dispatch stalls every slice while one slice's queue is full. At 75% load
four-entry queues were estimated at 0.949 to 0.953 translations a cycle, short of
the target, and eight-entry queues at about 0.998, which is why the queues hold
eight entries. The bench runs workload (two volumes in each slice) and
one_volume_per_slice measure the figure.

A workload on fewer slices cannot reach the target. On three slices each bank
would need 95% of its capacity, and one volume alone runs at up to 1/3 translation
a cycle.

Timing budget
-------------

At SS (0.63 V, 100 C) with 5% OCV, the 714 ps period leaves 693 ps after the 21 ps
setup uncertainty. The SRAM views are typical only, so their 218 ps clock-to-output
is derated by 10% to 240 ps, and their 50 ps setup applies at every input. These
figures are estimates until the macros have slow-corner views.

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - Path
     - Budget
     - Content
   * - S1
     - 693 - 240 = 453 ps after the macro; less 15 ps local skew, 25 ps setup and
       about 23 ps OCV leaves about 390 ps of logic
     - 32-bit compares, count to index, 64-bit 8:1 select or the leaf window; SLVT
       from the first synthesis
   * - S2
     - one cycle from a register
     - pointer to slot, table checks, ring multiplexer; leaf record ends and
       trimming (33-bit adds and subtracts)
   * - S3
     - one cycle from a register, 50 ps macro setup
     - BIST multiplexer and the wires to six macros about 120 um apart
   * - top to slice
     - one cycle
     - register to register across at most 350 um of spine, repeated
   * - ports
     - request and completion 45% of the period outside (321 ps), memory links 55%
       (393 ps), register port 40% of 5 ns
     - port register at the pin, wire only inside

At RVT the S1 cone takes about 440 ps, at about 60 ps a logic level, and at SLVT
about 290 ps, which leaves about 100 ps of margin. Its compare and select gates are
therefore SLVT from the start. The first synthesis put 16.9% of the slice's cells
(8,582 of 50,690) and 6.3% of the top's (2,531 of 40,225) in SLVT, against the 35%
limit. Repair after placement raises the share, to 21 to 23% in the placed slice
with two banks.

The memory-side pins are on the north edge and their port registers in the middle
of the spine, about 140 um away. Those wires are repeated on M7 over the northern
slices, under 100 ps, inside the 300 ps left by the 55% budget.

``test_mode`` comes from a ``tck`` register and is static during every mode, and
the BIST results cross from ``clk`` to ``tck`` only when done is high. Both are
false paths between the clocks, each written with its reason in the constraints.

Floorplan
---------

The outline is 460 x 326 um (1.41:1, wide). A horizontal spine 65.5 um high runs the
full width at mid height and holds all top logic and the six top macros. The
architecture planned about 50 um; the slice's outline came out at 224.15 x 129.06 um
with one bank (below), and the height that the smaller slices leave inside the same
outline went to the spine, whose first placement overflowed at its west end (see
Spine). The two
northern slices are placed mirrored (MX) and the two southern ones unmirrored, so
every slice's port edge faces the spine and its macros lie along the die's north or
south edge.

.. list-table::
   :header-rows: 1

   * - Direction
     - Content
     - Size
   * - horizontal
     - west channel, slice, middle channel, slice, east margin
     - 6 + 224.15 + 3 + 224.15 + 2.69 = 460 um
   * - vertical
     - south margin, slice, spine, slice, north margin
     - 1.19 + 129.06 + 65.5 + 129.06 + 1.19 = 326 um

Every channel is at most 12 um wide. The west channel carries the clock pins' wires,
with a band of three rows halfway up it for their repeaters, the scan port buffers and
the register port wires.

Slice
~~~~~

The slice's core area follows from its content. Six 256x128 macros of
16.72 x 84.0 um (1,405 um2 each) take 8,430 um2. The first synthesis gave 50,690
standard cells of 7,768 um2 in all, 0.153 um2 on average. Its total of 16,024 um2
counts the macros at their Liberty area of 1,376 um2 each, not at their footprint.
At 62% utilization (cells and macros over the core) the synthesized 16,200 um2 need
26,100 um2.

Placement and clock-tree repair add cells. In the placed slice with two banks the
cell area grew by 20% from synthesis to the clock tree, and with the same growth
the slice will hold about 9,300 um2 of cells and need 28,600 um2 (an estimate). The
planned 218 x 132 um slice (28,780 um2) provides this, at 56% utilization after
synthesis and about 62% after the clock tree. The flow's core is 222.0 x 126.9 um
(28,171 um2) inside a 224.15 x 129.06 um outline, on the rows' and tracks' grid; the
first placements on it (runs slice-6 and slice-7 of the run table) came to 61.1 and
61.6%.

The six macros stand in one row along the slice's far edge, with their 84 um side
across the slice. The macro pins are all on the left edge on M4, so the macros form
three facing pairs (payload 0 and 1, the key macros, payload 2 and 3), with the
compare and select logic in the 6 to 8 um gap between the two macros of a pair. The
key pair sits between the payload pairs, so the select reaches both payload pairs
over the shortest wire. The three pairs take 3 x (2 x 16.72 + 8) = 124 um and are
centred on the 222 um edge, in line with the clock pin at the middle of the port
edge. The macros are turned to face their logic by mirroring and are never rotated
by 90 degrees. The 46 um band toward the port edge and the 47 um at either end of
the row hold the control, queues, buffers and port registers.

Spine
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Region
     - Content
   * - west end
     - request input, completion merge and the two completion buffer macros, which
       stand 40 um apart with the buffer's read path between them, next to the west
       pins
   * - east end
     - the four volume table macros, x 377 to 458 um
   * - west of middle
     - register port, TAP and BIST control, whose wires reach the south pins on M7
       and in the west channel
   * - middle
     - memory port final stage, whose wires rise on M7 over the northern slices to
       the north pins
   * - each half
     - 2:1 node-fetch and writeback arbiters; in the east half, the completion
       pre-merge

The top's first synthesis gave 40,225 standard cells of 6,480 um2. With the same
20% growth (about 7,800 um2), four 256x64 macros of 702 um2 and two 64x256 macros of
1,556 um2, the spine holds about 13,700 um2, 60% of its 460 x 50 um. Its height is
set by the 46.8 um completion buffer macros and by the horizontal buses on M4 and
M6.

The first placement with all six macros in one row at the west end (run top-2)
overflowed by 33,740 in global routing, because the completion buffer's read path
(about 2,700 flops) was squeezed into the strips beside the row and its wires
crossed the row on M6 alone. With the volume table at the east end and the 40 um gap
between the completion macros, the overflow fell to 88 (run top-3).

The busiest cut is at the middle of the spine, just west of the memory port's final
stage. It carries the dispatch bus to the eastern slices, one completion stream from
the east, the fill bus to the western slices, one writeback stream and one
node-fetch stream from the west, and the command, status and BIST wires of the
eastern slices.

.. list-table::
   :header-rows: 1

   * - Bus
     - Wires
   * - dispatch (139-bit word, valid and ready of slices 2 and 3)
     - 143
   * - completion (256 data, tag, count, status, valid, ready)
     - 271
   * - fill (256 data, id, beat, last, valid and ready of slices 0 and 1)
     - 266
   * - writeback (256 data, 64 address, beat, last, valid, ready, ``wb_done`` of
       slices 0 and 1)
     - 327
   * - node fetch (64 address, 4-bit id, valid, ready)
     - 70
   * - commands and status of slices 2 and 3 (shared code, bank and node; valid,
       ready, done, idle and 16-bit drop counter of each)
     - 83
   * - BIST of slices 2 and 3 (start, two done, 2 x 6 fail flags, 2 x 48 address
       bits)
     - 111
   * - total
     - 1,271

In 50 um, M4 (48 nm pitch) offers about 1,040 horizontal tracks and M6 (64 nm) about
780. After the top's power straps about 1,700 remain, so the cut uses about 75% of
them. Without the arbiters in each half, a second completion, writeback and fetch
stream would cross as well, about 660 more wires.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Placement
   * - west
     - request and completion, 401
     - within the spine's height, on M4 and M6
   * - north
     - node fetch, fill and writeback, 664
     - centred on the middle channel, on M7
   * - south
     - register port, TAP and scan, 119
     - west of the middle, on M7
   * - southwest corner
     - ``clk``, ``rst_n``, scan ports
     - on the south edge at x 0.5 to 12 um, the foot of the west channel

Routing layers: slices route signals on M1 to M6 and keep their power grid at M6.
The top routes up to M7, which crosses the slices vertically. M8 and M9 carry the
top's power mesh only.

Clocking
--------

``clk`` enters at the southwest corner. A top trunk runs north in the west channel
to the spine and then as a balanced H-tree along the spine: to the spine's middle,
then to the middle of each half, and from there north and south to the clock pins
of the two slices of that half, each at the middle of the slice's port edge. The
spine's own registers hang off the same tree. The trunk is a non-default-rule route
on M6 and M7 with x12 to x16 drivers about 160 um apart. Each slice builds its own
tree, with the macros' clock pins on the register tree.

The wire from the corner to a slice clock pin is about 163 um north, 224 um east to
the spine's middle, 109 to 125 um to the middle of a half and 25 um to the pin,
about 520 to 540 um for the four slices. With ordinary x4 repeaters on M7 this
takes about 300 ps, over the budget below.

As built (run top-23e), the three clock pins stand at the foot of the west channel.
Each pin's wire runs 65 um north in the channel to a BUFx16f repeater, fixed in a band
of three rows that the floorplan keeps halfway up the channel, and 65 um on to an entry
buffer at the spine's southwest corner. Driven over the whole 130 um by the BUFx8 of the
constraints, the largest driver that the port budgets take, the first buffer saw up to
71 ps of slew at SS. The ``clk`` trunk then has BUFx16f stages at x 1.6 and 114.5 um
along the spine's mid-height (y 163 um), a BUFx24 stage at 172 um, a BUFx16f for each
half at the middle (230 um), a BUFx16f halfway to each leaf and a leaf for each half at
x 117.7 and 344.8 um. Below each leaf the tree builder balances the spine registers
against the two slice clock pins, using the slices' timing views. Each top SRAM has a
clock buffer of its own beside its pin, fed from the net that feeds the nearest leaf, and
the registers behind the north inputs are clocked one buffer later than their leaf. On
top-23e the slice clock pins are reached at 388 to 389 ps at SS, which replaces the
260 ps that the trunk was first given, the spine registers at 561 to 628 ps and the top
SRAMs at 571 to 589 ps. The flat-timing check measures the insertion at every sink
(621.0 ps on top-23e).

Inside a slice the macros are clocked 20 ps at SS ahead of the mean register
arrival, through two buffers of their own and, where the feeding tree net is early,
delay buffers. The lead gives the macros' read paths time and their inputs hold
margin, which their 50 ps hold time needs, and at 20 ps the macros stay inside the
60 ps that a slice's sinks may spread over. On slice-19 the registers spread over
217.2 to 257.4 ps and the macros stand at 202.4 to 206.7 ps, 55.0 ps in all.

.. list-table::
   :header-rows: 1

   * - Budget
     - Value
   * - corner pin to slice clock pin
     - 388 ps as built (260 ps first planned)
   * - slice clock pin to its farthest sink of any kind (registers beside the
       read-data pins at the far edge)
     - 330 ps
   * - insertion at any sink
     - 621 ps as built (590 ps planned), 650 ps limit
   * - skew within a slice
     - 60 ps
   * - skew across slices, and between spine registers and slice port registers
     - 120 ps

``reg_clk`` and ``tck`` have short trees in the spine. In shift mode the tester
drives ``clk`` and ``reg_clk`` from one 200 MHz source, and the two are timed
together. Only the chains' hops through the lockup latches carry data between them
then, because ``scan_en`` selects every flop's scan input, so the hold checks of the
functional crossings into flop data pins are cut in that mode. In every other mode
the three clocks are asynchronous.

Power
-----

Each rail is fed from bumps on a 50 um grid, VSS offset by 25 um from VDD, taken as
feed points on the M9 straps under each bump. The 460 x 326 um outline has about
60 bumps per rail. Slices have M1 and M2 rails and M5 and M6 straps, with their
supply pins on M6. The top has M7 straps that land on the slices' M6 pins and an M8
and M9 mesh.

As built, each M9 strap stands centred on its bump column, and each bump's pad is
taken to contact its strap along 16 um, fed as five points 4 um apart (the
integration notes state it). One more VDD strap on M9, fed by no bump, runs the
die's height over the volume table's last SRAM at the east end (x 449.5 um), which
stands east of VDD's last bump column, and ties the VDD M8 straps there, so that the
SRAM's current spreads over all of them on its way west to the column. It is drawn
on the routed layout, since drawn with the grid it moved the placement (run record
Top runs 19 to 22). In the slice, the rows in the gap of each facing macro
pair take their supply only from the M5 straps that cross the gap, so every rail of
a gap reaches under both of the gap's straps and each has its via stacks: no row
point lies more than 2.7 um from a strap of either net (run record Slice run 20).

Static drop is limited to 3% per rail at 1.25 times peak power, which is 2.4% at
peak. The drops of the two levels add, so the limit is shared as 0.6% inside a slice
and 1.8% in the top. The slice takes the smaller share because its grid spans only
132 um from the M7 straps that feed it, while the top carries the whole tile's
current from the bumps.

Each SRAM is counted at 3 mW, its power at one access a cycle, whatever the
workload's activity: 18 mW per slice and 90 mW for the 30 macros of the tile. Peak
is the larger of all-macro BIST and full-rate walks with fills. The slice's power
run drives ``u_slice0`` at its full walk rate with fills. The top's run is the
sustained workload, with each slice copy counted at its own run's power.

Peak power is measured on the final netlists over a steady window of four bench
runs, with parasitics at the typical corner and the SRAMs at 3 mW over Liberty
(``make peak-power``). The fill runs are ``slice_fill_rate``, which keeps
``u_slice0`` at 0.200 walks and 0.063 fills a cycle, and the traffic of
``cold_miss_burst`` that keeps every slice busy with fills, evictions and
back-pressure on both output links. On the netlists of top-15a and slice-18 they
give the figures below (the memory test and the workload agree with top-15's to
0.1 mW).

.. list-table::
   :header-rows: 1
   :widths: 34 22 14 16 14

   * - Run and window
     - Cycles of ``clk``
     - Tile (mW)
     - Hottest slice (mW)
     - Top's own cells (mW)
   * - ``workload``, all-hit throughput
     - 10,000
     - 337.2
     - 65.7
     - 76.4
   * - ``bist``, first memory test
     - 2,573
     - 326.2
     - 64.1
     - 69.9
   * - ``slice_fill_rate``, full load
     - 4,000
     - 314.0
     - 65.9
     - 73.1
   * - ``cold_miss_burst``, every slice
     - 3,000
     - 339.5
     - 64.9
     - 81.0

The slice peaks at 65.9 mW with fills, under the 66.1 mW of its power run, so its
share of 0.6% at the workload's power is at most 0.75% at 1.25 times peak. The tile
peaks at 339.5 mW, under the 340.6 mW of the top's power run. The top's own cells
draw 5.9% more in the every-slice fill traffic than in the workload, and they set
the top's worst drop, at the east end of the spine: with the slices alone drawing
current, that point reads 5% of its VDD drop and 13% of its VSS drop on top-15a.
A top drop that follows the top's own cells reaches
1.8% x 1.059 x 1.25 = 2.38% at 1.25 times peak, and 3.13% with the slice's share,
0.13% over the limit. To cover 3%, the top must meet 1.70% at the workload's power,
or 1.8% with its own cells at their peak. Only a top drop that follows the tile's
power as a whole is covered by the shares as they stand (0.75% and 2.25%).

On the closing build (slice-20 and top-23e) the slice reads 0.40% on VDD and 0.42%
on VSS in its own run, so its share at 1.25 times its peak is at most 0.52%. The
top's own nodes read at most 1.48% and 1.42% in the sign-off command's whole run of
the top, with each slice copy's current at one node; following the top's own cells
at their peak (1.059 times the workload), that is 1.96% at 1.25 times peak, and
2.48% with the slice's share, within 3%. The project's own drop check, which draws
each slice copy's current over its pins, reads the top at 1.59% on VDD and 1.57% on
VSS, within its 1.8%, and the tile at 1.25 times peak at 2.60% and 2.60%, within 3%.

Test
----

Scan
~~~~

Every ``clk`` and ``reg_clk`` flip-flop except the TAP's is a scan flip-flop
(SDFH, so chains invert). Core logic uses synchronous reset, so no scan flip-flop
needs an asynchronous clear. In test mode the reset synchronizers pass ``rst_n``
and ``reg_rst_n`` straight through. Clock gates are ICGs behind
``vmap_clock_gate``, with their test enable from ``scan_en``.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Rule
   * - slice chains
     - four per slice, lengths within 2% of each other
   * - top chains
     - sixteen, each a top segment followed by one slice chain, total lengths within
       2% of each other
   * - order
     - stitched by placement after a first global placement, no hop over 40 um
       between consecutive scan cells (flip-flops and lockup latches)
   * - lockup latches
     - at the end of each slice chain, at the end of each top segment where it
       enters a slice, and wherever a chain changes clock
   * - port nets
     - the nets from ``scan_in`` and to ``scan_out`` are buffered in the west
       channel, timed in shift mode and reported apart from the hops

Memory self-test
~~~~~~~~~~~~~~~~

Each slice has one March C- engine with eight address bits for its six macros.
The top has one with eight address bits for the volume macros and one with six for
the completion buffer macros, so no 64-word macro is tested through aliased
addresses. Each engine drives the test bus of its macros, and each SRAM wrapper
holds the BIST multiplexers at the macro's inputs and its own checker, which
compares every read bit with the expected value in the cycle after the read and
keeps a fail flag and the first failing address. A run takes ten accesses per
address, 2,560 cycles for 256 words. The engines start together from one start
pulse, from the TAP or from the register port, and done is the AND of every
engine's done.

The project's behavioural models of the three macros overwrite the word on a write,
are unknown at power-up and give read data in the cycle after a read. The kit's own
models cannot run March C-, because a write ORs into the word and the 64x256 macro
has no model, so BIST results in simulation rest on the project's models.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - BIST select
     - Clocks
   * - func
     - 0
     - 0
     - off
     - ``clk`` 714 ps, ``reg_clk`` 5 ns, ``tck`` 20 ns
   * - shift
     - 1
     - 1
     - off
     - ``clk`` and ``reg_clk`` 5 ns from one source
   * - capture
     - 0
     - 1
     - off
     - ``clk`` 714 ps
   * - bist
     - 0
     - 0
     - on, by case analysis on the wrappers' select
     - ``clk`` 714 ps

Equivalence
~~~~~~~~~~~

The scan netlist of each level is proved equal to the RTL with ``scan_en`` at 0 and,
at the slice, ``test_mode`` at 0. At the top ``test_mode`` is an internal net driven
by the TAP, which is in both designs. The scan outputs are removed from the
comparison. The constraints are listed beside every result. Shift, capture and BIST
are not covered by the proof, and are covered by simulation on the routed netlists:
a flush of every chain, a load, capture and unload, and a BIST run through the TAP.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Size (um)
     - Count
   * - tag and keys
     - fakeram_256x128
     - 16.72 x 84.0
     - 8
   * - child pointers and extent records
     - fakeram_256x128
     - 16.72 x 84.0
     - 16
   * - volume table
     - fakeram_256x64
     - 16.72 x 42.0
     - 4
   * - completion buffer
     - fakeram7_64x256
     - 33.25 x 46.8
     - 2
   * - total
     -
     -
     - 30

Every macro is instantiated inside its wrapper under the kit's module name.

Size
----

.. list-table::
   :header-rows: 1

   * - Level
     - Planned cells
     - Macros
   * - ``vmap_slice``
     - 50,696 each
     - 6
   * - ``vmap_top`` (own cells)
     - 40,231
     - 6
   * - tile
     - 243,015
     - 30

The planned cells are the counts of the first synthesis (SS, RVT and SLVT cells,
high effort), with each macro counted as one cell. They replace the first estimates
of 58,000 cells for a slice with two banks and 35,000 for the top, and they are
neither padded nor cut to meet those estimates.

.. list-table:: First synthesis of the slice
   :header-rows: 1

   * - B
     - Cells
     - Macros
     - Area, macros at Liberty area (um2)
   * - 2
     - 97,927
     - 12
     - 30,686
   * - 1
     - 50,696
     - 6
     - 16,024

The requirements accept B = 1 or 2. B = 1 is the value whose slice comes nearest
the planned 58,000 cells, so the design uses B = 1. The top's count comes from its
RTL with two banks. One bank removes only part of the BIST result collection, so
the count stands until the top is synthesized again.

Protocol models
---------------

The ordering and replay rules are checked in two Murphi models, run by
``make model``, at the smallest size at which requests collide. The message model
covers walks, miss entries, fills, writebacks, the leaf latch, invalidates and
flushes, and treats every message that a state does not expect as an error. The
ring model follows one bank's ring cycle by cycle with its tables, and only the
stalls and bypasses that this document states. Both check ownership, data, order and
deadlock. What each model leaves out is stated beside it. Both pass with every rule
on, and each rule switched off alone gives a counterexample, which is kept as a test
case in ``tests/cases/model``.

Status
------

The RTL is frozen from commit 4255c25 on, with two later changes: commit 557e746,
from the top's timing report (run record Top run 11), and commit fde33bb, from
failing directed runs (release note, section Release 1.4). The README gives the bench's
coverage and the mutants it catches at each level, from the last whole sign-off. A
later RTL change needs a reason from a report, a review or a failing test, which its
commit names.

Both levels reach routed GDS with one bank. The README gives the state of the
sign-off of each level and every open item with its run.

Lechwe-VMAP interface specification
===================================

Lechwe-VMAP translates a volume and a logical block address (LBA) into up to four
mapped extents by walking the volume's B+tree of extent maps. Requests arrive on a
128-bit link, and the answer for each request leaves as one completion on a 256-bit
link. Tree nodes are cached inside the block. Missing nodes are fetched from memory
over a node-fetch link and arrive on a fill link, and leaves changed by overwrites
return to memory over a writeback link. Firmware loads the volume table and reads
status through a register port on its own clock, and a test access port (TAP)
starts the memory self-test and selects scan mode.

This document describes what is seen at the ports of ``vmap_top`` and at the
boundary of the partition ``vmap_slice``. It is complete enough to build a testbench
and a reference model without the RTL. The internal design is described in the
Lechwe-VMAP specification.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Ports timed on it
   * - ``clk``
     - 714 ps (1.4 GHz); 5 ns in shift mode
     - request, completion, node fetch, fill, writeback, ``scan_en``, ``scan_in``, ``scan_out``
   * - ``reg_clk``
     - 5 ns (200 MHz)
     - ``reg_*`` except ``reg_clk``
   * - ``tck``
     - 20 ns (50 MHz) or slower
     - ``tms``, ``tdi``, ``tdo``

The three clocks are asynchronous to each other. Every ``clk`` and ``reg_clk`` port
is driven or sampled by a register at the boundary, with no logic between the
register and the pin, except the handshake outputs and ``reg_rdata``, which are
gated by a register of their own domain as described in section Resets. The ready
inputs of the output links (``cpl_ready``, ``nf_ready``, ``wb_ready``) are the other
exception. Because the port register holds the offered word until the edge at which
it is taken, each of them selects, at the port register, between the held word and
the next word, which the link's output stage prepares without the ready. Apart from
that select, they reach only a few one-bit control registers.

Top-level ports
---------------

Request and completion (west edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 8 6 68

   * - Port
     - Width
     - Dir
     - Meaning
   * - ``clk``
     - 1
     - in
     - core clock
   * - ``rst_n``
     - 1
     - in
     - core reset, active low, asynchronous to ``clk``
   * - ``req_valid``
     - 1
     - in
     - a request is offered
   * - ``req_ready``
     - 1
     - out
     - the tile takes the request in this cycle
   * - ``req_data``
     - 128
     - in
     - request word (section Request word)
   * - ``cpl_valid``
     - 1
     - out
     - a completion is offered
   * - ``cpl_ready``
     - 1
     - in
     - the requester takes the completion in this cycle
   * - ``cpl_data``
     - 256
     - out
     - four extents, extent i in bits [64i+63:64i]
   * - ``cpl_tag``
     - 6
     - out
     - tag of the request that this completion answers
   * - ``cpl_count``
     - 3
     - out
     - number of valid extents, 0 to 4
   * - ``cpl_status``
     - 4
     - out
     - status code (section Status codes)

Memory side (north edge)
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 8 6 68

   * - Port
     - Width
     - Dir
     - Meaning
   * - ``nf_valid``
     - 1
     - out
     - a node fetch is offered
   * - ``nf_ready``
     - 1
     - in
     - the memory side takes the fetch in this cycle
   * - ``nf_addr``
     - 64
     - out
     - {24'b0, node address[39:0]}
   * - ``nf_id``
     - 6
     - out
     - fetch id {slice[1:0], bank[1:0], entry[1:0]}; the bank field is always 0
   * - ``fill_valid``
     - 1
     - in
     - a fill beat is offered
   * - ``fill_ready``
     - 1
     - out
     - the tile takes the fill beat in this cycle
   * - ``fill_data``
     - 256
     - in
     - one third of a node (section Node layout)
   * - ``fill_id``
     - 6
     - in
     - id of the fetch that this fill answers
   * - ``fill_beat``
     - 2
     - in
     - beat index, 0 to 2
   * - ``fill_last``
     - 1
     - in
     - high on beat 2 only
   * - ``wb_valid``
     - 1
     - out
     - a writeback beat is offered
   * - ``wb_ready``
     - 1
     - in
     - the memory side takes the beat in this cycle
   * - ``wb_data``
     - 256
     - out
     - one third of a node
   * - ``wb_addr``
     - 64
     - out
     - {24'b0, node address[39:0]}, the same on all three beats
   * - ``wb_beat``
     - 2
     - out
     - beat index, 0 to 2
   * - ``wb_last``
     - 1
     - out
     - high on beat 2 only

Register port, TAP and scan (south edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 8 6 68

   * - Port
     - Width
     - Dir
     - Meaning
   * - ``reg_clk``
     - 1
     - in
     - register port clock
   * - ``reg_rst_n``
     - 1
     - in
     - register port reset, active low, asynchronous to ``reg_clk``
   * - ``reg_req``
     - 1
     - in
     - access request (four-phase)
   * - ``reg_ack``
     - 1
     - out
     - access acknowledge (four-phase)
   * - ``reg_write``
     - 1
     - in
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - 12
     - in
     - 32-bit word address
   * - ``reg_wdata``
     - 32
     - in
     - write data
   * - ``reg_rdata``
     - 32
     - out
     - read data, valid while ``reg_ack`` is high after a read, 0 at other times
   * - ``tck``
     - 1
     - in
     - TAP clock
   * - ``trst_n``
     - 1
     - in
     - TAP reset, active low, asynchronous
   * - ``tms``
     - 1
     - in
     - TAP mode select, sampled on the rising edge of ``tck``
   * - ``tdi``
     - 1
     - in
     - TAP data in, sampled on the rising edge of ``tck``
   * - ``tdo``
     - 1
     - out
     - TAP data out, changes on the falling edge of ``tck``, 0 outside Shift-IR and Shift-DR
   * - ``scan_en``
     - 1
     - in
     - scan shift enable; must be 0 in functional operation
   * - ``scan_in``
     - 16
     - in
     - scan chain inputs, used in shift mode only
   * - ``scan_out``
     - 16
     - out
     - scan chain outputs, meaningful in shift mode only

The block has no ``test_mode`` pin. Test mode is set by the TAP's SCAN_MODE
instruction.

Link conventions
----------------

Request, completion, node fetch, fill and writeback are valid/ready links. A
transfer takes place at a rising edge of ``clk`` at which valid and ready are both
high. The sender never waits for ready before raising valid, and it holds valid
and the payload unchanged until the transfer. The receiver may hold ready low for
any number of cycles. The only exception is a core reset, which can withdraw
``cpl_valid``, ``nf_valid`` and ``wb_valid`` without a transfer, and the requester
and the memory side withdraw ``req_valid`` and ``fill_valid`` before they assert
``rst_n``. Payload outputs
are unspecified while their valid is low.

Request word
------------

.. list-table::
   :header-rows: 1

   * - Bits of ``req_data``
     - Field
     - Meaning
   * - [1:0]
     - op
     - 0 lookup, 1 overwrite, 2 and 3 reserved (complete with ERROR)
   * - [7:2]
     - tag
     - requester's tag, returned in ``cpl_tag``
   * - [17:8]
     - volume
     - volume number, 0 to 1023
   * - [49:18]
     - lba
     - first LBA of the range
   * - [65:50]
     - blocks
     - length of the range in blocks; 0 is taken as 1
   * - [105:66]
     - new_pba
     - first physical block of the new mapping (overwrite only)
   * - [127:106]
     - reserved
     - ignored

The range of a request is [lba, lba + blocks), computed with a 33-bit end, so it can
reach 2^32.

Completion
----------

Every transferred request gets exactly one completion. ``cpl_data`` holds extent i
in bits [64i+63:64i] for i below ``cpl_count``, and zeros above it. Extents use the
extent record format below. Completions of different tags leave in any order,
except as stated in section Ordering and collisions.

Node layout
-----------

A node is 768 bits. It belongs to exactly one volume and is named by its 40-bit node
address, which the tile uses only as a name. The memory side maps a node address to
the node's 768 bits.

.. list-table::
   :header-rows: 1

   * - Node bits
     - Beat and bits
     - Content
   * - [31:0]
     - beat 0, [31:0]
     - header, equal to node address[39:8] of the node itself
   * - [32i+63:32i+32], i = 0 to 6
     - beat 0
     - key i
   * - [64i+319:64i+256], i = 0 to 3
     - beat 1, [64i+63:64i]
     - child pointer or extent record i
   * - [64i+319:64i+256], i = 4 to 7
     - beat 2, [64(i-4)+63:64(i-4)]
     - child pointer or extent record i

An inner node holds child pointers and a leaf holds extent records. Nothing in a
node marks it as a leaf: its level in the walk and the volume's depth decide.

.. list-table:: Child pointer (64 bits)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [39:0]
     - node_addr
     - address of the child node
   * - [61:40]
     - reserved
     - ignored
   * - [63:62]
     - kind
     - 0 NONE, 1 INNER, 2 LEAF, 3 reserved (treated like NONE)

.. list-table:: Extent record and completion extent (64 bits)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [39:0]
     - pba
     - first physical block
   * - [59:40]
     - blocks
     - length in blocks
   * - [63:60]
     - state
     - 0 hole (unmapped), 1 mapped; 2 to 15 are carried unchanged and trimmed like 1

A key whose value is 0xFFFFFFFF is unused. It compares greater than every LBA, so a
used key must be below 0xFFFFFFFF. Used keys come first and ascend strictly.

Volume entry
------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [39:0]
     - root
     - node address of the root
   * - [57:40]
     - reserved
     - stored and read back, otherwise ignored
   * - [59:58]
     - depth
     - node levels from root to leaf, 1 to 3; 0 gives ERROR
   * - [60]
     - bank
     - must be 0, because each slice has one bank; 1 gives ERROR
   * - [62:61]
     - slice
     - slice that walks this volume (``u_slice0`` to ``u_slice3``)
   * - [63]
     - valid
     - 0 gives NO_VOLUME

Walk semantics
--------------

Volume lookup
~~~~~~~~~~~~~

The request's volume selects a volume entry. An entry with valid 0 completes with
NO_VOLUME, whatever its depth and bank and the request's op. An entry with depth 0 or bank 1, or a request with op 2 or 3, completes
with ERROR. Otherwise the walk starts at the root with the bounds L = 0 and U = 2^32
and visits one node at each of the depth levels. Level 1 is the root, and level
depth is the leaf.

Inner node
~~~~~~~~~~

Let n be one plus the number of used keys, so children 0 to n-1 exist. The child
taken is i = the number of used keys that are at most lba. Child i covers
[L_i, U_i), where L_0 = L, L_i = key i-1 for i > 0, U_i = key i for i < n-1, and
U_(n-1) = U. The walk continues in child i with these bounds.

The walk ends with ERROR when the chosen pointer has kind NONE or 3, when its kind
is LEAF and the next level is not the leaf level, or when its kind is INNER and the
next level is the leaf level.

Leaf lookup
~~~~~~~~~~~

In a leaf with bounds [L, U), record j exists for j < n (n as above) and starts at
s_0 = L or s_j = key j-1. Let s_n = U. Record j covers [s_j, s_j + blocks_j). A
well-formed leaf has L < key 0 when key 0 is used, used keys below U, blocks_j >= 1
and s_j + blocks_j <= s_(j+1) for every record.
The leaf is read as an ordered list of pieces that covers [L, U) without gaps:

* for each record j, the record piece [s_j, s_j + blocks_j) with the record's state
  and pba,
* followed, when s_j + blocks_j < s_(j+1), by a gap piece [s_j + blocks_j, s_(j+1))
  with state 0.

A lookup of the range [a, E) returns the first four pieces, or fewer, that overlap
[a, min(E, U)), each trimmed to that range. A piece [p, q) trimmed to [p', q') is
returned as one extent:

* blocks = q' - p',
* state = the piece's state,
* pba = the record's pba + (p' - p) when state is not 0, and 0 when state is 0.

The first piece returned always contains a, so ``cpl_count`` is at least 1. The
status is OK when the returned extents reach E and MORE otherwise, which happens
when four extents end before E or when E is beyond U. After MORE the requester can
continue from the first LBA not returned, a + the sum of the returned blocks. A
lookup whose range passes 2^32 ends with MORE at 2^32, the end of the volume's
address space, and is not continued. The pba sum is modulo 2^40.

The completion of a lookup reflects the leaf as a whole at one instant (section
Ordering and collisions). For a leaf that is not well-formed, or a tree whose keys
do not lie inside the bounds inherited from the parent, the contents of the
completion are unspecified, but the request still gets exactly one completion.

Overwrite
~~~~~~~~~

An overwrite walks to its leaf like a lookup and maps [a, E) to new_pba with
state 1. The range must lie inside one record piece [s_j, s_j + blocks_j), that is
s_j <= a and E <= s_j + blocks_j. A range that reaches into a gap piece, crosses a
record boundary or passes U completes with SPAN. Otherwise record j is replaced, in
this order, by the following records, each written as {state, blocks, pba}:

* the head {state_j, a - s_j, pba_j}, when a > s_j,
* the new record {1, E - a, new_pba},
* the tail {state_j, s_j + blocks_j - E, pba_j + (E - s_j)}, when E < s_j + blocks_j.

The records after j move up by the number of records added. Key t-1 becomes the
start of record t for every record t >= 1 of the new list. Keys beyond the last
record are written as 0xFFFFFFFF and record slots beyond it as zero. The header is
unchanged. When the new list would have more than eight records, the leaf is left
unchanged and the overwrite completes with LEAF_FULL. No key can hold a record start
of 0xFFFFFFFF, so an overwrite whose new record or tail would start at 0xFFFFFFFF
(a > s_j with a = 0xFFFFFFFF, or E < s_j + blocks_j with E = 0xFFFFFFFF) leaves the
leaf unchanged and completes with SPAN.

An overwrite that succeeds completes with OK, count 1 and the new extent
{1, E - a, new_pba}. The leaf is marked dirty in the cache and reaches memory by a
later writeback.

Before a SPAN or LEAF_FULL completion is offered, the leaf is written back if it is
dirty, its cache slot is invalidated, and the last beat of that writeback has
transferred at the writeback port. Firmware can then read the current leaf from
memory.

Status codes
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - ``cpl_count``
     - Meaning
   * - 0
     - OK
     - 1 to 4
     - lookup reached E, or overwrite done (count 1)
   * - 1
     - MORE
     - 1 to 4
     - lookup ended before E; continue from the first LBA not returned
   * - 2
     - NO_VOLUME
     - 0
     - the volume entry is not valid
   * - 3
     - LEAF_FULL
     - 0
     - the overwrite would need more than eight records; leaf unchanged
   * - 4
     - SPAN
     - 0
     - the overwrite range is not inside one record, or a new record or tail would
       start at 0xFFFFFFFF; leaf unchanged
   * - 5
     - ERROR
     - 0
     - depth 0, bank 1, reserved op, or a child pointer of the wrong kind

Codes 6 to 15 are not used.

Cache and memory traffic
------------------------

The tile has four slices with one bank each. A volume is walked in the slice that
its entry names, and the nodes of its tree are cached in that slice's bank only.
Each bank holds 256 nodes, direct mapped at slot = node_addr[7:0] xor
node_addr[15:8], and checks the cached node by its tag node_addr[39:8]. After a core
reset every slot is empty.

A walk that needs a node that is not cached waits in one of the bank's four miss
entries. Walks that miss on the same node in one bank share the entry, and the
entry issues one node fetch with ``nf_id`` = {slice, 2'b00, entry}. At most one fetch
with a given ``nf_id`` is outstanding at a time. A bank admits at most eight walks
at a time, and each slice queues up to eight further requests.

A fill is installed only when its id names a miss entry that waits for a fill, its
beats arrive complete and in order, and its header equals the entry's tag
node_addr[39:8]. Any other fill is dropped and counted (section Fill drops), and
the walks of the entry keep waiting. When the victim slot holds a dirty leaf, the
leaf is written back before the fill replaces it. The walks then continue from the
node that missed.

A node fetch for a node whose writeback has started is not offered before the last
beat of that writeback has transferred at the writeback port.

Fill beats
~~~~~~~~~~

A fill is a burst of three beats with indices 0, 1 and 2 and one ``fill_id``, with
``fill_last`` high on beat 2 only. Beat 0 carries node bits [255:0], beat 1 bits
[511:256] and beat 2 bits [767:512]. The beats of a fill are consecutive among the
fill beats at the port, but idle cycles may separate them. Fills for different
fetches arrive in any order.

The top discards every beat whose ``fill_id`` has a bank field other than 0. Each
slice checks the bursts routed to it. A beat of index 0 starts a new burst, except
that one with ``fill_last`` high is discarded as a burst of its own. A beat of
index 0 during a burst ends the burst in progress, which is discarded and counted,
and starts the new burst. A beat of index 1 or 2 that does not continue the burst
in progress (wrong index, other id, ``fill_last`` not equal to index 2) is discarded
together with the burst in progress. A beat of index
1 or 2 that arrives with no burst in progress is discarded and not counted, for
example after a core reset.

Writeback beats
~~~~~~~~~~~~~~~

A writeback carries one dirty leaf in three beats with indices 0, 1 and 2, in the
node layout of a fill, with ``wb_addr`` the same on every beat and ``wb_last`` high
on beat 2. The header in beat 0 is the node's own tag. The beats of one writeback
are never interleaved with those of another, and idle cycles may separate them.
Writebacks of one slice leave in the order the slice starts them. The order between
slices is free. A writeback cut short by a core reset is followed by a new burst
starting at beat 0.

Leaves are written back when a fill evicts them, before a SPAN or LEAF_FULL
completion, and by the writeback and invalidate commands. Inner nodes are never
written back.

Ordering and collisions
-----------------------

The tile has one rule for every place where two requests can meet. Where a row says
that the order is free, both outcomes are correct, and a testbench must accept
either.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Completions of different tags
     - Order free, except the rows below.
   * - A request with a tag that is still in flight
     - The tile takes the request into its request queue and holds it there until
       the earlier completion of that tag has transferred. Later requests wait
       behind it in order, and ``req_ready`` falls once the queue is full. The
       completions leave in request order. The duplicate-tag counter counts each
       request held this way, as the DUP_TAG row in section Control and status states.
   * - Two walks on one node in one bank
     - One miss entry and one fetch serve both. Their completions leave in any order.
   * - Two walks on different nodes with the same slot in one bank
     - The later fill evicts the earlier node. A walk never sees parts of two nodes.
       The walks that waited for a fill read it before another fill or writeback can
       take that slot, so neither walk can be starved by the other.
   * - A fill against a walk holding the same slot
     - The fill waits until no walk holds the slot in its node step. While a fill or
       writeback waits for a slot, no further walk starts a node step on that slot.
       The walk sees the old node whole or misses and fetches again.
   * - A lookup against an overwrite of the same leaf
     - Each sees the leaf whole, either before or after the overwrite. A lookup that
       transfers after the overwrite's completion has transferred sees the new
       mapping. Otherwise the order is free.
   * - Two overwrites of the same leaf
     - Applied one after the other, in an order the tile chooses, and each to the
       result of the other when it comes second. Neither change is lost. A requester
       that needs an order waits for the first completion.
   * - An overwrite followed by a fill for another node of the same slot
     - The overwrite finishes its leaf update before the fill is granted the slot.
       The dirty leaf is then written back before the fill replaces it.
   * - A node fetch against a writeback of the same node
     - The fetch is offered after the writeback's last beat has transferred at the
       writeback port.
   * - A SPAN or LEAF_FULL completion against the leaf's writeback
     - The completion is offered after the writeback's last beat has transferred.
   * - A command done bit against the command's writebacks
     - Done is set after the last beat of every writeback of the command has
       transferred.
   * - A node command against the same node in the writeback buffer (evicted by a
       fill, last beat not yet transferred at the writeback port)
     - Done is set only after that writeback's last beat has transferred. A bank
       command waits for every writeback in the bank's buffer.
   * - An invalidate command against a fetch of the same node that is out
     - The fill of that fetch is dropped and counted when it arrives, and the entry
       then fetches the node again. Walks waiting on the entry use the new fill.
   * - An invalidate command against walks using the node
     - Walks that read the node earlier finish with the old contents. A request that
       transfers after firmware has read the command's done bit as 1 uses no
       contents of that node fetched before the command was written.
   * - A command against a leaf latched by an overwrite
     - The command waits until the overwrite has finished with the leaf.
   * - A volume-table write against a request to that volume
     - A request that transfers after ``reg_ack`` of the high-word write has risen
       uses the new entry. An earlier request uses the old or the new entry, because
       the entry is read when the request leaves the request queue. A request never
       sees a mix of two entries, because the entry is written whole with the high
       word.
   * - Two fills for different fetches
     - Any order, matched by ``fill_id``.
   * - Writebacks of different slices
     - Order free. Each keeps its three beats together.
   * - Node fetches and writebacks of different nodes
     - Order free.
   * - BIST start from the TAP and from the register port
     - Both start the same run. A start while a run is in progress is ignored.
   * - Register access against ``rst_n`` or ``reg_rst_n``
     - See section Resets.

Register port
-------------

Protocol
~~~~~~~~

The register port is a four-phase request/acknowledge handshake on ``reg_clk``. The
host sets ``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req`` in the
same or a later cycle. It holds them unchanged until ``reg_ack`` is high. The tile
performs the access and raises ``reg_ack``, with the read data on ``reg_rdata``
while ``reg_ack`` is high. The host then lowers ``reg_req``, the tile lowers
``reg_ack``, and the next access can start once ``reg_ack`` is low.

When neither reset is asserted, ``reg_ack`` rises at most 64 ``reg_clk`` cycles
after ``reg_req`` is first sampled high or after ``rst_n`` rises, whichever is later,
and falls at most 16 ``reg_clk`` cycles
after ``reg_req`` is sampled low. Addresses that the map below does not list read
as 0 and ignore writes. A read has no side effects.

Volume table
~~~~~~~~~~~~

Addresses 0x000 to 0x7FF hold the volume table. Entry v is at word 2v (entry bits
[31:0]) and word 2v+1 (entry bits [63:32]). A write of a low word is staged in one
staging register shared by all entries. A write of a high word writes the whole
entry, {written high word, staging register}, at once. Firmware therefore writes
the low word and then the high word of an entry. Reads return the stored halves of
the entry, not the staging register. After a core reset every entry reads as 0.

Control and status
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 66

   * - Address
     - Name
     - Access
     - Bits
   * - 0x800
     - ID
     - R
     - 0xA5700041: [31:16] part 0xA570, [15:8] version 0, [7:4] slices (4), [3:0]
       banks per slice (1)
   * - 0x801
     - CMD
     - R/W
     - [1:0] command, [5:4] slice, [8] bank (0, see section Commands), [16] done
       (read only), [31] go (write only, reads 0); other bits read 0
   * - 0x802
     - CMD_NODE_LO
     - R/W
     - [31:0] node address [31:0]
   * - 0x803
     - CMD_NODE_HI
     - R/W
     - [7:0] node address [39:32]; other bits read 0
   * - 0x804
     - STATUS
     - R
     - [3:0] slice idle, one bit per slice; [4] no request in flight; other bits 0
   * - 0x808 to 0x80B
     - FILL_DROP_S0 to S3
     - R
     - [15:0] fills dropped by slice 0 to 3
   * - 0x80C
     - FILL_DROP_TOP
     - R
     - [15:0] fills discarded at the top for an id whose bank field is not 0
   * - 0x80D
     - DUP_TAG
     - R
     - [15:0] requests held for a tag in flight. A request is counted once, when it
       is next to leave the request queue while an earlier request of its tag is
       still in flight. A request whose predecessor completes while it waits behind
       other requests is not counted.
   * - 0x810
     - BIST_CTRL
     - R/W
     - write [0] = 1 starts BIST; read [1] done, [2] pass; other bits read 0
   * - 0x811
     - BIST_FAIL
     - R
     - [29:0] fail flags of macros 0 to 29, macro m in bit m; other bits read 0
   * - 0x840 + m, m = 0 to 29
     - BIST_RESULT_m
     - R
     - [31] fail flag of macro m, [7:0] its first failing address (0 when it passed)

After a core reset CMD reads 0x00010000 (done set), STATUS reads 0x1F and every
other register of this table except ID reads 0. The counters count modulo 2^16 and
are cleared only by a core reset.

A slice is idle when it holds no request, walk, miss, fill, writeback or command.
STATUS[4] is 1 when no tag is in flight, that is, every transferred request has had
its completion transferred.

Commands
~~~~~~~~

Firmware writes the node address into CMD_NODE_LO and CMD_NODE_HI, then writes CMD
with go = 1. The write clears done, and done returns to 1 when the command has
finished, including the transfer of the last beat of each of its writebacks. A command
acts on the node address held when go is written. A node command also waits for a writeback of its node that is already in the bank's
writeback buffer (evicted by a fill), and a bank command waits for every writeback in
that buffer. A write with go = 1 while done is 0 is ignored. A write with go = 0
changes only the stored fields.

The bank field must be 0. A command with bank 1 finishes at once and has no effect.

.. list-table::
   :header-rows: 1

   * - Code
     - Command
     - Effect in the named slice
   * - 0
     - WRITEBACK_NODE
     - If the node is cached and dirty, write it back and mark it clean. It stays
       cached.
   * - 1
     - INVALIDATE_NODE
     - If the node is cached, write it back when dirty, then invalidate its slot. If
       a miss entry waits for this node, its fill is dropped and the node fetched
       again. The number of further fetches is not fixed, and the node can be fetched
       more than once more while the command runs.
   * - 2
     - WRITEBACK_BANK
     - Write back every dirty node of the bank and mark it clean.
   * - 3
     - INVALIDATE_BANK
     - Write back every dirty node of the bank, invalidate every slot, and make every
       miss entry of the bank drop its fill and fetch again.

No dirty leaf is ever discarded by a command. Walks run while a command works, and
their outcome follows section Ordering and collisions.

Fill drops
~~~~~~~~~~

A slice's fill-drop counter counts one for each burst that it drops: a complete
burst whose id names no miss entry waiting for a fill, a complete burst whose
header differs from the entry's tag, a complete burst for an entry that an
invalidate command has marked, a burst in progress that a non-continuing beat
ends, and a beat of index 0 with ``fill_last`` high. Beats of index 1 or 2 discarded
while no burst is in progress are not counted. FILL_DROP_TOP counts one for each
beat of index 0 that the top discards.

Macro numbering
~~~~~~~~~~~~~~~

The 30 SRAM macros are numbered for the BIST results as follows.

.. list-table::
   :header-rows: 1

   * - Macro m
     - Macro
   * - 6s + 0
     - slice s, key macro 0 (tag, keys 0 to 2)
   * - 6s + 1
     - slice s, key macro 1 (keys 3 to 6)
   * - 6s + 2 + p, p = 0 to 3
     - slice s, payload macro p (children or records 2p and 2p+1)
   * - 24 + t, t = 0 to 3
     - volume table macro t (volumes 256t to 256t+255)
   * - 28, 29
     - completion buffer macros 0 and 1

For the 64-word completion buffer macros the first failing address uses bits [5:0].

Memory self-test (BIST)
-----------------------

BIST runs March C- at the core clock on all 30 macros at once, with all-zero and
all-one backgrounds: w0 on every address, then ascending r0 w1, ascending r1 w0,
descending r0 w1, descending r1 w0, and finally r0 on every address. Each macro
records a fail flag and the first address at which a read differed.

A start clears every result and done, and done rises when every macro has finished,
at most 4,096 ``clk`` cycles after the start reaches the core. Pass is done with no
fail flag set. Results stay until the next start or core reset.

BIST overwrites the volume table and every cache macro. It must be started only
while STATUS reads 0x1F and the requester has stopped. From the start until the
next core reset, ``req_ready`` stays low. Functional use resumes after a core reset.

Test access port
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. It is reset to
Test-Logic-Reset asynchronously by ``trst_n`` low, or by five ``tck`` cycles with
``tms`` high. The instruction register captures 4'b0001 in Capture-IR. Data
registers shift least significant bit first, bit 0 nearest ``tdo``.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - IDCODE
     - 4'b0001
     - 32-bit IDCODE, 0x0A570001 (version 0, part 0xA570, manufacturer field 0x000,
       bit 0 set); selected in Test-Logic-Reset
   * - BIST
     - 4'b0100
     - 33-bit BIST register
   * - SCAN_MODE
     - 4'b0101
     - 1-bit bypass register; ``test_mode`` is 1 while this is the current
       instruction
   * - BYPASS
     - 4'b1111 and every other code
     - 1-bit bypass register, captures 0

.. list-table:: BIST data register (33 bits)
   :header-rows: 1

   * - Bits
     - Capture-DR loads
     - Update-DR does
   * - [0]
     - the current start bit
     - writes the start bit; a run starts when it rises
   * - [1]
     - done
     - nothing
   * - [2]
     - pass (done and no fail flag set)
     - nothing
   * - [32:3]
     - fail flags of macros 0 to 29 (macro m in bit m+3)
     - nothing

The fail flags in the BIST register are valid when done is captured as 1. Done and
the flags are captured through synchronizers, so a capture may show the state of up
to three ``tck`` cycles earlier. A host that polls shifts in bit 0 = 0, which also
clears the start bit for the next run.

In test mode the reset synchronizers are bypassed, so ``rst_n`` and ``reg_rst_n``
reach the flip-flops directly. Clock gates are open while ``scan_en`` is 1. The
modes are set as follows.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - func
     - 0
     - 0
     - ``clk`` 714 ps
   * - shift
     - 1
     - 1
     - ``clk`` and ``reg_clk`` 5 ns from one source
   * - capture
     - 0
     - 1
     - ``clk`` 714 ps
   * - bist
     - 0
     - 0
     - ``clk`` 714 ps, BIST running

Resets
------

Each clock domain has its own reset, and each can be asserted alone while the other
domains keep running. ``rst_n`` and ``reg_rst_n`` are synchronous resets behind a
two-flop synchronizer, so their clocks must run while they are low. ``trst_n`` is
asynchronous.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clears
     - Keeps
   * - ``rst_n``
     - 16 ``clk`` cycles
     - every walk and request in flight (no completion is sent for them), the tag
       table, the slice queues, miss entries, fill and writeback buffers, every
       cache slot (dirty leaves are lost), the register file on ``clk`` (commands,
       counters, staging register), BIST results and a running BIST; the volume
       table is cleared after release
     - the register port front end, the TAP and ``test_mode``
   * - ``reg_rst_n``
     - 8 ``reg_clk`` cycles
     - the register port front end on ``reg_clk``
     - the register file, the volume table, the core and the TAP
   * - ``trst_n``
     - 2 ``tck`` cycles
     - the TAP controller and its registers; ``test_mode`` becomes 0
     - everything on ``clk`` and ``reg_clk``, including a running BIST

At power-up all three resets must be asserted for at least these lengths, with
``clk`` and ``reg_clk`` running.

Ports during reset
~~~~~~~~~~~~~~~~~~

No port takes or offers a transfer while the logic behind it is in reset. Each
handshake output (``req_ready``, ``cpl_valid``, ``nf_valid``, ``fill_ready``,
``wb_valid``, ``reg_ack``) is gated by registers of its own domain, so it changes
only at a rising edge of its own clock, in every mode. The gate closes in the cycle
in which the logic enters reset and opens one cycle after the logic leaves it.
``reg_rdata`` passes the same gate as ``reg_ack``, so it is 0 whenever ``reg_ack``
is low.

With ``test_mode`` 0 (func and bist) the reset passes the synchronizer, so the core
enters reset at the second rising edge of ``clk`` at which ``rst_n`` is sampled low.
Transfers at the first two of those edges can still take place, and they are lost.
From the third edge until the logic leaves reset, every ``clk`` handshake output is
low. With ``test_mode`` 1 (shift and capture) the synchronizer is bypassed, so the
core enters reset at the first edge at which ``rst_n`` is sampled low. A transfer at
that edge can still take place and is lost, and from the second edge every ``clk``
handshake output is low. The same holds for ``reg_ack`` and ``reg_rst_n`` with
``reg_clk``. The requester and the memory side must stop offering transfers before
they assert ``rst_n``.

Core reset
~~~~~~~~~~

After ``rst_n`` rises, the volume table is cleared by a sweep of 256 cycles, with
``req_ready`` low. ``req_ready`` rises at most 300 ``clk`` cycles after ``rst_n``
rises, when nothing else holds it low. The other ``clk`` handshake outputs can rise
from a few cycles after release. A writeback cut by the reset is not resumed, and
the memory side drops a fill burst cut by the reset (section Requirements on the
memory side).

The register port learns of a core reset through a two-flop synchronizer of
``rst_n`` on ``reg_clk``, and it withholds every new acknowledge from the second edge
after the first one that samples ``rst_n`` low. Because a fall just before an edge
can be missed by that edge, ``reg_ack`` does not rise at a ``reg_clk`` edge that
comes later than the third ``reg_clk`` edge after ``rst_n`` falls, until the volume
sweep after the reset has ended. This holds in every mode. An acknowledge that rises at one of
the first three edges answers an access that the core performed before its reset,
and carries the normal read data of that access.

A register access that the reset catches before its acknowledge (``reg_req`` high,
``reg_ack`` low) is answered after the sweep with read data 0, and a write answered
this way has no effect after the reset. This includes an access whose ``reg_req``
rose while ``rst_n`` was low. An access whose ``reg_req`` rises more than 4
``reg_clk`` cycles after ``rst_n`` rises is performed normally once the sweep has
ended. For one that rises in between, either outcome is correct.

Register port reset
~~~~~~~~~~~~~~~~~~~

``reg_rst_n`` alone resets the front end. An access in progress is abandoned: a
write may or may not take effect, and no acknowledge is given for it. After
``reg_rst_n`` rises the host starts again with ``reg_req`` low or with a new access,
which may begin in the first ``reg_clk`` cycle after release and is performed
normally. Requests, completions and the memory links are not affected.

TAP reset
~~~~~~~~~

``trst_n`` alone returns the TAP to Test-Logic-Reset with IDCODE selected and
``test_mode`` 0. A BIST run that the TAP started continues, and its results are
read through the register port or through the TAP after it is reset.

Requirements on the memory side
-------------------------------

* Every accepted node fetch is answered by exactly one fill with ``fill_id`` equal to
  the fetch's ``nf_id``, holding the node's contents at some time after the fetch was
  accepted. Fills may return in any order, and the three beats of a fill are not
  interleaved with another fill.
* A writeback is visible to every node fetch that the memory side accepts after the
  writeback's last beat has transferred.
* A writeback whose beats stop before the last beat (because of a core reset) is
  dropped.
* Fetches accepted before a core reset are discarded, together with their fills,
  including a fill whose beats have started. No fill beat for such a fetch may be
  offered after ``rst_n`` rises. A fill from before the reset can carry the same id
  and header as a new miss and would be installed as the new node.
* The memory side keeps accepting node fetches and writeback beats while it waits on
  ``fill_ready``. It never makes the acceptance of a fetch or writeback depend on
  the tile taking a fill.

Requirements on firmware
------------------------

* Every node's header is node_addr[39:8] of that node. A node belongs to one volume,
  and a volume's nodes are cached only in the slice of its entry. Every volume entry
  has bank 0. Leaves are well-formed (section Leaf lookup).
* A change to a cached node in memory becomes visible to the tile only through an
  invalidate command for that node, written after the memory write is complete.
* A volume entry is changed (new root or slice) only after the volume's requests
  have completed and its nodes in the old slice have been written back and
  invalidated.
* After a SPAN or LEAF_FULL completion, firmware rebuilds the leaf in this order:

  1. hold new overwrites to the volume and wait until its overwrites in flight have
     completed,
  2. write back and invalidate the leaf (INVALIDATE_NODE) and wait for done,
  3. read the leaf from memory,
  4. write the rebuilt leaves at new node addresses,
  5. invalidate each new node address and wait for done, because a fetch of that
     address issued before the rebuild can still be in flight and would otherwise
     leave an old copy in the cache,
  6. write the parent,
  7. invalidate the parent and the old leaf, waiting for done each time,
  8. resume overwrites.

* Before a planned core reset, firmware stops requests, waits for STATUS to read
  0x1F, and writes back the bank of every slice (WRITEBACK_BANK), because a reset
  loses dirty leaves.
* BIST is started only as described in section Memory self-test.

Performance
-----------

Latency
~~~~~~~

A lone cached depth-3 lookup completes at most 19 cycles after its request
transferred: the completion transfers at most 19 rising edges of ``clk`` after the
request's transfer edge. This holds for every slice when the tile is
otherwise idle, the volume entry is loaded, the root, inner node and leaf are cached,
no register access is in progress and ``cpl_ready`` is high. The testbench reports
the largest value seen as the figure ``hit_latency_cycles``.

Throughput
~~~~~~~~~~

The sustained all-hit workload reaches at least 0.95 translations per cycle. The
workload uses eight depth-3 volumes, two in each slice, whose nodes are all cached
without slot conflicts before measuring starts. It offers a lookup in every
cycle in which a tag is free, with random volumes and LBAs, up to 64 tags in flight,
and ``cpl_ready`` high. The figure ``translations_per_cycle`` is the number of
completions transferred divided by the cycles of a window of at least 10,000 cycles
after the warm-up. The same figure, with the same lower limit, is measured with four
volumes, one in each slice.

A slice performs one node step per cycle, so a slice, and with it one volume alone,
runs at up to one third of a depth-3 translation per cycle. A load that reaches 0.95
must therefore be spread over all four slices.

Slice boundary
--------------

The partition ``vmap_slice`` connects only to the top. Its ports run on ``clk`` and
follow the link conventions above, except for the rules on refusal below.

Every slice port is registered inside the slice, so the slice sees ``cpl_ready``,
``nf_ready`` and ``wb_ready`` one cycle late and offers its next completion, fetch
or writeback beat before it knows whether the current one was taken. At this
boundary a sender may therefore withdraw or change an offer after a refusal. Once
the top lowers ``cpl_ready``, ``nf_ready`` or ``wb_ready``, it keeps it low for at
least two cycles (if ready is 1 in cycle c-1 and 0 in cycle c, it is 0 in cycle
c+1). A beat offered behind a refused one is then refused as well, and the slice
offers the refused beat again. Transfers still take place at the edges at
which valid and ready are both high at the slice pins.

The slice's own readies (``dsp_ready``, ``fill_ready``, ``ctl_ready``) keep the
same two-cycle rule and are raised only with room for two more transfers, so the
top can use them as ordinary readies.

.. list-table::
   :header-rows: 1
   :widths: 20 8 6 66

   * - Port
     - Width
     - Dir
     - Meaning
   * - ``dsp_valid``, ``dsp_ready``
     - 1, 1
     - in, out
     - dispatch handshake
   * - ``dsp_data``
     - 139
     - in
     - dispatch word (below)
   * - ``cpl_*``
     - as top
     - out, in
     - completions, formats as at the top
   * - ``nf_valid``, ``nf_ready``, ``nf_addr``
     - 1, 1, 64
     - out, in, out
     - node fetch, as at the top
   * - ``nf_id``
     - 3
     - out
     - {bank, entry[1:0]}, bank always 0
   * - ``fill_*``
     - as top
     - in, out
     - fill beats routed to this slice; ``fill_id`` is {bank, entry[1:0]}, and the
       top routes only bank 0
   * - ``wb_*``
     - as top
     - out, in
     - writeback beats
   * - ``wb_done``
     - 1
     - in
     - one-cycle pulse when the last beat of this slice's oldest open writeback has
       transferred at the tile's writeback port
   * - ``ctl_valid``, ``ctl_ready``
     - 1, 1
     - in, out
     - command handshake
   * - ``ctl_cmd``, ``ctl_bank``, ``ctl_node``
     - 2, 1, 40
     - in
     - command code, bank and node address; a command with bank 1 finishes at
       once with no effect
   * - ``sts_done``
     - 1
     - out
     - one-cycle pulse when the accepted command has finished
   * - ``sts_fill_drops``
     - 16
     - out
     - the slice's fill-drop counter
   * - ``sts_idle``
     - 1
     - out
     - the slice is idle
   * - ``bist_start``
     - 1
     - in
     - one-cycle pulse that starts the slice's BIST
   * - ``bist_done``
     - 1
     - out
     - high from the end of a run until the next start; 0 after reset
   * - ``bist_fail``
     - 6
     - out
     - fail flag of slice macro k in bit k, in the order key 0, key 1, payload 0
       to 3 (macro 6s + k of section Macro numbering)
   * - ``bist_fail_addr``
     - 48
     - out
     - first failing address of slice macro k in bits [8k+7:8k]
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 1, 1, 4, 4
     - in, in, in, out
     - scan

.. list-table:: Dispatch word
   :header-rows: 1

   * - Bits
     - Field
   * - [1:0]
     - op (0 or 1)
   * - [7:2]
     - tag
   * - [8]
     - bank (always 0)
   * - [10:9]
     - depth (1 to 3)
   * - [50:11]
     - root
   * - [82:51]
     - lba
   * - [98:83]
     - blocks (0 is taken as 1)
   * - [138:99]
     - new_pba

The top completes NO_VOLUME, depth 0, bank 1 and reserved ops itself, so a slice
receives only op 0 or 1, depth 1 to 3 and bank 0. The slice port's ``rst_n`` is the
synchronized core reset, delivered through the top's reset pipeline.

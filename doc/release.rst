Release 1.5
===========

Release 1.5 lays out release 1.4's RTL again, unchanged, with the causes of two layout misses of release 1.4
mended in the flow: every scan-chain hop is within 40 um and every clock-tree pin within 60 ps at SS in flat
timing. The slice is signed off. The top's whole run ended in SIGNOFF OPEN with 28 checks passed, DRC among them,
and only the static drop open as the sign-off command counts it, at one current node for each slice copy, on its
``tool:`` row; the project's own drop check, which stands in for it, passes. ``signoff/pending`` holds the
``tool:`` row alone.

Release 1.5 is the commit of main that adds this section. Its layouts are slice-23 and top-27l, built at commit
86c2f02. The slice's whole sign-off ran at ba3e32c, whose slice inputs are those of 86c2f02, and the top's at
49890a8. Commits after 86c2f02 change documents and records, and no input of either layout or of either sign-off
configuration.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Whole run
     - Failed or open
     - Record
   * - ``vmap_slice`` (slice-23)
     - SIGNOFF PASS, 28 checks passed (record written, ``--record``)
     - none
     - ``runs/signoff_slice.rst``
   * - ``vmap_top`` (top-27l)
     - SIGNOFF OPEN, 28 checks passed, ir open (record written, ``--record``)
     - ir: 4.57% / 4.51% at the slices' current nodes (``tool:`` row); the top's own nodes read 1.47% / 1.46%
     - ``runs/signoff_top.rst``

No release run (``signoff run --release``) was made on these layouts. Setup and hold per mode:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at SS, func / capture / bist
     - Setup at FF
     - Setup at SS, shift
     - Hold at FF
     - Hold at SS
   * - ``vmap_slice``
     - +13.7 ps
     - +138.2 ps
     - +1728.1 ps
     - +6.2 ps
     - +19.7 ps
   * - ``vmap_top``
     - +1.9 ps
     - +123.9 ps
     - +1709.0 ps
     - +2.9 ps
     - +11.3 ps

Flat timing passed (setup +2.9 ps at SS, hold +4.4 ps at FF, insertion 637.6 ps, every clock-tree pin within 55.7
ps at SS; ``runs/flat_timing.rst``). The longest scan-chain hop is 30.7 um in the slice and 37.3 um in the top, on
the placed and on the final DEF of each level (``doc/test.rst``). The project's own checks passed,
``bist-power-top`` after the top's run, whose report it reads (memory test 327.1 mW, 4.7% under the signed-off
343.0 mW); the gate-level runs (``make gates``) passed; and ``make views views-ports views-signoff`` wrote every
hand-off view and passed its comparisons (2.0 ps setup, 0.3 ps hold) and view checks (macros 15 of 15, corners 17
of 17). The local run of ``.ci/run`` on a clean checkout of 86c2f02 passed its 41 steps.

Known misses
------------

- Static drop at the top as the sign-off command counts it (above). The own drop check reads the top at 1.56% on
  VDD and 1.52% on VSS against 1.8%, and the tile at 1.25 times peak at 2.53% / 2.58% against 3%.
- The tile's timing model leaves the 5% derates out of its clock-to-output arcs, so the chip must time the tile
  with cell derates of 0.95 and 1.05 on its instance (``doc/integration.rst``).
- Each bump's pad is taken to contact its M9 strap along 16 um (``doc/integration.rst``, section Power).
- The SRAM views are typical-only, so every figure that involves them is an estimate.

Changes from release 1.4
------------------------

- Scan chains: the slice's reorder on the legal placement, after the placement's repair and after the tree,
  mends every hop over 36 um by two-opt and by lending flops between chains; it had only warned about a hop of
  41.1 um on slice-21. The top's chains, ordered at global placement, are traced again on the legal placement
  after its repair and mended the same way inside each stretch of one clock (``flow/top/place_scan.tcl``);
  legalization had made a 31.5 um hop of top-24a 46.5 um (``runs/top_27_chains_clock_slew.rst``).
- The slice's ECO judges clock slew on OpenROAD's extraction of the routed DEF, as flat timing and the tile's
  sign-off read it: the pin that read 61.9 ps in flat timing of release 1.4 had read 52.4 ps on the router's
  extraction.
- The top's ECO enlarges clock buffers whose loads see more than 55 ps on that extraction, reads the extraction
  before the constraints so that the input budgets take their reference on the routed wires, repairs until both
  margins are met, puts back a port buffer that the earlier repairs took away before it repairs, and runs a third
  general round. Its last round keeps 15 ps of setup on the input paths, swaps their RVT cells for SLVT twins, and
  moves a register behind a late clock buffer to a later one while its hold and the 650 ps insertion limit allow.
- ``signoff/pending`` no longer lists ``flat-timing``, ``own-chains-top``, ``check-chains-top`` or
  ``check-chains-slice``.

Hand-off and rebuilding
-----------------------

``make views`` writes the hand-off views into ``build/views``, and ``make signoff THREADS=4`` rebuilds both levels
and runs the whole sign-off; the layout is reproduced exactly only at four threads.

Release 1.4
===========

Release 1.4 mends three defects of release 1.3 and is laid out again. The slice is signed off and the top is not:
the top's whole run ends in SIGNOFF OPEN, and its one open item is the static drop as the sign-off command counts
it, at one current node for each slice copy, a ``tool:`` row; the project's own drop check, which stands in for
it, passes. The layout has two listed misses outside the sign-off command: a clock slew of 61.9 ps against 60 ps at
one pin inside the slice, and a 46.5 um hop in one top scan chain against 40 um. All are in ``signoff/pending`` and
below.

Release 1.4 is the commit of main that adds this section. Its layouts are slice-21 and top-24c, on which the
sign-off ran at commit 255f0f3 (slice-21 with ``make signoff`` begun at 6c66250, whose slice inputs are those of
255f0f3). Later commits change documents and records, and no input of either layout or of either sign-off
configuration.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Whole run
     - Failed or open
     - Record
   * - ``vmap_slice`` (slice-21)
     - SIGNOFF PASS, 28 checks passed (record written, ``--record``)
     - none
     - ``runs/signoff_slice.rst``
   * - ``vmap_top`` (top-24c)
     - SIGNOFF OPEN, 28 checks passed (record written); open: ir
     - ir: 4.57% / 4.51% at the slices' current nodes (``tool:`` row); the top's own nodes read 1.50% / 1.45%
     - ``runs/signoff_top.rst``

No release run (``signoff run --release``) was made on these layouts. Setup and hold per mode:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at SS, func / capture / bist
     - Setup at FF
     - Setup at SS, shift
     - Hold at FF
     - Hold at SS
   * - ``vmap_slice``
     - +20.8 ps
     - +144.6 ps
     - +1735.2 ps
     - +6.3 ps
     - +20.0 ps
   * - ``vmap_top``
     - +2.3 ps
     - +124.2 ps
     - +1723.6 ps
     - +1.4 ps
     - +8.1 ps

Flat timing passed its slack (setup +4.4 ps at SS, hold +3.8 ps at FF) and failed its clock check at the slice pin
above (``runs/flat_timing.rst``). The own checks passed apart from the listed chain hop, and the gate-level benches
passed (``doc/test.rst``). ``make views views-ports views-signoff`` on that build wrote every hand-off view and
passed its comparisons (2.0 ps setup, 0.3 ps hold) and view checks (macros 15 of 15, corners 17 of 17).

Known misses
------------

- Static drop at the top as the sign-off command counts it (above). The own drop check reads the top at 1.63% on VDD and 1.45% on VSS against 1.8%, and the tile at 1.25 times peak at 2.67% / 2.43% against 3%.
- The clock slew at the input of the clock buffer beside each slice copy's macro 0: 61.9 ps at SS against 60 ps
  (``runs/top_24_repaired_rtl.rst``).
- A hop of 46.5 um in top scan chain 11 against 40 um on the placed and final DEFs, and one of 41.1 um in slice
  chain 1 on the slice's placed DEF (39.3 um on its final DEF).
- The tile's timing model leaves the 5% derates out of its clock-to-output arcs, so the chip must time the tile
  with cell derates of 0.95 and 1.05 on its instance (``doc/integration.rst``).
- Each bump's pad is taken to contact its M9 strap along 16 um (``doc/integration.rst``, section Power).
- The SRAM views are typical-only, so every figure that involves them is an estimate.

Changes from release 1.3
------------------------

- An overwrite whose new record or tail would start at LBA 0xFFFFFFFF, which no key can hold, completes with
  SPAN and leaves the leaf unchanged (interface specification, sections Overwrite and Status codes). Release 1.3
  completed it OK and lost that part of the mapping.
- A SPAN or LEAF_FULL completion on a clean leaf waits for the writebacks open in the bank's buffer, so it never
  overtakes a writeback of its leaf that a WRITEBACK command started. Release 1.3 offered it at once.
- ``reg_rdata`` passes the same reset gate as ``reg_ack``, so it is 0 whenever ``reg_ack`` is low, in a register
  port reset too (interface specification, sections Clocks and Ports during reset). Release 1.3 held the read
  data for one ``reg_clk`` cycle after the gate had closed.
- The bench has a directed part for each of the three (``tb/README.rst``), and ``make review-cases`` shows each
  failing on release 1.3's RTL for that defect.
- The interface specification's ordering row "A volume-table write against a request to that volume" is
  corrected: a request that transfers after ``reg_ack`` of the high-word write has risen uses the new entry, and
  an earlier one the old or the new entry, since the entry is read when the request leaves the request queue.
  Release 1.3's row promised the old entry to every request that transferred before the write. The
  specification also corrects the node bits of children 4 to 7 and adds the rules on a core reset and
  ``req_valid`` and ``fill_valid``, a volume entry with valid 0, DUP_TAG, the node address of a command, a
  beat of index 0 during a burst and a lookup past 2^32. The test note's shift step times ``scan_in`` and
  ``scan_en`` from the rising edge of ``clk``.
- The top's sign-off configuration lists as offset registers exactly those that the clock script clocks behind a
  late buffer, and waives the crossing from the slices' node address on bits 63 to 40 alone, which the slice
  ties. ``own-exceptions-top`` checks both against the final netlists.
- The drop check fails when the slice's sign-off report is missing.
- The top's ECO has a third round for the north inputs' endpoints (``runs/top_24_repaired_rtl.rst``).

Hand-off and rebuilding
-----------------------

``make views`` writes the hand-off views into ``build/views``, and ``make signoff THREADS=4`` rebuilds both levels
and runs the whole sign-off; the layout is reproduced exactly only at four threads.

Release 1.3
===========

Release 1.3 is signed off at the slice and not at the top. The top's whole run ends in SIGNOFF OPEN: its one item
that does not pass is the static drop as the sign-off command counts it, at one current node for each slice
copy, which stands on the pending list as a ``tool:`` row; the project's own drop check, which stands in for it,
passes. It is listed in ``signoff/pending`` and below.

Release 1.3 is the commit of main that adds this section. Its layouts are those of the closing build, slice-20 and
top-23e, made by one ``make signoff`` from a clean checkout of commit acdf139, in which every step ran. Later
commits change documents and records, and no input of either layout or of either sign-off configuration.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Whole run
     - Release run
     - Failed or open
     - Record
   * - ``vmap_slice`` (slice-20)
     - SIGNOFF PASS, 28 checks passed (record written, ``--record``)
     - SIGNOFF PASS, 29 checks passed, the record among them (18 of 18)
     - none
     - ``runs/signoff_slice.rst``
   * - ``vmap_top`` (top-23e)
     - SIGNOFF OPEN, 28 checks passed (record written); open: ir
     - SIGNOFF FAIL, 29 checks passed, the record among them (19 of 19); failed: ir, since the release bars allow no open row
     - ir: 4.55% / 4.49% at the slices' current nodes (``tool:`` row); the top's own nodes read 1.48% / 1.42%
     - ``runs/signoff_top.rst``

Each release run (``signoff run --release``) ran on the closing build in a folder of its own, after both whole runs,
one at a time: the slice's in 34 minutes, the top's in 60 minutes. In the same ``make signoff`` the project's own
checks, flat timing and the gate-level benches passed (``runs/signoff_top.rst``, ``runs/flat_timing.rst``,
``doc/test.rst``), and ``make views views-ports views-signoff`` on that build wrote every hand-off view and passed
its comparisons and view checks (run record Views run 5). The continuous-integration run of ``.ci/run`` on commit
acdf139 passed.

Known misses
------------

- Static drop at the top as the sign-off command counts it (above). The own drop check reads the top at 1.59% on
  VDD and 1.57% on VSS against 1.8%, and the tile at 2.60% / 2.60% at 1.25 times peak against 3%.
- The tile's timing model leaves the 5% derates out of its clock-to-output arcs, so the chip must time the tile
  with cell derates of 0.95 and 1.05 on its instance (``doc/integration.rst``).
- Each bump's pad is taken to contact its M9 strap along 16 um (``doc/integration.rst``, section Power).
- The SRAM views are typical-only, so every figure that involves them is an estimate.

Changes from release 1.2
------------------------

- The clock pins stand at the foot of the west channel, each with a repeater placed in a band of rows halfway up
  the channel, and the leaf segments have half-way repeaters (``runs/top_23_clock_repeaters.rst``): the clock slew
  at every tree pin in flat timing is now within 60 ps at SS (56.1 ps on the ``reg_clk`` tree, 71.1 ps at its
  entry buffer in release 1.2), and the slow corner's clock insertion is 621.0 ps against 650 ps.
- The scan stitch at the top repairs hops over 40 um by reordering and by borrowing a flop of the same clock from
  another chain: 16 chains of 3,740 to 3,743 flops, longest hop 37.3 um.
- The top's sign-off configuration lists the 675 registers that the north inputs reach, clocked one buffer after
  their leaf for the north pins' input budgets, as offset registers, so that its clock check does not hold them to
  the mean arrival.
- The tile's abstract and timing views are those of top-23e (``runs/views_5.rst``).

Hand-off and rebuilding
-----------------------

``make views`` writes the hand-off views into ``build/views``, and ``make signoff THREADS=4`` rebuilds both levels
and runs the whole sign-off; the layout is reproduced exactly only at four threads.

Release 1.2
===========

Release 1.2 is signed off at the slice and not at the top. The top's whole run ends in SIGNOFF OPEN: its one item
that does not pass is the static drop as the sign-off command counts it, at one current node for each slice
copy, which stands on the pending list as a ``tool:`` row; the project's own drop check, which stands in for it,
passes. Flat timing finds the ``reg_clk`` entry buffer's slew over its limit, a listed miss. Both are in
``signoff/pending`` and below.

Release 1.2 is the commit of main that adds this section. Its layouts are those of the closing build, slice-20
and top-21a, made by ``make signoff`` from a clean checkout of commit 1fa6d3a. Later commits change documents,
records, comments and this note, and no input of either layout.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Whole run
     - Release run
     - Failed or open
     - Record
   * - ``vmap_slice`` (slice-20)
     - SIGNOFF PASS, 29 checks passed, the record among them
     - SIGNOFF PASS, 29 checks passed, the record among them (18 of 18)
     - none
     - ``runs/signoff_slice.rst``
   * - ``vmap_top`` (top-21a)
     - SIGNOFF OPEN, 29 checks passed, the record among them; open: ir
     - SIGNOFF FAIL, 29 checks passed, the record among them (19 of 19); failed: ir, since the release bars allow no open row
     - ir: 4.55% / 4.49% at the slices' current nodes (``tool:`` row); the top's own nodes read 1.48% / 1.45%
     - ``runs/signoff_top.rst``

Each release run (``signoff run --release``) ran on the closing build in a folder of its own, after its level's
whole run: the slice's in 36 minutes, the top's in 66 minutes (run records Whole sign-off of the slice and of the
top). The local run of ``.ci/run`` on commit 9a75c53, which has the layout inputs of 1fa6d3a, passed all 40
steps.

Known misses
------------

- Static drop at the top as the sign-off command counts it (above). The own drop check reads the top at 1.62% on
  VDD and 1.54% on VSS against 1.8%, and the tile at 2.65% / 2.57% at 1.25 times peak against 3%.
- Clock slew at the ``reg_clk`` entry buffer, 71.1 ps at SS in flat timing against 60 ps, which the chip can
  relieve by driving ``reg_clk`` harder than the ``BUFx8`` that the constraints assume.
- The tile's timing model leaves the 5% derates out of its clock-to-output arcs, so the chip must time the tile
  with cell derates of 0.95 and 1.05 on its instance (``doc/integration.rst``).
- Each bump's pad is taken to contact its M9 strap along 16 um (``doc/integration.rst``, section Power).

Changes from release 1.1
------------------------

- One more VDD strap on M9 over the volume table's last SRAM at the east end, drawn on the routed layout
  (``flow/top/east_strap.tcl``): the own drop check at the top from 1.84% to 1.62% on VDD, and the sign-off
  command's reading at the top's own nodes from 1.72% to 1.48%. Every other figure of the layout is unchanged.
- The tile's abstract has that strap as a tenth VDD pin on M9 (``doc/integration.rst``, section Power).

Hand-off and rebuilding
-----------------------

``make views`` writes the hand-off views into ``build/views``, and ``make signoff THREADS=4`` rebuilds both levels
and runs the whole sign-off; the layout is reproduced exactly only at four threads.

Release 1.1
===========

Release 1.1 is signed off at the slice, also under the release bars, and not at the top. The top's one open item of the sign-off command is
the static drop as the command counts it, at one current node for each slice copy, which stands on the pending
list as a ``tool:`` row; the project's own drop check, which stands in for it, reads the top 0.04% over its share.
Both are listed in ``signoff/pending`` and below.

Release 1.1 is the commit of main that adds this section. Its layouts are those of the closing build, slice-20 and
top-18b, made by ``make signoff`` from a clean checkout of commit ad22858. Later commits change the final-database
check (its parasitics), the documents, the records and the pending list, and no input of either layout.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Whole run
     - Failed or open
     - Record
   * - ``vmap_slice`` (slice-20)
     - SIGNOFF PASS, 28 checks passed
     - none
     - ``runs/signoff_slice.rst``
   * - ``vmap_top`` (top-18b)
     - SIGNOFF FAIL in the closing run, 28 checks passed; again with the ``tool:`` row on the same build: ir open, record failed against the record of the previous release (run record Whole sign-off of the top)
     - ir: 4.55% / 4.49% at the slices' current nodes (``tool:`` row); the top's own nodes read 1.72% / 1.45%
     - ``runs/signoff_top.rst``

``signoff run --release`` of the slice, on the closing build from a clean checkout of commit fce7c30 (its build
linked to the closing build), ended in SIGNOFF PASS with 29 checks passed, the record among them (18 of 18 figures
within their tolerance of ``runs/signoff.csv``). At the top it was not run: it cannot pass while a row is open,
and its 66 minutes did not fit after the closing build.

Known misses
------------

- Static drop at the top as the sign-off command counts it (above); the own drop check reads the top at 1.84% on
  VDD against 1.8% at the volume table's last SRAM, and the tile at 2.94% / 2.57% at 1.25 times peak against 3%.
- Clock slew at the ``reg_clk`` entry buffer, 71.1 ps at SS in flat timing against 60 ps, which the chip can
  relieve by driving ``reg_clk`` harder than the ``BUFx8`` that the constraints assume.
- The tile's timing model leaves the 5% derates out of its clock-to-output arcs, so the chip must time the tile
  with cell derates of 0.95 and 1.05 on its instance (``doc/integration.rst``).
- Each bump's pad is taken to contact its M9 strap along 16 um (``doc/integration.rst``, section Power).

Hand-off and rebuilding
-----------------------

As for release 1.0, below: ``make views`` writes the hand-off views into ``build/views``, and ``make signoff
THREADS=4`` rebuilds both levels and runs the whole sign-off; the layout is reproduced exactly only at four
threads.

Release 1.0
===========

Release 1.0 is not signed off. It has open items at both levels, listed in ``signoff/pending`` and below, and
is handed over from the best routed databases, those of the closing build.

Release 1.0 is the commit of main that adds this note. Its layouts are those of the closing build, made by ``make signoff`` from
a clean checkout of commit f46dfef and, for the top, rebuilt at commit 7190e46, whose only change to the layout's
inputs is the driver of the three clock pins in the constraints. Later commits change the testbench, the
documents, the records and the pending list, and no input of either layout.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Whole run
     - Failed
     - Record
   * - ``vmap_slice`` (slice-19)
     - SIGNOFF FAIL, 27 checks passed
     - ir: 0.649% on VDD against 0.6%
     - ``runs/signoff_slice.rst``
   * - ``vmap_top`` (top-17i)
     - SIGNOFF OPEN, 26 checks passed
     - open: slack (-36.0 ps at SS on ``fill_data``), ir (5.44% / 5.18%), levels (the slice's verdict)
     - ``runs/signoff_top.rst``

``signoff run --release`` of the slice, on the closing build, ended in SIGNOFF FAIL with 28 checks passed (the
record among them, against the figures of the closing run) and the drop failed, as in the closing run. At the top
it was not run: it cannot pass while rows are open, since the release bars leave nothing open, and its 74 minutes
did not fit after the closing build.

Known misses
------------

- Static drop of the slice (0.649%) and of the top (the command's figure above, and 2.54% / 2.03% for the top's
  own grid in the own check, tile 4.19% / 3.37% at 1.25 times peak against 3%).
- Setup on the north inputs at the top: -36.0 ps at SS in the sign-off, -24.1 ps in flat timing, on ``fill_data``.
- Clock slew at the four clock-tree pins after the clock ports (up to 83.5 ps at SS), which the chip can relieve
  by driving the clock pins harder than the ``BUFx8`` that the constraints assume.
- The tile's timing model leaves the 5% derates out of its clock-to-output arcs, so the chip must time the tile
  with cell derates of 0.95 and 1.05 on its instance (``doc/integration.rst``).

Hand-off
--------

``make views`` writes the GDS, LEF abstracts, Liberty models at SS, TT and FF, netlists, SPEF and the SDC of each
mode of both levels into ``build/views`` from the final databases. The test note is ``doc/test.rst`` and the
integration notes are ``doc/integration.rst``.

Rebuilding
----------

With ``build`` a link to an empty folder outside the checkout, ``make signoff THREADS=4`` rebuilds both levels
from synthesis and runs the whole sign-off and the project's own checks. The layout is reproduced exactly only
at four threads. ``make views`` then writes the hand-off views.

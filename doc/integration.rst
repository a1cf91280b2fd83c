Lechwe-VMAP integration notes
=============================

Lechwe-VMAP is placed as one hard tile, ``vmap_top``, with its four slices already merged into its layout. The
chip sees a block of 460 x 326 um with signal pins on three edges, a single core clock entering at the
southwest corner, and supply pins on the M8 and M9 straps of the tile's own mesh. This document gives what the
team that places the tile needs: outline, pins, budgets, clocks, supplies, resets and the views. The behaviour
at the ports is specified in the Lechwe-VMAP interface specification, and the test access in the Lechwe-VMAP
test note.

Measured figures come from the closing build, slice-23 and top-27l, built at commit 86c2f02. The other sign-off
steps ran on it at that commit, the slice's whole sign-off at ba3e32c and the top's at 49890a8, whose layout inputs
are those of 86c2f02. The views were written by ``make views`` from that build and compared by
``make views-ports``, and the view checks ran on it (``make views-signoff``). The slice's whole sign-off ended in
SIGNOFF PASS (run record Whole sign-off of the slice). The top's ended in SIGNOFF OPEN with 28 checks passed, DRC
among them, and only the static drop open, which the command reads at each slice copy's one current node, on a
``tool:`` row (section Power, run record Whole sign-off of the top). Flat timing passes, every clock-tree pin
included (section Clocks).

Outline
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die (LEF ``SIZE``)
     - 460 x 326 um, origin at the southwest corner
   * - core
     - 457.8 x 323.8 um, inset 1.08 um on every side
   * - class
     - ``CLASS BLOCK``, holding four copies of ``vmap_slice`` with the northern two mirrored
   * - routing inside the tile
     - M1 to M7, blocked over the whole outline in the abstract
   * - M8, M9
     - the tile's supply mesh only, not blocked in the abstract beyond the straps themselves

Pins
----

Every signal pin lies on the die edge, and the east edge has none. The table is read from the abstract of the
closing build (``make views-ports`` writes the full list as ``pins.txt``). Positions along the north and south
edges are x from the west edge, and along the west edge y from the south edge. Port meanings are in the
interface specification, section Top-level ports.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layers
     - Position (um)
   * - west
     - ``req_valid``, ``req_ready``, ``req_data``
     - 130
     - M4, M6
     - y 131.3 to 162.5
   * - west
     - ``cpl_valid``, ``cpl_ready``, ``cpl_data``, ``cpl_tag``, ``cpl_status``, ``cpl_count``
     - 271
     - M4, M6
     - y 163.6 to 190.7
   * - north
     - ``nf_id``, ``nf_addr``
     - 70
     - M7
     - x 169.7 to 180.0
   * - north
     - ``nf_valid``, ``nf_ready``, and all ``fill_*``
     - 269
     - M7
     - x 211.3 to 250.6
   * - north
     - ``wb_*``
     - 325
     - M7
     - x 252.3 to 327.6
   * - south
     - ``clk``, ``reg_clk``, ``tck``
     - 3
     - M7
     - x 5.26, 5.39 and 5.52
   * - south
     - ``scan_in``, ``scan_out``, ``scan_en``, ``rst_n``
     - 34
     - M7
     - x 6.0 to 11.9
   * - south
     - ``reg_*`` but ``reg_clk``
     - 80
     - M7
     - x 104.3 to 116.0
   * - south
     - ``trst_n``, ``tms``, ``tdo``, ``tdi``
     - 4
     - M7
     - x 135.6 to 136.0

Port budgets
------------

Every port is registered inside the tile (the interface specification, section Clocks, lists the exceptions on the
ready inputs). The handshake outputs and ``reg_rdata`` pass one AND gate after their register, which closes them in
reset, and their output budgets include it. The tile's constraints give the outside world a share of the period on
each link, and count it from the mean clock arrival at the tile's registers, not from the clock pin. An input
budget is the time from the launching edge at that mean arrival to the pin, and an output budget the time from the
pin to the capturing edge at that mean arrival. The minimum outside delay is 0 on every port, so the tile holds its
hold checks with no outside delay at all, counted from the same mean arrival. The written SDC files resolve each
mean to the clock pin of a register that arrives near it at SS (section Clocks gives the arrivals):

.. list-table::
   :header-rows: 1

   * - Clock
     - Reference pin in the written SDC
   * - ``clk``
     - ``u_wb_final.g_port.u_stage.out_data[275]$_DFFE_PP_/CLK``
   * - ``reg_clk``
     - ``u_regport.hold_wdata[20]$_DFFE_PP_/CLK``
   * - ``tck``
     - ``u_tap.dr_shift[6]$_DFFE_PP_/CLK``

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside share, inputs and outputs
     - At the functional period
   * - ``req_*``, ``cpl_*``
     - ``clk``
     - 45%
     - 321.3 ps of 714 ps
   * - ``nf_*``, ``fill_*``, ``wb_*``
     - ``clk``
     - 55%
     - 392.7 ps of 714 ps
   * - ``reg_*``
     - ``reg_clk``
     - 40%
     - 2,000 ps of 5 ns
   * - ``tms``, ``tdi``
     - ``tck``
     - 40%
     - 8,000 ps of 20 ns
   * - ``tdo``, launched on the falling edge of ``tck``
     - ``tck``
     - 20%
     - 4,000 ps of 20 ns
   * - ``scan_in``, ``scan_en``
     - ``clk``
     - 40%
     - 2,000 ps of the 5 ns shift period
   * - ``scan_out``, launched on the falling edge of ``clk``
     - ``clk``
     - 40%
     - 2,000 ps of the 5 ns shift period

Data inputs are driven by a ``BUFx4_ASAP7_75t_R`` in the constraints, the three clock pins by a
``BUFx8_ASAP7_75t_R`` (section Clocks), and every output load is 4 fF. ``rst_n`` and ``reg_rst_n`` are
asynchronous outside the scan modes and bounded by one period of their own clock to the first synchronizer
stage. ``trst_n`` is bounded by 5 ns and must be released while ``tck`` is held still.

Clocks
------

The three clock pins stand together on the south edge at the foot of the west channel (section Pins). Each
pin's wire runs 65 um north in the channel to a repeater, fixed in a band of three rows that the tile keeps
halfway up the channel, and 65 um on to an entry buffer at the spine's southwest corner. From the ``clk`` entry
the tile builds its own tree: a trunk along the spine split at its middle, a repeater halfway along each half,
then leaves to the slices' clock pins, the spine's registers and a buffer beside each top SRAM. ``reg_clk`` and
``tck`` have short trees of their own from their entry buffers. The three clocks are asynchronous to each other
except in shift, where ``clk`` and ``reg_clk`` must come from one source.

The constraints drive ``clk``, ``reg_clk`` and ``tck`` with a ``BUFx8_ASAP7_75t_R``, the largest driver that
the sign-off command's port budgets take. With it the repeaters see 36.5 ps (``clk``), 36.1 ps (``reg_clk``) and
38.8 ps (``tck``) of slew at SS in flat timing, no pin of the top's trees more than 54.3 ps, and no pin inside a
slice copy more than 55.7 ps, against the 60 ps limit (run record Flat timing across the levels). A chip that
drives the clock pins more weakly than a ``BUFx8`` should repeat that check.

The timing model counts from the clock pin, so its arcs already hold the tile's insertion, and it is timed with
a propagated clock (section Model against the flat timer). The port budgets,
however, count from the mean arrival at the tile's registers. A neighbour meets them as written when the chip
clocks its own port registers with the same insertion as the tile's, measured from the point where the chip's
tree feeds the tile's ``clk`` pin. The insertion to match on the closing build is the mean over the registers
of each register's early and late arrival, derated as in the constraints of the timing models, with the SRAMs
left out (``make views`` writes it as ``arrival_slow.txt``, ``_typical`` and ``_fast``). At SS the range from the
earliest early arrival to the latest late one is given as well.

.. list-table::
   :header-rows: 1

   * - Clock
     - Registers
     - SS (0.63 V, 100 C)
     - TT (0.70 V, 25 C)
     - FF (0.77 V, 0 C)
   * - ``clk``
     - 11,765
     - 548.8 ps (327.6 to 630.2)
     - 406.4 ps
     - 324.3 ps
   * - ``reg_clk``
     - 142
     - 340.8 ps (315.5 to 384.2)
     - 257.5 ps
     - 208.5 ps
   * - ``tck``
     - 105
     - 294.1 ps (271.4 to 316.7)
     - 224.0 ps
     - 182.2 ps

The ``clk`` figures count the top's own registers. The slices' registers are reached a mean of 198.5 ps at SS
after the slices' clock pins, which the slices' models already hold; in flat timing the latest sink of the tile is
reached at 637.6 ps at SS (run record Flat timing across the levels). A chip tree that reaches the neighbours' registers sooner than these
figures takes the difference out of the outside share of a tile input and adds it to that of a tile output.

Power
-----

The tile's supply pins are the straps of its mesh, which run across the whole die. The table is read from the
abstract of the closing build. Each M9 strap is 3.2 um wide and spans the die's height, and each M8 strap is
0.8 um wide and spans its width.

.. list-table::
   :header-rows: 1

   * - Net
     - M9 (vertical), x of the strap's centre
     - M8 (horizontal), y of the strap's centre
   * - ``VDD``
     - 30 + 50k um, k = 0 to 8, and 449.532 um (over the volume table's last SRAM, with no bump)
     - 8.08 + 10k um, k = 0 to 31
   * - ``VSS``
     - 5 + 50k um, k = 0 to 9
     - 3.08 + 10k um, k = 0 to 32

The tile's drop was judged with bumps on a 50 um grid, VSS offset by 25 um from VDD, each on the centre line of
the M9 strap of its net under it. The positions are those of the sign-off configuration of ``vmap_top``, section
``[power]``, which is the reference, and the chip's bumps must land on the straps at the positions given there.
VDD bumps stand at x = 30 + 50i, y = 37.5 + 50j (i = 0 to 8, j = 0 to 5, 54 bumps) and VSS bumps at x = 5 + 50i,
y = 12.5 + 50j (i = 0 to 9, j = 0 to 6, 70 bumps), in um; the columns stand symmetric about the die's middle, and
a check after the grid fails the layout unless each column stands on a strap's centre. Each bump's pad is taken
to contact its strap along 16 um of the strap's length, fed as five points 4 um apart at y - 8 to y + 8 um; a
chip whose bump pads contact less than that must judge the drop again.

Static drop is limited to 3% per rail at 1.25 times peak power (2.4% at peak), shared as 0.6% inside a slice and
1.8% in the top, both counted from ideal bumps. The tile takes the whole limit and leaves no share to the chip. Any
drop in the bumps, the package and the chip's own network comes on top of it and must be budgeted against the
chip's supply tolerance. The tile draws 343.0 mW on the sign-off workload at TT, and 327.1 mW in the memory
self-test (run record Whole sign-off of the top). The top's drop is open in the sign-off command alone. The command
counts each slice copy's 66.4 mW at one node at the copy's centre and reads 4.57% on VDD and 4.51% on VSS there on
top-27l; the top's own nodes, its cells and SRAMs, read at most 1.47% and 1.46% in the same run, within the top's
1.8%. The project's own drop check, which draws each slice copy's current over its supply pins, reads the top at
1.56% on VDD and 1.52% on VSS against 1.8%, worst at the east end of the spine (a clock buffer beside an SRAM on
VDD, a gate beside it on VSS), and the tile (top plus slice) at 1.25 times peak at 2.53% and 2.58% against 3% (run
record Whole sign-off of the top).

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Minimum low time
     - Kind
   * - ``rst_n``
     - ``clk``
     - 16 ``clk`` cycles
     - synchronous, behind a two-flop synchronizer, with ``clk`` running while it is low
   * - ``reg_rst_n``
     - ``reg_clk``
     - 8 ``reg_clk`` cycles
     - synchronous, behind a two-flop synchronizer, with ``reg_clk`` running while it is low
   * - ``trst_n``
     - ``tck``
     - 2 ``tck`` cycles
     - asynchronous, released while ``tck`` is held still

At power-up all three must be asserted together for at least these times, with ``clk`` and ``reg_clk``
running. They may be released in any order, and each can later be asserted alone. ``req_ready`` rises at most
300 ``clk`` cycles after ``rst_n`` rises, once the volume table has been swept. The effect of each reset is given
in the interface specification, section Resets.

Registers and test access
-------------------------

The register port (``reg_*`` on ``reg_clk``) is a four-phase handshake. Its map, the commands and the memory
self-test registers are in the interface specification, section Register port, with its subsections Volume
table, Control and status and Commands.

The TAP (``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``) follows IEEE 1149.1 with a 4-bit instruction register
and the IDCODE 0x0A570001. It starts the memory self-test and selects scan mode. The scan ports are ``scan_en``,
``scan_in[15:0]`` and ``scan_out[15:0]``. The chains, the shift procedure, the TAP's instructions and the
memory self-test are described in the Lechwe-VMAP test note. Functional operation needs ``scan_en`` at 0 and
the TAP in any instruction but SCAN_MODE. A memory test overwrites the SRAMs and holds ``req_ready`` low until
the next core reset.

Views
-----

``make views`` writes the views of both levels into ``build/views/slice`` and ``build/views/tile`` from the final
databases, netlists and GDS that ``make final-slice`` and ``make final-top`` leave in the build. They are keyed on the content of the final files and of the scripts that write them, so
they are written again only when one of those changes. Nothing of them is committed.

.. list-table::
   :header-rows: 1

   * - File of the tile (the slice's are named ``vmap_slice*``)
     - Content
   * - ``vmap_top.gds``
     - the final GDS with the slices' GDS merged, as the flow writes it. The SRAM cells are empty, because the
       kit's SRAMs come without layout.
   * - ``vmap_top.lef``
     - abstract: signal pins on their layers and edges, M1 to M7 blocked, ``VDD`` and ``VSS`` on the M8 and M9
       straps. The slice's abstract blocks M1 to M6 and has its supply pins on its M6 straps, where the top's M7
       grid lands.
   * - ``vmap_top_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing models at SS, TT and FF in the ``func`` mode, each written in a session with that corner alone and
       from the constraints without ``set_driving_cell``, so no arc holds the input driver's delay. They need a
       propagated clock and the cell derates of section Model against the flat timer. The test modes have no
       model and are timed with the netlist, the SPEF and their SDC.
   * - ``vmap_top.v``
     - the final netlist, which instantiates ``vmap_slice`` from the slice's ``vmap_slice.v``
   * - ``vmap_top_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - parasitics extracted from the final database with the kit's rules. The kit has one rule set, so the
       three files hold the same extraction.
   * - ``vmap_top_func.sdc``, ``_shift``, ``_capture``, ``_bist``
     - each mode's constraints as written by the timer after reading the source constraints with that mode set,
       with the port budgets' reference pins resolved at SS

Each written SDC is read back in a fresh session and must give the slack of the source constraints, or the
target fails. The reference pins were chosen at SS, so at FF and TT the written files and the source can pick a
different register near the mean.

``make views-check`` compares the tile's SS and FF models with the flat timer (section Model against the flat
timer) and runs the sign-off command's view checks. Those judge a block's views where the level above reads them,
so they judge the slice's views through the top's configuration (its macros check compares the slice's abstract,
Liberty and RTL pins with the LEF that the top was made with, and its corners check the corners). On the closing
build they were run on their own (``make views-signoff``: macros 15 of 15, corners 17 of 17 passed). The slice's abstract and Liberty files in ``build/views/slice`` equal, below their first line,
those that the top was built on. The check that compares committed views with rebuilt ones does not apply, because
no view is committed, and no check judges the tile's own views.

Corners and derates
-------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - corners
     - SS 0.63 V 100 C, TT 0.70 V 25 C, FF 0.77 V 0 C, the kit's RVT and SLVT NLDM libraries
   * - setup and hold
     - setup at SS and hold at FF, with models written at all three
   * - on-chip variation
     - 5% early and late on cells and nets, and 10% on the SRAMs, which have a typical view only
   * - uncertainty
     - 21 ps for setup and 8 ps for hold on every clock
   * - clock slew
     - 60 ps on every clock path
   * - extraction
     - the kit's rules (``rcx_patterns.rules``), one set for every corner

Model against the flat timer
----------------------------

``make views-ports`` times a sample of the tile's ports through the model, in a netlist that holds it as its one
cell, and through the final netlists of the top and its four slices with their SPEF and the constraints that the
model was written from, in the ``func`` mode: setup at SS and hold at FF. Each port gets no outside delay, the
20 ps slew of the port driver and the 4 fF load, and the uncertainty is left out on both sides. The sample is
four inputs and four outputs spread along each edge that has timed ports.

The model must be timed with a propagated clock. Its clock-tree arcs hold the tile's insertion, and with an ideal
clock the timer takes them as a negative latency, which put the figures over 400 ps apart.

On the closing build the input checks agree within 2.0 ps for setup and exactly for hold. The clock-to-output
arcs do not. At SS the model reads every sampled output 36.4 to 56.9 ps earlier than the flat timer, and at FF
20.6 to 22.7 ps later. That is the 5% derate of the constraints on the whole launch path. The model's check arcs
hold the derates, and its clock-to-output arcs do not. The chip must therefore time the tile with cell derates of
0.95 early and 1.05 late on its instance, which leave the check arcs as they are. A chip whose constraints derate
every cell by 5%, as the tile's own do, meets this already. With those derates every sampled port agrees within
2.0 ps for setup and 0.3 ps for hold, and ``make views-ports`` fails when any port is more than 14.3 ps (2% of
the core period, the tolerance that sign-off gives a recorded slack) off.

.. list-table:: Closing build, model slack minus flat slack in ps, with no outside delay
   :header-rows: 1

   * - Edge
     - Inputs
     - Outputs
     - Setup at SS
     - Outputs at SS as written
     - Outputs at SS, derated
     - Hold at FF
     - Outputs at FF as written
     - Outputs at FF, derated
   * - west
     - ``req_data[19]``, ``[74]``, ``[90]``, ``cpl_ready``
     - ``req_ready``, ``cpl_data[133]``, ``[163]``, ``cpl_status[2]``
     - 0.0 to +1.9
     - +38.7 to +41.8
     - -0.2 to +0.1
     - 0.0
     - +21.1 to +22.7
     - -0.3 to -0.1
   * - north
     - ``fill_data[141]``, ``[194]``, ``fill_last``, ``wb_ready``
     - ``nf_id[5]``, ``wb_addr[7]``, ``wb_data[211]``, ``wb_last``
     - +0.9 to +2.0
     - +36.4 to +38.1
     - 0.0
     - 0.0
     - +20.9 to +21.5
     - -0.1 to 0.0
   * - south
     - ``reg_write``, ``reg_wdata[10]``, ``[24]``, ``tdi``
     - ``reg_rdata[9]``, ``[18]``, ``[28]``, ``tdo``
     - +1.8 to +2.0
     - +42.2 to +56.9
     - -0.2 to +0.2
     - 0.0
     - +20.6 to +22.1
     - -0.2 to -0.1

What was not checked
--------------------

- Every figure that involves an SRAM is an estimate, because the three SRAMs have typical views only and are
  timed at every corner with them and the doubled derate.
- The timing models leave out the exceptions of the source constraints that name ``-through`` or ``-to``
  points, so a path that those exceptions relax is timed at its full length in the model.
- The model was compared with the flat timer for setup at SS and hold at FF only. The TT model, hold at SS and
  the slice's models against the slice's netlist were not compared.
- The tile's views are not judged by the sign-off command, because no level above reads them.
- The open item of top-27l: the static drop as the sign-off command counts it at the slices' current nodes
  (section Power).

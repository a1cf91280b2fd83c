Own sign-off checks
===================

The sign-off command judges timing per level, the layout and the function, but several limits of the
specification lie outside it: the clock budgets across the hierarchy, the cell mix, the slice utilization, the
top's channels, the scan chains, the power of the memory test, flat timing of the top with its four slice
copies and the static drop of the top with each slice's current drawn over its supply pins. The scripts in ``scripts/checks`` measure these on the final layouts. Each one exits non-zero on a
miss, on a missing or unreadable input and on an unfinished tool session, and each was seen to fail on a bad
input kept in ``tests/cases/checks``.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 22 16 26 36

   * - Check
     - Limit
     - Input
     - Seen to fail on
   * - Clock insertion at every ``clk`` sink, from the ``clk`` port through the top tree into each slice copy
     - 650 ps at SS
     - flat timing session, every mode
     - ``flat_bad``: a slice flop at 702 ps
   * - Skew within one slice copy
     - 60 ps at SS
     - flat timing session
     - ``flat_bad``: 75 ps inside ``u_slice1``
   * - Skew across the slice copies, and between spine registers and slice port registers
     - 120 ps at SS
     - flat timing session
     - ``flat_bad``: spine and port registers 180 ps apart
   * - Clock-network slew where the SDC sets ``set_max_transition -clock_path``
     - the SDC's value
     - flat timing session, every mode and corner
     - ``flat_bad``: 71 ps against a 60 ps limit at FF
   * - SLVT share of cells, per level
     - 35% at most
     - final database
     - ``bad_cells.def``: 2 of 5 cells
   * - Hold-buffer area, per level
     - under 7% of cell area
     - final database
     - ``bad_cells.def`` (47.6%), and ``bad_hold_name.def``, where an inverter carries a hold name
   * - Slice utilization
     - 62% within 2 points
     - final slice database
     - ``bad_cells.def``: 5.3%
   * - Top channels between slices and at the die's edges
     - 12 um at most
     - final top database
     - ``bad_channels.def``: a 20 um west channel and 14.2 um at the north edge
   * - Scan chains
     - lengths within 2%, hops of 40 um at most, lockup latches
     - final DEFs, slice chain report
     - ``bad_chains.def``: a 60 um hop, a chain that leaves without a latch, lengths 50% apart
   * - Power of the memory test run
     - the signed-off ``power_mw`` of the level
     - final netlists, parasitics, sign-off ``report.json``
     - ``bad_bist_power.txt`` against fixture reports of 300 mW (tile) and 85 mW (slice), and a report that
       has no ``power_mw``
   * - Static drop of the top, per rail, and of the tile
     - 1.8% for the top at the workload's power, 3% for the tile at 1.25 times peak
     - final top database, its parasitics, workload activity, bumps of the top's sign-off configuration, the
       slice's sign-off report, the peak power runs
     - ``bad_ir_drop``: 2.40% on VDD, and with ``peak_power.txt`` 3.08% on VSS for the tile; ``cut_ir_drop``: an
       unfinished session; a missing database; a missing sign-off report of the slice
   * - Offset registers of the top's sign-off configuration
     - exactly the registers that the clock script clocks behind a late buffer
     - final top netlist, ``[[timing.offset]]``
     - ``bad_exceptions.toml`` with ``exceptions.v``: ``wb_done``, which stays on its leaf, listed
   * - Waived crossing from the slices' node address
     - exactly the bits that the slice drives from a tie cell
     - final slice netlist, ``[[crossing]]`` entries that name ``nf_addr``
     - ``bad_exceptions.toml``: bit 39 waived; ``wide_crossing.toml``: the whole bus waived
   * - Flat timing: WNS, TNS and worst hold
     - no negative slack
     - both final netlists and parasitics, four modes, SS and FF
     - ``flat_bad``: setup WNS -12.5 ps, a session without parasitics, one with 12 loaded drivers left
       unannotated, an unfinished session
   * - The tile's timing models against flat timing at its ports
     - 14.3 ps a port, setup at SS and hold at FF (2% of the core period)
     - the tile's views, both final netlists and their SPEF
     - ``model_off.txt`` (30.5 ps), an unfinished table, a port without a path, a missing port, and a slice SPEF
       of one net in the flat run

Flat timing
-----------

Each final database is read once to write its netlist and its parasitics with the router's extraction and the
kit's rules. The kit has one rule set, so one SPEF serves both corners. These copies in ``build/checks`` are what
every later session reads. The top's netlist is linked with the slice netlist, keeping the hierarchy, and the
slice SPEF is read once for each copy with ``read_spef -path``. One session is run for each mode of the top's
sign-off configuration (``func``, ``shift``, ``capture``, ``bist``), with the SDC files that it names for the mode
and the mode variable set as sign-off sets it, and for each corner (SS for setup, FF for hold, one corner loaded),
with clocks propagated. A driver without parasitics fails the run where its net reaches another pin. Beside WNS,
TNS and worst hold of the whole design, each session gives the worst setup and hold slack of the paths that cross
a slice copy's ports, which neither level's own timing covers.

Clock figures come from the same sessions. Insertion is the late arrival of the rising edge at each register,
latch and SRAM clock pin of ``clk``, so it includes the SDC's 5% late derate. Skew is the spread of those arrivals
within a group, with the SRAMs counted as sinks like the registers. The report also gives the spread within a
slice over flops and latches alone, which shows when the SRAMs alone break the limit. The slice port registers and
the spine registers facing them are the end points of the timing paths through a slice copy's ports. Slew is read
at every pin that carries a clock: buffers, clock gates, multiplexers and clock pins. The SDC's clock-path limits
are recorded as the SDC is read, so the check uses the value that the SDC sets (60 ps on every clock in the top's
SDC). The flat sessions read only the top's SDC, so a limit that the slice's SDC alone set would not be judged
here. Where no SDC sets a limit, the check prints a note and judges no slew.

Timing models
-------------

The hand-off views are checked where the project writes them (``flow/views``). A sample of the tile's timed ports,
four inputs and four outputs spread along each edge that has them, is timed twice in the ``func`` mode, for setup
at SS and for hold at FF: through the tile's model alone, with a propagated clock and the cell derates that the
integration notes ask of the chip, and through the final netlists of the top and its slices with their SPEF and the
constraints that the model was written from. Each port has no outside delay, a 20 ps slew and a 4 fF load, and the
uncertainty is left out on both sides. The slack of each port may differ by at most 2% of the core period, the
tolerance that sign-off gives a recorded slack. The gaps without the derates are listed beside and not judged. The
figures of the closing build are in the integration notes, section Model against the flat timer, and in Views run
2. A loaded driver without parasitics in the flat run stops it, which shows that the hand-off netlists and SPEF
agree.

Cell mix, hold buffers and utilization
--------------------------------------

Cells are the standard cells of the level, without fill, decap, taps and macros, so the top counts its own
cells and not the slices'. SLVT cells are those whose master ends in ``_ASAP7_75t_SL``.

A hold buffer is an instance named ``hold<N>``, which is how the resizer names the buffers of its hold repair,
on a master with one signal input and one signal output. A hold name on any other master fails the check,
because it shows that the name no longer marks the hold repair. Buffers placed by hand in an ECO are added
through ``HOLD_BUFFERS``.

Utilization is cells, taps and macros over the core area, as the sign-off placement figure counts it. The
slice core was sized for the planned content at 62%, and the clock tree, hold buffers and repair are added
inside that fixed outline. The figure is held within 2 points of 62% (about 560 um2 of the 28,171 um2 core, or
some 3,500 cells of the average size). Outside that band the core no longer fits the content it was sized
for and should be resized, which moves the top's floorplan.

Channels and chains
-------------------

A channel is the gap between two slices side by side in a row, and between a slice and a die edge with no
other slice in between. The spine between the northern and southern rows holds the top's logic and is judged
by the floorplan check.

The chain check is ``scripts/check_chains.py`` on the final DEFs. The slice is checked as a partition with
four chains, and the top with sixteen, each entering a slice copy whose chain lengths come from
``build/slice/scan_chains.rpt``. The TAP's flops on ``tck`` stay out of the chains.

Memory test power
-----------------

The window of the memory test is taken from an RTL run of the bench's ``bist`` test: from the rise of the
core test controller's ``busy`` to its fall in the first run (1,265.6 to 3,102.7 ns, 2,573 cycles of
``clk``). The same test then runs on the final netlists with the kit's cell models, and the activity of that
window is written as SAIF. The netlist run stops at the window's end, so it does not check the test's result.
That is left to the bench's ``bist`` run on the final netlist in sign-off's gate-level simulation.

Power is computed at the typical corner, which sign-off uses for its power figure, with the parasitics, the
``func`` SDC and 3 mW added to each SRAM's Liberty power, as the sign-off figure counts it. The whole tile is
compared with the top's ``power_mw``, which counts each slice copy at its own run's power, and the hottest
slice copy with the slice's ``power_mw``. The check passes when the memory test lies at or under the
signed-off figure, which confirms that the workload bounds it. Without a report that holds ``power_mw`` the check
fails, so the top's comparison needs a whole sign-off run of the top.

Peak power
----------

The other bench runs are powered as the memory test is, each over a window taken from an RTL run with
``scripts/checks/traffic_window.sv``:

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Name
     - Bench run
     - Window
   * - ``workload``
     - ``workload``
     - the all-hit throughput window, 10,000 cycles
   * - ``fills``
     - ``slice_fill_rate``
     - 4,000 cycles from 1,000 cycles after the generator starts with misses, the bench's own window
   * - ``mixed``
     - ``cold_miss_burst``
     - 3,000 cycles from 1,000 cycles after the generator starts the traffic in every slice

Each netlist run stops at its window's end. ``make peak-power`` lists the tile and the hottest slice copy of
these runs and of the memory test.

Static drop
-----------

The top's drop is computed with the router's power-grid analysis on the final top database, for VDD and then VSS.
The bumps are read at run time from the ``[power]`` sources of the top's sign-off configuration, and each is
taken as a 1.6 um square on the M9 strap under it. The platform gives M8 and M9 no resistance, which stops the
analysis, so they take the values of the kit's extraction rules at their 40 nm minimum width (8.45 and
8.89 ohm/um), as the platform gives M1 to M7.

The cells take the activity of the bench's ``workload`` run over its all-hit window (the 10,000 cycles of its
throughput measurement) on the final netlists, made as for the memory test, with the parasitics, the ``func`` SDC
and the typical corner. Each SRAM is counted at 3 mW over its Liberty power. Each slice copy is counted at the
``power_mw`` of the slice's sign-off report (its figure for the closing build is in the run record Whole sign-off
of the slice), and the check fails when that report is missing.

The analysis spreads the power of a block instance evenly over the nodes of its supply pin shapes. The SPICE deck
that ``write_pg_spice`` writes for the top holds, for each slice copy, 16,632 equal current sinks on top-15, one
every 0.32 um along each of the 24 M6 pin shapes, and none at the instance's centre. From there the current
reaches the top's M6 to M7 vias, which stand in pairs every 10.8 um along each pin, over at most 5.3 um of the
pin. The voltage file gives one row per slice copy, placed at its centre. With only the slices drawing current,
that row holds the worst drop of the analysis, so it is read as the worst over the slice's pin nodes.

The top's figure is the worst drop of each rail against 1.8%, the top's share in its locked limits, at the
workload's power. The tile figure adds the slice's own drop from its sign-off report (run record Whole sign-off of
the slice), and scales both to 1.25 times peak power, against 3%. The tile, a slice copy and the top's own cells
(the tile less its slice copies) can each peak in another run, so the top is scaled by the largest of their ratios
of peak to workload power over the memory test and the two fill runs (see Peak power), and never by less than 1.
The slice's own drop is scaled by the slice's ratio. The drop of a resistive grid is linear in its currents, so the
scaling is exact for currents that keep their distribution. The sum is an upper bound, because the top's worst
point need not lie at a slice. The report also gives the worst drop at the slices' pins and the share of current
times length that runs in the slices' M6.

Besides the cases in ``check-scripts``, ``make own-ir-top-bad`` cuts the top's M8 to one strap in five (about
the 50 um bump pitch) with ``tests/cases/checks/thin_m8.tcl`` and runs the check on that database with the real
layout's parasitics and activity, which must fail on the top's limit.

Sign-off exceptions
-------------------

The top's configuration lists offset registers, which the clock check takes as clocked apart for pin timing,
and a waived crossing from the slices' node address. Both are written for the layout, so the check compares them
with the final netlists. The offset registers must be exactly the registers whose clock pin is on a net of a
``clkbuf_late_*`` buffer, which the top's clock script inserts. A register is named by one pattern over its
flops (``name[*`` for a bus, ``name$*`` for one bit) only when every flop moved, and by instance names otherwise. ``scripts/checks/exceptions.py offset --write`` prints that list from the netlist. The waived crossing
must name exactly the bits of ``nf_addr`` that the slice drives from a tie cell, through buffers at most, and
the whole bus is never waived.

Make targets
------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Target
     - Runs
   * - ``own-checks-slice``
     - SLVT share, hold buffers, utilization, chains and memory test power of the slice
   * - ``own-checks-top``
     - SLVT share, hold buffers, channels, chains, memory test power and static drop of the top, and
       ``own-exceptions-top``
   * - ``own-exceptions-top``
     - the offset registers and the waived node-address crossing of the top's configuration against the final
       netlists (also a step of ``make ci``)
   * - ``own-ir-top-bad``
     - the drop check on the top with one M8 strap in five, which must fail
   * - ``peak-power``
     - tile and hottest slice power of the memory test, the workload and the two fill runs
   * - ``flat-timing``
     - extraction, the eight flat sessions, slack per mode and corner, insertion, skew and slew
   * - ``check-scripts``
     - every check on its bad inputs, each of which must fail with its stated reason
   * - ``views-ports``, ``views-ports-bad``
     - the tile's model against flat timing at its ports, and the flat run on its bad input
   * - ``views-cases``
     - the judge of the port comparison and the chain-table generator on their bad inputs

Inputs default to ``build/slice/final.{odb,def}``, ``build/top/final.{odb,def}`` and
``build/signoff/vmap_<level>/report.json``. They can be given on make's command line (``CHECKS_DB_slice``,
``CHECKS_DB_top``, ``CHECKS_DEF_slice``, ``CHECKS_DEF_top``, ``CHECKS_SIGNOFF``).

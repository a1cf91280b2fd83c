Slice runs 10 to 18: global and detailed routing
================================================

The slice is judged at global route, where the stock step repairs setup and hold on the global routes, and
the project's hook (``flow/slice/global_route_repair.tcl``) reads the constraints again on those routes and
repairs once more. Detailed routing, fillers, the final database and the GDS follow only when the setup slack
there is within 25 ps of the clock and the overflow is small.

Overflow
--------

Run 10 routed with the platform's reserve of 25% on every layer and overflowed by 1,674 tracks, 878 after
repair. The overflow lay in a band north of the key macros and over the payload pair's gap (x 60 to 125 um,
y 20 to 129 um), where the pins of each facing pair leave their 8 um gap. Over the macros only M5 and M6 are
free, so every wire that leaves a gap sideways takes M6, which had the most overflow (500)::

   M5              713534        275226           38.57%             0 /  2 / 412
   M6              451998        232988           51.55%             2 /  0 / 500
   Total          2862656       1152376           40.26%             6 /  5 / 1674

The supply straps on M5 and M6 are blockages that the global router already counts, and the upper layers
carry few cell pins, so run 11 kept less back there (``flow/slice/global_route.tcl``): 25% on M2, 20% on M3
and M4, 10% on M5 and M6. Overflow fell to 17, and 13 after repair. Runs 13 and 15 lowered the reserve further,
to 15% on M4, 10% on M3 and 5% on M5 and M6. The overflow left, 34 tracks in run 15, sits in the gcells that
hold a pair of M5 straps (x 109.4, 114.8 and 120.2 um) north of the key macros, where the M2-to-M5 via stacks
of the grid take room that the global router counts coarsely. A rerun with 100 congestion iterations in place
of 30 gave the same result.

A copy of run 13's global route, with 45 tracks of overflow, went through detailed routing to 0 violations in
57 s. The flow therefore starts detailed routing with up to 50 tracks left (``SLICE_GRT_OVERFLOW_MAX``), which
departs from the rule of no overflow at all.

Repair at global route
----------------------

In run 11 the port budgets went wrong after repair: the constraints had been written after the tree, with the
reference register for the port delays picked on placement estimates, and a fresh reading on the global
routes showed hold misses of 15 ps at ``scan_out`` and the port input registers. Run 12 added the second
repair on the constraints read again, which cleared the input registers. The ``scan_out`` hold stayed at
-9 ps until run 13 let repair buffer the lockup latches' outputs, and run 14 added a buffer at each scan port.

=========================  ========  ========  ========  ========  ========  ========
Figure at global route     Run 10    Run 11    Run 12    Run 13    Run 14    Run 15
=========================  ========  ========  ========  ========  ========  ========
WNS at SS (ps)             -18.2     -0.7      +0.9      +2.3      -0.1      -6.4
Hold at FF (ps)            -10.3     -15.0     -9.4      +8.0      +7.2      +7.1
Overflow after repair      878       13        21        45        43        34
Cells                      61,779    58,211    59,316    58,074    56,569    57,339
=========================  ========  ========  ========  ========  ========  ========

Run 16: routed and final
------------------------

Run 16 took run 15's global route through detailed routing (0 violations after the last iteration), filler
cells without decaps, the final database and the GDS, with the macros left as empty cells. Timing with
extracted parasitics, the tree propagated and the constraints read in flow mode::

   wns 7.4 ps
   tns 0.0 ps
   hold 0.2 ps at fast, 21.2 ps at slow
   clock at slow: insertion 149.3 to 233.6 ps, skew 84.3 ps, mean register 198.1 ps
   clock at fast: insertion 100.0 to 150.5 ps, skew 50.5 ps, mean register 126.0 ps
   cells 57339, SLVT 27.1%
   area cells 8872 um2, macros 8427 um2, core 28171 um2
   utilization 61.4% (cells and macros over the core)

Setup came out 14 ps better than at global route. The chain check and the floorplan check passed on the final
DEF, with a longest hop of 38.0 um.

The sign-off timing group on this layout (``--only timing``, 38 minutes at 4 jobs) passed its sdc, clocks,
constrained, exceptions, electrical, parasitics and corners checks. Setup was met in every mode, by 15 ps in
``func`` at SS. One scan hop missed hold at FF in every mode::

   fail hold/func/FF: -0.000656 ns (at least 0), gen_bank[0].u_bank.u_completion.second_data[214]$_SDFF_PP0_/QN
        to u_cpl_arbiter.u_sender.g_gated.g_entry[1].stored[46]$_DFF_P_/SI; 1 of 24784 endpoints miss

Run 17: chains after legalization, and the ECO stage
----------------------------------------------------

The chain check on the placed DEF of a fresh build failed: legalization and placement repair had moved flops
after stitching, and four hops had grown from at most 36.4 um to 43 to 49 um. Run 17 orders each chain again
on the legal placement, after the placement's repair (``flow/slice/place_scan.tcl``), and the ordering now aims
at 30 um so that later moves stay within 40. The shorter scan wires also took the overflow at global route
down to 9.

The hold miss of run 16 is handled by an ECO stage on the routed slice (``flow/slice/eco.tcl``): the routed
database is timed with extracted parasitics, hold is repaired to 3 ps at both corners with no setup given up,
the nets whose pins changed lose their wires and are routed again, and the fillers go back. In run 17 the
router's own repair had already left 7 ps, so the stage changed nothing but the fillers.

::

   eco.tcl: before, setup 11.9 ps at slow, hold 7.0 ps at fast and 20.9 ps at slow
   eco.tcl: after, setup 11.9 ps at slow, hold 7.1 ps at fast and 20.9 ps at slow
   wns 11.9 ps
   tns 0.0 ps
   hold 7.1 ps at fast, 20.9 ps at slow
   cells 57266, SLVT 28.3%
   area cells 8845 um2, macros 8427 um2, core 28171 um2
   utilization 61.3% (cells and macros over the core)

On run 16's routed database the same stage found two endpoints under 3 ps, put in 27 hold buffers, routed 51
nets again in 15 s with no violation, and left hold at +7.3 ps.

Read without derates on the extracted final layout, the registers are clocked 199 to 235 ps after the clock
pin at SS (skew 36 ps) and 122 to 152 ps at FF (30 ps), within the 330 ps and 60 ps budgets, and the macros
167 to 173 ps at SS. The chain check passed on the placed and the final DEF (longest hop 34.6 and 32.3 um) and
on the chain report, and the floorplan check passed on the final DEF. The sign-off placement, grid and macros
checks passed on run 17, and antenna is not applicable, since the kit has no antenna rules.

Sign-off's slack check passed on run 17 in every mode and corner, with setup +22.7 ps in ``func`` at SS and
hold +7.1 ps at FF. Its size, structure, equiv, rtl and crossings checks passed with the scan entries of the
configuration (four lockup latches allowed, equivalence with ``scan_en`` held at 0 and the ``scan_out`` ports
left out).

Run 18: supply drop at the macro clock buffers
----------------------------------------------

The sign-off ir check failed on run 17 with a static drop of 1.29% on VDD against the slice's 0.6%::

   fail drop/VDD: 1.2866 % (at most 0.6), 9.01 mV at _051196_ (71.01, 3.51)

Only 24 cell pins were over the limit, all in the bottom rows of the payload pair's gap beside
``clkbuf_macro_3``, the clock buffer of ``u_payload1``. The rails in a gap take current only where an M5 strap
crosses them with vias, and the grid places no vias within a macro's keep-out, so the gap's VDD rails were fed
from the one strap at x 66.2 um, 4.6 um of thin rail away from the buffer at the macro's edge. Run 18 puts each
macro clock buffer on the VDD strap nearest its clock pin that lies clear of every macro and its keep-out.
The macros then land within 10 ps of their aim after two picks of the feed.

::

   wns 12.7 ps
   tns 0.0 ps
   hold 7.5 ps at fast, 21.7 ps at slow
   cells 56404, SLVT 26.5%
   area cells 8760 um2, macros 8427 um2, core 28171 um2
   utilization 61.0% (cells and macros over the core)

Without derates the registers are clocked 200 to 233 ps after the clock pin at SS (skew 34 ps) and 122 to
154 ps at FF (32 ps), the macros 163 to 177 ps at SS. The global route left 9 tracks of overflow, the router and
the ECO stage no violation, and the chain and floorplan checks passed on the placed and final DEF.

Sign-off on run 18: ir passed with 0.57% on VDD and 0.41% on VSS at 66.1 mW, which leaves little margin
under the 0.6%, and slack passed in every mode and corner with setup +17.9 ps in ``func`` at SS and hold
+7.4 ps at FF. Its placement, macros, grid, routing, size, structure, equiv, rtl and crossings checks passed
as well, and so did sdc, clocks, constrained, exceptions, electrical, parasitics and corners; antenna is not
applicable.

=====================  ==========  ========  ========  ========
Figure                 Run 15      Run 16    Run 17    Run 18
=====================  ==========  ========  ========  ========
Overflow at GR         34          34        9         9
WNS at SS (ps)         -6.4 at GR  +7.4      +11.9     +12.7
Hold at FF (ps)        +7.1 at GR  +0.2      +7.1      +7.5
Router violations                  0         0         0
Cells                  57,339      57,339    57,266    56,404
=====================  ==========  ========  ========  ========

=============================  ========  ========
Stage of run 18 (THREADS=4)    Wall (s)  Note
=============================  ========  ========
Synthesis                      31
Floorplan                      9         with the scan swap
Placement                      67        with stitching, repair and the first reorder
Clock tree                     47        with the second reorder and setup repair
Global route                   41        with both repairs
Detailed route                 39
ECO                            15
Fillers, final, GDS            25
Views                          26        three corners and the abstract
Reports and pictures           about 80  one report and picture a stage
=============================  ========  ========

A whole slice from an empty build folder takes about 8.5 minutes at 4 threads, stage reports and pictures
included. Of the sign-off groups, timing took 38 minutes at 4 jobs, most of it in the per-mode audits of the
constraints, and power with ir 13 minutes.

Not run on any of these runs: the sign-off's drc and lvs checks, the shift benches on the final netlist, and
the whole sign-off run. The gatesim check (run 17) fails two of twelve tests on the synthesized netlist exactly
as on the final one, so its cause lies before the layout.

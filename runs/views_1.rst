Views run 1: hand-off views
===========================

Run views-1 wrote the hand-off views of both levels with ``make views`` (commits dc1efaa to 8c9866c, two
threads) in a copy of a complete build, and checked them there. The final layouts of that build are older than
the present sources. Its top has M8 straps 1.6 um wide every 10 um, the grid of trial top-15a, where top-15 and
the present grid script have 0.8 um, and its stage keys no longer matched the sources, so make removed them when
it first read its files. The views are keyed on the final files themselves, so no layout stage ran.

Views
-----

``make views`` took 2 min 19 s and wrote the GDS, abstract, netlist, Liberty and SPEF at SS, TT and FF, and the
SDC of each of the four modes, for the slice and the tile. The slice's abstract and its three Liberty files are
equal, line for line below their first line, to those that the top was built on (``build/slice``). Each written
SDC, read back in a fresh session at SS, gave the slack of the source constraints::

    vmap_top func source:  slack func setup -9.045 hold 17.720 setup_tns -240.734 hold_tns 0.000
    vmap_top func written: slack func setup -9.045 hold 17.720 setup_tns -240.734 hold_tns 0.000
    vmap_slice shift source:  slack shift setup 1735.304 hold 21.694 setup_tns 0.000 hold_tns 0.000
    vmap_slice shift written: slack shift setup 1735.304 hold 21.694 setup_tns 0.000 hold_tns 0.000

The three SPEF files of a level come from the same rules and differ only in the numbering of the coupling
nodes on 254 of 4.17 million lines of the tile's.

The first build of the views extracted with an option of the router that annotates the timer at once. The
scripts now write the SPEF and read it back, as OpenROAD does, and a second build gave the same Liberty,
abstract and SDC files.

Model against the flat timer
----------------------------

``make views-ports`` timed 24 ports, four inputs and four outputs on each of the west, north and south edges,
through the tile's model and through the final netlists with their SPEF, for setup at SS and hold at FF, with no
outside delay, a 20 ps slew and a 4 fF load. The netlists and the SPEF agree (no loaded driver without
parasitics).

With the model's clock taken as ideal the setup figures were up to 562 ps apart, because the model's clock-tree
arcs were then applied as a negative latency. The chip times the tile with a propagated clock, and so does the
check now. The outputs then read 32.4 to 40.4 ps early at SS and 17.9 to 20.9 ps late at FF in the model. That
is the 5% derate of the launch path, which the model's clock-to-output arcs leave out while its check arcs hold
it. With cell derates of 1.05 late and 0.95 early on the model's instance every port agrees within 1.9 ps::

    req_ready        output west   clk           -80.1      -80.2     -0.0  u_reset.u_core_sync.stage$_DFF_P_/QN
    req_data[77]     input  west   clk           936.2      938.1      1.9  u_request.in_request[77]$_DFF_P_/D
    reg_rdata[18]    output south  reg_clk      4152.8     4152.8      0.0  u_regport.reg_rdata[18]$_SDFFE_PP0P_/QN
    ports 24, largest gap 1.9 ps, limit 14.3 ps

.. list-table:: Model slack minus flat slack (ps)
   :header-rows: 1

   * - Model run
     - Setup inputs, SS
     - Outputs, SS
     - Hold inputs, FF
     - Outputs, FF
   * - ideal clock
     - -425.6 to -5.1
     - +45.4 to +561.5
     - not run
     - not run
   * - propagated clock
     - +0.1 to +1.9
     - +32.4 to +40.4
     - 0.0
     - +17.9 to +20.9
   * - propagated, 5% derates on the instance
     - +0.1 to +1.9
     - -0.4 to +0.1
     - 0.0
     - -0.4 to 0.0

The slices' clock pins were reached at 306.3 to 306.7 ps (late, SS) in the flat run.

``make views-cases`` fails the judge on a gap of 30.5 ps, an unfinished table, a port without a path and a
missing port, and the chain-table generator on a missing latch and a clock change without one.
``make views-ports-bad`` stops the flat run when the slice copies get a SPEF of one net.

Sign-off view checks
--------------------

``make views-signoff`` ran the sign-off command's macros and corners checks of the top on the slice's views in
``build/views/slice``, once on the first build of the views (24 min) and once on the second (20 min), with the
same result::

    PASS  macros       15 of 15 items passed, 726 s
            note: fakeram_256x128 is not placed at this level, so its views were not compared
    PASS  corners      17 of 17 items passed, 1215 s
            note: one set of RC rules serves the slow and the fast corner

Its items ``lef/vmap_slice``, ``liberty/vmap_slice`` and ``model/vmap_slice`` found no difference from the LEF
that the top was made with. The rebuilt check does not apply, since no view is committed. No check judges the
tile's own views, because no level above reads them.

Not checked
-----------

The TT model, hold at SS and the slice's models were not compared with the flat timer. The SDC files are exact
at SS, where their reference pins were chosen.

Gate-level runs
---------------

The gate-level targets ran on the final netlists of this build (``GATES_SLICE_NETLIST`` and
``GATES_TOP_NETLIST`` given, because the stage keys were gone), in order, at two threads:

=================  ======  ========  ================================================================
Target             Result  Time (s)  Figures
=================  ======  ========  ================================================================
``bist-netlist``   pass    123       done and pass after 3 polls, all 30 BIST_RESULT_m 0x00000000
``bist-bad``       caught  161       macros 24 to 27 fail (0x80000000 each), BIST_FAIL 0x0F000000
``flush-slice``    pass    17        4 chains of 2,997 and 2,998 flops
``flush-top``      pass    511       16 chains of 3,352 to 4,131 flops
``capture-slice``  pass    19        11,990 flops, no load, capture or unload error
``equiv-slice``    pass    22        equivalent with ``scan_en`` = 0
``equiv-top``      pass    17        equivalent with ``scan_en`` = 0 and the slices' ``scan_in`` at 0
=================  ======  ========  ================================================================

The top's chains in this build are 23.2% apart (3,352 to 4,131 flops), where top-15 had 13.5%, and the flush
took exactly the lengths of the build's chain report.

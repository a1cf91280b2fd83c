Views run 2: hand-off views of the closing build
================================================

Run views-2 holds the hand-off views of slice-19 and top-17i (closing build). ``make signoff`` built both layouts
from a clean checkout of commit f46dfef, and ``make views views-ports chain-table`` then wrote the views of both
levels, compared the tile's model with the flat timer and generated the chain tables of the test note. The top
was then built again from commit 7190e46 as top-17i, whose constraints drive the clock pins with
``BUFx8_ASAP7_75t_R`` in place of ``BUFx24_ASAP7_75t_R``, because the sign-off command's sdc check refuses a port
driver larger than a mid-size cell. The tile's views, the port comparison and the chain tables were written again
from top-17i. The slice's views were kept, since their key had not changed. The figures below are read from the
files of top-17i, except those of the gate-level targets (section Gate-level runs). Unlike the views of views-1,
whose top had the 1.6 um M8 straps of trial top-15a, these views come from the layouts that are carried forward.

Views
-----

``make views`` wrote the GDS, abstract, netlist, Liberty and SPEF at SS, TT and FF, and the SDC of each of the
four modes, for the slice and the tile. The slice's abstract and its three Liberty files are equal, line for
line below their first line, to those that the top was built on. The tile's abstract has 401 signal pins on the
west edge (M4, M6), 664 on the north and 121 on the south (M7), none on the east, and ``VDD`` and ``VSS`` on 9
and 10 M9 straps 3.2 um wide and on 32 and 33 M8 straps 0.8 um wide. The three SPEF files of the tile come from
the same rules, have 4.20 million lines each and differ on 23 lines between SS and FF.

Each written SDC, read back by a fresh run of the timer at SS, gave the slack of the source constraints in every
mode of both levels::

    vmap_top func source:    slack func setup -20.613 hold 9.050 setup_tns -81.238 hold_tns 0.000
    vmap_top func written:   slack func setup -20.613 hold 9.050 setup_tns -81.238 hold_tns 0.000
    vmap_top shift source:   slack shift setup 1908.087 hold 9.050 setup_tns 0.000 hold_tns 0.000
    vmap_top shift written:  slack shift setup 1908.087 hold 9.050 setup_tns 0.000 hold_tns 0.000
    vmap_slice func source:  slack func setup 2.666 hold 21.863 setup_tns 0.000 hold_tns 0.000
    vmap_slice func written: slack func setup 2.666 hold 21.863 setup_tns 0.000 hold_tns 0.000

The capture and bist modes agree in the same way. The timer reads the top's func setup at -20.6 ps, where the
flow's ECO stage read -18.3 ps on the same layout and flat timing -24.1 ps. None of these is a sign-off figure.

The written SDC drives ``clk``, ``reg_clk`` and ``tck`` with ``BUFx8_ASAP7_75t_R`` and the other inputs with
``BUFx4_ASAP7_75t_R``, and resolves the budgets' mean arrivals to these reference pins:

============  ===========================================================
Clock         Reference pin
============  ===========================================================
``clk``       ``u_cpl_east.spare_data[199]$_DFFE_PP_/CLK``
``reg_clk``   ``u_regport.reg_rdata[12]$_SDFFE_PP0P_/CLK``
``tck``       ``u_tap.dr_shift[12]$_DFFE_PP_/CLK``
============  ===========================================================

The arrival files give the insertion to match, the mean of early and late over the registers without the SRAMs:

===========  =========  =========================  ========  ========
Clock        Registers  SS                         TT        FF
===========  =========  =========================  ========  ========
``clk``      11,765     509.1 ps (295.2 to 585.3)  383.8 ps  309.4 ps
``reg_clk``  142        245.2 ps (225.3 to 267.5)  186.6 ps  151.4 ps
``tck``      105        213.2 ps (197.2 to 229.6)  164.7 ps  134.9 ps
slice        11,990     192.8 ps (166.9 to 236.0)  149.3 ps  126.5 ps
===========  =========  =========================  ========  ========

Against views-1 the tile's ``clk`` mean is 39.1 ps later at SS (470.0 ps), and ``reg_clk`` and ``tck`` are 40.0 and
34.3 ps earlier.

The figures that moved between the first writing from top-17e and the second from top-17i, at SS where no
corner is named:

=============================================  =================  =================
Figure                                         top-17e            top-17i
=============================================  =================  =================
``clk`` insertion to match                     501.0 ps           509.1 ps
``reg_clk`` insertion to match                 236.3 ps           245.2 ps
``tck`` insertion to match                     215.6 ps           213.2 ps
slice clock pins, flat run of ``views-ports``  330.4 to 333.7 ps  339.7 to 342.2 ps
top func setup, SDC read-back                  -0.52 ps           -20.61 ps
top func hold, SDC read-back                   10.27 ps           9.05 ps
largest port gap, setup (SS) and hold (FF)     2.0 and 0.6 ps     1.9 and 0.6 ps
=============================================  =================  =================

Model against the flat timer
----------------------------

``make views-ports`` timed 24 ports, four inputs and four outputs on each of the west, north and south edges,
for setup at SS and hold at FF, with no outside delay, a 20 ps slew and a 4 fF load. With cell derates of 1.05
late and 0.95 early on the model's instance every port agrees within 1.9 ps for setup and 0.6 ps for hold::

    fill_last        input  north  clk          1007.0     1008.9      1.9  u_fill_router.in_last$_DFF_P_/D
    tdi              input  south  tck         19645.4    19647.3      1.9  u_tap.dr_shift[31]$_DFFE_PP_/D
    ports 24, largest gap 1.9 ps, limit 14.3 ps
    req_ready        output west   clk           410.7      410.1     -0.6  u_request.ready_flop$_SDFF_PP0_/QN
    ports 24, largest gap 0.6 ps, limit 14.3 ps

.. list-table:: Model slack minus flat slack (ps)
   :header-rows: 1

   * - Run
     - Setup inputs, SS
     - Outputs, SS
     - Hold inputs, FF
     - Outputs, FF
   * - views-1, 5% derates on the instance
     - +0.1 to +1.9
     - -0.4 to +0.1
     - 0.0
     - -0.4 to 0.0
   * - views-2, without the derates
     - +1.0 to +1.9
     - +31.7 to +40.8
     - 0.0
     - +16.4 to +21.0
   * - views-2, 5% derates on the instance
     - +1.0 to +1.9
     - -0.2 to +0.3
     - 0.0
     - -0.6 to -0.2

The slices' clock pins were reached at 339.7 to 342.2 ps (late, SS) in the flat run. The flow's ECO report of
top-17i gives 365.8 to 367.6 ps for the same pins, and 559.7 to 613.4 ps over its 11,781 spine sinks where the
arrival file reaches down to 295.2 ps early. The flat run gives every input, the clock pins included, a 20 ps
slew and no driving cell, where the flow's constraints have the ``BUFx8``, and the two count differently. The
difference was not examined.

Gate-level runs
---------------

The targets ran in order on ``final.v`` of both levels while the top was top-17e, with the build's chain reports,
the synthesis stages and the synthesized netlists of both levels:

=====================  ======  ========  ==============================================================
Target                 Result  Time (s)  Figures
=====================  ======  ========  ==============================================================
``flush-slice``        pass    6         4 chains of 2,997 and 2,998 flops, 256 or 257 bits compared
``capture-slice``      pass    10        11,990 flops, no load, capture or unload error (seed 1)
``equiv-slice``        pass    13        equivalent with ``scan_en`` = 0
``equiv-top``          pass    11        equivalent with ``scan_en`` = 0 and the slices' ``scan_in`` at 0
``bist-netlist``       pass    78        done and pass after 3 polls, all 30 BIST_RESULT_m 0x00000000
``bist-bad``           caught  72        macros 24 to 27 fail (0x80000000 each), BIST_FAIL 0x0F000000
``flush-top``          pass    301       16 chains of 3,741 and 3,742 flops, none wrong or unknown
``reset-netlist``      pass    24        no control output unknown after the three resets
``flush-bad``          caught  6         chain 1 does not shift (132 of 256 bits wrong)
``capture-bad``        caught  16        29 capture and 29 unload errors
``reset-bad``          caught  44        ``req_ready`` unknown without reset
``equiv-bad``          caught  364       both edited netlists differ, the unchanged case is equivalent
``bench-netlist-top``  pass    183       all twelve bench runs print ``BENCH PASS``
``bench-netlist-bad``  caught  4         ``workload`` fails with ``cpl_valid`` cut off
``equiv-synth-slice``  pass    18        equivalent with ``scan_en`` = 0
``equiv-synth-top``    pass    13        equivalent with ``scan_en`` = 0
=====================  ======  ========  ==============================================================

The top's chains are 0.0% apart (3,741 to 3,742 shift cycles), where views-1 had 23.2%, and the flush took
exactly the lengths of the chain report.

On top-17i the ``gates`` step of ``make signoff`` ran every target of the table but the bad inputs again, at two
threads in 750 s, and passed with the same figures: all four proofs equivalent, the 4 and 16 chains flushed at the
same lengths, 11,990 flops captured without error, BIST done and pass after 3 polls, no control output unknown
after reset and all twelve bench runs passing::

    scan flush PASS: 16 chains
    capture: 4 chains, 11990 flops, load errors 0, capture errors 0, unload errors 0, unknown 0
    BIST register after 3 polls: done 1 pass 1 fail flags 000000000000000000000000000000
    netlist reset PASS

Not checked
-----------

The sign-off command's view checks (macros and corners) were not run on their own on these views, and no figure
of the whole sign-off of this build is given here. The TT model, hold at SS and the slice's models were not
compared with the flat timer. The SDC files are exact at SS, where their reference pins were chosen.
``make views-cases`` and ``make views-ports-bad`` were not run again on this build, and the gate-level bad inputs
were not run on top-17i.

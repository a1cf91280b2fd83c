Slice run 4: placed at 714 ps
=============================

Run 4 is the flow of run 3 on the RTL of about 07:23, with a driving cell on the clock port as well. It is
the placement that ``make place-slice`` leaves in ``build/slice/place.odb`` and ``place.def``, with its
picture in ``build/slice/place.png``.

================================  ===========
Figure                            Run 4
================================  ===========
Cells after synthesis             97,143
Flip-flops                        20,731
Cells after placement             110,627
Cell area                         16,325 um2
Core                              298.0 x 183.6 um
Utilization (cells and macros)    60.6%
SLVT share of cells               21.3%
WNS at SS (OCV, 21 ps)            +13.2 ps
TNS                               0
Hold at FF                        +4.9 ps
Global route overflow             979
================================  ===========

::

   wns 13.2 ps
   tns 0.0 ps
   hold 4.9 ps at fast, 18.6 ps at slow
   cells 110627, SLVT 21.3%
   area cells 16325 um2, macros 16854 um2, core 54708 um2
   utilization 60.6% (cells and macros over the core)
   Total          5484907       2203172           40.17%             5 /  5 / 979

The clocks are ideal here. The slack includes 5% OCV on cells and wires, 10% on the macros' arcs and the
21 ps setup uncertainty. The floorplan check passed (``make check-floorplan-slice``).

Open: the global route still overflows on 1.9% of the die, at the tops of the macro gaps where write data
enters and read data leaves. The scan chains are not stitched, and no clock tree, routing or power analysis
has been run.

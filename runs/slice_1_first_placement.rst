Slice run 1: first synthesis and placement
==========================================

The first slice RTL that elaborated was synthesized at SS with RVT and SLVT cells, the macros' Liberty last,
and placed on a core sized from that synthesis. Placement ran the stock flow's global and detailed
placement with design repair only, so the slack below is before any setup repair.

Synthesis
---------

================================  ==============  ===========
Figure                            Planned         Synthesized
================================  ==============  ===========
Cells                             58,000          96,536
Flip-flops                                        20,163
Standard-cell area                6,960 um2       14,029 um2
SLVT share of cells               at most 35%     17.1%
Estimated slack at 714 ps                         -188 ps
================================  ==============  ===========

The slice is 66% over the planned cell count, and its cells are larger than the planned 0.12 um2 on average
(0.145 um2). With the scan flops swapped in (+1,470 um2) and the twelve macros (16,854 um2), 62% utilization
asks for 52,180 um2 of core. The core was made 291.0 x 179.3 um, which keeps the plan's 1.62 aspect ratio.

Placement
---------

::

   wns -275.1 ps
   tns -1254830.0 ps
   hold 2.1 ps at fast, 15.9 ps at slow
   cells 116708
   area cells 16780 um2, macros 16854 um2, core 52172 um2
   utilization 64.5% (cells and macros over the core)
   Total          5163298       2255442           43.68%             5 /  5 / 3296

The worst paths start at the key macros' read data and run through the tag and key compares into logic that
the plan does not put in S1: the slot's dirty and command decision (``command_dirty_q``, -275 ps), a 21-bit
ripple of full adders (``s2_start_offset``, -265 ps) and the leaf window's next-start sums (``s2_next_start``,
-228 ps). These take 600 to 690 ps after the macro's derated 240 ps, against about 390 ps in the plan. They
went back to the RTL owners with their start and end points. Wide fan-out selects into the fill buffer and the
writeback data registers missed by 100 to 140 ps.

Global routing overflowed by 3,296 on 3.6% of the die, mostly on the vertical layers M3 and M5 at the mouths
of the macro gaps, where the write data enters and the selected read data leaves.

Fixes taken into run 2
----------------------

* The core grows by 5% to 298.0 x 183.6 um, so that placement lands under 62% (it reached 64.5% here).
* Placement ends with the flow's setup repair on the placed netlist, since the placed slack is judged.
* Synthesis runs at high effort.

Not checked in this run: clock tree, routing, sign-off.

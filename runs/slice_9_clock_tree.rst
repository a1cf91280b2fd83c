Slice runs 9 to 14: clock tree and hold
=======================================

These runs built the slice's own tree from the ``clk`` pin at the middle of the north edge, with the clock
wires estimated on M5 (``set_wire_rc -clock -layer M5``) and the six macro clock pins taken off the net before
the build. Each started from the placement of run 8 or an identical rerun of it.

Run 9: the tree as first set up
-------------------------------

The tree was built from RVT ``BUFx12f`` cells with ``-max_skew 45``, and each macro was hung on the leaf net
whose driver lay nearest its clock pin. Setup and hold were then repaired together, with a hold margin of 15 ps.

::

   [INFO CTS-0901]  Latency 302.1 - 330.5 ps, skew 28.4 ps, largest slew at a register 44.8 ps, wire 25089 um
   [WARNING CTS-0928] By the timer the registers of clk lie 78.6 ps apart, over all ways and edges, derates included.
   [INFO RSZ-0046] Found 4483 endpoints with hold violations.
   [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after inserting 11681 buffers
   wns -42.4 ps
   hold -10.2 ps at fast, -6.7 ps at slow
   cells 65672, SLVT 19.9%

Hold repair ran out of buffers, and the buffers it did place cost the setup slack. The endpoints that missed
hold fell into three groups. Scan shift paths (``SI`` pins) were the largest: the chains had been stitched by
place before the tree existed, so consecutive flops sat on different leaves, and most of them missed only the
15 ps margin. The port input registers, which the tree clocks some 30 ps after the mean register arrival,
missed by up to 38 ps. The macro inputs missed by up to 98 ps, because the nearest leaf nets were late ones,
and the long wire from a leaf buffer to a macro's clock pin at the south edge added 60 ps more. The fake SRAM
also asks for 50 ps of hold at its inputs.

Runs 10 to 14: the fixes
------------------------

Run 10 gave each macro a clock buffer of its own beside its clock pin, fed from the tree net whose driver's
arrival, plus the buffer and its wire, comes nearest the mean register arrival less a lead. The feed is picked
twice, the second time with the delay measured behind the first pick. The macros then landed within 10 ps of
their aim. The hold margin was lowered to 5 ps, which is what flat timing at the top costs a block.

Run 11 orders each chain again once the tree stands (``flow/scan/scan_reorder.tcl``): the chain keeps its
flops, and consecutive flops share a leaf where they can. The leaf count along each chain fell to 200 to 289
runs of one leaf for about 3,000 flops, and the scan wire grew by 15%. Before repair, scan endpoints under the
5 ps margin fell from 1,548 to 231.

Run 13 built the tree from SLVT ``BUFx12f`` cells, which shortened the insertion by a third and the derated
spread between branches with it. It also stopped marking the lockup latches as fixed cells, since hold repair
could not buffer a latch's output to ``scan_out`` in run 12 and spent 1,269 buffers elsewhere trying. The macro
lead was cut from 40 to 30 ps, because the macro input paths had become the worst setup paths.

::

   [INFO CTS-0901]  Latency 202.8 - 222.1 ps, skew 19.3 ps, largest slew at a register 41.4 ps, wire 24502 um
   [WARNING CTS-0928] By the timer the registers of clk lie 54.0 ps apart, over all ways and edges, derates included.

Run 14 repairs only setup after the tree and leaves hold to the global routes, which put the tree's arrivals
about 30 ps later than the placement estimate does, so that hold buffers go in once.

========================================  ========  ========  ========  ========  ========
Figure after the tree's repair            Run 9     Run 10    Run 11    Run 13    Run 14
========================================  ========  ========  ========  ========  ========
WNS at SS (ps)                            -42.4     +11.6     +8.6      +12.7     +22.0
Hold at FF (ps)                           -10.2     +2.1      +1.4      +4.4      (later)
Hold buffers after the tree               11,681    5,538     2,900     1,320     0
Hold buffers at global route                        2,557     1,917     2,790     3,335
Cells                                     65,672    58,619    55,976    54,873    53,219
Builder's latency (ps)                    302-331   302-331   302-331   203-222   203-222
========================================  ========  ========  ========  ========  ========

The hold buffers of run 10 to 14 are those of both repairs at global route; the total fell from 8,095 in
run 10 to 3,335 in run 14.

The derated insertion at SS, read with the tree propagated after repair, is 148 to 235 ps in run 13 (the
earliest sink is a macro, clocked early on purpose), within the 330 ps budget from the clock pin to the
farthest sink. The derated spread between the earliest and latest register is 87 ps at SS and 57 ps at FF.
It is read with 5% early and late derates and no reconvergence credit, so it overstates the skew against the
60 ps budget, and the skew without derates was not measured in these runs.

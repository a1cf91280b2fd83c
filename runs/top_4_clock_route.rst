Top runs 4 to 6: clock trunk, routing and the final layout
==========================================================

These runs take the top from the floorplan of run 3 through the clock tree, global and detailed routing,
a repair round on the extracted layout and the final stage with its GDS (``make final-top``). Each read the
slice's views written from the routed slice (run slice-16). Timing is at SS with 5% OCV and 21 ps of setup
uncertainty, hold at FF, and after routing on extracted parasitics read back from SPEF.

Clock
-----

``clk`` enters at the southwest corner. The trunk is placed by ``flow/top/clock_trunk.tcl`` before the tree
builder runs: a ``BUFx16f`` at the spine's west end, one east of the completion pair, one at the spine's
middle, and one leaf in the middle of each half, in line with the two slice clock pins of that half. The
trunk nets have a rule of double width and spacing, and the router put them on M6 and M7 (110 to 227 um of
M6 each, 163 um of M7 from the pin). Below each leaf the tree builder balances the spine's registers against
the two slice clock pins, whose views give about 205 to 250 ps of insertion inside the slice. The SRAM clock
pins are taken off the net before the tree is built and hung on the nearest register leaf afterwards.

A first attempt on views written from the placed slice failed: those views lump every register into the
slice's clock pin (3,182 fF), and the tree builder padded every other branch to match, with 31 to 39 levels.

Runs
----

Run 4 was the first to reach the final GDS. Detailed routing ended with no violation, but setup missed by
45 ps after the repair round. In the flow's own mode, which times every mode at the core period, scan paths
from ``scan_en``, ``scan_in`` and the lockup latches into the register port's flops were held to the 714 ps
bound of the ``clk`` to ``reg_clk`` crossing and missed by up to 399 ps. Repair took that as out of reach and
did less on the real paths. Those paths shift only in shift mode, where the two clocks come from one source,
so the flow's mode now cuts their setup (constraints, section of the flow mode).

Run 5 added that cut and moved each synchronizer's second stage beside its first, after global placement
had put the two stages of the register port's core reset synchronizer 274 um apart. Setup after the repair
round came to -0.2 ps. The chain check still failed on four hops of 40 to 45 um inside the completion port
stage, which legalization had stretched after the chains were stitched.

Run 6 stitches the chains on the legal placement, ahead of its timing repair, so that only that repair's
legalization moves the flops afterwards. The one tie net that holds the shift inputs is kept from repair
until then, which had otherwise given each of them a tie cell (11,944 cells). Each half's leaf now drives
its tree directly, which took 30 ps off the insertion, and the repair round runs setup, hold and setup again.

======================================  ===========  ===========  ===========
Figure                                  Run 4        Run 5        Run 6
======================================  ===========  ===========  ===========
Cells placed                            49,100       49,058       49,145
WNS placed, ideal clocks (ps)           +8.5         +18.4        +5.2
Global route overflow                   33           150          205
Router violations                       0            0            0
WNS routed (ps)                         -45.2        -21.3        -13.0
Hold routed at FF (ps)                  -7.1         -7.0         -6.7
WNS after repair round (ps)             -45.2        -0.2         -23.2
TNS after repair round (ps)             -10,297      -0.3         -642
Hold after repair round at FF (ps)      +8.3         +7.2         +5.6
Cells after repair round                57,518       58,371       58,302
Spine registers, insertion (ps)         550 to 612   550 to 612   522 to 581
Slice clock pins, insertion (ps)        364 to 368   369 to 374   347 to 348
SRAM clock pins, insertion (ps)         585 to 622   591 to 623   576 to 587
Chain check on the placed DEF           fail         fail         pass
======================================  ===========  ===========  ===========

Run 6 after the repair round::

   wns -23.2 ps
   tns -641.7 ps
   hold 5.6 ps at fast, 19.4 ps at slow
   cells 58302, SLVT 23.4%
   area cells 8843 um2, macros and slices 121638 um2, die 149960 um2
   clock spine: 11784 sinks, arrival 521.7 to 581.2 ps, mean 554.6 ps
   clock slices: 4 sinks, arrival 347.2 to 348.3 ps, mean 347.7 ps
   clock srams: 6 sinks, arrival 575.8 to 586.9 ps, mean 581.4 ps

The worst paths of run 6 are port inputs. ``fill_data`` and ``wb_ready`` come from the north pins over a
northern slice, about 130 um of wire, and the repair round's hold buffers on ``fill_data[111]`` cost it
setup (-23.2 ps). ``wb_ready`` still drives the 325 load enables of the writeback port stage without a
register (-12 ps). Run 5's -0.2 ps shows how much these paths vary between placements.

With the slices' insertion counted, the largest setup skew between a spine register and a slice register
is 116.6 ps (uncertainty and CRPR included), against 120 ps. The top part of the tree to a slice clock pin
is 348 ps against the plan's 260 ps, and the largest insertion at any sink, a slice's latest register, is
about 600 ps against 650 ps.

Wall times of run 6 at four threads: floorplan 9 s, placement 46 s with the stitch, tree 33 s, global
route 33 s, detailed route 27 s, repair round about 40 s, final stage and GDS merge 49 s; ``make
final-top`` from the synthesized netlist took 5 min 49 s with reports and pictures. Synthesis adds about
40 s.

Runs 7 and 8
------------

Sign-off's early run on run 6's layout found the scan inputs that start a chain in the register port
unbounded as crossings into ``reg_clk`` in func, capture and bist. The constraints now bound them by the
5 ns shift period, found by walking each scan input's net through its buffers, so that the bound is only
written where a chain starts there. The early run on run 7's layout passed lock, placement, constrained and
sdc, and failed exceptions on the unconditional form of that bound, which matched no path there.

Run 7 (synthesized again with those constraints) met timing after the repair round: WNS +8.3 ps, TNS 0,
hold +7.0 ps at FF, 58,755 cells, SLVT 28.6%, global route overflow 110, no router violation. Its chains
failed the check: the stitcher split the southeastern slice's share 480 to 943 flops, and on the final DEF
the check could not trace the ``reg_clk`` tree through the clock inverters (``CKINVDCx5p33``) that the tree
builder had used. Run 8 built the trees from buffers alone on run 7's placement, so that the check can follow
them. Setup came to -19.3 ps (60,793 cells), and the check was not run on its final DEF.

Run 9, with the conditional bound, was stitched both on the legal placement and after global placement:
each time the stitcher gave the northeastern slice's four chains 45 or 46 flops and the northwestern
slice's 1,558 or 1,559, so the chain lengths are far outside 2%. Runs 3 to 6 had 744 or 745 flops in
every top segment. Run 9 is the layout that ``build/top/final.*`` now holds: after the repair round WNS
-37.3 ps, TNS -8,753 ps, hold +8.0 ps at FF, 58,980 cells, SLVT 22.1%, global route overflow 145, no router
violation, insertion 529 to 581 ps at the spine's registers and 350 to 352 ps at the slice clock pins.

Open: the chain balance depends on the placement, and fails on the current one. Setup at SS missed by 19
to 37 ps on port inputs in runs 6, 8 and 9 and was met in run 7. The top part of the clock is about 90 ps over
its plan, the kit has no density fill rules for ASAP7, so only filler cells are placed, and the fake SRAMs have no GDS, so
the merged GDS holds empty cells for them. The sign-off run on the final layout has not been made.

Slice runs 6 and 7: one bank
============================

After the first synthesis B was set to 1, the value in its range that comes nearest the planned 58,000 cells.
The slice now holds one bank of six macros. Synthesis gave 49,258 cells (11,990 flops, 7,680 um2 of cells,
estimated 4 ps short at 714 ps).

The core was sized again for 62% utilization after placement. Run 4 grew from the scan netlist to placement by
5%, so the placed cells were taken as 9,000 um2, with the six macros (8,427 um2) 17,440 um2, which needs
28,130 um2 of core. The core was made 222.0 x 126.9 um, flatter than the plan's 1.62, so that two slices side
by side over the spine keep the tile near 1.4:1. The floorplan script takes the banks it finds, so it placed
three facing pairs.

Run 6 shared the spare width of the row equally between the pairs and the ends, which left 24 um channels
behind the macros. The placer filled those channels and left the 8 um pin-side gaps almost empty, so the wires
from the channels to the macro pins crossed over the macros on M6::

   wns 13.2 ps
   tns 0.0 ps
   hold 0.7 ps at fast, 21.7 ps at slow
   cells 56854, SLVT 22.8%
   utilization 61.1% (cells and macros over the core)
   M6              451998        231510           51.22%             2 /  0 / 2234
   Total          2866968       1111281           38.76%             5 /  3 / 2485

Run 7 stands the pairs back to back, 2 um apart so that their row halos meet and no cell fits between them, and
centres the row, leaving 46.8 um of logic at each end::

   wns 4.5 ps
   tns 0.0 ps
   hold 4.5 ps at fast, 21.3 ps at slow
   cells 58591, SLVT 25.2%
   area cells 8914 um2, macros 8427 um2, core 28171 um2
   utilization 61.6% (cells and macros over the core)
   Total          2862968       1132964           39.57%             4 /  2 / 290

========================  ========  ========
Figure                    Run 6     Run 7
========================  ========  ========
WNS (ps)                  +13.2     +4.5
TNS                       0         0
Hold at FF (ps)           +0.7      +4.5
M6 overflow               2,234     82
Total overflow            2,485     290
Die above 100%            3.5%      1.3%
========================  ========  ========

The floorplan check passed on run 7. The pin-side gaps still hold few cells: the compare and select logic sits
just north of the macros, where the read data pins end. The slack of run 7 is smaller than run 6's because the
paths from the far ends of the row grew, and is still positive. No clock tree or routing has been run at B = 1.

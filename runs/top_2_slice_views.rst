Top runs 1 and 2: placement on the slice's own views
====================================================

Earlier top placements used a stand-in slice abstract of 250 x 154 um made from the planned outline.
These two runs read the abstract and timing views written from the placed slice (224.154 x 129.06 um,
WNS +20.6 ps, 55,749 cells). The die is 460 x 326 um with channels of 6.0 (west), 3.0 (middle) and
2.692 um (east). Synthesis of the top gave 41,369 cells, estimated 10 ps short at 714 ps.

Run 1 kept 4.05 um edge channels, so the spine was 59.78 um high. Cells packed into the west half of
the spine, and global routing overflowed in the strips above and below the SRAM row, where every
horizontal wire from the west slices' pins must pass::

   wns -113.4 ps
   tns -44944.2 ps
   M6              539834        348390           64.54%             5 /  0 / 62351
   Total          6236424       1873559           30.04%            15 / 12 / 133165

A density of 0.45 in place of 0.65 changed the overflow by less than 1%. Run 2 puts the slices
1.19 um from the die's edge, where the rows end, which makes the spine 65.5 um high, and adds the
setup repair at placement that the slice flow already runs::

   wns -0.6 ps
   tns -1.2 ps
   hold 13.2 ps at fast, 30.4 ps at slow
   cells 50586
   spine 65.50 um high, utilization 28.8% (cells over the spine less its SRAMs)
   spine busiest cut 1845 nets against 2387 tracks on M4 and M6
   Total          6206847       1631034           26.28%            10 /  9 / 33740

========================  ========  ========
Figure                    Run 1     Run 2
========================  ========  ========
Spine height (um)         59.78     65.5
WNS (ps)                  -113.4    -0.6
TNS (ps)                  -44,944   -1.2
Placed cells              51,241    50,586
Spine utilization         33.7%     28.8%
M6 overflow               62,351    21,208
Total overflow            133,165   33,740
========================  ========  ========

The overflow of run 2 is still too high to route. It sits over the SRAM row, so the next step is the
slice pin window and the SRAM row's position. The worst paths of run 1 (wb_ready and nf_ready into the
port stages, the completion buffer's prefetch) are listed for the RTL. The floorplan check and the
early sign-off passed on run 1's layout in CI. Run 2 has not been through either, nor through scan
stitching, which the top flow does not run yet.

Top run 3: congestion at the spine's west end
=============================================

Run 2 placed the top on the slice's own views and met timing, but its global route overflowed by 33,740,
all of it horizontal and all between x = 40 and 180 um, over the row of six SRAMs at the spine's west end.
The macros block M1 to M4 over 46.8 of the spine's 65.5 um, which leaves M6 over them and M2 and M4 in the
two 9.35 um strips above and below. Counting the placed flops by module showed where the wires came from:
the completion buffer's read path (prefetch queue and port stage, 812 flops each) and the two skids of the
west slices' completions (541 flops each) sat in those strips and in the 6 um gaps between the macros,
because the gaps held only the BIST multiplexers. At x = 120 um, 1,369 of the 1,525 crossing nets ran
between standard cells on either side of the row, against about 1,100 usable tracks.

The fix is in the floorplan. The volume table's four macros move to the spine's east end, where fewer
than 400 nets cross the spine, and the completion buffer's pair stays at the west end with a 40 um gap
between its two macros, wide enough for its read multiplexer, prefetch queue and port stage. The 1,046
macro pins are then wired inside the gap. Each step was judged by the placement's global route at the
flow's layer adjustment of 0.25, first without scan:

=====================================  ==========  ===========  ===========
Floorplan                              Overflow    M6 overflow  WNS (ps)
=====================================  ==========  ===========  ===========
Run 2, six SRAMs at the west end       33,740      21,208       -0.6
Volume table at the east end           12,338      7,984        +4.6
Completion gap 22 um                   1,013       556          -6.1
Completion gap 28 um                   152         79           -1.2
Gap 28 um, scan stitched               1,823       1,004        -4.6
Gap 40 um, scan stitched (run 3)       88          26           +13.7
=====================================  ==========  ===========  ===========

Scan added 11,000 scan flops and the stitch wiring, which filled the 28 um gap again. Run 3 is
``make place-top``::

   wns 13.7 ps
   tns 0.0 ps
   hold 1.1 ps at fast, 25.9 ps at slow
   cells 49321, SLVT 16.8%
   spine 65.50 um high, utilization 32.2% (cells over the spine less its SRAMs)
   M6              538960        283641           52.63%             1 /  0 / 26
   Total          6142804       1590307           25.89%             3 /  0 / 88

The die stays 460 x 326 um with the same channels. The completion pair now spans x = 6 to 112.5 um and the
volume row x = 377 to 458 um. The floorplan and placement took 1 min 20 s at four threads.

The scan chains of run 3 are sixteen top segments of 744 or 745 flops, each followed by one slice chain,
with 18 lockup latches and a longest hop of 38.2 um at stitching. The chain check on the placed DEF fails:
the hop from the lockup latch into each of ``u_slice3``'s four scan inputs is 46 to 63 um (the latch stands
on the segment's last flop), and one hop between two port-stage flops grew from 38 to 47.5 um in
legalization. The top flow now moves each entry latch halfway to its slice pin. The GR-estimate overflow of
88 is on the placement; the flow's own global route after the clock tree is the one that gates routing.

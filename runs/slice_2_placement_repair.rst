Slice run 2: larger core and setup repair at placement
======================================================

Run 2 took the fixes of run 1: a core of 298.0 x 183.6 um, synthesis at high effort, and the flow's setup
repair after detailed placement. The RTL had moved on between the runs (98,533 cells and 20,731 flops after
synthesis, estimated 47 ps short of the clock instead of 188).

::

   wns -91.5 ps
   tns -628859.4 ps
   hold 4.6 ps at fast, 18.2 ps at slow
   cells 110633
   area cells 16340 um2, macros 16854 um2, core 54708 um2
   utilization 60.7% (cells and macros over the core)
   Total          5484860       2191780           43.68%             4 /  3 / 861

Of the 19,333 endpoints that missed, 18,160 were scan-enable pins (``SE``) of the scan flops, at up to -84 ps.
In flow mode ``scan_en`` is left free, so that shift paths get their hold repair, but it also kept the
functional input delay of 60% of the 714 ps period, and its tree to 20,700 flops cannot meet that. The
scan enable never changes at speed: shift runs at 5 ns, and capture holds it low. Repair spent its effort on
these pins instead of on the real paths.

The 1,165 data endpoints that missed are again the S1 cones after the key macros (``s2_next_start`` -91.5 ps,
``s2_start_offset`` -84.7 ps, ``s2_entry`` -73.3 ps), the walk state update (``u_walks.state`` -81.4 ps,
``replay_slot`` -79.3 ps) and the overwrite's tail sums (``u_overwrite.tail_pba`` -81.7 ps). They run 16 to 20
gates deep, and most of their delay is in the cells, not the wire.

========================  ========  ========
Figure                    Run 1     Run 2
========================  ========  ========
WNS                       -275.1    -91.5
TNS (ns)                  -1255     -629
Failing endpoints         24,560    19,333
Utilization               64.5%     60.7%
Global route overflow     3,296     861
========================  ========  ========

Fix taken into run 3: in flow mode the constraints give ``scan_en`` and ``test_mode`` an input delay of 0,
which is still tighter than the shift mode's budget (60% of 5 ns). The sign-off modes keep their own
delays and case analysis.

Top run 1: placement on the placed slice's views
================================================

The top was floorplanned on the abstract and the slow and fast timing models written from the placed
one-bank slice (run slice-7), each corner in a session of its own. The die follows the slice outline,
with the spine at mid height, the northern slices mirrored and the six SRAMs at the spine's west end.
Earlier top placements used a stand-in abstract of the two-bank slice and are not recorded here, because
their outline and port timing no longer apply. The first of them missed by -170 ps on ready inputs that
drove wide load enables, on the register-file read multiplexer and on the reset bypass, and the top RTL
was restructured for each before this run.

::

   wns -0.6 ps
   tns -1.2 ps
   hold 13.2 ps at fast, 30.4 ps at slow
   cells 50586
   area cells 6979 um2, macros and slices 121638 um2, die 149960 um2
   spine 65.50 um high, utilization 28.8% (cells over the spine less its SRAMs)
   spine busiest cut 1845 nets against 2387 tracks on M4 and M6
   Total          6206847       1631034           26.28%            10 /  9 / 33740

========================  ====================  ========
Figure                    stand-in slice (B=2)  Run 1
========================  ====================  ========
WNS (ps)                  -169.6                -0.6
TNS (ns)                  -77.7                 -0.0012
Cells placed              45,342                50,586
Global-route overflow     185,715               33,740
========================  ====================  ========

Placed WNS is within 5% of the period. Global-route overflow is still 33,740, so the spine's wiring is not
yet routable. The busiest cut is at 77% of its M4 and M6 tracks, and the overflow sits at the spine's west
end over the SRAM row, where the west slices' ports leave on M6 only. No clock tree, scan stitching or
routing has been run on the top. The slice views come from a placed, not a routed, slice.

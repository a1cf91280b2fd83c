Slice run 3: scan enable off the at-speed budget
================================================

Run 3 changed only the flow-mode constraints: ``scan_en`` and ``test_mode`` get an input delay of 0 there,
where run 2 gave them 60% of the 714 ps period like every other port. The sign-off modes are unchanged
(case analysis in ``func``, ``capture`` and ``bist``, 60% of 5 ns in ``shift``). The RTL had moved on a little
(97,927 cells and 20,731 flops after synthesis, estimated 54 ps short).

::

   wns -16.0 ps
   tns -1112.5 ps
   hold 4.7 ps at fast, 18.6 ps at slow
   cells 111178, SLVT 22.8%
   area cells 16347 um2, macros 16854 um2, core 54708 um2
   utilization 60.7% (cells and macros over the core)
   Total          5484310       2236385           40.78%             6 /  5 / 1006

With the scan enables out of the way, setup repair reached the data paths. 296 endpoints still miss, all by
16 ps or less, and all in the bank: ``s2_start_offset`` (-16.0 ps), ``u_walks.replay_slot`` (-13.9 ps),
``s3_record_blocks`` (-11.5 ps), ``s2_next_start`` (-10.5 ps) and ``s2_entry`` (-10.4 ps). These are the S1 cones
of run 1, now within the target of -36 ps.

========================  ========  ========
Figure                    Run 2     Run 3
========================  ========  ========
WNS (ps)                  -91.5     -16.0
TNS (ns)                  -629      -1.1
Failing endpoints         19,333    296
Failing scan enables      18,160    0
SLVT share of cells                 22.8%
Global route overflow     861       1,006
========================  ========  ========

The floorplan check passed on this placement (utilization 60.7%, twelve macros in facing pairs with 8.00 um
gaps, no cell in a halo, every signal pin on the north edge with the clock 0.49 um from its middle, supply pins
on M6, nothing above M6). It had been seen to fail on a copy of run 1's DEF with one macro turned to R90 and the
clock pin moved to the south edge (four failures: utilization 64.5%, orientation, keep-out and pin side).

The early sign-off run on this DEF first failed its sdc check: the clock port had no driving cell, since the
constraints set one on the other inputs only. With ``set_driving_cell`` on every input, the run gave::

   PASS  lock         2 of 2 items passed
   PASS  placement    2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  33 of 33 items passed
   PASS  sdc          38 of 38 items passed
   SIGNOFF PARTIAL vmap_slice (not signed off): 5 passed

Global routing still overflows (1,006, on 1.8% of the die), at the top of the macro gaps. This was not
worked on, and detailed routing has not been tried. The 20,731 scan inputs are not stitched yet.

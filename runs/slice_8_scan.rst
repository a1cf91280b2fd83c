Slice run 8: scan chains at placement
=====================================

Run 8 is the first slice run with scan hooked into the flow. The flops are swapped for scan flops after the
floorplan (``flow/scan/scan_swap.tcl``), and the chains are stitched by place once the pins stand, after the
first global placement (``flow/scan/scan_stitch.tcl``). The netlist is that of the one-bank slice with its
clock gates (45,325 cells after synthesis, 31 s).

::

   scan_swap.tcl: 11990 flops now scan flops, 0 kept plain, 16 sequential cells without scan
   scan_stitch.tcl: 4 chains, 2997 to 2998 flops (0.03% apart), 4 lockup latches, longest hop 36.4 um

The sixteen sequential cells left without scan are the clock gates, whose test enable is ``scan_en``.

The first placement missed setup at the four ``scan_out`` ports only (-171 ps). Each chain leaves through a
lockup latch that opens on the falling edge, so its output cannot meet a budget counted from the rising edge.
The constraints now time ``scan_out`` against the falling edge with the usual 60% of the period outside, give
it no budget in flow mode, as the scan enable already had, and cut setup to it outside shift mode, where the
tester does not sample it. Hold to it stays timed in every mode.

::

   wns 2.5 ps
   tns 0.0 ps
   hold 2.3 ps at fast, 19.0 ps at slow
   cells 52884, SLVT 25.0%
   area cells 8360 um2, macros 8427 um2, core 28171 um2
   utilization 59.6% (cells and macros over the core)

=============================  ========  ========
Figure                         Run 7     Run 8
=============================  ========  ========
WNS (ps)                       +4.5      +2.5
Hold at FF (ps)                +4.5      +2.3
Cells                          58,591    52,884
Utilization                    61.6%     59.6%
Chains, spread                 none      4, 0.03%
Longest hop (um)                         36.4
=============================  ========  ========

The cell count fell because the RTL gained clock gates in place of hold multiplexers between the two runs.
The chain check (``make check-chains-slice``) passed on this placement, and its three cases in
``tests/cases/scan`` gave the expected result: the good DEF passed, and the faulty DEF and report failed on
every planted fault. The scan ports were not yet buffered, which the sign-off electrical check asks for; that
came with run 14.

Slice run 5: first clock tree
=============================

Run 5 took the placement of run 4 (the same netlist, rebuilt by the flow because its configuration gained the
clock-tree settings) through the stock tree builder. Setup and hold repair then ran in the project's own hook,
after the constraints were read again with the tree built, so that the port budgets count from the mean clock
arrival. The macros stayed on the builder's own tree, and no clock wire setting or non-default rule was given.

::

   wns 1.7 ps
   tns 0.0 ps
   hold 8.0 ps at fast, 30.5 ps at slow
   cells 114636, SLVT 22.6%
   area cells 16895 um2, macros 16854 um2, core 54708 um2
   utilization 61.7% (cells and macros over the core)
   Total          5484537       2222691           40.53%             5 /  4 / 1111

Repair found 453 setup and 442 hold endpoints after the tree, and inserted 1,968 buffers for setup and 1,560
for hold. The tree has 725 buffers in six levels for 20,743 sinks.

===============================  ===========  ===========
Figure                           Target       Run 5
===============================  ===========  ===========
Insertion, clock pin to sink     330 ps       281 to 355 ps
Skew within the slice            60 ps        74 ps
WNS at SS                        -36 ps       +1.7 ps
Hold at FF                       0            +8.0 ps
===============================  ===========  ===========

The latencies and skew are read at SS with the 5% derates and without reconvergence credit, so they are an
upper bound of what sign-off will measure. Both still miss the plan: the tree needs its own wire setting on
M5, stronger buffers, and the macros' clock pins on the register tree. The hold-buffer area and the routed
timing have not been measured. Global route overflow rose to 1,111.

Routing
-------

The same database was then routed by the stock flow (global route with repair, detailed route, fill) and
timed with extracted parasitics, the tree propagated and the constraints read as after the tree::

   wns -15.2 ps
   tns -464.9 ps
   hold -7.5 ps at fast, 1.5 ps at slow
   cells 116498, SLVT 23.7%
   utilization 61.9% (cells and macros over the core)

Detailed routing ended with 0 violations after six iterations, and no antenna violation was found. Global
routing before it overflowed by 758. The worst setup path is a port path (``u_writeback.wb_addr[21]`` to the
output ``wb_addr[21]``, -15.2 ps), and the worst hold path is the input ``dsp_data[78]`` into its port register
(-7.5 ps at FF). Both are port budgets that count from the mean clock arrival, which the flow fixed once after
the tree and did not follow through the repairs of global routing, where eleven registers moved to other
clock nets. Extracted insertion is 268 to 345 ps and skew 78 ps, still over the plan's 330 ps and 60 ps.

Not done in this run: scan stitching, the macros on the register tree, clock wire settings, a hold margin, the
constraints read again at global routing, and any sign-off check beyond the early one.

Slice run 19: clock slew and skew over every sink
=================================================

Flat timing on top-15 read the slice's tree against the specification's clock targets for the first time at
every pin of the tree and not only at the registers. Two misses came from the slice:

::

   func at slow: clock clk, 64551 pins, worst slew 149.2 ps ... limit 60.0 ps
   FAIL  func at slow: slew 132.8 ps at u_slice0/clkbuf_macro_0/A, limit 60.0
   FAIL  func: skew within u_slice0 75.6 ps, limit 60

The same figures come from the slice alone, timed at SS on its final database with the extraction rules
(18 tree pins over 60 ps). The slice's own sign-off passed its clock check, which reads the register clock pins
(35.3 ps), so neither miss showed there.

Causes
------

The macros sit in a row along the south edge with their clock pins on the die's edge, a macro's height away
from every register. Each macro's buffer beside its pin was fed from the tree net whose arrival came nearest
the mean register arrival less 30 ps, and only the early upper nets of the tree arrived that soon. They lay
115 to 160 um away, so the buffers' inputs saw 127 to 133 ps. The 30 ps lead also put the macros 40 ps ahead
of the earliest register, which makes the 75.6 ps. The other misses, 60 to 73 ps, were inputs of leaf buffers
on upper nets that reach up to eight leaves spread over 80 um.

Fixes
-----

Each macro now has a second buffer at its far edge. That buffer takes the feed from a tree driver within 40 um,
drives the wire across the macro alone, and delay buffers are added ahead of the macro's own buffer while it is
clocked more than 10 ps before its aim. The lead is 20 ps, which keeps the macros inside the 60 ps and gives
their read paths part of the lead they had. The tree keeps its cells within 60 um of each other
(``-distance_between_buffers``), buffers whose loads see more than 45 ps at the placement estimate are made
larger after the build, and the ECO makes larger those whose loads see more than 55 ps on the extracted wires,
in two rounds. Every trial was built from the placement of the same commit, at four threads, and timed with the
script of the flat check's clock part on the slice alone (SS, extraction rules).

.. list-table::
   :header-rows: 1
   :widths: 8 44 12 12 12 12

   * - Run
     - Change
     - Worst slew
     - Skew, all sinks
     - Setup (flow)
     - Hold (FF)
   * - slice-18
     - as signed off
     - 132.8 ps (18 pins over)
     - 75.6 ps
     - +12.7 ps
     - +7.4 ps
   * - 19a
     - feed within 40 um of the macro pin
     - stopped: no tree driver within 40 um of the pin
     -
     -
     -
   * - 19b
     - second buffer at the macro's far edge, lead 10 ps, tree aimed at 40 ps
     - 71.5 ps (50)
     - 72.2 ps
     - +15.3 ps
     - +6.7 ps
   * - 19c
     - delay buffers ahead of early macros, x12/x16/x24 tree buffers
     - 81.6 ps (12)
     - 38.4 ps
     - +1.2 ps
     - +7.4 ps
   * - 19d
     - x12 buffers, cells at most 40 um apart
     - 57.5 ps (0)
     - 36.5 ps, insertion 303 ps
     - -11.9 ps
     - +6.9 ps
   * - 19e
     - cells at most 60 um apart
     - 58.8 ps (0)
     - 47.9 ps
     - +1.8 ps
     - +7.1 ps
   * - 19f
     - lead 20 ps
     - 63.9 ps (3)
     - 53.5 ps
     - +5.7 ps
     - +7.5 ps
   * - 19g
     - larger buffers above 42 ps at the estimate
     - 54.5 ps (0)
     - 58.3 ps
     - -0.7 ps
     - +7.3 ps
   * - 19h
     - larger buffers above 45 ps at the estimate
     - 63.8 ps (3)
     - 55.0 ps
     - +2.7 ps
     - +7.5 ps
   * - 19
     - and the ECO's two rounds above 55 ps extracted
     - 55.2 ps (0)
     - 55.0 ps
     - +2.7 ps
     - +7.5 ps

Run 19 keeps the mean register arrival at 230.0 ps (232.1 on slice-18), so the top's trunk is unchanged by it.
The registers spread over 40.2 ps and the macros stand at 202.4 to 206.7 ps. The cost is setup: the macros'
read paths have 10 ps less lead, and the two worst flow paths are now a macro read into ``s2_start_offset`` (+2.7 ps)
and the input port register ``fill_data_q[204]`` (+9.1 ps).

Open
----

The skew over all sinks (55.0 ps) and the slew (55.2 ps) leave 5 ps under their limits, and the flow's setup
margin is 2.7 ps. The whole sign-off of this slice is recorded in ``signoff_slice.rst``.

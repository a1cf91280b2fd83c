Top run 15: the power grid
==========================

The whole top run on the layout of top-14 failed static drop by a wide margin: 8.59% on VDD and 7.56% on VSS
against 1.8%, worst inside ``u_slice1`` and ``u_slice3``. The slices take their supply on M6 pins from the top's
M7 straps, which are 0.544 um wide. With M8 on the 50 um bump grid, the M7 straps carried each slice's current
up to 25 um before it reached an M8 strap, and M7 is as resistive per square as M8 and M9 in the sign-off
extraction.

Fixes
-----

M8 now runs every 10 um. At the full 1.6 um width that moved the worst drop from the slices to the east end of
the spine, but it covered a third of the die, and the capacitance of the clock input net rose from 20.7 to
24.6 fF. The slices' clock pins moved 13 ps later (443.5 to 456.4 ps at the slow corner), which moved the mean
clock arrival, and with it every port budget, by 23 ps. The north inputs then missed setup at the writeback
port stage. At 0.8 um the straps keep most of the gain in drop and give the time back. Over the SRAMs the M5
straps stand every 1.44 um and connect to M6, since each SRAM draws its 3 mW through those vias alone. The ECO's
setup repair aims 20 ps past zero, because the sign-off extraction found the north inputs 12 ps slower than the
flow's on top-14.

Each trial was built from the floorplan, and drop was measured by ``signoff run --only ir`` on its final
layout, at four threads:

.. list-table::
   :header-rows: 1
   :widths: 10 44 16 14 16

   * - Run
     - Grid
     - Setup (flow, SS)
     - Hold (FF)
     - Drop VDD / VSS (slices' power left out, see below)
   * - top-14
     - M8 1.6 um on the bump grid
     - -0.8 ps
     - +7.3 ps
     - 8.59% / 7.56% (whole run, slices counted)
   * - top-15b
     - as top-14, with the 20 ps repair margin
     - +9.7 ps
     - +7.3 ps
     - not run
   * - top-15a
     - M8 1.6 um every 10 um
     - -12.5 ps
     - +7.5 ps
     - 2.16% / 3.21%
   * - top-15c
     - M8 1.6 um every 10 um over the slices only, the bump grid elsewhere, M5 over the SRAMs
     - -8.7 ps
     - +7.1 ps
     - 3.30% / 4.43%
   * - top-15
     - M8 0.8 um every 10 um, M5 over the SRAMs
     - +5.0 ps
     - +7.4 ps
     - 2.55% / 3.92%

With three feed points along each strap under a bump in place of one, top-15a read 3.00% on VSS, so the
feed model is not what limits the drop.

These trials ran ``--only ir`` in an output folder of their own, where the command found no run of the slice
and left the slices' own power out. The whole top run counts each slice at the 66.1 mW of its run and reads
6.33% and 6.01% on top-15 (``signoff_top.rst``). Run with that power stated in a copy of the configuration, the
check read the same on top-15, and 5.89% and 5.72% on a trial that adds M9 straps every 10 um.

Open
----

Drop still fails on top-15, worst at the slices in the whole run (see ``signoff_top.rst``). Without the slices'
power the worst point is the volume table's last SRAM at the east end of the spine
(449.5, 162.8 um). The last VSS bump column stands at x = 412.5 um, and the east end's current reaches it over
about 37 um of M8. On top-15a the drop at the cells rose from about 4 mV at x = 350 um to 18 mV at
x = 430 um along the spine.
The remedies are a grid with more M8 metal at the east end, which costs clock and north-port timing as above, or
SRAMs placed nearer a VSS bump column. Neither was tried.

The reading of top-14's drop as a strap problem above was made before it was seen that the command counts a
slice's power at one node, so part of the gain from the denser M8 may lie in that model rather than in the grid.

Setup in the flow swings by about 10 ps between layouts that differ only in the power grid, because placement
and the tree change with it. The signed figures are those of the whole top run (``signoff_top.rst``).

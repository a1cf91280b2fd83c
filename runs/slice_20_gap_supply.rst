Slice run 20: supply of the macro gaps
======================================

The whole sign-off of slice-19 failed on its drop alone::

    FAIL  ir           1 of 2 items passed, 1374 s
            fail drop/VDD: 0.64943 % (at most 0.6), 4.55 mV at gen_bank[0].u_bank.s2_entry[15]$_DFF_P_ (70.497, 83.43)

Diagnosis
---------

The voltage file of that run puts the drop on one M1 rail of the first macro pair's gap, at y = 83.43 um: 2.0 mV
at x = 66 um rising to 4.55 mV at x = 70 to 72 um, while the rails just above and below read about 1 mV. The
rows of a gap take their supply only from the M5 straps that cross the gap, through the via stacks that the
grid drops onto the rails, since the straps over a macro and its halo have no vias. The rows end 1 um short of
each macro. In the first gap (64.64 to 72.64 um) the VDD strap at 71.77 um crossed the gap beyond the rows' end,
found no rail below it and got no vias, so the gap's VDD rails were fed from the strap at 66.37 um alone and
carried the current of the gap's rows up to 5.3 um along M1 and M2. The row at 83.43 um holds the clock leaf
buffer ``clkbuf_leaf_42_clk``, which draws the most. The VSS strap at 71.58 um overlaps the rows' end and had its
vias, which is why VSS read less (0.539%). The other two gaps had both straps fed.

Attempts
--------

1. The M5 straps' phase moved so that a strap pair stands in the middle of the middle gap (and within 0.5 um of
   the other gaps' middles). The grid check passed, but the macros' clock buffers, which stand on the nearest
   strap, moved with it, the tree changed, and the key macros' far-edge clock nets detoured 28 um round the
   middle gap's logic: the routed flow read -15.2 ps of setup on a key macro's read path (flow runs 20a to 20d;
   a trim of the macro buffers' sizes in the ECO and a setup repair in the ECO did not recover it). Not kept.
2. The macro grid's halo from 1.0 to 0.5 um: the stranded strap got no vias either, since it is the rows, not the
   halo, that it misses. Not kept.
3. Kept: after the grid, ``flow/slice/pdn_gaps.tcl`` extends each rail of a gap on M2 under a strap of the gap
   that has no vias, and gives that strap the same via stacks as the gap's fed strap of its net, at every rail
   (156 stacks on VDD in the first gap). Cells, rows and straps stay where they were. A first version also gave
   the VSS strap, whose own vias stood 18 nm off, a second set, and the router found 620 cut shorts and spacing
   faults between them; a strap now counts as fed where any via lies on it. ``flow/slice/pdn_check.tcl`` then
   fails the stage if a point of a gap's rows lies more than 3 um from a strap of either net with vias over the
   height that both macros span; on slice-19's grid it fails (5.27 um from the VDD strap at 66.37 um).

The ECO also makes a clock gate larger where its gated net's loads see over 55 ps (one ICGx1 read 61.0 ps at SS),
and repeats hold repair on the new wires while hold is short of its margin: the first round left 1.3 ps at FF,
the second 7.3 ps.

Result
------

Run slice-20 (commit 1030b17 and the sign-off configuration of that time; the layout that the partial sign-off
read is that of commit e16a149, before the clock-gate change of the ECO), ``signoff run --only slack,ir`` at
four parallel checks:

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-19 (closing run of the last release)
     - slice-20
   * - static drop VDD / VSS
     - 0.649% / 0.539%
     - 0.401% / 0.415%
   * - worst point
     - ``s2_entry[15]`` (70.5, 83.4 um), first gap
     - ``clkbuf_leaf_64_clk`` (111.1, 86.7 um) / ``clkbuf_leaf_21_clk`` (62.7, 105.8 um)
   * - setup, every mode, SS
     - +3.4 ps
     - +14.0 ps
   * - hold, FF / SS
     - +7.4 / +21.8 ps
     - +7.2 / +20.6 ps
   * - flow setup, routed
     - +2.7 ps
     - +5.7 ps

Clock tree, own measurement at SS on the extracted wires of the final slice (``clock_slew`` script of the
flat check's clock part, on the slice alone): skew over every sink 52.2 ps (limit 60; registers 207.9 to
244.3 ps, macros 192.1 to 207.0 ps), one tree pin over 60 ps: ``clkbuf_2_2__f__012771_/A`` at 63.0 ps, at the
end of the 216 um net that an x24 root of a gated tree drives to five leaf buffers. Double width and spacing on
that net in the ECO took its loads to 96 ps after routing and was not kept. In the flat timing of the top, whose
parasitics come from OpenROAD's extraction, no slice pin reads over 60 ps.

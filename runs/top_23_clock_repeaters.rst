Top run 23: repeaters on the clock pins' wires
===============================================

The closing build top-21a left flat timing's clock slew failing at the first buffer after two clock pins::

    flat-timing  FAIL  func at slow: slew 71.1 ps at reg_clk_entry_buffer/A, limit 60.0
                       clk_trunk_entry_buffer/A 59.9 ps, tck_entry_buffer/A 52.5 ps

Each clock pin stood on the south edge under the southwestern slice, and its wire ran 130 um north on M7 over the
slice to the first place with rows, the spine's south edge. The port driver of the constraints (``BUFx8``) drove
the whole length. Five earlier attempts (runs 17 to 22) worked on the wire's width, spacing and neighbours; none
shortened it. The fix here halves the length that any driver sees.

Change
------

- The three clock pins stand at the foot of the west channel (x 5.25, 5.38 and 5.50 um), east of the channel's M7
  strap, so that their wires run north in the channel, where the top has every layer to itself.
- ``macros.tcl`` keeps three rows of the west channel halfway up the southern slice (y 65.34 to 66.15 um) and
  puts a hard placement blockage over them, clear of the endcaps. ``clock_trunk.tcl`` removes the blockage and
  fixes a ``BUFx16f`` repeater at the east end of each row, so that each clock's path is pin, 65 um, repeater,
  65 um, entry buffer at the spine's southwest corner.
- The trunk's two leaf segments, 113 um from the middle of the spine to each leaf, take a repeater halfway.

Runs
----

- top-23: repeaters placed, not fixed, and no leaf repeaters. Repair later filled the band with 20 buffers of the
  nets that cross it, and the legalizer pushed the ``tck`` repeater out to the spine, so its pin wire ran 135 um
  again (``tck_repeater_buffer/A`` 72.0 ps at SS). ``clk`` and ``reg_clk`` reached their repeaters at 39.2 and
  37.3 ps. The trunk read ``clk_leaf_east_buffer/A`` at 63.4 ps (57.5 ps in top-21a), so the leaf segments, which
  had left only 2 ps in top-21a, were given repeaters in the next run.
- top-23b: repeaters fixed in their rows, the rest of the band blocked again, leaf repeaters added. The placement
  check first stopped on the ``reg_clk`` repeater, which stood unflipped in a flipped row (DPL-0004), and then
  global routing left an overflow of 466 against the flow's gate of 300, mostly along the spine's north edge at
  x 280 to 300 um and at its south edge near x 60 um. Stopped before detailed routing.
- top-23c: repeaters fixed in the rows' orientation, the rest of the band left open to repair. Overflow 227,
  routed with no violation, and flat timing passes. But the chain check failed on the new placement::

      FAIL chain 14: hop of 40.5 um from u_regfile.result_group[43]$_DFF_P_ to u_wb_east.g_skid.u_stage.spare_data[39]$_DFFE_PP_

  The stitcher's own report already gave 40.50 um at global placement: the chain's flops lay in two groups 40 um
  apart along the spine's north edge (x 300 and 340 um), and its repair, which moves stretches of a chain,
  could not close the gap.
- top-23d: the stitcher gains a two-opt pass on its longest hops and then lends a chain with a hop still too long
  a flop of the same clock from another chain that lies between the hop's ends, both at the 30 um aim. The
  longest hop fell to 37.7 um, but the passes reordered most chains (top segments 739 to 750 flops), and the
  placement that followed ended the flow's ECO at -16.2 ps on endpoints all over the spine. Dropped.
- top-23e: both passes only for hops over the 40 um limit, so that only the chain with the long hop and the one
  that lends to it change. Longest hop 37.3 um on the final layout, top segments 742 to 745 flops, flat timing
  and the command's slack pass. This is the layout of the closing build.

Results
-------

Flat timing at SS (``make flat-timing`` on each build), slew at the named input pins, slack and insertion in ps,
and the longest chain hop (``make own-chains-top``):

.. list-table::
   :header-rows: 1

   * - Figure
     - top-21a
     - top-23
     - top-23c
     - top-23e
   * - ``clk`` repeater (was entry buffer)
     - 59.9
     - 39.2
     - 35.3
     - 37.7
   * - ``reg_clk`` repeater (was entry buffer)
     - 71.1
     - 37.3
     - 34.0
     - 36.4
   * - ``tck`` repeater (was entry buffer)
     - 52.5
     - 72.0
     - 37.8
     - 39.8
   * - ``clk_leaf_west_buffer/A`` / ``clk_leaf_east_buffer/A``
     - 58.0 / 57.5
     - 53.6 / 63.4
     - 29.1 / 21.3
     - 25.4 / 22.0
   * - worst pin of any tree
     - 71.1
     - 72.0
     - 57.0
     - 56.1 (``clkbuf_1_0_0_reg_clk_entry/A``)
   * - flat setup / hold at SS, hold at FF
     - +13.0 / +19.1 / +7.0
     - +11.4 / +17.3 / +7.5
     - +2.8 / +4.1 / +7.5
     - +9.4 / +11.2 / +7.3
   * - insertion, latest sink
     - 578.1
     - 602.6
     - 621.0
     - 621.0
   * - longest chain hop, um
     - 39.3
     - not read
     - 40.5
     - 37.3

The two added stages cost 43 ps of insertion, which leaves 29 ps under the 650 ps limit. The command's timing on
top-23c and top-23e (``signoff run --only slack,electrical``) passed: setup +11.5 and +11.3 ps at SS, hold +3.5
and +6.0 ps at FF. ``--only grid,placement`` on top-23c found the band's rails part of the grid. The chain,
floorplan and early checks of ``make ci`` passed on top-23e. The command's clock checks were not run on these
builds alone; the closing build's whole run has them.

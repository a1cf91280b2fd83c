Top runs 19 to 22: the east end's drop and the clock pins' wires
==================================================================

The closing build top-18b left two of the project's own checks failing::

    own-ir-top   VDD: top 1.840% (12.8 mV) at u_volume_table.g_macro\[3\].u_sram.u_macro (449.532, 163.200)
                 FAIL  VDD drop 1.84% is over 1.8% for the top
    flat-timing  FAIL  func at slow: slew 71.1 ps at reg_clk_entry_buffer/A, limit 60.0

East end
--------

The volume table's last SRAM (x 441.2 to 457.9 um) stands east of VDD's last bump column (x 430 um), the die's
edge 30 um beyond it. Its 3 mW reached the column only along the 0.8 um M8 straps that cross its 42 um height,
over 19.5 um. One more VDD strap on M9, 3.2 um wide, fed by no bump, over the SRAM's middle (x 449.532 um,
2.3 um from the last VSS strap), ties the VDD M8 straps of the whole die height there with 32 vias, so that the
SRAM's current spreads over all of them on its way west.

- top-19: the strap drawn by the grid (``add_pdn_stripe -nets VDD -number_of_straps 1``). The own drop check
  read 1.580% on VDD (now at ``clkbuf_sram_3``, 397.3, 183.9 um) and 1.571% on VSS, tile at 1.25 times peak
  2.791% / 2.584%: it passes. But the same netlist then placed differently (placement setup +14.3 ps against
  +12.0 ps), and the clock tree reached 528.9 to 627.1 ps over the spine's sinks against 539.9 to 590.1 ps;
  the ECO ended at -30.1 ps on its own reading against +10.9 ps. The flow repeats exactly at four threads (the
  unchanged commit rebuilt in run top-21 gave top-18b's figures to the tenth of a ps at every stage), so the
  grid's extra shapes alone moved the placement.
- top-21a: the same strap and vias drawn on the routed layout after the ECO, before the finishing stage
  (``flow/top/east_strap.tcl``). Routing stops at M7, so no route changes, and every figure of top-18b up to the
  ECO stands. The own drop check reads 1.620% on VDD (at ``clkbuf_sram_3``) and 1.543% on VSS, the tile at
  1.25 times peak 2.856% / 2.557%: it passes.

Clock pins
----------

The three clock pins stand on the south edge, and each pin's wire runs 130 um north on M7 to its entry buffer
at the spine's south edge. In top-18b the extraction reads ``reg_clk``'s wire at 1,650 ohm and 14.8 fF, 6.4 fF of
it coupling to ``reg_addr[9]``, whose pin the pin placer had set two tracks away. Two findings on top-18b:

- The router does not draw the width of the rule ``clock_trunk`` (double width and spacing), which
  ``clock_trunk.tcl`` gives the trunk and the pin nets: it keeps the double spacing but writes every segment at
  the default width (``TAPER`` in the DEF), so the 1,650 ohm is the default width's figure. The tree builder's
  own rule, which has the default width and double spacing, is drawn as given. The pending row's third attempt
  therefore had double spacing only.
- top-21b: the pin nets' M7 paths written again at the rule's width (64 nm) on the routed layout. The extraction
  reads the same 1,665 ohm at 64 nm as at 32 nm, while the capacitance rose to 16.0 fF (7.4 fF coupling), and the
  entry buffers read worse at SS: ``reg_clk`` 76.3 ps, ``clk`` 61.2 ps. Dropped.
- top-20: each clock pin fixed on its own track with 1.5 um free of other pins on either side (``clk`` at
  x 11.02, ``reg_clk`` at 114.00, ``tck`` at 134.03 um), with the strap in the grid as in top-19. ``reg_clk``'s
  coupling fell below 0.5 fF and its entry buffer read 61.3 ps (from 71.1). But the legalizer had moved the
  entry buffers of ``reg_clk`` and ``tck`` 9.7 and 9.3 um east and ``clk``'s 5.4 um west into the west channel,
  where its wire ran beside ``scan_in[1]`` (4.0 fF); ``clk``'s entry read 68.2 ps, ``tck``'s 61.7 ps and
  ``clk_leaf_west_buffer/A`` 67.9 ps. Sign-off slack: setup +7.8 ps, hold +7.9 ps.
- top-22: the pins of top-20, the strap of top-21a, and each entry buffer fixed on the site nearest its place
  in the nearest row that reaches it, so that the legalizer moves the other cells instead. The entry buffers
  stayed above their pins and ``reg_clk``'s entry read 63.1 ps at SS (``tck`` 52.6 ps), but this placement's
  clock trunk left ``clk_leaf_west_buffer/A`` at 68.5 ps at SS (59.7 ps at FF), flat setup at -0.0 ps at SS and
  sign-off hold at +0.7 ps. Dropped: the pins stay as in top-18b, and the row ``flat-timing`` stays listed with
  these attempts.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Change from top-18b
     - Own drop check, top VDD / VSS
     - Flat slew at SS: ``clk`` entry / ``reg_clk`` entry / ``tck`` entry / worst other
     - Sign-off setup / hold (``--only slack``)
   * - top-18b
     - none
     - 1.840% / 1.543%
     - 59.9 / 71.1 / 52.5 / under 59.9 ps
     - +15.4 / +4.6 ps
   * - top-19
     - strap in the grid
     - 1.580% / 1.571%
     - not read
     - not run (ECO's own reading -30.1 ps)
   * - top-20
     - strap in the grid, clock pins 1.5 um clear
     - not run
     - 68.2 / 61.3 / 61.7 / 67.9 ps (``clk_leaf_west_buffer/A``)
     - +7.8 / +7.9 ps
   * - top-21a
     - strap on the routed layout
     - 1.620% / 1.543%
     - as top-18b (same routes)
     - as top-18b (same routes)
   * - top-21b
     - top-21a, pin wires at the rule's width
     - not run
     - 61.2 / 76.3 / under 60 / under 60 ps
     - not run
   * - top-22
     - top-21a, clock pins 1.5 um clear, entry buffers fixed
     - not run
     - under 60 / 63.1 / 52.6 / 68.5 ps (``clk_leaf_west_buffer/A``)
     - +9.3 / +0.7 ps

Each run built the top from the floorplan (top-21b from its ECO result) on the slice-20 views in a working area
of its own, at four threads; figures come from ``make own-ir-top``, ``make flat-timing`` and ``signoff run
--only slack,electrical`` on that build. top-21a (commit 3a56d78) is the layout of the closing build.

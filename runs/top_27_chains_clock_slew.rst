Top run 27: chain hops and clock slew of the repaired RTL's layout
==================================================================

The layout of the repaired RTL (slice-21 and top-24c, ``top_24_repaired_rtl.rst``) missed two layout targets that
the layout before it had met: top chain 11 had a hop of 46.5 um and slice chain 1 one of 41.1 um on the placed DEF,
against 40 um, and the input of the clock buffer beside each slice copy's macro 0 read 61.9 ps at SS in flat
timing, against 60 ps. Both levels were laid out again from their floorplans with the causes mended in the flow,
as slice-23 and top-27 (slice-22, top-25 and top-26 were tried and dropped earlier). The RTL is that of release
1.4.

Causes and mends
----------------

Chain hops (commit 4b307da). The top's chains were cut and ordered only at global placement. Legalization and
repair then moved ``u_volume_table.read_macro[1]`` by 17 um, and a hop of 31.5 um at stitching became 46.5 um on
the placed DEF. The slice orders its chains again on the legal placement, but its repair there left a hop of
41.1 um to a flop that legalization had put among another chain's flops, and only warned. Now:

- the slice's reorder (``flow/scan/scan_reorder.tcl``, after the placement's repair and again after the tree)
  runs two-opt and then lends or gives flops between chains for every hop over ``SCAN_HOP_LEGAL`` (36 um, 0.9 of
  the limit, which leaves room for the moves of later steps);
- a new hook after the top's placement repair (``flow/top/place_scan.tcl``) traces the top chains on the legal
  placement and does the same inside each stretch of one clock between lockup latches, keeping the stretch's
  ends, the latches and each synchronizer's two stages together, and writes the chain report again;
- two-opt and the lending moved from the top's stitcher into ``flow/scan/scan_order.tcl``; the lending can now
  also give a stray flop to the chain around it, and goes on to the next hop where one cannot be mended.

On slice-21's and top-24c's placements these took the longest hops from 41.1 to 32.0 um and from 46.5 to 38.7 um.

Clock slew in the slice (commit ba3e32c). The slice's ECO enlarged clock buffers on the router's extraction for
timing, which read 52.4 ps at ``clkbuf_macro_0/A``. OpenROAD's extraction of the same DEF with coupling, which flat
timing and the tile's sign-off use, read 62.0 ps there (61.9 ps in flat timing). The ECO now extracts the routed
DEF with ``scripts/extract_spef.tcl`` and judges every clock pin on that SPEF against 55 ps.

slice-23
--------

Stitched with a longest hop of 27.6 um, reordered on the legal placement at 32.0 um and after the tree at
31.2 um; the placed DEF reads 30.7 um. The ECO read the worst clock pin at 58.3 ps (``clkbuf_macro_5/A``) on the
routed DEF's extraction, enlarged ``clkbuf_macro_rise_5`` twice (BUFx12f to BUFx24), and then read 55.1 ps.
Standalone on the final DEF's extraction the worst clock-buffer input reads 55.7 ps, and ``clkbuf_macro_0/A``
54.6 ps. The whole sign-off passed (``signoff_slice.rst``).

top-27
------

Stitched at global placement with a longest hop of 38.1 um; the new hook found 38.0 um inside a stretch on the
legal placement and took it to 37.3 um (4 of 22 stretches changed), which the placed and the final DEF read
(``check-chains-top``, ``own-chains-top``). The tree, global route (overflow 192) and detailed route are those of
every top-27 variant below; only the ECO stage changed between them, each time from the same routed database,
and each variant was judged by ``signoff run --only slack`` and ``make flat-timing``.

- top-27a, the ECO as in release 1.4: the command's slack check failed setup at -11.8 ps (``nf_ready`` to
  ``u_fetch_final...out_data[17]``, 30 endpoints), flat timing at -12.5 ps, and the flat clock check at 66.3 ps
  on ``clkbuf_3_0_0_reg_clk_entry/A``: the tree builder had left ``clkbuf_2_0_0_reg_clk_entry`` driving a 98 um
  wire. The third round had kept a hold buffer on that endpoint at +5.8 ps on its own timing. Its session read
  the constraints before the extraction, so the input budgets took as reference the register nearest the mean
  clock arrival on unrouted wires, 6 ps earlier than on the routed ones.
- top-27b (commit 20193c7): the ECO rounds read the extraction first and enlarge clock buffers whose loads see
  more than 55 ps (``clkbuf_0_reg_clk_entry`` to BUFx16f, ``clkbuf_2_0_0_reg_clk_entry`` to BUFx24); the third
  round keeps 9 ps of setup. The clock check passed; setup failed at -15.1 ps (command) and -13.2 ps (flat) on
  ``nf_ready`` to ``out_valid``, because the second round, at +7.1 ps, stopped without repairing as setup and
  hold were both above zero.
- top-27c (commit 2daa180): a round stops early only with both margins met. -12.4 ps (command, 8 endpoints),
  -11.0 ps (flat), on the same path. The flow's repairs had left ``nf_ready`` without a port buffer since the
  placement, and the third round put one back after every repair, costing those paths some 15 ps.
- top-27d (commit 848abaf): the first round puts port buffers back before its repairs and holds every port
  buffer through them. Flat -10.7 ps on ``fill_data[170]`` behind an HB1xp67 that the hold kept from growing.
- top-27e (commit 363f345): only the buffers put back are held. -2.0 ps (command, 3 endpoints), -2.5 ps (flat).
- top-27f (commit d49af41, a third general round before the window): -12.1 ps (command), -9.6 ps (flat) on ``fill_data[170]``
  through three BUFx2 RVT buffers, which the window had no edit for.
- top-27g (commit 55480dc, the window swaps RVT cells of a missing input path for SLVT twins): -2.3 ps (command), -0.9 ps
  (flat), on ``nf_ready`` to ``out_valid``; top-27h (larger drives), top-27i (window setup margin 15 ps) and
  top-27j (endpoints taken on paths from the data inputs) left that path as it was: it is SLVT throughout, and
  any larger gate made it slower on the window's timing, where it read +4.9 ps with 41 ps of hold.
- top-27k (commit a210cf4): the register took a late clock buffer of its own (BUFx4, 35 ps). Flat setup passed at +4.3 ps, but
  the register's clock pin read 669.2 ps of insertion against 650 ps.
- top-27l (commit 5b50de5): the register moves instead to the latest of the clock script's late buffers within 25 um that keeps
  its clock pin under 640 ps on the window's timing: ``out_valid`` from ``clkbuf_late_2`` to ``clkbuf_late_33``
  (setup +4.9 to +9.4 ps, clock pin 630.3 to 638.3 ps on the window's timing, one hold buffer on its scan input),
  and ``read_select`` from ``clkbuf_late_0`` to ``clkbuf_late_28``. Flat timing passed (setup +2.9 ps at SS,
  hold +4.4 ps at FF, insertion 637.6 ps, every clock-tree pin within 55.7 ps). This is the closing build.

The window, as top-27l runs it: 16 hold buffers off input paths that missed 15 ps of setup, 15 RVT cells to
SLVT, two registers on a later late buffer and one hold buffer on a scan input; the router left no violation.
The offset list of the sign-off configuration still matches: both moved registers stay behind a
``clkbuf_late_*`` buffer.

Results
-------

.. list-table::
   :header-rows: 1

   * - Variant
     - Command's slack check, setup at SS
     - Flat setup at SS
     - Flat clock check
   * - top-27a
     - -11.8 ps
     - -12.5 ps
     - fails: 66.3 ps at ``clkbuf_3_0_0_reg_clk_entry/A``
   * - top-27b
     - -15.1 ps
     - -13.2 ps
     - passes (55.7 ps)
   * - top-27c
     - -12.4 ps
     - -11.0 ps
     - passes
   * - top-27d
     - not run
     - -10.7 ps
     - passes
   * - top-27e
     - -2.0 ps
     - -2.5 ps
     - passes
   * - top-27f
     - -12.1 ps
     - -9.6 ps
     - passes
   * - top-27g
     - -2.3 ps
     - -0.9 ps
     - passes
   * - top-27i (27h and 27j the same on this path)
     - not run
     - -0.9 ps
     - passes
   * - top-27k
     - not run
     - +4.3 ps
     - fails: insertion 669.2 ps against 650 ps
   * - top-27l
     - whole run, ``signoff_top.rst``
     - +2.9 ps (hold +4.4 ps at FF)
     - passes (55.7 ps, insertion 637.6 ps)

The flow's own report on the routed top (``runs.csv``), on the router's extraction, reads top-27l at +1.1 ps setup
and -7.4 ps hold; the figures of its whole sign-off are in ``signoff_top.rst`` and ``flat_timing.rst``.

Top run 16: scan chains
=======================

Each of the top's sixteen scan chains runs from a ``scan_in`` port through a segment of top flops into one
slice chain and leaves at ``scan_out``. The slice chains hold 2,997 or 2,998 flops, so the 11,903 top flops
must be shared out almost evenly for the total lengths to stay within the 2% of the specification (Test,
Scan). The four scan inputs of a slice stand together on its edge facing the spine, at x = 104.2 um for
``u_slice0`` and ``u_slice1`` and x = 331.2 um for ``u_slice2`` and ``u_slice3``.

Cause
-----

Run top-15 stitched the top with the stitcher of ``flow/scan``. It cuts the top flops in proportion to the
chains, first by height and then by width, and into sectors round each slice's pins. It then hands the tiles
that cannot reach their part's pins in steps of the hop limit to a neighbouring part and takes the same weight
back from that part's border. In the part of ``u_slice2`` the weight did not come back, and its four segments
came out at 744, 836, 932 and 464 flops. Two of those segments also ended 69.5 and 97.8 um from the slice pin
at global placement. The lockup latch into the slice, placed halfway, then left hops of 55.6 and 69.7 um after
legalization. From ``make check-chains-top`` on top-15::

    chains 16, lengths 3462 to 3929 (13.49% apart), 28 lockup latches, longest hop 69.7 um
    FAIL chain 9: hop of 55.6 um from u_cpl_premerge.g_skid.u_stage.spare_data[145]$_DFFE_PP_ to scan_lockup_9_3
    FAIL chain 10: hop of 69.7 um from u_fill_router.u_queue.entry[522]$_DFFE_PP_ to scan_lockup_10_1
    FAIL chain lengths 3462 to 3929 differ by 13.49%, over 2.0%

Fix
---

The top's stitcher (``flow/top/scan_stitch.tcl``) now cuts and orders its chains itself. It keeps the
procedures of ``flow/scan`` for the lockup latches, the port buffers, the hop repair and the report, which are
unchanged, so the slice does not rebuild. The cut in proportion stays, without the mend, down to the four
chains of one slice. There the flops are ranked by angle round a middle point just inside the spine from the
pins, and the flops nearest that point are dealt out evenly before the rest is cut into equal weights. Every
chain then has flops next to its pin, which plain sectors of equal weight do not give to the chains along the
slice's edge. The middle point and the share dealt out first are tried at sixteen settings for each slice, and
the deal whose longest hop is shortest, the last one to the pin included, is kept.

Each segment is ordered along a spanning tree of its tiles, from the tile nearest its ``scan_in`` port to the
tile nearest its slice pin, and takes in the branches off each tile on the way. The hop repair of
``flow/scan`` follows. The ports stand at the foot of the west channel, so a segment can only start at the end
of its region nearest them, now 143 to 525 um from the port (216 to 536 um on top-15). The lockup latch into a
slice is placed on the spine's edge at the slice pin, and a latch between clock domains halfway between its two
flops.

Global placement leaves some flops over the SRAMs (20 in this run). In one trial legalization moved one of them
14.7 um, from over bank 1 of the completion buffer to above it, and turned a hop of 28.7 um into one of
41.0 um. The stitcher now moves such flops past the nearest edge of the macro and its 1 um halo before the cut.

The trials started from the same global placement and were checked by ``make check-chains-top`` on the placed
DEF:

.. list-table::
   :header-rows: 1
   :widths: 10 60 12 18

   * - Trial
     - Deal within a slice's part
     - Spread
     - Longest hop
   * - 16a
     - the 8 flops a chain nearest the pins first, the rest in sectors of equal weight round their middle
     - 0.03%
     - 42.8 um (fails), between chain 14's flops at the pin and the rest of it
   * - 16b
     - middle from the nearest 3% of the flops, the nearest 10% to it first
     - 0.03%
     - 36.8 um
   * - 16c
     - sixteen settings, segments ordered from the port's end
     - 0.03%
     - 41.0 um (fails), at the flop moved off bank 1
   * - top-16
     - as 16c, with the flops over the macros moved off first
     - 0.03%
     - 34.5 um

Results
-------

Both runs were built from the floorplan on this branch at four threads. Top-15 there is the branch's starting
point (37aa1c6), and its flow timing equals that of its own record. The timing figures are those of
``build/top/reports`` (SS for setup).

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - top-15
     - top-16
   * - Chain lengths, placed and final
     - 3,462 to 3,929 (13.49%)
     - 3,741 to 3,742 (0.03%)
   * - Longest hop, placed and final
     - 69.7 um
     - 34.5 um
   * - Lockup latches
     - 28
     - 25
   * - Segment wire at global placement
     - 26,287 um
     - 25,766 um
   * - Setup / hold (FF) at placement
     - +11.4 / +1.4 ps
     - +4.6 / +3.8 ps
   * - Setup after the ECO
     - +5.0 ps
     - +3.8 ps
   * - Hold after the ECO, FF / SS
     - +7.4 / +19.5 ps
     - +3.5 / +8.4 ps
   * - Global route overflow
     - 63
     - 109
   * - Router violations
     - 0
     - 0
   * - Cells, SLVT share
     - 58,983, 23.5%
     - 59,223, 26.0%

The chain check of the final DEF (``make own-chains-top``) on top-16::

    chains 16, lengths 3741 to 3742 (0.03% apart), 25 lockup latches, longest hop 34.5 um
    check_chains: PASS

After the ECO the worst setup endpoint is the writeback port stage (``u_wb_final``, +3.8 ps), and the worst
hold path is the input ``fill_data[189]`` into ``u_fill_router.in_data[189]`` (+3.5 ps at FF). That is met,
though below the flow's hold margin of 5 ps. No scan path is among the worst paths of either check. The new
placement moved the clock tree with it (spine arrival 544.9 to 591.3 ps, against 535.8 to 598.0 ps on top-15),
and the slack of the port paths moves with the tree, as it did between the grid trials of top-15.

The final database check (``make final-check-top``) passes on top-16 and lists its setup as pending::

    listed  setup slack -7.3 ps, pending in signoff/pending
    router drc: 0
    setup wns: -7.3
    hold wns: 4.8
    check_final: pass

A report of the worst endpoints on the same extracted database names them:

======================  =========================================================
Endpoint                Slack
======================  =========================================================
``fill_ready`` output   -7.3 ps, setup at SS
``u_wb_final`` stage    -1.4 ps, setup at SS (``entry_valid[0]``)
``u_fill_router``       +4.8 ps, hold at FF (``in_data[189]``, from ``fill_data``)
``u_regport``           +14.6 ps, hold at FF, the worst scan input in ``reg_clk``
======================  =========================================================

The lockup latches' paths in ``reg_clk`` keep more than 2.3 ns of setup slack. The database of top-15 was
replaced before this check ran, so it has no top-15 figure here. Its whole sign-off read -3.5 ps at the
``fill_data`` inputs.

On the final netlist of top-16 the chain flush (``make flush-top``) shifted through all sixteen chains at the
lengths of the new report, and ``make equiv-top`` found the netlist equivalent to the RTL with ``scan_en`` held
at 0::

    chain 0 length 3741 checked 257 wrong 0 unknown 0
    chain 15 length 3742 checked 256 wrong 0 unknown 0
    scan flush PASS: 16 chains

Not checked
-----------

The whole sign-off did not run on top-16, and neither did CI. The project has a load, capture and unload run
for the slice only (``make capture-slice``), whose netlist this change does not touch, so none ran at the top.
The slice's stage keys are absent in this build, so ``make flush-top`` took the slice's final netlist by name
(``GATES_SLICE_NETLIST=build/slice/final.v``). Hold at FF after the ECO fell by 3.9 ps on an input path, which
the sign-off timing has not yet seen.

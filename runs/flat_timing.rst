Flat timing across the levels
=============================

Closing build (slice-23 and top-27l)
------------------------------------

The ``flat-timing`` step on the layouts with the chain hops and the clock slew mended
(``top_27_chains_clock_slew.rst``), at commit 5b50de5, whose layout inputs are those of 86c2f02. Both parts
passed::

    mode     corner setup WNS ps   setup TNS ps  hold WNS ps    hold TNS ps   across setup    across hold
    func     slow           2.9            0.0         12.8            0.0            8.6           66.8
    func     fast         110.4            0.0          4.4            0.0          204.0           45.1
    shift    slow        1703.0            0.0         12.8            0.0         1703.0           66.8
    shift    fast        2039.1            0.0          4.4            0.0         2341.1           45.1
    flat_slack: PASS
    mode     insertion   sinks  in slice registers    slices     spine
    func         637.6   59793      53.1      29.4      55.9      39.8
    func at slow: clock clk, 64391 pins, worst slew 55.7 ps at u_slice0/clkbuf_macro_5/A, limit 60.0 ps
    func at slow: clock reg_clk, 214 pins, worst slew 54.3 ps at clkbuf_1_0_0_reg_clk_entry/A, limit 60.0 ps
    func at slow: clock tck, 172 pins, worst slew 50.2 ps at clkbuf_0_tck_entry/A, limit 60.0 ps
    flat_clocks: PASS

The capture and bist modes read as func. The worst clock-tree pin at SS is the input of the clock buffer beside
the slice's macro 5 (55.7 ps in each copy), whose driver the slice's ECO enlarged twice on the routed DEF's
extraction; the pin beside macro 0, 61.9 ps on top-24c, reads 54.6 ps. The clock repeaters see 36.5 ps (``clk``),
36.1 ps (``reg_clk``) and 38.8 ps (``tck``). The highest insertion, 637.6 ps, is at ``u_fetch_final``'s
``out_valid``, which the ECO's last round moved to a later late buffer.

Closing build (slice-21 and top-24c)
------------------------------------

The ``flat-timing`` step on the layouts of the repaired RTL (``top_24_repaired_rtl.rst``), at commit 255f0f3, ran
in 213 s. The slack part passed, and the clock part failed at one pin inside the slice, which
``signoff/pending`` lists (``flat-timing``)::

    mode     corner setup WNS ps   setup TNS ps  hold WNS ps    hold TNS ps   across setup    across hold
    func     slow           4.4            0.0         10.7            0.0            4.4           64.6
    func     fast         109.5            0.0          3.8            0.0          203.5           49.4
    shift    slow        1687.0            0.0         10.7            0.0         1687.0           64.6
    shift    fast        2038.2            0.0          3.8            0.0         2346.5           49.4
    flat_slack: PASS
    mode     insertion   sinks  in slice registers    slices     spine
    func         626.5   59794      55.0      30.7      62.8      50.2
    func at slow: clock clk, 64422 pins, worst slew 61.9 ps at u_slice0/clkbuf_macro_0/A, limit 60.0 ps
    func at slow: clock reg_clk, 203 pins, worst slew 54.0 ps at clkbuf_1_0_0_reg_clk_entry/A, limit 60.0 ps
    func at slow: clock tck, 174 pins, worst slew 55.7 ps at clkbuf_0_tck_entry/A, limit 60.0 ps
    FAIL  func at slow: slew 61.9 ps at u_slice0/clkbuf_macro_0/A, limit 60.0
    flat_clocks: FAIL

The capture and bist modes read as func, and the failing pin is the same in each of the four slice copies and
every mode at SS. It is the input of the clock buffer beside the slice's macro 0, fed across the macro, which the
slice's ECO read at 52.4 ps on its own extraction. Every pin of the top's own trees is within 55.7 ps, the clock
repeaters see 35.2 ps (``clk``), 36.8 ps (``reg_clk``) and 40.0 ps (``tck``), and the insertion stays 23.5 ps
under the 650 ps limit.

Closing build (slice-20 and top-23e)
------------------------------------

The ``flat-timing`` step of the closing ``make signoff`` of commit deb47b4, run as before, passed both parts, with
the clock pins' repeaters and the trunk's leaf repeaters of ``top_23_clock_repeaters.rst``. The same step of the
closing ``make signoff`` of commit acdf139, on the same layouts, passed in 135 s with every figure below unchanged::

    mode     corner setup WNS ps   setup TNS ps  hold WNS ps    hold TNS ps   across setup    across hold
    func     slow           9.4            0.0         11.2            0.0           18.9           74.5
    func     fast         109.9            0.0          7.3            0.0          215.7           54.0
    shift    slow        1703.2            0.0         11.2            0.0         1773.7           74.5
    shift    fast        2038.6            0.0          7.3            0.0         2358.7           54.0
    flat_slack: PASS
    mode     insertion   sinks  in slice registers    slices     spine
    func         621.0   59787      50.5      36.6      50.8      45.5
    func at slow: clock clk, 64809 pins, worst slew 55.8 ps at u_slice0/clkbuf_2_2__f__012771_/A, limit 60.0 ps
    func at slow: clock reg_clk, 203 pins, worst slew 56.1 ps at clkbuf_1_0_0_reg_clk_entry/A, limit 60.0 ps
    func at slow: clock tck, 166 pins, worst slew 52.7 ps at clkbuf_0_tck_entry/A, limit 60.0 ps
    flat_clocks: PASS

The capture and bist modes read as func. The insertion grew by 42.9 ps with the two added stages and stays 29 ps
under the 650 ps limit.

Closing build (slice-20 and top-18b)
------------------------------------

The ``flat-timing`` step of the closing ``make signoff`` (commit ad22858) read the final netlist of the top with
four copies of the slice's final netlist, each level's parasitics now from OpenROAD's extraction of its final DEF
(``scripts/extract_spef.tcl``), as the sign-off timing's are made, and the top's constraints of each mode, one mode
and corner in each run of the timer. The slack part passed and the clock part failed at one pin, which
``signoff/pending`` lists (``flat-timing``)::

    mode     corner setup WNS ps   setup TNS ps  hold WNS ps    hold TNS ps   across setup    across hold
    func     slow          13.0            0.0         19.1            0.0           22.3           82.1
    func     fast         113.7            0.0          7.0            0.0          206.9           57.0
    shift    slow        1941.7            0.0         19.1            0.0         2107.8           82.1
    shift    fast        2042.4            0.0          7.0            0.0         2349.9           57.0
    capture  slow          13.0            0.0         19.1            0.0           22.3           82.1
    capture  fast         113.7            0.0          7.0            0.0          206.9           57.0
    bist     slow          13.0            0.0         19.1            0.0           22.3           82.1
    bist     fast         113.7            0.0          7.0            0.0          206.9           57.0
    flat_slack: PASS
    mode     insertion   sinks  in slice registers    slices     spine
    func         578.1   59787      50.5      36.6      52.9      41.4
    func at slow: clock clk, 64447 pins, worst slew 59.9 ps at clk_trunk_entry_buffer/A, limit 60.0 ps
    func at slow: clock reg_clk, 206 pins, worst slew 71.1 ps at reg_clk_entry_buffer/A, limit 60.0 ps
    func at slow: clock tck, 170 pins, worst slew 52.5 ps at tck_entry_buffer/A, limit 60.0 ps
    FAIL  func at slow: slew 71.1 ps at reg_clk_entry_buffer/A, limit 60.0
    flat_clocks: FAIL

Setup +13.0 ps at SS and hold +7.0 ps at FF in every functional mode (-24.1 ps and +7.4 ps on the last closing
build), insertion 578.1 ps (limit 650), skew within a slice over every sink 50.5 ps (60), across slices 52.9 ps
(120), spine to the slices' ports 41.4 ps. The clock slew at every tree pin is within 60 ps at both corners but at
the ``reg_clk`` entry buffer, 71.1 ps at SS (57.4 ps at FF); shift, capture and bist read the same.

Closing build of the last release (slice-19 and top-17i)
--------------------------------------------------------

The closing build (slice-19 and top-17i, commit 7190e46) was read by ``make flat-timing``: the final netlist of
the top with four copies of the slice's final netlist, each level's SPEF extracted from its final database, and
the top's constraints of each mode, one mode and corner in each run of the timer. Insertion and skew are late,
derated arrivals at SS.

::

    mode     corner setup WNS ps   setup TNS ps  hold WNS ps    hold TNS ps   across setup    across hold
    func     slow         -24.1         -134.7         12.5            0.0            2.9           68.2
    func     fast         110.2            0.0          7.4            0.0          193.8           49.6
    shift    slow        1904.7            0.0         12.5            0.0         2127.7           68.2
    shift    fast        2038.9            0.0          7.4            0.0         2336.8           49.6

    mode     insertion   sinks  in slice registers    slices     spine
    func         613.4   59787      55.0      40.2      56.8      35.7
    FAIL  func at slow: slew 83.5 ps at clk_trunk_entry_buffer/A, limit 60.0
    FAIL  func at slow: slew 61.0 ps at clk_trunk_west_buffer/A, limit 60.0
    FAIL  func at slow: slew 77.0 ps at reg_clk_entry_buffer/A, limit 60.0
    FAIL  func at slow: slew 67.6 ps at tck_entry_buffer/A, limit 60.0

Capture and bist read as func. Against top-15 the clock targets now hold but for four pins: insertion 613.4 ps
(limit 650), skew within a slice 55.0 ps over every sink (75.6 ps, limit 60), across slices 56.8 ps (78.0, limit
120), spine to slice port registers 35.7 ps (52.8). The slew misses, 228 pins up to 149.2 ps on top-15, are now
the first buffer after each clock pin and the trunk's west stage, at the end of the 130 um of wire under the
southern slice that the pins' ``BUFx8`` driver cannot make fast enough (``top_17_clock_and_grid.rst``). Setup
misses by 24.1 ps at SS on ``fill_data`` into the fill router's input registers, as in the top's own timing.

The record of top-15 follows.

The project's flat-timing check (``make flat-timing``) read the final netlist of run
top-15 with four copies of the final netlist of the slice in the same build (the
layout of run slice-18), each level's SPEF extracted from its final database, and the
top's constraints of each mode, one mode and corner in each run of the timer. It ran as a step of the
whole sign-off at commit 12b8a0d. Insertion and skew are late, derated arrivals at SS.

::

    mode     corner setup WNS ps   setup TNS ps  hold WNS ps    hold TNS ps   across setup    across hold
    func     slow          -9.2         -298.6         19.5            0.0           25.8           72.4
    func     fast          96.5            0.0          7.4            0.0          203.9           51.5
    shift    slow        1919.5            0.0         19.5            0.0         2098.4           72.4
    shift    fast        2025.2            0.0          7.4            0.0         2346.9           51.5
    capture  slow          -9.2         -298.6         19.5            0.0           25.8           72.4
    capture  fast          96.5            0.0          7.4            0.0          203.9           51.5
    bist     slow          -9.2         -298.6         19.5            0.0           25.8           72.4
    bist     fast          96.5            0.0          7.4            0.0          203.9           51.5

::

    mode     insertion   sinks  in slice registers    slices     spine
    func         609.5   59787      75.6      35.5      78.0      52.8
    shift        609.5   59787      75.6      35.5      78.0      52.8
    capture      609.5   59787      75.6      35.5      78.0      52.8
    bist         609.5   59787      75.6      35.5      78.0      52.8
    func at slow: clock clk, 64551 pins, worst slew 149.2 ps at u_wb_east.g_skid.u_stage.spare_data[308]$_DFFE_PP_/CLK, limit 60.0 ps
    func at slow: clock reg_clk, 204 pins, worst slew 80.7 ps at clkbuf_0_reg_clk/A, limit 60.0 ps
    func at slow: clock tck, 164 pins, worst slew 83.4 ps at clkbuf_0_tck/A, limit 60.0 ps
    func at fast: clock clk, 64551 pins, worst slew 134.6 ps at u_slice0/clkbuf_macro_0/A, limit 60.0 ps
    func at fast: clock reg_clk, 204 pins, worst slew 48.1 ps at clkbuf_0_reg_clk/A, limit 60.0 ps
    func at fast: clock tck, 164 pins, worst slew 49.6 ps at clkbuf_0_tck/A, limit 60.0 ps
    shift at slow: clock clk, 64551 pins, worst slew 149.2 ps at u_wb_east.g_skid.u_stage.spare_data[308]$_DFFE_PP_/CLK, limit 60.0 ps
    shift at slow: clock reg_clk, 204 pins, worst slew 80.7 ps at clkbuf_0_reg_clk/A, limit 60.0 ps
    shift at slow: clock tck, 164 pins, worst slew 83.4 ps at clkbuf_0_tck/A, limit 60.0 ps
    shift at fast: clock clk, 64551 pins, worst slew 134.6 ps at u_slice0/clkbuf_macro_0/A, limit 60.0 ps
    shift at fast: clock reg_clk, 204 pins, worst slew 48.1 ps at clkbuf_0_reg_clk/A, limit 60.0 ps
    shift at fast: clock tck, 164 pins, worst slew 49.6 ps at clkbuf_0_tck/A, limit 60.0 ps
    capture at slow: clock clk, 64551 pins, worst slew 149.2 ps at u_wb_east.g_skid.u_stage.spare_data[308]$_DFFE_PP_/CLK, limit 60.0 ps
    capture at slow: clock reg_clk, 204 pins, worst slew 80.7 ps at clkbuf_0_reg_clk/A, limit 60.0 ps
    capture at slow: clock tck, 164 pins, worst slew 83.4 ps at clkbuf_0_tck/A, limit 60.0 ps
    capture at fast: clock clk, 64551 pins, worst slew 134.6 ps at u_slice0/clkbuf_macro_0/A, limit 60.0 ps
    capture at fast: clock reg_clk, 204 pins, worst slew 48.1 ps at clkbuf_0_reg_clk/A, limit 60.0 ps
    capture at fast: clock tck, 164 pins, worst slew 49.6 ps at clkbuf_0_tck/A, limit 60.0 ps
    bist at slow: clock clk, 64551 pins, worst slew 149.2 ps at u_wb_east.g_skid.u_stage.spare_data[308]$_DFFE_PP_/CLK, limit 60.0 ps
    bist at slow: clock reg_clk, 204 pins, worst slew 80.7 ps at clkbuf_0_reg_clk/A, limit 60.0 ps
    bist at slow: clock tck, 164 pins, worst slew 83.4 ps at clkbuf_0_tck/A, limit 60.0 ps
    bist at fast: clock clk, 64551 pins, worst slew 134.6 ps at u_slice0/clkbuf_macro_0/A, limit 60.0 ps
    bist at fast: clock reg_clk, 204 pins, worst slew 48.1 ps at clkbuf_0_reg_clk/A, limit 60.0 ps
    bist at fast: clock tck, 164 pins, worst slew 49.6 ps at clkbuf_0_tck/A, limit 60.0 ps

Setup misses in func, capture and bist lie on the top's north inputs (``wb_ready`` at
17 of the 20 worst endpoints, ``fill_data`` at the rest), not on paths across the
slice boundary, which have +25.8 ps at SS. Hold passes in every mode, shift included
(+19.5 ps at SS, +7.4 ps at FF), since the shift-mode cut of the functional crossings
between ``reg_clk`` and ``clk``. Skew within a slice is 75.6 ps with its SRAMs, which
the slice's tree clocks about 30 ps early on purpose, and 35.5 ps over its registers
alone, so the limit of 60 ps is missed as measured with the SRAMs. Clock pins over the
60 ps slew limit remain in every mode and at both corners, the worst at the writeback
skid registers (149.2 ps at SS) and the slices' SRAM clock buffers.

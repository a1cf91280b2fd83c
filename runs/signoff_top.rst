Whole sign-off of the top
=========================

Whole run of commit 49890a8 (top-27l), the closing verdict
----------------------------------------------------------

``make signoff-top SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` at commit 49890a8 on the same top-27l over slice-23 as
the stopped run below: the commits after 86c2f02 change documents and records only, and ``make final-slice
views-slice final-top`` found every stage current. The run took 70 minutes, wrote the record (``runs/signoff.csv``)
and ended as follows::

    PASS  routing      6 of 6 items passed, 1296 s
    PASS  power        5 of 5 items passed, 1584 s
    PASS  gatesim      24 of 24 items passed, 1596 s
    OPEN  ir           0 of 2 items passed, 1784 s
            fail drop/VDD: 4.5681 % (at most 1.8), 32 mV at u_slice3 (345.261, 260.733) [open: tool: the command c ...
            fail drop/VSS: 4.512 % (at most 1.8), 31.6 mV at u_slice1 (118.077, 261.117) [open: tool: the command ...
    PASS  mutants      2 of 2 items passed, 3605 s
    PASS  clocks       44 of 44 items passed, 3613 s
    PASS  drc          3 of 3 items passed, 4188 s
            note: the deck ran on 304 of the die's 1518 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN vmap_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

The other passes of the run: lock, size, structure, placement, grid, design, crossings, bench, equiv, coverage,
rtl, macros, parasitics, electrical, corners, slack, lvs, exceptions, constrained, sdc. The ir row was run again
with the same version of the command (1.6d) and reads as in the stopped run, so it stays on its ``tool:`` row.

Figures of top-27l from this run: setup +1.9 ps at SS, +80.9 at TT, +123.9 ps at FF in func, capture and bist,
+1709.0 ps at SS in shift (an output port; +1761.5 ps between registers); hold +2.9 ps at FF, +6.0 at TT, +11.3 ps
at SS in every mode; power 343.0 mW on the workload at TT; clock slew 34.5 ps (TT), skew 59.2 ps, port skew
23.4 ps; DRC 0 violations in the 304 windows that the deck ran; coverage 99.29% of lines and 99.25% of branches;
mutants 27 of 30 and 17 of 20 control mutants caught, the survivors those of the table in ``tb/README.rst``
(``vmap_sram_256x128.sv:65``, ``vmap_bank_overwrite.sv:119``, ``vmap_top_regfile.sv:186``; control
``vmap_bank.sv:700``, ``vmap_bank_command.sv:47``, ``vmap_slice.sv:315``).

``make bist-power-top`` then read this run's report and passed: the memory-test run draws 327.06 mW against the
signed-off 343.03 mW, 4.7% under it. ``make own-checks-top`` then ran whole and passed its seven checks, with the
figures of the stopped run below (own drop at 1.557% / 1.520% for the top, 2.532% / 2.576% for the tile). The
local run of ``.ci/run`` on a clean checkout of commit 4b05079 passed its 41 steps in 54 minutes, and its final
DEFs of both levels are byte-identical to the build's.

Closing run of commit 86c2f02 (top-27l), stopped in its DRC to land
-------------------------------------------------------------------

``make signoff-top SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record`` at commit 86c2f02 on top-27l over slice-23
(``top_27_chains_clock_slew.rst``), beside the local run of ``.ci/run``, the own checks and the gate-level runs.
After 100 minutes it had passed 24 checks and left ir open on its ``tool:`` row, and was in its DRC (144 of 304
windows done) and mutant runs, with ``levels`` and ``goals`` still to come, when it was stopped to land the
work. The run reached no verdict and wrote no record::

    PASS  crossings    16 of 16 items passed, 257 s
    PASS  equiv        6 of 6 items passed, 964 s
    PASS  lvs          7 of 7 items passed, 1212 s
    PASS  coverage     3 of 3 items passed, 1796 s
    PASS  electrical   25 of 25 items passed, 2024 s
    PASS  slack        84 of 84 items passed, 2028 s
    PASS  power        5 of 5 items passed, 2096 s
    OPEN  ir           0 of 2 items passed, 2360 s
            fail drop/VDD: 4.5681 % (at most 1.8), 32 mV at u_slice3 (345.261, 260.733) [open: tool: ...]
            fail drop/VSS: 4.512 % (at most 1.8), 31.6 mV at u_slice1 (118.077, 261.117) [open: tool: ...]
    PASS  routing      6 of 6 items passed, 3429 s
    PASS  gatesim      24 of 24 items passed, 3612 s
    PASS  clocks       44 of 44 items passed, 4671 s
    PASS  exceptions   3 of 3 items passed, 4671 s
    PASS  constrained  33 of 33 items passed, 4672 s
    PASS  sdc          40 of 40 items passed, 4675 s

The other passes of the run: lock, size, placement, structure, grid, design, rtl, bench, parasitics, corners,
macros. The command's mutant check alone (``make mutants-top``, in the local run of ``.ci/run`` on a clean
checkout of the same commit) passed: 27 of 30 and 17 of 20 control mutants caught, the survivors those of
``tb/README.rst``; the same run's coverage check read 99.29% of lines and 99.25% of branches. The DRC was not
run to its end on top-27l; the router reported no violation on any of its routing steps.

Figures of top-27l from the run's timing reports: setup +1.9 ps at SS, +80.9 at TT, +123.9 ps at FF in func,
capture and bist, +1709.0 ps at SS in shift; hold +2.9 ps at FF, +6.0 at TT, +11.3 ps at SS in every mode. The
static drop at the slices' current nodes reads as on every layout since top-18b (4.57% on VDD, 4.51% on VSS), and
the top's own nodes read at most 1.47% on VDD and 1.46% on VSS.

The other steps on the same build: ``flat-timing`` passed (``flat_timing.rst``); the top's own checks, run one by
one (``make own-vt-top own-hold-top own-channels-top own-chains-top own-exceptions-top own-ir-top``), passed:
SLVT 23.40%, hold buffers 2.45%, ten channels of at most 12 um, 16 chains of 3,739 to 3,744 flops with the
longest hop 37.3 um, 675 offset registers all behind ``clkbuf_late_*`` buffers, the drop check at 1.557% on VDD
and 1.520% on VSS for the top and 2.532% / 2.576% for the tile at 1.25 times peak. ``bist-power-top``, which
reads the top's sign-off report, was not run. ``own-checks-slice`` passed, its memory-test power 3.3% under the
workload's. ``gates`` passed in 18 minutes.

Closing run of commit 255f0f3 (top-24c)
---------------------------------------

``make signoff-top SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`` (through ``scripts/run_steps.sh``) at commit 255f0f3 on
top-24c, the layout of the repaired RTL with the ECO's third round putting a buffer back on ``nf_ready``
(``top_24_repaired_rtl.rst``), over slice-21. A first whole run on top-24b had failed its electrical check on that
port and was stopped. The run ended as follows::

    PASS  electrical   25 of 25 items passed, 1537 s
    PASS  slack        84 of 84 items passed, 1542 s
    PASS  power        5 of 5 items passed, 1712 s
    OPEN  ir           0 of 2 items passed, 2126 s
            fail drop/VDD: 4.5676 % (at most 1.8), 32 mV at u_slice3 (345.261, 260.733) [open: tool: the command c ...
            fail drop/VSS: 4.5111 % (at most 1.8), 31.6 mV at u_slice1 (118.077, 261.117) [open: tool: the command ...
    PASS  clocks       44 of 44 items passed, 4194 s
    PASS  mutants      2 of 2 items passed, 5088 s
    PASS  drc          3 of 3 items passed, 5923 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN vmap_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Figures of top-24c: setup +2.3 ps at SS, +80.1 at TT, +124.2 ps at FF in func, capture and bist, +1723.6 ps at SS in
shift; hold +1.4 ps at FF, +4.5 at TT, +8.1 ps at SS; power 342.9 mW; clock slew 33.0 ps (TT), skew 81.2 ps, port
skew 21.2 ps; coverage 99.3% of lines and 99.3% of branches; mutants 27 of 30 and 17 of 20 control mutants caught,
the survivors in the table of ``tb/README.rst``. The static drop at the slices' current nodes reads as on every
layout since top-18b, and the top's own nodes read at most 1.50% on VDD and 1.45% on VSS.

The other steps on the same build: ``own-checks-slice`` passed; ``flat-timing`` passed its slack and failed its
clock check at the listed slice pin (``flat_timing.rst``); ``gates`` passed in 1,043 s. The top's own checks ran
one by one on top-24c (``make own-vt-top own-hold-top own-channels-top own-chains-top own-ir-top
own-exceptions-top bist-power-top``, outside ``own-checks-top``, which was stopped to land): SLVT 21.22%, hold
buffers 2.51%, ten channels of at most 12 um, the drop check at 1.630% on VDD and 1.450% on VSS for the top and
2.673% / 2.432% for the tile at 1.25 times peak, the offset and crossing check, and the memory test 4.7% under the
workload's power, all passing; the chain check fails on the listed 46.5 um hop.

Closing run of commit acdf139 (top-23e)
---------------------------------------

``make signoff SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`` in a clean checkout of commit acdf139 built both levels from
synthesis in one invocation: the slice as slice-20 (``signoff_slice.rst``) and the top as top-23e, whose final DEF
is byte for byte that of the closing build of deb47b4 below (no input of the layout changed since). The top's run
took 59 minutes at six parallel checks and ended in SIGNOFF OPEN, with the static drop on its ``tool:`` row as the
only item that did not pass::

    PASS  power        5 of 5 items passed, 817 s
    PASS  slack        84 of 84 items passed, 934 s
    OPEN  ir           0 of 2 items passed, 954 s
            fail drop/VDD: 4.5473 % (at most 1.8), 31.8 mV at u_slice3 (345.261, 260.733) [open: tool: ...]
            fail drop/VSS: 4.4887 % (at most 1.8), 31.4 mV at u_slice1 (118.077, 261.117) [open: tool: ...]
    PASS  gatesim      24 of 24 items passed, 1131 s
    PASS  clocks       44 of 44 items passed, 2500 s
            note: 675 listed registers are not held to the mean arrival
    PASS  mutants      2 of 2 items passed, 3049 s
    PASS  drc          3 of 3 items passed, 3514 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN vmap_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Every figure equals that of the repeated run of top-23e below: setup +11.3 ps at SS, +83.1 at TT, +122.0 ps at FF
in func, capture and bist, +1696.0 ps at SS in shift; hold +6.0 ps at FF, +6.7 at TT, +12.6 ps at SS in every mode;
clock slew 33.7 ps (TT, 12,042 pins), skew 61.0 ps over the top's own registers, port skew 16.6 ps (shift, SS;
13.1 ps in func), insertion 560.6 ps at SS (mean arrival); router and deck DRC 0; coverage 99.2% of lines and 99.1%
of branches; mutants 29 of 30 and 17 of 20 control mutants caught, the survivors those of the repeated run, all in
the table of ``tb/README.rst``. Power reads 341.16 mW (341.23 before), within the record's rounding, so
``runs/signoff.csv`` is unchanged. The static drop at the slices' current nodes reads as in every run since
top-18b; a separate ``signoff run --only power,ir`` on the build of deb47b4, made again before this run, read the
same 4.5473% and 4.4887%. The other steps of the same ``make signoff`` are listed in ``signoff_slice.rst`` and
below.

The other steps of that ``make signoff`` passed, each with the figures of the closing build of deb47b4:
``own-checks-top`` in 1,067 s, with the drop check at 1.586% on VDD and 1.571% on VSS for the top and 2.599% /
2.598% for the tile at 1.25 times peak (limits 1.8% and 3%), SLVT 20.15%, hold buffers 2.19% of cell area,
channels of at most 12 um, 16 chains of 3,740 to 3,743 flops with 27 lockup latches and the longest hop 37.3 um,
and the memory test's power 4.9% under the workload's; ``flat-timing`` in 135 s (``flat_timing.rst``); and
``gates`` in 556 s, with chain flush and load-capture-unload on the routed netlists and the twelve benches on the
top's final netlist (``doc/test.rst``). The whole invocation took 2 hours 22 minutes.

Release run of commit acdf139
-----------------------------

``signoff run signoff/vmap_top.toml --release -j 6`` on the same build, into a folder of its own, after the slice's
release run: 60 minutes, every figure as in the closing run and the record compared against ``runs/signoff.csv``.
The release bars leave no row open, so the static drop on its ``tool:`` row fails there::

    PASS  slack        84 of 84 items passed, 769 s
    PASS  power        5 of 5 items passed, 910 s
    FAIL  ir           0 of 2 items passed, 1139 s
            fail drop/VDD: 4.5473 % (at most 1.8), 31.8 mV at u_slice3 (345.261, 260.733) [open: tool: ...]
            fail drop/VSS: 4.4887 % (at most 1.8), 31.4 mV at u_slice1 (118.077, 261.117) [open: tool: ...]
    PASS  gatesim      24 of 24 items passed, 1325 s
    PASS  clocks       44 of 44 items passed, 2405 s
    PASS  mutants      2 of 2 items passed, 3070 s
    PASS  drc          3 of 3 items passed, 3582 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL vmap_top (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

The mutant draw and its four survivors are those of the closing run.

Closing run (top-23e)
---------------------

``make signoff SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`` in a clean checkout of commit deb47b4 built both levels from
synthesis: the slice as slice-20 (``signoff_slice.rst``) and the top as top-23e, with the clock pins' repeaters and
the stitch's hop repair of ``top_23_clock_repeaters.rst``. Every step ran in that one invocation. The top's run
took 60 minutes at six parallel checks and ended in SIGNOFF FAIL on one register's port skew::

    OPEN  ir           0 of 2 items passed, 1347 s
            fail drop/VDD: 4.5473 % (at most 1.8), 31.8 mV at u_slice3 (345.261, 260.733) [open: tool: ...]
            fail drop/VSS: 4.4887 % (at most 1.8), 31.4 mV at u_slice1 (118.077, 261.117) [open: tool: ...]
    FAIL  clocks       41 of 44 items passed, 2106 s
            fail port_skew/func/SS/clk: 0.035757 ns (at most 0.0357), u_fill_router.in_data[87]$_DFF_P_/CLK at 0.5963, mean 0.5606; 1 of 1065 port registers over
            fail port_skew/capture/SS/clk: (the same)
            fail port_skew/bist/SS/clk: (the same)
    SIGNOFF FAIL vmap_top (not signed off): 27 passed; failed: clocks; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

The register is one of the 675 that the north inputs reach, which ``flow/top/cts.tcl`` clocks one buffer after
their leaf so that the north pins' wires fit the input budgets (``top_18_north_inputs.rst``); this one has a late
buffer of its own (``clkbuf_late_34``, BUFx12f). The sign-off command takes such registers as offset registers when
the configuration lists them (``[[timing.offset]]``, registers clocked apart for pin timing), and the
configuration had not listed them. Commit 786626b lists the 675 by name, with the reason. The clock check alone on
the same layout (``signoff run --only clocks`` in the working area of top-23e) then passed 44 of 44, with the note
that 675 listed registers are not held to the mean arrival.

The other steps of the same ``make signoff`` passed: ``own-checks-top`` with the drop check at 1.586% on VDD and
1.571% on VSS for the top and 2.599% / 2.598% for the tile at 1.25 times peak (limits 1.8% and 3%), SLVT 20.15%,
hold buffers 2.19% of cell area, ten channels of at most 12 um, 16 chains of 3,740 to 3,743 flops with the longest
hop 37.3 um, and the memory test's power 4.9% under the workload's; ``flat-timing`` (``flat_timing.rst``); and
``gates`` in 518 s (``doc/test.rst``).

Repeated run (top-23e, commit 786626b)
--------------------------------------

``make signoff-top SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`` in the same checkout, brought to commit 786626b, whose
only change to an input of the build or of the sign-off since deb47b4 is the list of offset registers, on the same
build::

    PASS  slack        84 of 84 items passed, 777 s
    OPEN  ir           0 of 2 items passed, 1046 s
            fail drop/VDD: 4.5473 % (at most 1.8), 31.8 mV at u_slice3 (345.261, 260.733) [open: tool: ...]
            fail drop/VSS: 4.4887 % (at most 1.8), 31.4 mV at u_slice1 (118.077, 261.117) [open: tool: ...]
    PASS  gatesim      24 of 24 items passed, 1331 s
    PASS  clocks       44 of 44 items passed, 2412 s
            note: 675 listed registers are not held to the mean arrival
    PASS  mutants      2 of 2 items passed, 3191 s
    PASS  drc          3 of 3 items passed, 3706 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN vmap_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Every layout figure equals the first run's: setup +11.3 ps at SS, +83.1 at TT, +122.0 ps at FF in func, capture and
bist, +1696.0 ps in shift; hold +6.0 ps at FF, +6.7 at TT, +12.6 ps at SS; power 341.2 mW; clock slew 33.7 ps (TT),
skew 61.0 ps over the top's own registers, insertion 560.6 ps at SS (mean arrival); router and deck DRC 0;
coverage 99.2% of lines and 99.1% of branches. Port skew over the registers still held to the mean is 16.6 ps. The
mutant draw differs from the first run's, since the configuration changed: 29 of 30 caught (28 of 30 in the
first run), 17 of 20 control mutants in both; every survivor of both draws stands in the survivor table of
``tb/README.rst``. With ``--record`` the record check wrote the figures to ``runs/signoff.csv`` instead of
comparing them; the committed file holds them. The command's core area of the top, 59,703 um2, counts the rows'
bounding box, which now reaches down to the repeater band in the west channel (29,913 um2 before); its die area
and its goals are unchanged. No release run was made on this build.

Closing run (top-21a)
---------------------

``make signoff SIGNOFF_JOBS=6`` in a clean checkout of commit 1fa6d3a built both levels from synthesis: the slice
as slice-20 (every figure of its whole run equal to slice-20's, ``signoff_slice.rst``) and the top as top-21a, the
layout of top-18b with one more VDD strap on M9 at the east end drawn on the routed layout
(``top_19_east_end.rst``). Every step ran in that one invocation. The top's run took 60 minutes at six parallel
checks and ended in SIGNOFF OPEN, with the static drop as the only item that did not pass, on its ``tool:`` row::

    PASS  slack        84 of 84 items passed, 822 s
    PASS  power        5 of 5 items passed, 824 s
    PASS  lvs          7 of 7 items passed, 860 s
    PASS  routing      6 of 6 items passed, 1092 s
    OPEN  ir           0 of 2 items passed, 1132 s
            fail drop/VDD: 4.5461 % (at most 1.8), 31.8 mV at u_slice3 (345.261, 260.733) [open: tool: ...]
            fail drop/VSS: 4.4889 % (at most 1.8), 31.4 mV at u_slice1 (118.077, 261.117) [open: tool: ...]
    PASS  gatesim      24 of 24 items passed, 1310 s
    PASS  clocks       44 of 44 items passed, 2386 s
    PASS  mutants      2 of 2 items passed, 3135 s
    PASS  drc          3 of 3 items passed, 3618 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF OPEN vmap_top (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults

The layout's figures of the run equal those of top-18b (the strap changes no route): setup +15.4 ps at SS, +85.9 at TT,
+126.8 ps at FF in func, capture and bist, +1944.1 ps in shift; hold +4.6 ps at FF, +6.0 at TT, +12.7 ps at SS;
power 341.2 mW; clock slew 33.9 ps (TT), skew 48.7 ps, port skew 32.5 ps, insertion 522.5 ps at SS; router and
deck DRC 0; record 19 of 19 within tolerance; coverage 99.2% of lines and 99.1% of branches; mutants 28 of 30
and 17 of 20 control mutants caught (29 of 30 on top-18b; both survivors, ``vmap_top_regfile.sv:186`` and
``vmap_sram_256x128.sv:65``, stand in the survivor table of ``tb/README.rst`` with the reason no input reaches them). In the voltage files of the drop check, the slice copies' one-point
nodes read as before (4.55% on VDD at ``u_slice3``, 4.49% on VSS at ``u_slice1``), and the top's own nodes now
read at most 1.479% on VDD, at ``u_volume_table.g_macro[1].u_sram.u_macro`` (408.1, 163.2 um), from 1.72% on
top-18b, and 1.446% on VSS (398.0, 183.6 um).

The other steps of the same ``make signoff``: ``own-checks-top`` passed, with the drop check at 1.620% on VDD and
1.543% on VSS for the top and 2.652% / 2.568% for the tile at 1.25 times peak (limits 1.8% and 3%), SLVT 23.99%,
hold buffers 2.24% of cell area, ten channels of at most 12 um, 16 chains of 3,741 to 3,742 flops, and the memory
test's power 324.3 mW, 5.0% under the workload's; ``flat-timing`` ended as listed (the ``reg_clk`` entry buffer at
71.1 ps, ``flat_timing.rst``); ``gates`` passed (``doc/test.rst``).

Release run (top-21a)
---------------------

``signoff run signoff/vmap_top.toml --release -j 6`` on the same build, into a folder of its own, after the
closing run: 66 minutes, every figure as in the closing run, the record 19 of 19 within tolerance, and the drop
failed, since the release bars allow no open row::

    FAIL  ir           0 of 2 items passed, 1299 s
            fail drop/VDD: 4.5461 % (at most 1.8), 31.8 mV at u_slice3 (345.261, 260.733) [open: tool: ...]
            fail drop/VSS: 4.4889 % (at most 1.8), 31.4 mV at u_slice1 (118.077, 261.117) [open: tool: ...]
    PASS  mutants      2 of 2 items passed, 3552 s
    PASS  drc          3 of 3 items passed, 3939 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL vmap_top (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

Closing run of the last release (top-18b)
-----------------------------------------

The closing run is the ``make signoff`` of ``signoff_slice.rst``, in a clean checkout of commit ad22858. It built
the top from synthesis on the slice's views (run top-18b; the ECO in two rounds, ``top_18_north_inputs.rst``), and
the slice's whole run passed. The host's disk then filled, which stopped the shell of the session and with it the
top's run; the disk was cleared of old build areas, and ``make signoff`` was invoked again in the same checkout and
build with the slice's step left out of ``SIGNOFF_STEPS`` (its whole run had passed in this build, and its report
stayed in place for the top's level check and the own checks); the layout steps found their keys current. The top's
run took 64 minutes at six parallel checks, with ``--record``, and ended in SIGNOFF FAIL on the static drop alone::

    PASS  slack        84 of 84 items passed, 781 s
    PASS  power        5 of 5 items passed, 862 s
            note: each vmap_slice counts with the 66.11 mW of its own run
    FAIL  ir           0 of 2 items passed, 1207 s
            fail drop/VDD: 4.5461 % (at most 1.8), 31.8 mV at u_slice3 (345.261, 260.733)
            fail drop/VSS: 4.4889 % (at most 1.8), 31.4 mV at u_slice1 (118.077, 261.117)
    PASS  gatesim      24 of 24 items passed, 1478 s
    PASS  clocks       44 of 44 items passed, 2505 s
    PASS  mutants      2 of 2 items passed, 3240 s
    PASS  drc          3 of 3 items passed, 3855 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF FAIL vmap_top (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record

Drop
----

The partial run of top-18a (``--only slack,ir``, without the slice's report at hand) had read 1.72% / 1.41%, and
the pending row of the drop had been removed on that figure. The whole run counts each slice copy with the 66.1 mW
of its own run, at one node at the copy's centre, and the worst points are those nodes: 4.55% on VDD at
``u_slice3`` and 4.49% on VSS at ``u_slice1`` (``u_slice0`` 4.49%, ``u_slice2`` and ``u_slice3`` 3.99% on VSS).
Every other node of the voltage files, the top's own cells and SRAMs, reads at most 1.72% on VDD, at
``u_volume_table.g_macro[3].u_sram.u_macro`` (449.5, 163.2 um), and 1.45% on VSS (398.0, 183.6 um), within the
top's 1.8%. Inside the outline of ``u_slice3``, 34% of the current times length of the VDD current file runs on the
slice's M6 pin shapes, 36% on M8, 17% on M9 and 10% on M7: the drop that the node reads lies largely on the slice's
own pin shapes and on the path to the single node, which the slice's own run already counts with its current
spread over its cells (0.40%). The row ``vmap_top:ir`` was written after this run with a reason that starts with
``tool:``, and the project's own drop check stands in (``make own-ir-top``, below). The top's whole run was made
again on the same build with that row (section Rerun with the tool row).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - top-17i (last closing run)
     - top-18b (this run)
   * - setup, SS / TT / FF (func, capture, bist)
     - -36.0 / - / - ps
     - +15.4 / +85.9 / +126.8 ps
   * - hold, FF / TT / SS
     - +6.4 / - / +11.3 ps
     - +4.6 / +6.0 / +12.7 ps
   * - static drop, worst node (slice nodes) VDD / VSS
     - 5.44% / 5.18%
     - 4.55% / 4.49%
   * - static drop, the top's own nodes, VDD / VSS
     - -
     - 1.72% / 1.45%
   * - power (workload, TT)
     - 342.9 mW
     - 341.2 mW
   * - clock-pin slew (TT), skew, port skew
     - 37.0 ps, -, 34.1 ps
     - 33.9 ps, 48.7 ps, 32.5 ps
   * - clock arrival at SS: clk / reg_clk / tck
     - -
     - 522.5 / 270.8 / 234.4 ps
   * - gate-level runs, coverage, mutants
     - 24 of 24; 99.2 / 99.1%; 28 of 30, 17 of 20
     - 24 of 24; 99.2 / 99.1%; 29 of 30 (96.7%), 17 of 20 (85%)
   * - DRC, router violations, placed cells
     - 0, 0, 58,209
     - 0, 0, 58,489
   * - die
     - 149,960 um2
     - 149,960 um2 (460 x 326 um, goal at most 155,000)

The surviving mutants are listed in ``tb/README.rst`` with their reasons (``vmap_sram_256x128.sv:65``,
``vmap_bank.sv:697``, ``vmap_bank_command.sv:47``, ``vmap_slice.sv:315``).

Rerun with the tool row
-----------------------

The top's whole run was made again on the same build, from a clean checkout of commit be10142 (the closing
commit with the row ``vmap_top:ir`` added and the final-database check's parasitics changed, no input of the
layout), its build linked to the closing build, with ``signoff run signoff/vmap_top.toml -j 6`` into a folder of
its own. It took 66 minutes::

    OPEN  ir           0 of 2 items passed, 1447 s
    PASS  gatesim      24 of 24 items passed, 1623 s
    PASS  mutants      2 of 2 items passed, 3405 s
    PASS  drc          3 of 3 items passed, 3970 s
    PASS  levels       1 of 1 items passed, 0 s
    FAIL  record       18 of 19 items passed, 0 s
            fail setup_slack_ns: 0.015357, recorded as -0.036042 (within 0.0143)
    SIGNOFF FAIL vmap_top (not signed off): 28 passed; failed: record; open: ir; not applicable: frozen, antenna, rebuilt, faults

Every figure equals the closing run's. The record check compared them with the ``runs/signoff.csv`` of that
checkout, which still held top-17i's setup (-36.0 ps): the closing run's own record of the top, with +15.4 ps,
was committed after that checkout was made (commit daf64df). Against that record the item passes, and the top's
verdict is then SIGNOFF OPEN with only the ``tool:`` row of the drop open; that verdict was not seen in a run.


Closing run of top-17i
----------------------

The closing run is the ``make signoff`` of ``signoff_slice.rst``. It built the top from synthesis on the slice's
views (run top-17e, commit f46dfef), was stopped during the top's sign-off when CI of the same commit showed the
command refusing the clock pins' ``BUFx24`` driver, and went on from the top's layout at commit 7190e46, which
drives those pins with a ``BUFx8`` and carries the bench's bounded leaves (``top_gatesim.rst``). That second part
rebuilt the top (run top-17i) and ran the top's whole sign-off at four layout threads and six parallel checks,
with ``--record``, then the own checks, flat timing and the gate-level step. The slice's run was not repeated,
because nothing of the slice changed, so the top's level check reads the slice's run, which failed on its drop.
The top's run took 74 minutes and ended in SIGNOFF OPEN: 26 checks passed and three are open on the pending
list::

    OPEN  slack        81 of 84 items passed
            fail setup/func/SS: -0.036042 ns (at least 0), fill_data[101] to u_fill_router.in_data[101]$_DFF_P_/D;
            31 of 26535 endpoints miss, by 0.3301 ns in all
    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 5.4406 % (at most 1.8), 38.1 mV at u_slice3 (345.261, 260.733)
            fail drop/VSS: 5.1767 % (at most 1.8), 36.2 mV at u_slice1 (118.077, 261.117)
    PASS  gatesim      24 of 24 items passed
    PASS  clocks       44 of 44 items passed
    PASS  sdc          40 of 40 items passed
    PASS  mutants      2 of 2 items passed
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN vmap_top (not signed off): 26 passed; open: ir, slack, levels; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - top-15 (12b8a0d)
     - top-17i (closing run)
   * - setup, func, capture and bist, SS
     - -3.5 ps at 4 endpoints
     - -36.0 ps at 31 endpoints
   * - hold, every mode, FF / SS
     - +7.4 / +17.8 ps
     - +6.4 / +11.3 ps
   * - clock slew at the clock pins, TT
     - 98.7 ps at 141 pins
     - 37.0 ps
   * - port skew, SS (limit 35.7 ps)
     - 25.0 ps
     - 34.1 ps
   * - static drop VDD / VSS (slices at one node each)
     - 6.33% / 6.01%
     - 5.44% / 5.18%
   * - power (workload, TT)
     - 340.6 mW
     - 342.9 mW
   * - gate-level runs of the final netlist
     - invalidate_fetch failed
     - 24 of 24
   * - coverage, lines / branches
     - 99.2 / 99.1%
     - 99.2 / 99.1%
   * - mutants, all / control
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20
   * - placed cells, cell area
     - 58,983, 8,678 um2
     - 58,209, 8,780 um2

The steps of the closing ``make signoff``, as its step list gives them (a step listed in ``signoff/pending``
reads LISTED, and the whole target passes)::

    signoff final-slice pass 467 s
    signoff views-slice pass 20 s
    signoff final-top pass 427 s
    signoff signoff-slice FAIL 2516 s
    --- after the bench fix and the clock-pin driver (commit 7190e46), the remaining steps
    signoff final-top pass 342 s
    signoff signoff-top pass 4439 s
    signoff own-checks-slice pass 23 s
    signoff own-checks-top LISTED 573 s
    signoff flat-timing LISTED 175 s
    signoff gates pass 860 s

The slice's step failed because its pending list then had no row for its drop, which it now has. Of the own
checks of the top, only the drop check fails (listed); the slice's all pass. The gate-level step (netlist
equivalence of both levels with ``scan_en`` at 0, chain flush, BIST through the TAP, the reset check and the
load-capture-unload run) passed.

The gate-level runs pass because the bench no longer builds leaves past their range (``top_gatesim.rst``). The
clock pins' slew passes at every register, and the four pins after the clock ports that miss 60 ps are listed
under flat timing (``flat_timing.rst``). The setup miss grew with the weaker clock driver, which delays the whole
tree against the input budget's reference by the port wire's slower edge, and the repair did not recover it
(``top_17_clock_and_grid.rst``). The drop is read with each slice's current at one node near its centre. The
project's own drop check, with that current over the slice pins, reads the top's own grid at 2.54% / 2.03% and
the tile at 4.19% / 3.37% at 1.25 times peak (``top_15_own_drop.rst``).

The CI of commit f46dfef failed the top's early sign-off on the driver::

    fail driver/func: clk, reg_clk, tck: BUFx24_ASAP7_75t_R is no mid-size cell (drive 8 at most)

The run of top-15 follows.

The sign-off command ran on every check of ``vmap_top`` at commit 12b8a0d, on the final layout of run top-15 and
the slice views and whole slice run of the same build (``runs/signoff_slice.rst``), at four threads. It took 105
minutes and ended in SIGNOFF FAIL: 24 checks passed, three failed (gatesim, ir, levels) and three are open on
the pending list (slack, clocks, record)::

    PASS  lock         2 of 2 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    16 of 16 items passed
    PASS  lvs          7 of 7 items passed
    OPEN  slack        81 of 84 items passed
            fail setup/func/SS: -0.003497 ns (at least 0), fill_data[51] to u_fill_router.in_data[51]$_DFF_P_/D;
            4 of 26538 endpoints miss, by 0.00675 ns in all
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 6.3254 % (at most 1.8), 44.3 mV at u_slice1 (118.077, 260.733)
            fail drop/VSS: 6.0051 % (at most 1.8), 42 mV at u_slice3 (345.261, 261.117)
    FAIL  gatesim      23 of 24 items passed
            fail final/test=invalidate_fetch: fails from seed1, seed2, seed3, ones: BENCH FAIL
    OPEN  clocks       40 of 44 items passed
            fail slew/func/TT: 98.723 ps (at most 60), u_wb_east.g_skid.u_stage.spare_data[308]$_DFFE_PP_/CLK;
            141 of 12043 pins over
    PASS  drc          3 of 3 items passed
    FAIL  levels       1 of 2 items passed
            fail pending/*: nothing fails under the pending row vmap_top:levels: remove the row
    SIGNOFF FAIL vmap_top (not signed off): 24 passed; failed: gatesim, ir, levels; open: slack, clocks,
    record; not applicable: frozen, antenna, rebuilt, faults

Main figures: setup -3.5 ps at SS, hold +7.4 ps over every mode and corner, power 340.6 mW with each slice at the
66.1 mW of its own run, 39,758 synthesized cells, cell area 8,678 um2, 1,132 excepted endpoints.

The project's steps after it ran on the same build: the own checks of both levels (all passed but the top's
chain check, which is listed) and flat timing (``flat_timing.rst``). The gate-level step stopped at once, because
the scan stitcher's error-message change (3ccf63d) had expired the slice's placement key in this build. ``make
gates`` then ran on the CI build of the same commit and passed.

The figures were then recorded in ``runs/signoff.csv`` by a run of the checks that make them (bench, design,
size, placement, routing, power, slack, exceptions, constrained) with ``--record`` on the same layout, which gave
the same figures, so the pending row for the record was taken off.

The levels failure is the pending row for the slice's run, which this build now passes, so the row was taken
off. The memory-test power check of the project ran on the same build and passed: 326.2 mW in the memory test
against the 340.6 mW signed here.

Drop
----

The command counts each slice's power at one node near the slice's centre (the only voltage it reports for
``u_slice1``). From its current file, the M6 supply pins inside the slice outlines carry the largest share of
current times length, so most of the drop read lies on the slice's own pins on the way to that node. The slice's
own run feeds the same pins over all their 24 shapes and reads 0.57%. With the slices' power left out, the
same grid read 2.55% and 3.92% at the east end of the spine (``top_15_power_grid.rst``). A trial with M9 straps
every 10 um, built the same way, read 5.89% and 5.72% with the slices counted, so the bump straps are not what
limits it.

Gate simulation
---------------

The failing run is the final netlist with the RTL slices in the command's simulator. The synthesized netlist
passes the same test from the same four starts. The project's simulator ran the bench (``tb/files.f`` with the
top's RTL replaced by ``build/top/final.v`` and the cell models of the gate-level benches, ``+test=invalidate_fetch``)
from an unknown start and from three random starts (``-initreg random:1`` to ``random:3``) and passed all four,
as did the synthesized netlist. The project's target ``bench-netlist-top``, added after this run and run in CI,
simulates all twelve runs of the bench on the final top netlist from the unknown start, and all passed on this
layout (its bad input, the driver of ``cpl_valid`` cut off, fails ``workload``). Equivalence of the final netlist
against the RTL passes. The difference was not traced further, so the item stays open.

An earlier whole run
--------------------

The first whole run was made on an earlier final top layout of the same flow, between runs top-4 and
top-9, with the slice views of run slice-16, the committed sources of commit
bc263ea and the top configuration as it then stood, at four threads. It took 118
minutes and ended in SIGNOFF FAIL: 17 checks passed, 12 failed. The lock check was
not applicable because the run used a separate checkout. The buffers of the clock
trunk carried their nets' names in that layout, which the netlist reader refuses, so
they were renamed ``NAME_buffer`` in the run's copy of the DEF, as the flow now
names them.

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - Check
     - Finding
     - Since then
   * - structure
     - request bits 127 to 106 unread
     - listed with their reason (reserved)
   * - crossings
     - chain lockups into slice scan inputs, the slices' constant address bits, the
       reset synchronizer's first stage feeding the gates, the TAP's clear between
       the status synchronizer's stages
     - RTL changed for the first stage, the rest listed; not rerun
   * - equiv, rtl
     - the slices' scan inputs differ from synthesis
     - listed as inserted by the layout; not rerun
   * - ir
     - feed points off the die (written for a larger outline)
     - feed points on the 460 x 326 um die's straps; not rerun
   * - gatesim
     - handshake assertions fired from one random start, before reset
     - assertions wait for the first reset; not rerun at the top
   * - mutants
     - 23 of 30 caught (bar 26)
     - 29 of 30 with the later bench (CI)
   * - slack
     - setup -21.6 ps at SS from ``fill_id``; hold -139 ps at SS in shift, register
       port to register file
     - open, listed (setup -34.0 ps on run top-10)
   * - clocks
     - clock-pin slew 89 ps at TT against 60 ps at 55 pins
     - open, listed
   * - constrained
     - scan paths from ``clk`` into ``reg_clk`` flops without a bound
     - bound added where a chain starts in the register port; not rerun
   * - levels, record
     - the slice had no passing run in the same build; no recorded row
     - the slice passes alone (see the slice's record); not rerun

Excerpt of the run's output::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 26 s
    PASS  placement    4 of 4 items passed, 34 s
    FAIL  structure    6 of 7 items passed, 47 s
            fail unread_input: 22 unread inputs not listed under [[allow]] what = "unread_input": req_data[106], req_data[107], req_data[108], req_data[109], req_data[110] and 17 more
    PASS  grid         7 of 7 items passed, 56 s
    PASS  design       14 of 14 items passed, 59 s
    FAIL  crossings    9 of 15 items passed, 608 s
            fail unlisted/func: 195 crossings with no [[crossing]] entry: scan_lockup_10_3 (reg_clk) to u_slice2.scan_in[2] (clk), scan_lockup_11_3 (reg_clk) to u_slice2.scan_in[3] (clk), scan_lockup_
            fail unlisted/capture: 195 crossings with no [[crossing]] entry: scan_lockup_10_3 (reg_clk) to u_slice2.scan_in[2] (clk), scan_lockup_11_3 (reg_clk) to u_slice2.scan_in[3] (clk), scan_lock
            fail unlisted/bist: 195 crossings with no [[crossing]] entry: scan_lockup_10_3 (reg_clk) to u_slice2.scan_in[2] (clk), scan_lockup_11_3 (reg_clk) to u_slice2.scan_in[3] (clk), scan_lockup_
            fail other/rst_n: rst_n, reg_rst_n: matches no crossing that an earlier entry has not taken; see crossings/crossings.tsv (an input that the SDC times as synchronous counts once from names 
            fail reset/rst_n: reg_rst_n to u_reset.u_register_sync.meta: stage 1 of 2 (u_reset.u_register_sync.meta) must feed one flip-flop of its own clock and nothing else, and feeds u_reset.u_regi
            fail synchroniser/u_bist.done: u_bist.done to u_tap.u_status_sync.meta[0]: logic between stage 1 (u_tap.u_status_sync.meta[0]) and u_tap.u_status_sync.q[0] takes u_tap.state[0], u_tap.stat
    FAIL  equiv        5 of 6 items passed, 984 s
            fail macros: 16 of 2670 macro inputs differ from the synthesised netlist: u_slice3/scan_in[0], u_slice3/scan_in[1], u_slice3/scan_in[2], u_slice3/scan_in[3], u_slice2/scan_in[0] and 11 mor
    PASS  lvs          7 of 7 items passed, 1024 s
    PASS  power        5 of 5 items passed, 1114 s
    ERROR ir           0 of 2 items passed, 1115 s
            error drop/VDD: power.sources: ['M9', 487.5, 37.5] lies on no wire of VDD
            error drop/VSS: power.sources: ['M9', 462.5, 12.5] lies on no wire of VSS
    PASS  bench        17 of 17 items passed, 1806 s
    PASS  parasitics   3 of 3 items passed, 1874 s
    PASS  electrical   25 of 25 items passed, 1875 s
    PASS  corners      17 of 17 items passed, 1879 s
    FAIL  slack        78 of 84 items passed, 1880 s
            fail setup/func/SS: -0.021564 ns (at least 0), fill_id[3] to u_fill_router.in_id[3]$_DFF_P_/D; 325 of 26548 endpoints miss, by 1.993 ns in all
            fail hold/shift/SS: -0.13937 ns (at least 0), u_regport.hold_addr[7]$_DFFE_PP_/QN to u_regfile.address[7]$_DFFE_PP_/D; 47 of 26568 endpoints miss, by 4.893 ns in all
            fail hold/shift/TT: -0.12254 ns (at least 0), u_regport.hold_addr[7]$_DFFE_PP_/QN to u_regfile.address[7]$_DFFE_PP_/D; 47 of 26568 endpoints miss, by 4.562 ns in all
            fail hold/shift/FF: -0.11365 ns (at least 0), u_regport.hold_addr[7]$_DFFE_PP_/QN to u_regfile.address[7]$_DFFE_PP_/D; 47 of 26568 endpoints miss, by 4.42 ns in all
            fail setup/capture/SS: -0.021564 ns (at least 0), fill_id[3] to u_fill_router.in_id[3]$_DFF_P_/D; 325 of 26541 endpoints miss, by 1.993 ns in all
            fail setup/bist/SS: -0.021564 ns (at least 0), fill_id[3] to u_fill_router.in_id[3]$_DFF_P_/D; 325 of 26548 endpoints miss, by 1.993 ns in all
    PASS  macros       15 of 15 items passed, 1893 s
    FAIL  rtl          5 of 6 items passed, 1907 s
            fail macros: 16 of 2670 macro inputs differ from the RTL: u_slice3/scan_in[0], u_slice3/scan_in[1], u_slice3/scan_in[2], u_slice3/scan_in[3], u_slice2/scan_in[0] and 11 more
    PASS  routing      6 of 6 items passed, 2067 s
    PASS  coverage     3 of 3 items passed, 2387 s
    FAIL  gatesim      11 of 24 items passed, 2735 s
            fail synth/test=workload: fails from seed3: %Error: vmap_slice_sender.sv:165: Assertion failed in vmap_tb.dut.u_u_slice2.u_fetch_arbiter.u_sender.refused_stays_refused: 'assert' failed.; s
            fail synth/test=one_volume_per_slice: fails from seed3: %Error: vmap_slice_sender.sv:165: Assertion failed in vmap_tb.dut.u_u_slice2.u_fetch_arbiter.u_sender.refused_stays_refused: 'assert
            fail synth/test=slice_fill_rate: fails from seed3: %Error: vmap_slice_sender.sv:165: Assertion failed in vmap_tb.dut.u_u_slice2.u_fetch_arbiter.u_sender.refused_stays_refused: 'assert' fai
            fail synth/test=cold_miss_burst: fails from seed3: %Error: vmap_slice_sender.sv:165: Assertion failed in vmap_tb.dut.u_u_slice2.u_fetch_arbiter.u_sender.refused_stays_refused: 'assert' fai
            fail synth/test=reset_mid_fill: fails from seed3: %Error: vmap_slice_sender.sv:165: Assertion failed in vmap_tb.dut.u_u_slice2.u_fetch_arbiter.u_sender.refused_stays_refused: 'assert' fail
            fail synth/test=invalidate_fetch: fails from seed3: %Error: vmap_slice_sender.sv:165: Assertion failed in vmap_tb.dut.u_u_slice2.u_fetch_arbiter.u_sender.refused_stays_refused: 'assert' fa
            fail synth/test=overwrite_fill_slot: fails from seed3: %Error: vmap_slice_sender.sv:165: Assertion failed in vmap_tb.dut.u_u_slice2.u_fetch_arbiter.u_sender.refused_stays_refused: 'assert'
            fail synth/test=firmware_rebuild: fails from seed3: %Error: vmap_slice_sender.sv:165: Assertion failed in vmap_tb.dut.u_u_slice2.u_fetch_arbiter.u_sender.refused_stays_refused: 'assert' fa
            fail synth/test=resets: fails from seed3: %Error: vmap_slice_sender.sv:165: Assertion failed in vmap_tb.dut.u_u_slice2.u_fetch_arbiter.u_sender.refused_stays_refused: 'assert' failed.; see
            fail synth/test=register_port: fails from seed3: %Error: vmap_slice_sender.sv:165: Assertion failed in vmap_tb.dut.u_u_slice2.u_fetch_arbiter.u_sender.refused_stays_refused: 'assert' faile
            fail synth/test=tap: fails from seed3: %Error: vmap_slice_sender.sv:165: Assertion failed in vmap_tb.dut.u_u_slice2.u_fetch_arbiter.u_sender.refused_stays_refused: 'assert' failed.; see /v
            fail synth/test=bist: fails from seed3: %Error: vmap_slice_sender.sv:165: Assertion failed in vmap_tb.dut.u_u_slice2.u_fetch_arbiter.u_sender.refused_stays_refused: 'assert' failed.; see /
    PASS  exceptions   3 of 3 items passed, 3913 s
    FAIL  constrained  30 of 33 items passed, 3915 s
            fail crossings/func: clk to reg_clk: no bound on the paths to u_regport.hold_wdata[25]$_DFFE_PP_/SI, u_regport.wdata_q[29]$_DFF_P_/SI and 1 more
            fail crossings/capture: clk to reg_clk: no bound on the paths to u_regport.hold_wdata[25]$_DFFE_PP_/SI, u_regport.wdata_q[29]$_DFF_P_/SI and 1 more
            fail crossings/bist: clk to reg_clk: no bound on the paths to u_regport.hold_wdata[25]$_DFFE_PP_/SI, u_regport.wdata_q[29]$_DFF_P_/SI and 1 more
    FAIL  clocks       40 of 44 items passed, 3915 s
            fail slew/func/TT: 89.321 ps (at most 60), u_volume_table.macro_bist[32]$_DFF_P_/CLK; 55 of 12047 pins over
            fail slew/shift/TT: 89.321 ps (at most 60), u_volume_table.macro_bist[32]$_DFF_P_/CLK; 55 of 12047 pins over
            fail slew/capture/TT: 89.321 ps (at most 60), u_volume_table.macro_bist[32]$_DFF_P_/CLK; 55 of 12047 pins over
            fail slew/bist/TT: 89.321 ps (at most 60), u_volume_table.macro_bist[32]$_DFF_P_/CLK; 55 of 12047 pins over
    PASS  sdc          40 of 40 items passed, 3922 s
    FAIL  mutants      1 of 2 items passed, 6370 s
            fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent); see /var/cache/lechwe/snap1/signoff/top-1/mutants/mutants.csv
    PASS  drc          3 of 3 items passed, 7072 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail vmap_slice: no run of its own has judged this GDS; see 'signoff help levels'
    PASS  goals        2 of 2 items passed, 0 s

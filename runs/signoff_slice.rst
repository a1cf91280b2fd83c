Whole sign-off of the slice
===========================

Closing run of commit ba3e32c (slice-23)
----------------------------------------

``make signoff-slice SIGNOFF_FLAGS=--record`` (four parallel checks) at commit ba3e32c on slice-23, laid out from
its floorplan with the chain hops mended on the legal placement and the ECO's clock repair judged on OpenROAD's
extraction (``top_27_chains_clock_slew.rst``). No input of the slice changed after that commit. The run took 74
minutes, beside the top's layout runs, and ended in SIGNOFF PASS; ``--record`` renewed ``runs/signoff.csv``::

    PASS  slack        72 of 72 items passed, 2477 s
    PASS  ir           2 of 2 items passed, 2953 s
    PASS  gatesim      24 of 24 items passed, 3374 s
    PASS  drc          3 of 3 items passed, 3420 s
    PASS  mutants      2 of 2 items passed, 3828 s
    PASS  clocks       20 of 20 items passed, 4434 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vmap_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures of slice-23: setup +13.7 ps at SS, +100.9 at TT, +138.2 ps at FF in func, capture and bist (shift
+1728.1 ps at SS); hold +6.2 ps at FF, +11.8 at TT, +19.7 ps at SS in every mode; drop 0.364% on VDD and 0.439%
on VSS (limit 0.6%); power 66.43 mW; clock slew 36.9 ps (TT), port skew 12.6 ps at SS; coverage 99.57% of lines
and 99.32% of branches; mutants 29 of 30 and 17 of 20 control mutants caught. The bench passed its twelve runs in
the command's simulator.

Closing run of commit 6c66250 (slice-21)
----------------------------------------

``make signoff SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`` at commit 6c66250 ran in the build that had laid out
slice-21 and top-24b from the repaired RTL (``top_24_repaired_rtl.rst``). Every layout stage's key matched its
inputs, so the invocation ran the sign-off steps. A clean checkout of the same commit rebuilt both final DEFs byte
for byte in the local run of ``.ci/run``. The slice's run took 59 minutes, beside other runs on the machine, and
ended in SIGNOFF PASS. ``--record`` renewed ``runs/signoff.csv`` with the new layout's figures::

    PASS  slack        72 of 72 items passed, 1477 s
    PASS  gatesim      24 of 24 items passed, 1872 s
    PASS  ir           2 of 2 items passed, 1966 s
    PASS  drc          3 of 3 items passed, 2014 s
    PASS  mutants      2 of 2 items passed, 2181 s
    PASS  clocks       20 of 20 items passed, 3521 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vmap_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures of slice-21: setup +20.8 ps at SS, +106.4 at TT, +144.6 ps at FF in func, capture and bist (shift
+1735.2 ps at SS); hold +6.3 ps at FF, +12.1 at TT, +20.0 ps at SS in every mode; drop 0.405% on VDD and 0.403%
on VSS (limit 0.6%); power 66.4 mW; clock slew 38.2 ps (TT), skew 29.1 ps, port skew 15.7 ps; utilization 61.6%;
coverage 99.6% of lines and 99.3% of branches; mutants 29 of 30 and 17 of 20 control mutants caught, the four
survivors those of the table in ``tb/README.rst``. The bench, with the directed parts for the three repairs, passed
15 of 15 items in the command's simulator.

Closing run of commit acdf139
-----------------------------

``make signoff SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`` in a clean checkout of commit acdf139 built the slice from
synthesis to GDS, as slice-20 (no input of the slice changed since commit ad22858), and ran every check of
``vmap_slice`` at four layout threads and six parallel checks. The run took 39 minutes and ended in SIGNOFF PASS.
With ``--record`` the record check writes the figures instead of comparing them; they equal the committed ones,
and ``runs/signoff.csv`` is unchanged::

    PASS  ir           2 of 2 items passed, 1068 s
    PASS  slack        72 of 72 items passed, 1092 s
    PASS  gatesim      24 of 24 items passed, 1328 s
    PASS  drc          3 of 3 items passed, 1338 s
    PASS  mutants      2 of 2 items passed, 1462 s
    PASS  clocks       20 of 20 items passed, 2317 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vmap_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure equals slice-20's: setup +14.0 ps at SS, +107.1 at TT, +135.8 ps at FF in func, capture and bist
(shift +1740.8 ps at SS); hold +7.2 ps at FF, +12.8 at TT, +20.6 ps at SS in every mode; drop 0.401% on VDD and
0.415% on VSS; power 66.1 mW; clock slew 37.7 ps (TT), skew 38.2 ps, port skew 23.6 ps; coverage 99.4% of lines
and 99.1% of branches; mutants 29 of 30 and 17 of 20 control mutants caught, the survivors those of the table in
``tb/README.rst``. The same ``make signoff`` passed ``own-checks-slice``.

Release run of commit acdf139
-----------------------------

``signoff run signoff/vmap_slice.toml --release -j 6`` on the same build, into a folder of its own, after the
top's whole run: 34 minutes, every figure as in the closing run, the record compared against ``runs/signoff.csv``::

    PASS  slack        72 of 72 items passed, 766 s
    PASS  ir           2 of 2 items passed, 1194 s
    PASS  drc          3 of 3 items passed, 1352 s
    PASS  gatesim      24 of 24 items passed, 1355 s
    PASS  mutants      2 of 2 items passed, 1497 s
    PASS  clocks       20 of 20 items passed, 2026 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS vmap_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The mutant draw is that of the closing run, with the same four survivors.

Closing run of commit deb47b4
-----------------------------

``make signoff SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`` in a clean checkout of commit deb47b4 built the slice from
synthesis to GDS, as slice-20 (its final netlist and DEF equal those of the run of 1fa6d3a; no input of the slice
changed), and ran every check of ``vmap_slice`` at four layout threads and six parallel checks. The run took 36
minutes and ended in SIGNOFF PASS. With ``--record`` the record check writes the figures instead of comparing them;
they equal the committed ones, so ``runs/signoff.csv`` kept its slice rows::

    PASS  slack        72 of 72 items passed, 936 s
    PASS  ir           2 of 2 items passed, 1256 s
    PASS  gatesim      24 of 24 items passed, 1297 s
    PASS  drc          3 of 3 items passed, 1374 s
    PASS  mutants      2 of 2 items passed, 1487 s
    PASS  clocks       20 of 20 items passed, 2134 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vmap_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure equals slice-20's: setup +14.0 ps at SS, +107.1 at TT, +135.8 ps at FF (shift +1740.8 ps); hold +7.2 ps
at FF, +12.8 at TT, +20.6 ps at SS; drop 0.415% (VSS, the larger); power 66.1 mW; clock slew 37.7 ps (TT), skew
38.2 ps, port skew 23.6 ps; coverage 99.4% of lines and 99.1% of branches; mutants 29 of 30 and 17 of 20 control
mutants caught. The same ``make signoff`` passed ``own-checks-slice``. No release run was made on this commit; the
release run of 1fa6d3a below judged the same layout.

Closing run of commit 1fa6d3a
-----------------------------

``make signoff SIGNOFF_JOBS=6`` in a clean checkout of commit 1fa6d3a built the slice from synthesis to GDS, as
slice-20 (no input of the slice changed since commit ad22858), and ran every check of ``vmap_slice`` at four layout
threads and six parallel checks. The run took 36 minutes and ended in SIGNOFF PASS, the record among the checks::

    PASS  ir           2 of 2 items passed, 1204 s
    PASS  slack        72 of 72 items passed, 941 s
    PASS  drc          3 of 3 items passed, 1325 s
    PASS  gatesim      24 of 24 items passed, 1336 s
    PASS  mutants      2 of 2 items passed, 1460 s
    PASS  clocks       20 of 20 items passed, 2149 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS vmap_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals slice-20's below: setup +14.0 ps at SS, +107.1 at TT, +135.8 ps at FF (shift +1740.8 ps);
hold +7.2 ps at FF, +12.8 at TT, +20.6 ps at SS; drop 0.415% (VSS, the larger); power 66.1 mW; clock slew 37.7 ps
(TT), skew 38.2 ps, port skew 23.6 ps; coverage 99.4% of lines and 99.1% of branches; mutants 29 of 30 and 17 of
20 control mutants caught. The same ``make signoff`` passed ``own-checks-slice``.

Release run of commit 1fa6d3a
-----------------------------

``signoff run signoff/vmap_slice.toml --release -j 6`` on the same build, into a folder of its own, after the
top's release run: 36 minutes, every figure as in the closing run::

    PASS  ir           2 of 2 items passed, 1114 s
    PASS  gatesim      24 of 24 items passed, 1149 s
    PASS  drc          3 of 3 items passed, 1200 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS vmap_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Closing run of the last release (slice-20)
------------------------------------------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6`` in a clean checkout of commit ad22858 built the slice from
synthesis to GDS (run slice-20, ``slice_20_gap_supply.rst``; its final netlist and stage keys are equal to those of
the working build) and ran every check of ``vmap_slice`` at four layout threads and six parallel checks, with
``--record``. A first invocation in the same checkout had passed ``--record --release`` together, which the command
refuses (``SIGNOFF ERROR: CI and releases compare figures with the record``); the layout steps of the second found
their keys current. The slice's run took 40 minutes and ended in SIGNOFF PASS::

    PASS  ir           2 of 2 items passed, 1211 s
            note: static, with ideal supplies: VDD over its 24 pin shapes on M6; VSS over its 24 pin shapes on M6
    PASS  slack        72 of 72 items passed, 1125 s
    PASS  clocks       20 of 20 items passed, 2385 s
    PASS  gatesim      24 of 24 items passed, 1347 s
    PASS  mutants      2 of 2 items passed, 1555 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vmap_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-19 (last closing run)
     - slice-20 (this run)
   * - verdict
     - SIGNOFF FAIL (ir)
     - SIGNOFF PASS, 28 checks
   * - setup, every mode, SS / TT / FF
     - +3.4 / +98.0 / +135.7 ps
     - +14.0 / +107.1 / +135.8 ps
   * - hold, every mode, FF / TT / SS
     - +7.4 / - / +21.8 ps
     - +7.2 / +12.8 / +20.6 ps
   * - static drop VDD / VSS
     - 0.649% / 0.539%
     - 0.401% / 0.415% (worst at ``clkbuf_leaf_64_clk`` and ``clkbuf_leaf_21_clk``)
   * - clock-pin slew (TT), register skew, port skew
     - 38.6 ps, -, 16.1 ps
     - 37.7 ps, 38.2 ps, 23.6 ps
   * - power (workload, TT)
     - 66.5 mW
     - 66.1 mW
   * - coverage, lines / branches
     - 99.4 / 99.1%
     - 99.4 / 99.1%
   * - mutants, all / control
     - 29 of 30, 17 of 20
     - 29 of 30 (96.7%), 17 of 20 (85%)
   * - cells placed, utilization
     - 57,210, 61.8%
     - 56,598, 61.7%
   * - die
     - 28,929 um2
     - 28,929 um2 (224.15 x 129.06 um, goal at most 29,000)

The surviving mutants are those listed in ``tb/README.rst`` with their reasons (``vmap_march.sv:75`` and ``:86``,
``vmap_bank_command.sv:78``, ``vmap_slice_writeback.sv:54``).

Release run (slice-20)
----------------------

``signoff run signoff/vmap_slice.toml --release -j 6`` in a clean checkout of commit fce7c30, its build linked to
the closing build, compared every figure with the record that the closing run wrote::

    PASS  ir           2 of 2 items passed, 1504 s
    PASS  mutants      2 of 2 items passed, 1595 s
    PASS  sdc          38 of 38 items passed, 2329 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS vmap_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Closing run of slice-19
-----------------------

The closing run is ``make signoff`` from a clean checkout of commit f46dfef, which built the slice from
synthesis to GDS (run slice-19, ``slice_19_clock_tree.rst``) and ran every check of ``vmap_slice`` at four layout
threads and six parallel checks, with ``--record``. It took 42 minutes and ended in SIGNOFF FAIL, with 27 checks
passed and one failed, the static drop on VDD::

    FAIL  ir           1 of 2 items passed, 1374 s
            fail drop/VDD: 0.64943 % (at most 0.6), 4.55 mV at gen_bank[0].u_bank.s2_entry[15]$_DFF_P_ (70.497, 83.43)
    PASS  slack        72 of 72 items passed, 1233 s
    PASS  clocks       20 of 20 items passed, 2505 s
    PASS  gatesim      24 of 24 items passed, 1587 s
    PASS  mutants      2 of 2 items passed, 1731 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL vmap_slice (not signed off): 27 passed; failed: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-18 (22cd2fa)
     - slice-19 (closing run)
   * - setup, every mode, SS
     - +17.9 ps
     - +3.4 ps
   * - hold, every mode, FF / SS
     - +7.4 / +21.7 ps
     - +7.4 / +21.8 ps
   * - port skew, SS
     - 18.2 ps
     - 16.1 ps
   * - clock slew at the register pins, TT
     - 35.3 ps
     - 38.6 ps
   * - power (workload, TT)
     - 66.1 mW
     - 66.5 mW
   * - static drop VDD / VSS
     - 0.57% / 0.41%
     - 0.649% / 0.539%
   * - coverage, lines / branches
     - 99.4 / 99.1%
     - 99.4 / 99.1%
   * - mutants, all / control
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20
   * - cells placed, utilization
     - 56,990, 61.0%
     - 57,210, 61.8%

The drop is the cost of the clock tree of run 19. The worst point lies beside the far-edge clock buffers of
macros 2 and 3 (``clkbuf_macro_rise_2`` and ``_3`` at 66.4, 87.2 um) and the leaf buffer ``clkbuf_leaf_42_clk``, in
the rows at the macros' top edge, whose rails take their supply only from the strap crossings in the gap,
since the straps over a macro and its keep-out have no vias to the rails. The remedy is to stand those buffers
a few rows in from the macros' edge, as the macros' own clock buffers already stand on a strap, and it was not
built: a slice change reopens the slice and the top, and the whole runs of both take longer than was left.
``signoff/pending`` lists the miss (``vmap_slice:ir``).

The run's bench is that of commit f46dfef. The bench was corrected afterwards (bounded leaves in
``invalidate_fetch``, ``top_gatesim.rst``), which changes only the stimulus, so the slice's bench, coverage,
mutant and gate-level figures above come from the earlier bench.

Earlier runs
------------

The whole run at commit 22cd2fa on slice-18 ended in SIGNOFF PASS with 28 checks passed (setup +17.9 ps, hold
+7.4 ps, power 66.1 mW, drop 0.57% / 0.41%). The first whole run is described below.

The sign-off command ran on every check of ``vmap_slice`` at commit efa7377, with the
final layout of run slice-18 (``build/slice/final.def`` and ``final.gds``) and the
synthesized netlist of the same RTL, at four threads. It took 54 minutes and ended
in SIGNOFF PASS. The lock check was not applicable in that run because it ran in a
separate checkout without the locked limits beside it; the CI runs of the bench, at
every commit, compare the lock and pass it. The figures were recorded in
``runs/signoff.csv``.

Main figures: setup slack +17.9 ps and hold slack +7.4 ps over all modes and
corners, power 66.1 mW in the slice's power run, static drop 0.57% on VDD and 0.41%
on VSS against 0.6%, 45,319 synthesized cells, core 28,171 um2.

An earlier whole run on run slice-16 failed bench, coverage, mutants
and gate simulation on a testbench that was being edited at the time, structure on
ports that were not yet listed, slack by 0.7 ps of hold at one endpoint, and drop on
VDD (1.09% at a clock buffer of an SRAM). The last two were fixed in the layout
(runs slice-17 and slice-18), the ports were listed with their reasons.

Excerpt of the run's output::

    signoff 1.6d: vmap_slice (block, asap7); logs in /var/cache/lechwe/snap2/signoff/vmap_slice
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 23 s
            note: the design has 45185 of the 116000 cells planned
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 37 s
            note: latches that are listed: 4
            note: constant outputs that are listed: 24
            note: unread inputs that are listed: 2
    PASS  design       14 of 14 items passed, 83 s
    PASS  grid         7 of 7 items passed, 127 s
    PASS  equiv        6 of 6 items passed, 142 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
    PASS  lvs          7 of 7 items passed, 345 s
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  crossings    6 of 6 items passed, 376 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
    PASS  placement    4 of 4 items passed, 584 s
    PASS  macros       7 of 7 items passed, 913 s
            note: fakeram_256x64 is not placed at this level, so its views were not compared
            note: fakeram7_64x256 is not placed at this level, so its views were not compared
    PASS  rtl          6 of 6 items passed, 915 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
    PASS  bench        15 of 15 items passed, 1003 s
            note: tested through a level above, as vmap_tb.dut.u_slice0, vmap_tb.dut.u_slice1, vmap_tb.dut.u_slice2, vmap_tb.dut.u_slice3
    PASS  coverage     3 of 3 items passed, 1155 s
    PASS  power        3 of 3 items passed, 1450 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: the power of fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  routing      6 of 6 items passed, 1469 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  parasitics   3 of 3 items passed, 1572 s
    PASS  electrical   25 of 25 items passed, 1572 s
            note: neither Liberty nor the SDC limits fanout
    PASS  slack        72 of 72 items passed, 1577 s
            note: paths that touch fakeram_256x128 are estimates: the timing views are typical only
    PASS  corners      17 of 17 items passed, 1577 s
            note: one set of RC rules serves the slow and the fast corner
    PASS  ir           2 of 2 items passed, 1580 s
            note: static, with ideal supplies: VDD over its 24 pin shapes on M6; VSS over its 24 pin shapes on M6
    PASS  drc          3 of 3 items passed, 2273 s
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
            note: the deck ran on 60 of the die's 299 windows; --seed draws others
            note: 32946 markers lie in 12 rules that stock blocks break too, and are not judged
    PASS  gatesim      24 of 24 items passed, 2331 s
    PASS  mutants      2 of 2 items passed, 2688 s
            note: survivor 1 (all): rtl/common/vmap_march.sv:75: the value after 'end else if (finish) begin' stuck at 1, in the logic of u_march.done
            note: survivor 26 (all): rtl/slice/vmap_bank_miss.sv:99: gen_bank[0].u_bank.u_miss.merge_hit stuck at 0 in 'merge_hit | free_hit', in the logic of gen_bank[0].u_bank.u_miss.miss_waits
            note: survivor 30 (all): rtl/slice/vmap_bank_split.sv:74: gen_bank[0].u_bank.u_overwrite.u_split.index[2] inverted in 'k == int'(index)', in the logic of gen_bank[0].u_bank.u_overwrite.u_s
            note: survivor 94 (control): rtl/slice/vmap_bank_command.sv:78: bit 0 of a constant inverted in 'S_PASS: begin', in the logic of gen_bank[0].u_bank.u_command.granted
            note: survivor 99 (control): rtl/common/vmap_march.sv:86: bit 2 of 'address - 1'b1' stuck at 0, in the logic of u_march.address (Yosys's $sub, pin Y, bit 2 of 8)
            note: survivor 110 (control): rtl/slice/vmap_slice_writeback.sv:54: '~wb_ready_q' stuck at 1 in 'valid_d & ~wb_ready_q', in the logic of u_writeback.refused
    PASS  exceptions   3 of 3 items passed, 3244 s
    PASS  clocks       20 of 20 items passed, 3245 s
    PASS  constrained  33 of 33 items passed, 3245 s
    PASS  sdc          38 of 38 items passed, 3246 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_hit_latency_cycles=18 bench_translations_per_cycle=0.9905 bench_one_volume_translations_per_cycle=0.991 bench_slice0_translations_per_cycle=0.194 synth_cells=45319 die_area_um2=2892
    SIGNOFF PASS vmap_slice: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

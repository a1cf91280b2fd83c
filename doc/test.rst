Gate-level verification
=======================

The netlists that the layout writes are checked against the RTL by a formal equivalence proof in functional
mode, and by simulation for what the proof leaves out: the scan chains, the memory self-test reached through
the TAP, the state of the control outputs after reset, and one load, capture and unload cycle of the scan
chains. The targets live in ``tb/gates/gates.mk``. Every command of the simulator and the equivalence checker,
with its options, is in ``tools/gates.mk``. Each target exits non-zero when its check fails, when a tool
cannot run or when a report line it needs is missing, and each was seen to fail on a bad input.

Netlists
--------

Every target takes its netlists from make variables, so any stage can be checked.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Variable
     - Default
   * - ``GATES_SLICE_NETLIST``
     - ``build/slice/final.v`` while ``final.key`` is current, else a netlist written from ``route.odb`` (once
       routed) or ``place.odb``, refused when the key of that stage is gone
   * - ``GATES_TOP_NETLIST``
     - ``build/top/final.v`` likewise, else from the top's ``route.odb`` or ``place.odb``
   * - ``GATES_SLICE_CHAINS``, ``GATES_TOP_CHAINS``
     - ``build/slice/scan_chains.rpt``, ``build/top/scan_chains.rpt``
   * - ``GATES_SLICE_STAGES``, ``GATES_TOP_STAGES``
     - the synthesis stage folders, used as hints by the equivalence checker
   * - ``GATES_REFERENCE_NETLIST``
     - the synthesized slice netlist (``build/slice/synth/vmap_slice.v``)

Cell models are the functions of the kit's typical Liberty files for RVT and SLVT, read by Yosys into
``build/gates/cells/cells.v``. The clock gate comes from ``models/ICGx1_ASAP7_75t_R.sv``, whose Liberty entry
has no function, and the tap, filler and decap cells from ``tb/scan/physical_cells.sv``. The SRAMs are the
behavioural models in ``models/``.

Equivalence
-----------

The reference is the RTL of the level, written flat by the synthesis tool. At the top the slice is a black
box on both sides, compared at its pins. Before the proof, a copy of the netlist is edited as listed below,
and every edit is written into the result file beside the verdict. Only a completed proof passes. A
difference, an undecided or aborted proof and a refused input all fail.

.. list-table::
   :header-rows: 1
   :widths: 20 20 16 44

   * - Target
     - Netlist
     - Constants
     - Netlist edits and notes
   * - ``equiv-synth-slice``
     - synthesized slice
     - ``scan_en = 0``
     - ``scan_out`` left out on both sides
   * - ``equiv-slice``
     - placed or final slice
     - ``scan_en = 0``
     - ``scan_out`` left out, tap cells removed
   * - ``equiv-synth-top``
     - synthesized top
     - ``scan_en = 0``
     - ``scan_out`` left out, clocks ``clk``, ``reg_clk`` and ``tck``
   * - ``equiv-top``
     - placed or final top
     - ``scan_en = 0``
     - as above, physical cells removed, the slices' ``scan_in`` pins tied to 0

The checker runs with registers free, from any power-up state, and refuses any cell it would otherwise drop or
guess. With three clocks at the top the checker's glitch rule is off, so glitches and clock crossings are not
judged there. The slice RTL reads nothing of ``test_mode``, so the slice proof holds for both
values and names no constant for it. At the top ``test_mode`` is a TAP register rather than an input, so no
constant is held on it. The RTL ties the slices' scan inputs to 0 while the layout stitches them into the top
chains. The slice proof shows that they are not read while ``scan_en`` is low, which is why the top's copy has
them tied.

Two bad inputs are checked. ``equiv-bad-case`` proves ``tests/cases/gates/vmap_march.v`` (the synthesized March C- checker,
written by ``make gates-case``) and must find a difference in ``vmap_march_bad.v``, where one AND2 gate is an
OR2. ``equiv-bad-slice`` turns the output buffer of ``nf_valid`` in the slice netlist into an inverter and must
find a difference.

Simulations
-----------

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Target
     - Netlists
     - Check
   * - ``flush-slice``
     - slice
     - a random stream shifted through the 4 chains, with ``scan_en`` and ``test_mode`` high, comes out after
       exactly the reported length
   * - ``flush-top``
     - top and four slices
     - the same through the 16 top chains, each continued by its slice chain
   * - ``bist-netlist``
     - top and four slices
     - After reset the identification register is read through the register port and IDCODE through the TAP.
       The BIST instruction then starts the memory self-test, and its TAP register is polled until done, which
       must come with pass set and all 30 fail flags clear. The BIST control register must then read done and
       pass.
   * - ``reset-netlist``
     - top and four slices
     - after all three resets, no control output is unknown at any sample
   * - ``capture-slice``
     - slice, and the synthesized slice as reference
     - load, capture and unload (below)
   * - ``bench-netlist-top``
     - top, with the slices' RTL
     - each of the testbench's twelve runs prints ``BENCH PASS``, from the unknown start of four-state simulation

The outputs watched by ``reset-netlist`` (and during ``bist-netlist``) are ``req_ready``, ``cpl_valid``,
``nf_valid``, ``fill_ready``, ``wb_valid``, ``wb_last`` while ``wb_valid`` is high, ``reg_ack`` and ``tdo``.
They are sampled in the low phase of their own clock from 40 ``clk`` cycles into reset, when every
synchronizer has passed the reset on, until the end of the run. The requester, memory side and register port
stay idle, but for one register read. The top has no separate
``tdo`` enable, and ``tdo`` is driven low outside the shift states.

The capture check covers what equivalence excludes at the slice, where only ``scan_en`` changes the logic. A
random pattern is shifted into the chains of the netlist under test, and the state of every flop is read back
and compared with the pattern. The same state is then written directly into the flops of the synthesized
netlist, which has no scan logic and is proved equal to the RTL. Both copies see the same drawn inputs and the
same forced SRAM outputs, and ``scan_en`` falls for one capture edge at both. The state captured by each flop
is compared with the reference, and the chains are then unloaded and every bit is compared with the
reference's state as it shifts. The chain order is traced in the netlist itself, from each scan input through
buffers, flops and lockup latches, because the chain report is rewritten when the chains are ordered anew
after the clock tree and need not match a netlist from an earlier stage.

The bad inputs of the simulations are listed below. Each target passes only when its bench fails in the way
given.

.. list-table::
   :header-rows: 1
   :widths: 18 46 36

   * - Target
     - Bad input
     - Required failure
   * - ``flush-bad``
     - the scan input of the 101st flop of slice chain 1 tied to 0
     - chain 1 does not shift
   * - ``bist-bad``
     - ``tests/cases/gates/fakeram_256x64_stuck.sv``, data bit 5 stuck at 0
     - fail flags of macros 24 to 27 and no others
   * - ``reset-bad``
     - no reset at all
     - ``req_ready`` unknown
   * - ``capture-bad``
     - the data inputs of 32 flops of slice chain 0 tied to 0 and of the next 32 tied to 1
     - at least one capture difference
   * - ``bench-netlist-bad``
     - the driver of ``cpl_valid`` cut off in the top netlist
     - ``workload`` does not pass

Every simulation runs in four states in the simulator that ``tools/README.rst`` names. No other simulator
stands in for it.

Limits
------

- Cells are simulated without delays, so the benches check function, not timing, and every bench drives and
  samples away from the clock edges.
- The capture check runs at the slice only, with one pattern a run (``GATES_CAPTURE_SEED``), and reset held
  inactive. The top's test mode (the SCAN_MODE instruction) is not simulated with scan.
- The flush holds the functional inputs idle and compares the 256 bits of each stream that have passed
  through the whole chain.
- The BIST run covers one fault-free pass through the TAP. The register-port start and a TAP reset during the
  test are left to the RTL testbench.

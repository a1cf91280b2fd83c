Gate-level run of the top in the command's simulator
====================================================

The whole sign-off of the top (run top-15, commit 12b8a0d) failed one gate-level item. The final netlist with the
RTL slices failed ``invalidate_fetch`` from all four starts, while the synthesized netlist passed the same run. The
command's simulator is Verilator based, and it builds each netlist from a flattened copy in which every clock
tree buffer has been resolved to its root port. Every top register of both netlists is therefore clocked by
``clk``, ``reg_clk`` or ``tck`` directly, with no clock gate between, so a race between clock branches of different
depth cannot occur in these runs. The only cells that the final netlist adds in the flattened copy are the 28
lockup latches of the scan chains and the scan multiplexers of the SDFH registers.

Cause
-----

The two runs were repeated from the command's own binaries and then rebuilt with an FST trace in a scratch copy.
The traces were compared from the all-ones start, because the two builds draw different random starts. From it the
first top register that differs is ``u_regport.req_q``, at the ``reg_clk`` edge at 243.870 ns (``clk`` cycle 342),
which is the first register access of the run. The synthesized netlist captures the new ``reg_req`` at that edge
and the final netlist captures it at the next edge, 5 ns later. Every later difference follows from it.

The register driver of the testbench writes ``reg_req``, ``reg_write``, ``reg_addr`` and ``reg_wdata`` with
nonblocking assignments in a task started from an initial block. This simulator executes them as blocking
writes (the INITIALDLY warnings of the build), so the inputs change in the same evaluation as the rising edge
of ``reg_clk``. Which registers see the new value then depends on the order of the generated code and not on the
design. Both builds sample the ``reg_clk`` registers in the active region, after the driver has resumed. In the
synthesized netlist the next state of ``req_q`` (``register_rst_n & reg_req``, gate ``_70380_``) is folded into the
register and reads ``reg_req`` as it stands, so it sees the new value. In the final netlist the scan stitch made
``u_reset.register_rst_n`` the scan input of ``req_q`` as well, so the gate's output appears twice in the scan
multiplexer's expression and is kept as a net of its own. That net is updated by a combinational function that
runs after the register in the same pass, so the register reads the value from before the driver's write. The
address and data registers of the final netlist read the ports directly and still see the new values, so in the
final netlist every request is seen one ``reg_clk`` edge later than its address and data.

Excerpt of the final netlist's run (seed1) and of the synthesized netlist's run::

    ERROR 796.467 ns cycle 1115:    lookup tag 16 vol 849 lba 00000068 blocks 32 pba 0000000000: seen MORE
    count 3 [st 3 blk 15 pba 6e4a4f434d] [st 1 blk 5 pba 32db637021] [st 1 blk 65525 pba e16102b06a],
    expected MORE count 1 [st 3 blk 9 pba 6e4a4f434d]
    run invalidate_fetch: 16140 cycles, 11523.9 ns simulated
    21 errors
    BENCH FAIL

    BENCH PASS

Excerpt of the build and of the generated evaluation of the final netlist (one trigger group)::

    %Warning-INITIALDLY: tb/vmap_reg_driver.sv:48:13: Non-blocking assignment '<=' in initial/final block
                       : ... This will be executed as a blocking assignment '='!
    if ((2ULL & vlSelfRef.__VactTriggered[0U])) {
        Vbench___024root___act_sequent__TOP__109(vlSelf);   // samples req_q from n_so49302
    ...
        Vbench___024root___act_comb__TOP__3(vlSelf);        // n_so49302 = register_rst_n & reg_req

Race removed
------------

In a scratch copy of the testbench the register driver waits 1 ps after each ``reg_clk`` edge before it drives,
which gives every register the value that the driver's nonblocking writes ask for: a change made at an edge is
seen at the next one. Netlists, cell models and simulator options were left as the command built them.

.. list-table::
   :header-rows: 1
   :widths: 22 22 20 36

   * - Netlist
     - Register driver
     - Starts
     - Result of ``invalidate_fetch``
   * - synthesized
     - as in the sign-off
     - ones, seed1 (seed2 and seed3 from the sign-off's logs)
     - pass (first request seen at its own edge)
   * - final
     - as in the sign-off
     - ones, seed1 (seed2 and seed3 from the sign-off's logs)
     - fail, 21 errors from cycle 1115 (request seen one edge later)
   * - RTL
     - as in the sign-off
     - seed1 (the sign-off's log)
     - pass
   * - synthesized
     - drives 1 ps after the edge
     - ones, seed1 to seed3
     - fail, the same 21 errors as the final netlist above
   * - final
     - drives 1 ps after the edge
     - ones, seed1 to seed3
     - fail, the same 21 errors
   * - RTL
     - drives 1 ps after the edge
     - ones, seed1
     - fail, the same 21 errors; the other eleven runs pass from seed1
   * - RTL, project's simulator
     - as in the sign-off, and 1 ps after the edge
     - seed 1
     - pass in both, with a different stimulus (see below)

With the race removed the two netlists and the RTL behave alike, so the failure does not come from the layout,
the ECO or the scan stitch. It follows the register timing. The synthesized netlist passes in this simulator only
because its register port sees each request at the edge where the driver writes it. The command's RTL run of the
same test passes as well, which fits the same reading, but its generated code was not inspected.

Open
----

The failing lookups come in the traffic that follows the first invalidate (a parent invalidated while its fetch
is out), before the invalidate under traffic is sent. The first one (tag 16, LBA 0x68, sent at cycle 1100) is
answered at cycle 1115 from a leaf already held in the bank. The answer has the same PBA as the expected extent
but 15 blocks in place of 9, followed by records past the end of the model's leaf, the last of them with a
length near 65,535 blocks.

The same answer comes from the RTL alone in this simulator. The command's RTL build, unchanged, fails
``invalidate_fetch`` with other stimulus seeds of the bench, and the driver moved off the edge fails two of the
same seeds:

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - RTL in the command's simulator
     - ``+seed=2``
     - ``+seed=3``
     - ``+seed=4``
     - ``+seed=6``
     - ``+seed=7``
   * - register driver as in the sign-off
     - pass
     - pass
     - 11 errors
     - 6 errors
     - 13 errors
   * - register driver 1 ps after the edge
     - pass
     - pass
     - 9 errors
     - pass
     - 6 errors

``+seed=5`` passes in both. Every error seen has the same form: the extent at the looked-up LBA runs on past the
end that the model expects (16 blocks against 12 at ``+seed=4``), and a record of about 65,530 blocks follows.
Excerpt of the unchanged RTL build at ``+seed=4``::

    ERROR 763.623 ns cycle 1069:    lookup tag 34 vol 849 lba 00000066 blocks 17 pba 0000000000: seen MORE
    count 2 [st 1 blk 16 pba 86a18bf44b] [st 1 blk 65532 pba 7e47b02146], expected MORE count 1
    [st 1 blk 12 pba 86a18bf44b]

The project's simulator passes ``invalidate_fetch`` on the RTL at the bench's default seed with either driver and
at ``+seed=4`` and ``+seed=7``. It does not make the same stimulus from the same seed, though. At the default seed
its second lookup already asks for LBA 0x8d where the command's simulator asks for 0x71 (cycle 477), and the node
addresses differ from the first fetch, so its passes do not cover these cases. Whether the stale answer is a fault
of the RTL, of the bench's model, or a further race in the command's simulator (the slices' clock gates are
modelled there as a latch and an AND on ``clk``) was not found. Until it is, the failure cannot be put down to the
simulator alone, although the difference between the two netlists can.

Not run: the other eleven runs on either netlist with the driver moved off the edge, the TAP driver (whose
writes are made the same way at the falling edge of ``tck``) moved off its edge, and gate-level runs with cell
delays. No file of the design, the flow or the bench was changed. The traces, netlists and builds stay in the
scratch folder.

Leaves past their range
-----------------------

The stale answer of ``invalidate_fetch`` is a fault of the testbench. No RTL file was changed. The run builds
new leaves for the parent that it invalidates with its fetch out. Each new leaf starts at the lower bound of the
leaf it replaces, but its four records had random lengths with no upper bound, so in most seeds its last record,
and in some its last key, lay past the start of the next leaf. Such a leaf is not well-formed (interface
specification, section Leaf lookup), and the tile's answer from it is unspecified. The reference model cuts
every piece at the leaf's bound U. The tile does the same where only the end of the last record passes U, so
those seeds passed. Where a key lies past U, the tile takes the key as the start of the next record, so the
record before it runs on to the key and the next record gets the length U - key modulo 2^16 (65,532 for a key 4
blocks past U). No copy of the leaf is stale. The expected extent has the same PBA as the one seen because both
come from the same new leaf.

Trace of ``gen_bank[0].u_bank`` in ``u_slice2``, from a build of the RTL in the command's simulator with the
command's options, at ``+seed=4``. The root's second fill gives leaf ``31062a8e7d`` the range [0x46, 0x72). The
leaf arrives as it is in the memory model, with key 2 at 0x76. The lookup of tag 34 (LBA 0x66, 17 blocks) then
reads an upper offset of 12 and a next start of 16 for the record it enters, so the trim stage gives 16 blocks
and 0xfffc::

    655.095 ns fill_node hdr 31041cc5 keys 46 72 ffffffff ... entries 8b88f1310523ba2f a703a031062a8e7d ba25a731073102db
    680.799 ns fill_node hdr 31062a8e keys 56 59 76 ffffffff ... entries 10001060d0e5d57c 000003558e9dcc7f 10001d86a18bf43e 1000067e47b02146
    757.911 ns s1_slot f3 s1_lba 66 s1_range_end 77 s1_upper_offset c
    758.625 ns s2_index 2 s2_start_offset d s2_exists 1 s2_next_start 000c_000c_000c_0010
    759.339 ns s3_record_blocks 0000_0000_fffc_0010 completion_push 1
    ERROR 763.623 ns cycle 1069:    lookup tag 34 vol 849 lba 00000066 blocks 17 pba 0000000000: seen MORE
    count 2 [st 1 blk 16 pba 86a18bf44b] [st 1 blk 65532 pba 7e47b02146], expected MORE count 1
    [st 1 blk 12 pba 86a18bf44b]

The project's simulator fails the same bench as well, at seeds that the earlier runs did not try (``+seed=2``
with 15 errors, ``+seed=6`` with 12), with the same form of error. The two simulators build different trees from
one seed because the project's simulator evaluates function arguments from left to right and the command's
simulator from right to left, and ``build_leaf`` drew the state and the PBA of each record as two arguments of
one call. The register port adds a second difference, since the two writes of the volume entry take 110
``clk`` cycles in the command's simulator and 138 in the project's.

Fix
---

Four commits change the testbench only:

* ``16c1fde`` gives ``build_leaf`` an upper bound and cuts records short at it, and the new leaves of
  ``invalidate_fetch`` are bounded by the leaves they replace. The number of random draws is unchanged.
* ``6799df1`` takes every random draw in its own statement, in the order of the project's simulator, and draws
  the new leaves of ``invalidate_fetch`` before the register writes. A seed now builds the same trees in both
  simulators. The stimulus of every run changes in the command's simulator.
* ``9e66bc3`` makes the reference model report a completion from a leaf that is not well-formed as a fault of
  the bench, naming the record. Its bad input ``tests/cases/bench/leaf_past_range.patch`` fails
  ``invalidate_fetch`` in both simulators with ``leaf 31062a91d2 is not well-formed in [46, 8d): record 3 runs
  from 68 to 91, past 8d``.
* ``16254d2`` adds only a comment on the order of the draws in ``build_leaf``.

With the draws in a fixed order and the bound taken out again in a scratch copy, both simulators build the same
new leaves at every seed from 1 to 7, and a lookup across each key past U gets the same answer in both, so no
race of either simulator is involved:

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Seed
     - Lookup
     - Completion in both simulators
   * - 2
     - LBA 0x67, 21 blocks
     - MORE count 2 [st 1 blk 18 pba b4ac27ebaa] [st 0 blk 65522 pba 0000000000]
   * - 3
     - LBA 0x3d, 12 blocks
     - MORE count 2 [st 1 blk 9 pba f2df57f500] [st 1 blk 65531 pba 1107a66b51]
   * - 6
     - LBA 0x60, 27 blocks
     - MORE count 2 [st 0 blk 24 pba 0000000000] [st 0 blk 65516 pba 0000000000]

Results of ``invalidate_fetch`` on the RTL, with the register driver as in the sign-off. The command's simulator
ran the bench as built with the command's options in the build folder, and the leaf check was run on the old
bench by adding only commit ``9e66bc3`` to it:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Bench
     - Simulator
     - Seeds that pass
     - Failing seeds (errors)
   * - before (``b2306d4``)
     - command's
     - 1, 2, 3, 5
     - 4 (11), 6 (6), 7 (13)
   * - before (``b2306d4``)
     - project's
     - 1, 3, 4, 5, 7
     - 2 (15), 6 (12)
   * - before, with the leaf check
     - command's
     - 3
     - all others
   * - before, with the leaf check
     - project's
     - 1, 5
     - all others
   * - after (``9e66bc3``)
     - both
     - 1 to 7, and 8 to 30
     - none

With ``9e66bc3`` all twelve runs pass at the default seed in both simulators, and at ``16254d2``, which only adds
a comment, the sign-off command's bench step passes at both levels (``make bench-top``, 17 of 17 items, and ``make bench-slice``, 15 of 15). Its
figures move with the new stimulus: translations per cycle 0.9911 (was 0.9905), with one volume per slice
0.9905 (0.9910), ``u_slice0`` at its full walk rate 0.193 (0.194), and the hit latency stays at 18 cycles.

With the register driver moved 1 ps off the ``reg_clk`` edge in a scratch copy of the new bench, all twelve runs
and ``invalidate_fetch`` at seeds 1 to 7 pass in both simulators as well.

Not run: the gate-level benches with the new bench, and the sign-off command's mutant and coverage steps, whose
figures in the testbench notes come from the old stimulus. The stimulus of the two simulators still parts during a run, where the memory model, the completion
side and the traffic generator draw at the same ``clk`` edge, and through the register driver's timing. The
scratch copies of the bench, their builds and the trace stay in the build folder.

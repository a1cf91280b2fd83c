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

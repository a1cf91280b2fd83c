Top runs 11 to 14: the north port registers
============================================

Run top-10 missed setup by 34 to 37 ps at 300 endpoints, all at the registers of the north links. The ready
inputs ``wb_ready`` and ``nf_ready`` reached the select of every port register of their link through an
AO21, an inverter and an OA211, and the pins stood up to 70 um east of the port stages. The budget is tight
by construction: the memory links leave 45% of the period inside, the port registers sit in the spine about
140 um below the pins, and the capture clock of those registers (about 465 ps after derating) is 88 ps earlier
than the mean arrival that the port budgets count from. From ``build/top/reports/eco/setup_paths.txt`` of
run top-10::

    Startpoint: wb_ready (input port clocked by clk)
    Endpoint: u_wb_final.g_port.u_stage.write_select$_SDFF_PP0_
                          392.7  945.6 v input external delay
         1   16.6   62.3   22.3  968.0 v wb_ready (in)
         3    4.6   25.3   43.9 1075.0 v _064721_/Y (AO21x2_ASAP7_75t_SL)
         3    3.9   20.7   14.1 1089.1 ^ _064722_/Y (INVx3_ASAP7_75t_SL)
         3    1.5   17.6   30.9 1144.5 ^ _072830_/Y (OA211x2_ASAP7_75t_SL)
                                -37.3   slack (VIOLATED)

Fixes
-----

Each run kept the fixes before it.

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - Run
     - Change
     - Result at the ECO stage (flow's extraction, SS)
   * - top-11
     - The port stage computes the next value of every register that the ready reaches for both cases from
       flops and the input, and the ready only selects between them (commit 557e746, first part).
     - setup -19.3 ps, TNS -2,061 ps
   * - top-12
     - The valid and ready pins of the fetch and writeback links stand above their port stages (eac0872). The
       shift-mode hold checks of the functional crossings between ``reg_clk`` and ``clk`` into flop data pins
       are cut (466a982).
     - setup -11.9 ps, TNS -448 ps, hold +5.0 ps in every mode
   * - top-13
     - The reset gate of each port (``out_open``), a flop, goes into the prepared values instead of gating the
       ready (557e746).
     - setup -18.5 ps at 12 endpoints (TNS -56 ps), now mostly ``wb_addr`` and ``wb_data`` outputs whose port
       registers took an RVT flop with 117 ps from clock to output
   * - top-14
     - The ECO gives the registers at either end of a path within 10 ps of a miss their SLVT twins, before and
       after repair, and repairs hold once more after the second swap (5377692). 42 and 97 registers changed.
     - setup -0.8 ps at one endpoint (``cpl_ready`` into a completion port register through two hold
       buffers), hold +7.3 ps at FF, SLVT 24.9%, router DRC 0

A shift-mode hold round in the ECO was tried between top-11 and top-12 and taken back: repair in shift mode put
eleven hold buffers after the data-pin multiplexer of the register file, which broke a functional path by 189 ps.
The constraint in top-12 replaces it. In shift mode ``scan_en`` selects every flop's scan input, so the
functional crossings carry no data there, while the chains' hops through the lockup latches stay timed.

Checked on the final database of top-14 with the flow's extraction, each mode in a session of its own:

=======  ===========  ===========  ===========
Mode     Setup SS     Hold SS      Hold FF
=======  ===========  ===========  ===========
func     -0.8 ps      +19.3 ps     +7.3 ps
capture  -0.8 ps      +19.3 ps     +7.3 ps
bist     -0.8 ps      +19.3 ps     +7.3 ps
shift    +1,927.9 ps  +19.3 ps     +7.3 ps
=======  ===========  ===========  ===========

The bench passes all twelve runs on the changed RTL in both simulators. What is left is the clock: the I/O
paths of the north and west links lose about 50 ps to the 5% derate on a 500 ps insertion, and the trunk to the
slices takes about 351 ps against the plan's 260 ps. The sign-off command's own extraction decides the last
picoseconds (see the whole top run in ``signoff_top.rst``).

Top run 24: the layout of the repaired RTL
==========================================

The three RTL repairs after release 1.3 (commit fde33bb) change the slice's overwrite and writeback logic and
put 32 AND gates on ``reg_rdata`` at the top, so both levels were laid out again from synthesis, the slice as
slice-21 and the top on its views. The flow is deterministic at four threads but chaotic to any change of its
inputs, and the top's first layout missed sign-off timing at the north inputs.

top-24a: two ECO rounds
-----------------------

The sign-off command's slack check alone (``signoff run --only slack``) on top-24a::

    fail setup/func/SS: -0.014062 ns, fill_data[231] to u_fill_router.in_data[231]$_DFF_P_/D; 2 of 26533 endpoints miss
    fail hold/func/FF: -0.008393 ns, nf_ready to u_fetch_final.g_port.u_stage.entry_valid[0]$_SDFF_PP0_/D; 34 of 26534 endpoints miss

The setup path ran through three hold buffers (``hold30334`` to ``hold30336``, 106 ps at SS) that the ECO's hold
repair had placed. The hold paths end at ``u_fetch_final`` registers whose leaf (``clknet_leaf_83``) arrives 47 ps
after the budgets' reference register at FF, and ``flow/top/cts.tcl`` clocks them one late buffer (20 ps) later
still, as it does every register behind the north inputs with less than 100 ps of setup slack. Timed on the
sign-off parasitics, each failing endpoint still had room between its setup slack at SS and its hold slack at FF
(8 to 50 ps), but the ECO's general hold repair stopped at -7.8 ps: a buffer on a register's input costs about
twice its FF delay of setup at SS, and the repair would not spend it.

top-24b: a third ECO round for the north inputs
-----------------------------------------------

``flow/top/eco_window.tcl`` (commit dec84bb) runs after the two rounds on OpenROAD's extraction of their routed
DEF and repairs the endpoints of input paths one by one. A setup miss loses hold buffers on its path while its
hold keeps 3 ps. A hold miss gets, least delay first, a buffer on the input of its driving gate that the hold path
takes, the gate's RVT twin, or a buffer before the register, and an edit stays only if both slacks of its
endpoint keep 3 ps. On top-24b it took 3 hold buffers off and put 38 buffers in, 3 gates took RVT, and the router
left no violation. The command's slack check then passed 84 of 84 items, setup +2.3 ps (an internal path to
``u_cpl_buffer.u_out.out_data[253]``) and hold +1.1 ps (``nf_ready`` into ``u_fetch_final``, at SS).

Flat timing (``make flat-timing``) on top-24b passed its slack, setup +4.4 ps at SS and hold +2.4 ps, but not its
clock check::

    FAIL  func at slow: slew 61.9 ps at u_slice0/clkbuf_macro_0/A, limit 60.0

The pin is inside the slice: the input of the clock buffer beside macro 0, fed across the macro by
``clkbuf_macro_rise_0``. The slice's ECO enlarges a clock buffer whose loads see more than 55 ps, but it reads
slew on its own extraction for timing, where that pin read 52.4 ps; OpenROAD's extraction of the final DEF, with
coupling, which the flat check uses, reads 61.9 ps. The same pin read within the limit on slice-20.

top-24c: a buffer back on nf_ready
----------------------------------

The whole sign-off of top-24b (begun at commit 6c66250 and stopped) failed one electrical item::

    FAIL  electrical   24 of 25 items passed, 1262 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: nf_ready

The general ECO's setup repair had removed the port's buffer, so ``nf_ready`` drove an AND3 directly. The third
round now puts a buffer back on every input port that reaches a gate directly, the one of BUFx4, BUFx6f and BUFx2
(SLVT) that leaves the most setup slack (commit 255f0f3). On top-24c it placed a BUFx6f on ``nf_ready``. The
buffer cost the ``nf_ready`` paths about 8 ps of setup, which the round won back by taking 6 hold buffers off
their paths, accepting an edit when the endpoint's worse side improves and its hold stays at or above 0. One
endpoint, ``u_fetch_final.g_port.u_stage.entry_valid[0]``, read hold -0.2 ps on the round's own timing and found
no edit. The figures of top-24c's whole sign-off are in ``signoff_top.rst``.

Tried and dropped
-----------------

- slice-22: the slice's ECO enlarges clock buffers from 48 ps instead of 55 ps. It enlarged 18 buffers and one
  clock gate, and the pin read 49.5 ps on the final DEF's extraction. Every slice view changed with it, so the top
  was laid out again from its floorplan.
- top-25, on slice-22 with the three ECO rounds: the command's slack check failed setup by 15.3 ps (``wb_ready``
  into ``u_wb_final``, 88 endpoints), and flat timing failed setup at -7.6 ps and insertion at 656.7 ps against
  650 ps on late-clocked ``u_fill_router`` registers.
- top-26, on slice-22, with ``cts.tcl`` leaving on their leaf the registers whose leaf already arrives within
  10 ps of the mean or later (91 of 675 moved): flat timing passed (setup +0.7 ps, hold +6.7 ps, insertion
  631.4 ps, slew at most 51.3 ps), but the command's slack check failed setup by 2.2 ps on 17 endpoints
  (``wb_ready`` into ``u_wb_final.g_port.u_stage.write_select``), which had kept their late leaf. The third ECO
  round saw those paths at +5.7 ps on its own timing, where the command's reference register for the input
  budgets differs, and did not act.

Neither change is in the flow. The closing build is slice-21 with top-24c, on which the flat clock check misses
by 1.9 ps at the four copies of one slice pin.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - top-24a
     - top-24b
     - top-25
     - top-26
   * - slice
     - slice-21
     - slice-21
     - slice-22
     - slice-22
   * - sign-off setup at SS, ps
     - -14.1
     - +2.3
     - -15.3
     - -2.2
   * - sign-off hold, ps
     - -8.4 (FF)
     - +1.1 (SS)
     - +6.8
     - +7.2
   * - flat setup at SS / hold, ps
     - not run
     - +4.4 / +2.4
     - -7.6 / +6.7
     - +0.7 / +6.7
   * - flat clock slew at SS, worst pin, ps
     - not run
     - 61.9 (slice macro buffer)
     - 51.1
     - 51.3
   * - flat insertion, ps
     - not run
     - 626.5
     - 656.7
     - 631.4
   * - global-route overflow
     - 199
     - 199
     - 263
     - 152

The flow's own report on the routed top (``runs.csv``) reads top-24b at -8.6 ps setup and -5.5 ps hold, on the
router's extraction, where the sign-off command reads +2.3 ps and +1.1 ps. The figures of the closing build's
whole sign-off are in ``signoff_top.rst`` and ``flat_timing.rst``.

Top run 17: clock slew, north-input setup and the grid's east end
=================================================================

The whole top run of top-15 left three misses in the top's own layout: clock-pin slew (98.7 ps at TT at 141
pins, 149.2 ps at SS in flat timing), setup at four ``fill_data`` endpoints (-3.5 ps, -9.2 ps flat with
``wb_ready`` at 17 of the 20 worst), and static drop. Each trial below was built from synthesis or the
floorplan at four threads (17f at three), trials a to c on the slice views of slice-18 and d to g on those of slice-19.
Slew was read at SS on the final database with the extraction rules at every pin that carries a clock, drop
by ``signoff run --only ir`` in a folder of its own, with and without each slice's 66.1 mW.

Causes
------

Slew. Two SRAMs of the volume table and their wires were hung on one leaf net after the tree was built,
which took that leaf to 148 ps at its 31 registers (the ``u_wb_east`` skid registers), and likewise at the
completion buffer. The port ``clk`` drove the 160 um from its pin to the first trunk buffer at mid height
(130 ps), and ``reg_clk`` and ``tck`` their roots in the same way (81 and 83 ps). One trunk buffer at the die's
middle drove both 112 um branches (75 ps at the leaf buffers).

North-input setup. The worst path on top-15::

   1   35.5032    0.1235    0.0753    1.0403 v fill_data[51] (in)
   ...                                 1.1832   data arrival time
                    0.0353    0.0013    1.2125 ^ u_fill_router.in_data[51]$_DFF_P_/CLK
                                       -0.0035   slack (VIOLATED)

The input budget counts from the mean clock arrival (0.5724 ns late at SS), and the capture register was
clocked at 0.4985 ns early, 74 ps before it, of which about 20 ps is the tree and the rest the 5% derate on
both sides of an uncommon path. The wire from the north pin crosses a slice on M7 with no room for a repeater
(75 ps, 123 ps of slew at the first cell).

Drop. Without the slices' current the worst point was the volume table's last SRAM at the east end (449.5 um),
whose nearest VSS bump column stood 37 um away at 412.5 um, because the bump grid started 12.5 um from the
west edge and left 47.5 um of the east end to one net.

Fixes
-----

- Each top SRAM has a clock buffer of its own beside its pin, fed from the net that feeds the nearest leaf.
- ``clk`` enters the tile through a buffer at the spine's southwest corner, the first place above the pin
  with rows, and ``reg_clk`` and ``tck`` through one each above theirs. The three clock pins are driven by a
  ``BUFx8`` in the constraints: with the ``BUFx4`` of the data pins, 130 um of wire under the southern slice
  gave 82 ps at those buffers. Trials 17b to 17h had ``BUFx24`` there, which the command's sdc check refuses
  as a port driver (``BUFx24_ASAP7_75t_R is no mid-size cell (drive 8 at most)``, seen in CI), so the closing
  build has ``BUFx8`` (run 17i).
- The trunk's middle has a buffer for each half, driven by a larger stage halfway from the west stage.
- The registers that take the north inputs get a buffer on their own branch of each leaf, moving them to
  about the mean arrival (675 registers behind 39 buffers), except those with more than 100 ps of setup slack
  at the tree's estimate, whose hold from the same inputs cannot take buffers (``wb_ready`` into ``wb_done``).
- The bump columns stand symmetric about the die's middle (VSS from 5 um, VDD from 30 um), and the M9 straps
  under them are 3.2 um wide.

.. list-table::
   :header-rows: 1
   :widths: 7 37 12 10 18 16

   * - Run
     - Change
     - Setup / hold, flow
     - Slew, SS
     - Drop with slices
     - Drop without
   * - top-15
     - as in the whole run
     - +5.0 / +7.4 ps
     - 149.2 ps
     - 6.33 / 6.01%
     - 2.55 / 3.92%
   * - 17a
     - symmetric bumps, SRAM clock buffers, entry stages, two middle buffers
     - -5.2 / +3.9 ps
     - 83.3 ps (5 pins)
     - 6.36 / 5.90%
     - 2.83 / 2.10%
   * - 17b
     - clock pins driven by ``BUFx24``, north-input registers one buffer later, larger west stage
     - +12.3 / +1.8 ps
     - 60.9 ps (2)
     - not run
     - not run
   * - 17c
     - larger stage halfway to the middle, entry at the spine's corner, M9 3.2 um
     - +7.1 / -2.4 ps
     - 57.5 ps (0)
     - 5.41 / 5.15%
     - 2.43 / 1.74%
   * - 17d
     - slice-19's views, registers with over 40 ps of slack kept
     - -13.6 / -4.0 ps
     - not run
     - not run
     - not run
   * - 17e
     - registers with over 100 ps of slack kept
     - +0.5 / +5.9 ps
     - 64.1 ps (1)
     - not run
     - not run
   * - 17f
     - clock port nets at four times the width
     - stopped at global route: overflow 366
     -
     -
     -
   * - 17g
     - as 17e, the volume table 12 um further in from the east end
     - -27.6 / +0.9 ps
     - not run
     - not run
     - not run
   * - 17h
     - as 17e, without the later clock for the north-input registers
     - -10.1 / +7.2 ps
     - not run
     - not run
     - not run

   * - 17i
     - as 17e, the clock pins driven by ``BUFx8``
     - -18.3 / +4.7 ps
     - see the flat-timing record
     - see the whole run
     - not run

17i is the closing build. The weaker port driver reaches the slice clock pins at 366.6 ps at SS against 340.5 ps
on 17e, and the flow's setup fell from +0.5 to -18.3 ps.

The layout of 17e was first carried forward. Read by the command's slack check alone (``--only slack``), it
misses setup by 10.5 ps at 34 endpoints, all from ``fill_data`` into the fill router's input registers, while the
flow read +0.5 ps::

   fail setup/func/SS: -0.010508 ns (at least 0), fill_data[206] to u_fill_router.in_data[206]$_DFF_P_/D;
        34 of 26535 endpoints miss, by 0.1327 ns in all

The register is now clocked through ``clkbuf_late_6``, but its path carries four hold buffers (140 ps at SS)
that hold repair added for the same input's minimum delay, which counts from the mean arrival as well. Moving the
capture later gains setup and costs hold by nearly the same amount on one path, so it does not close the input.
What would close it is a shorter data path for the same window: a stronger first cell at the spine's edge, or a
port stage nearer the north edge, which the floorplan has no rows for. That is left open.

Open
----

- Setup on the north inputs, as above (``vmap_top:slack``, and ``flat-timing``).
- One clock pin over 60 ps on 17e: the first trunk buffer's input (64.1 ps), at the end of the 130 um from the
  ``clk`` pin. On 17c, with the same clock scripts, it read under 57.5 ps. Four times the width on the three
  clock-port nets (17f) overflowed global routing.
- Drop: three attempts on the top's own grid (M8 every 10 um on top-15, symmetric bump columns on 17a, 3.2 um M9
  on 17c) leave 2.43% on VDD at the volume table's last SRAM without the slices' current, and moving the volume
  table in from the edge (17g) cost 28 ps of setup.


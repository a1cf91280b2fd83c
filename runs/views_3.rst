Views run 3: hand-off views of the closing build
================================================

Run views-3 holds the hand-off views of slice-20 and top-18b, the closing build, which ``make signoff`` built from a
clean checkout of commit ad22858. ``make views views-ports chain-table`` then wrote the views of both levels in the
same checkout and build, compared the tile's model with the flat timer and generated the chain tables of the test
note, and ``make views-signoff`` ran the sign-off command's view checks. The layouts are those of slice-20 and
top-18b as built in the working area (the slice's final netlist and stage keys are equal).

Views
-----

``make views`` wrote the GDS, abstract, netlist, Liberty and SPEF at SS, TT and FF, and the SDC of each of the
four modes, for the slice and the tile, each corner's Liberty in a session of its own and from constraints without
the clock ports' driving cell. The tile's abstract has ``VDD`` and ``VSS`` on 9 and 10 M9 straps 3.2 um wide,
centred on the bump columns (x = 30 + 50k and 5 + 50k um), and on 32 and 33 M8 straps 0.8 um wide; the pins are
placed as in views-2 (``flow/top/pins.tcl`` is unchanged).

Each written SDC, read back by a fresh run of the timer at SS, gave the slack of the source constraints in every
mode of both levels::

    vmap_top func source:      slack func setup 10.860 hold 9.503 setup_tns 0.000 hold_tns 0.000
    vmap_top func written:     slack func setup 10.860 hold 9.503 setup_tns 0.000 hold_tns 0.000
    vmap_top shift source:     slack shift setup 1939.690 hold 9.503 setup_tns 0.000 hold_tns 0.000
    vmap_top shift written:    slack shift setup 1939.690 hold 9.503 setup_tns 0.000 hold_tns 0.000
    vmap_slice func source:    slack func setup 13.255 hold 20.645 setup_tns 0.000 hold_tns 0.000
    vmap_slice func written:   slack func setup 13.255 hold 20.645 setup_tns 0.000 hold_tns 0.000
    vmap_slice shift source:   slack shift setup 1720.872 hold 20.645 setup_tns 0.000 hold_tns 0.000
    vmap_slice shift written:  slack shift setup 1720.872 hold 20.645 setup_tns 0.000 hold_tns 0.000

The capture and bist modes agree in the same way. These are the router's timer on the view SPEF, not sign-off
figures.

The written SDC drives ``clk``, ``reg_clk`` and ``tck`` with ``BUFx8_ASAP7_75t_R`` and the other inputs with
``BUFx4_ASAP7_75t_R``, and resolves the budgets' mean arrivals to these reference pins:

============  ===========================================================
Clock         Reference pin
============  ===========================================================
``clk``       ``u_wb_final.g_port.u_stage.entry[256]$_DFFE_PP_/CLK``
``reg_clk``   ``u_regport.wdata_q[28]$_DFF_P_/CLK``
``tck``       ``u_tap.u_status_sync.q[28]$_SDFF_PP0_/CLK``
============  ===========================================================

The arrival files give the insertion to match, the mean of early and late over the registers without the SRAMs:

===========  =========  =========================  ========  ========
Clock        Registers  SS                         TT        FF
===========  =========  =========================  ========  ========
``clk``      11,765     491.6 ps (286.6 to 564.3)  370.3 ps  299.0 ps
``reg_clk``  142        240.0 ps (220.6 to 261.9)  181.1 ps  146.3 ps
``tck``      105        211.2 ps (194.5 to 227.9)  161.4 ps  131.4 ps
slice        11,990     186.7 ps (158.9 to 223.4)
===========  =========  =========================  ========  ========

Against views-2 (top-17i) the tile's ``clk`` mean is 17.5 ps earlier at SS (509.1 ps), ``reg_clk`` 5.2 ps and
``tck`` 2.0 ps earlier.

Tile model against flat timing
------------------------------

``make views-ports`` timed 24 ports along the tile's edges in the flat timer on the tile's netlist and SPEF, and
with the tile's Liberty model, setup at SS and hold at FF. With the cell derates that the integration notes ask
for (0.95 and 1.05 on the instance), the largest gap is 2.0 ps for setup and 0.4 ps for hold, against the 14.3 ps
(2% of the period) that it is judged by; without them, 38.4 ps and 20.9 ps (not judged; the model's
clock-to-output arcs leave the derates out, ``tools/README.rst``).

Sign-off view checks
--------------------

``make views-signoff`` (``signoff run --only macros,corners`` on the tile with the slice's views of this build)::

    PASS  macros       15 of 15 items passed, 344 s
            note: fakeram_256x128 is not placed at this level, so its views were not compared
    PASS  corners      17 of 17 items passed, 468 s
            note: one set of RC rules serves the slow and the fast corner

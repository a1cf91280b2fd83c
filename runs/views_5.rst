Views run 5: hand-off views of the closing build
================================================

Run views-5 holds the hand-off views of slice-20 and top-23e, the closing build, which ``make signoff`` built from a
clean checkout of commit deb47b4. In the same checkout and build, ``make views views-ports chain-table`` wrote the
views of both levels, compared the tile's model with the flat timer and generated the chain tables of the test
note, and ``make views-signoff`` then ran the sign-off command's view checks.

The slice's final netlist and DEF equal those of views-4, so its views are the same below their first line. The
tile's differ with its new layout (``top_23_clock_repeaters.rst``): the three clock pins stand together at
x 5.26, 5.39 and 5.52 um on the south edge, the other pins moved by up to 10 um within their ranges, and the view
script counted 42 and 43 supply straps on M8 and M9, as in views-4. The arrival files give the ``clk`` registers'
mean at SS as 531.8 ps (321.1 to 608.1 ps), against 491.6 ps in views-4, since the clock pins' repeaters and the
trunk's leaf repeaters add two stages. The chain tables of the test note changed with the new stitch
(top segments of 742 to 745 flops, 27 lockup latches).

Each written SDC, read back by a fresh run of the timer at SS, gave the slack of the source constraints in every
mode of both levels (``vmap_top`` func setup 6.723 ps, hold 8.268 ps; ``vmap_slice`` func setup 13.255 ps, hold
20.645 ps).

Tile model against flat timing
------------------------------

``make views-ports`` timed 24 ports along the tile's edges in the flat timer on the tile's netlist and SPEF, and
with the tile's Liberty model, setup at SS and hold at FF. With the cell derates that the integration notes ask
for (0.95 and 1.05 on the instance), the largest gap is 2.0 ps for setup and 0.4 ps for hold, against the 14.3 ps
(2% of the period) that it is judged by; without them, 41.6 ps and 21.5 ps (not judged).

Sign-off view checks
--------------------

``make views-signoff`` (``signoff run --only macros,corners`` on the tile with the slice's views of this build)::

    PASS  macros       15 of 15 items passed, 521 s
            note: fakeram_256x128 is not placed at this level, so its views were not compared
    PASS  corners      17 of 17 items passed, 926 s
            note: one set of RC rules serves the slow and the fast corner

Views of the closing build of acdf139
-------------------------------------

In the clean checkout of commit acdf139, after its ``make signoff`` (whose final netlists and DEF equal those
above), ``make views views-ports`` wrote every view again in 1 minute 49 seconds and compared the tile's model
with the flat timer: with the instance derates the largest gap is again 2.0 ps for setup and 0.4 ps for hold
against 14.3 ps (41.6 ps and 21.5 ps without them, not judged). ``make views-signoff`` then passed, in 8 minutes
34 seconds beside the top's release run::

    PASS  macros       15 of 15 items passed, 364 s
            note: fakeram_256x128 is not placed at this level, so its views were not compared
    PASS  corners      17 of 17 items passed, 509 s
            note: one set of RC rules serves the slow and the fast corner

Each timing model is written by a session of its own with one corner's libraries loaded, so that the fast model
cannot take the slow corner's clock-to-output. The models of this build show it: the first clock-to-output value
of the 733 outputs of the slice reads 305.1 to 364.7 ps at SS, 221.8 to 275.0 ps at TT and 176.1 to 232.9 ps at
FF, and of the tile's 703 outputs 636.0 to 892.0 ps, 471.5 to 623.1 ps and 377.1 to 470.6 ps (read from the
Liberty files in ``build/views`` by a short script that was not committed).

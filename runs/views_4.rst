Views run 4: hand-off views of the closing build
================================================

Run views-4 holds the hand-off views of slice-20 and top-21a, the closing build, which ``make signoff`` built from a
clean checkout of commit 1fa6d3a. In the same checkout and build, ``make views views-ports chain-table`` wrote the
views of both levels, compared the tile's model with the flat timer and generated the chain tables of the test
note, and ``make views-signoff`` then ran the sign-off command's view checks.

Against views-3 (top-18b) only the tile's GDS and abstract differ: the abstract has ``VDD`` on 10 M9 straps, the
nine on the bump columns and the one over the volume table's last SRAM at x 449.532 um (``top_19_east_end.rst``),
and on 32 M8 straps; ``VSS`` on 10 M9 and 33 M8 straps as before (the view script counted 42 and 43 supply straps
on M8 and M9). The arrival files and the tile's SS Liberty equal those of views-3 below their first line, and the
chain tables of the test note came out unchanged.

Each written SDC, read back by a fresh run of the timer at SS, gave the slack of the source constraints in every
mode of both levels, as in views-3 (``vmap_top`` func setup 10.860 ps, hold 9.503 ps; ``vmap_slice`` func setup
13.255 ps, hold 20.645 ps).

Tile model against flat timing
------------------------------

``make views-ports`` timed 24 ports along the tile's edges in the flat timer on the tile's netlist and SPEF, and
with the tile's Liberty model, setup at SS and hold at FF. With the cell derates that the integration notes ask
for (0.95 and 1.05 on the instance), the largest gap is 2.0 ps for setup and 0.4 ps for hold, against the 14.3 ps
(2% of the period) that it is judged by; without them, 38.4 ps and 20.9 ps (not judged).

Sign-off view checks
--------------------

``make views-signoff`` (``signoff run --only macros,corners`` on the tile with the slice's views of this build)::

    PASS  macros       15 of 15 items passed, 484 s
            note: fakeram_256x128 is not placed at this level, so its views were not compared
    PASS  corners      17 of 17 items passed, 489 s
            note: one set of RC rules serves the slow and the fast corner

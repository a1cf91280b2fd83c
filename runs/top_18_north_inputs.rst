Top run 18: north inputs, extraction and grid
=============================================

The closing whole run of top-17i left the top open on setup and on drop::

    OPEN  slack   setup/func/SS: -0.0360 ns, fill_data[101] to u_fill_router.in_data[101]$_DFF_P_/D (31 endpoints)
    FAIL  ir      drop/VDD 5.44 %, drop/VSS 5.18 % (at most 1.8)

North inputs
------------

The worst path of that run, read in full (``timing/func/SS/setup.rpt``): the port's wire across the northern
slice 64.8 ps, the first buffer after it 87.3 ps, then three hold buffers (``hold25412`` to ``hold25414``)
94.4 ps, against a capture clock 53.6 ps earlier than the reference pin of the port budget. The same paths
timed alone at one corner with the sign-off parasitics had hold slack to spare: +52.3 ps at FF and +107.6 ps at
SS on ``fill_data[101]``, +56.9 and +98.9 ps on ``fill_data[21]``. The hold buffers were not needed by the
sign-off timing; they came from the global-route stage and the ECO, which had timed the same paths with the
router's own extraction. On the net of ``fill_data[101]`` that extraction gives 16.3 fF, where OpenROAD's
extraction with the same rules, which the sign-off timing uses, gives 26.2 fF, 22.3 fF of it coupling to the
neighbouring wires ``fill_data[1]`` and ``fill_data[207]`` along the 130 um of the bus. The router's figure put
the port's wire 30 ps faster at SS (20.9 against 52.6 ps), so its hold repair padded the inputs, and its setup
read the same paths kinder than sign-off (the 18 ps gap of top-17i). Neither ``-cc_model 12 -context_depth 5``
nor ``-exact`` moved the router's figure (16.3 fF).

Fixes (run top-18):

- The ECO times the routed layout on OpenROAD's extraction of its DEF (``scripts/extract_spef.tcl``), and, before
  its repairs, takes off the hold buffers on paths from an input port within its 20 ps setup margin; hold repair
  then puts back what those parasitics ask for at both corners. The ECO runs twice, the second from the first's
  routed result on its own new extraction, since the first times its own edits on estimates.
- The own checks' timing (flat timing, and the parasitics of the power checks) reads the same OpenROAD
  extraction of the final DEFs. The flat check counted the 22 unused input bits ``req_data[127:106]``, which
  have no wire in that extraction, as drivers without parasitics; an input port now counts only where its net
  reaches a pin.
- The ``reg_clk`` and ``tck`` pins' 130 um to their entry buffers take the trunk's double width and spacing, as the
  ``clk`` pin's did.

Grid
----

The M9 straps' offset placed each strap's centre 1.6 um west of its bump column (pdngen's offset names the
strap's centre, not its edge), so every bump fed its strap at the strap's east edge. The straps now stand
centred on the columns, and a check after the grid (``flow/top/pdn_check.tcl``) fails the stage unless every
bump column of the sign-off configuration stands within 0.1 um of a strap centre of its net; on top-17i's grid
it fails (VSS column at 5.0 um, nearest centre 3.4 um). Each bump's pad is fed as five points 4 um apart along
16 um of its strap (``scripts/bump_sources.py`` writes the ``[power]`` sources), where one point had put a
bump's whole current through one 1.6 um square of M9. The integration notes state the 16 um contact.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - top-17i (closing run)
     - top-18a (one ECO round)
     - top-18b (two ECO rounds)
   * - sign-off setup, SS (func, capture, bist)
     - -36.0 ps, 31 endpoints
     - -12.6 ps, 9 endpoints
     - +15.4 ps (TT +85.9, FF +126.8)
   * - sign-off hold, FF / TT / SS
     - +6.4 / - / +11.3 ps
     - -5.4 / -2.4 / - ps
     - +4.6 / +6.0 / +12.7 ps
   * - sign-off drop, VDD / VSS
     - 5.44% / 5.18%
     - 1.72% / 1.41% (limit 1.8%), at the volume table's last SRAMs
     - (same grid)
   * - ECO's own reading after routing (router's extraction)
     - -18.3 / +4.7 ps
     - +0.5 / -4.6 ps
     - +10.9 / +3.8 ps
   * - flat timing setup / hold, SS / FF
     - -24.1 / +7.4 ps
     - -14.7 ps (OpenROAD's extraction)
     - +13.0 / +7.0 ps
   * - flat clock slew at the entry buffers, SS (clk / reg_clk / tck)
     - 83.5 / 77.0 / 67.6 ps
     - 59.9 / 71.1 / 52.5 ps
     - 59.9 / 71.1 / 52.5 ps
   * - flat insertion; skew in a slice / across slices / spine
     - 613.4; 55.0 / 56.8 / 35.7 ps
     -
     - 578.1; 50.5 / 52.9 / 41.4 ps

The figures of top-18a come from ``signoff run --only slack,ir`` on the build of commit 1030b17 with the grid of
77c3674, and from ``make flat-timing`` on the same build; those of top-18b from ``signoff run --only slack`` and
``make flat-timing`` on the build of commit cf1ac54 (the ECO in two rounds), on slice-20.

The project's own drop check on top-18b (``make own-ir-top``, with each slice's current over its M6 pins and the
router's power-grid analysis, which gives M8 and M9 the extraction rules' resistance at their minimum width)
reads the top at 1.840% on VDD (limit 1.8%) and 1.543% on VSS, worst at the volume table's last SRAM, 19.5 um
east of the last VDD bump column, and the tile at 1.25 times peak at 3.15% on VDD with the slice's drop of
slice-19 (the slice-20 report was not at hand in that run; with slice-20's 0.40% the sum is about 2.94%). Peak is
taken as 1.062 times the workload, the largest ratio over the memory test and the two fill runs, from the top's own
cells in the mixed fill run (81.2 mW against 76.5 mW); the tile peaks at 338.7 mW against 340.8 mW in the workload.
The sign-off command reads 1.72% on the same grid. The row ``own-checks-top`` stays listed.

The ``reg_clk`` pin's wire reads 14.8 fF in the top's extraction, 6.5 fF of it coupling to the signal wires beside
it, against 12.2 fF for ``tck``'s, which has almost none; its entry buffer still sees 71.1 ps at SS, and that row
stays listed in ``flat-timing`` with the three attempts.

Top static drop, own check, and peak power
==========================================

The sign-off command's drop check of the top counts each slice at one node near its centre. Its last output on
top-15 gives one voltage for each slice copy, at the copy's centre: 0.6557 V at ``u_slice1`` (118.077,
260.733), a drop of 44.3 mV (6.33%), and 42.0 mV at ``u_slice3`` (345.261, 261.117) on VSS (6.01%). In its
current files the M6 pieces inside the slice outlines carry 8.4% of the summed current and 25.2% of current
times length on VDD, and 8.1% and 26.3% on VSS.

The own check ``make own-ir-top`` (Own sign-off checks, section Static drop) spreads each slice's current over its
M6 pin shapes instead. The SPICE deck that the router's analysis writes for the top holds 16,632 equal sinks
for each slice copy, one every 0.32 um along its 24 M6 pins, so the current reaches the top's vias over at most
5.3 um of pin. With only the slices drawing current, the slice's row in the voltage file equals the analysis's
worst drop (13.3 mV on VDD at ``u_slice1``), so that row is taken as the worst over the slice's pin nodes.

Runs
----

Both layouts were read with their own extracted parasitics and the activity of the workload's all-hit window on
their own final netlists. The slices count at 66.1 mW and their own drop at 0.56% and 0.41% (the slice's whole
sign-off run). The peak ratios come from the runs below, on the netlists of top-15a, at two threads::

    peak candidate build/checks/power/mixed/power.txt: tile 339.5 mW, largest slice copy 64.9 mW, top's own cells 81.0 mW
    workload: tile 340.8 mW, each slice 66.1 mW, top's own cells 76.5 mW, activity activity.saif
    peak: 1.058 times the workload, checked at 1.323 times
    VDD: top 2.671% (18.7 mV) at u_volume_table.g_macro\[3\].u_sram.u_macro (449.532, 163.200); at the slice pins 2.265% (u_slice1)
    VSS: top 4.200% (29.4 mV) at u_volume_table.g_macro\[3\].u_sram.u_macro (449.532, 162.816); at the slice pins 3.003% (u_slice2)

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Layout
     - Top, VDD / VSS (limit 1.8%)
     - At the slice pins
     - Tile at 1.25 times peak (limit 3%)
   * - top-15 (M8 0.8 um every 10 um, M5 over the SRAMs), the sign-off's layout
     - 2.67% / 4.20%
     - 2.27% / 3.00%
     - 4.24% / 6.07%
   * - top-15a (M8 1.6 um every 10 um), the layout of this build
     - 2.72% / 3.57%
     - 1.90% / 2.21%
     - 4.31% / 5.24%
   * - top-15a with one M8 strap in five (``make own-ir-top-bad``)
     - 8.19% / 9.59%
     - 6.11% / 7.40%
     - 11.54% / 13.20%

The worst point on both layouts is the volume table's last SRAM at the east end of the spine, as in the command's
trials without the slices' current (2.55% and 3.92% on top-15). With the slices' current on their pins it adds
little there: a run with the slices alone gives that SRAM 0.95 mV on VDD and 3.2 mV on VSS on top-15a, against
19.0 and 25.0 mV in all. Both rails fail 1.8% at the workload's power, and the slice pins alone read over 1.8%
on top-15. The thinner M8 of top-15 gives more drop at the slice pins than top-15a.

Peak power
----------

``make peak-power`` on the netlists of top-15a and slice-18 (the memory test and the workload agree with top-15's
to 0.1 mW):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Run
     - Tile (mW)
     - Hottest slice (mW)
     - Top's own cells (mW)
   * - ``workload``, all-hit window
     - 337.2
     - 65.7
     - 76.4
   * - ``bist``
     - 326.2
     - 64.1
     - 69.9
   * - ``slice_fill_rate``
     - 314.0
     - 65.9
     - 73.1
   * - ``cold_miss_burst``, every slice
     - 339.5
     - 64.9
     - 81.0

Open
----

The top misses its share on both rails at the east end of the spine, where the fix lies in the top's grid or the
SRAMs' place, and it misses at the slice pins on top-15 too. The shares of the levels fall 0.13% short of 3% at
1.25 times peak where the top's drop follows its own cells (Lechwe-VMAP specification, section Power). Not checked: a
layout built from the present grid script in this build (top-15 was read from the sign-off run's copy), the
bumps as anything but 1.6 um squares on their M9 straps, and a transient drop. The simulator ran more threads than it
was given while it wrote activity, so these runs were held to two cores from outside, and the activity runs now
cap those threads as well.

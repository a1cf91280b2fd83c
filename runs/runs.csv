run,level,stage,core_um,cells,cell_area_um2,utilization_pct,slvt_pct,wns_ps,tns_ps,hold_ps,overflow,drc,record
slice-1,vmap_slice,place,291.0 x 179.3,116708,16780,64.5,,-275.1,-1254830,2.1,3296,,slice_1_first_placement.rst
slice-2,vmap_slice,place (setup repair),298.0 x 183.6,110633,16340,60.7,,-91.5,-628859,4.6,861,,slice_2_placement_repair.rst
slice-3,vmap_slice,place (setup repair),298.0 x 183.6,111178,16347,60.7,22.8,-16.0,-1112,4.7,1006,,slice_3_scan_enable.rst
slice-4,vmap_slice,place (setup repair),298.0 x 183.6,110627,16325,60.6,21.3,13.2,0,4.9,979,,slice_4_placed.rst
slice-5,vmap_slice,cts (setup and hold repair),298.0 x 183.6,114636,16895,61.7,22.6,1.7,0,8.0,1111,,slice_5_clock_tree.rst
slice-5r,vmap_slice,route (extracted),298.0 x 183.6,116498,17007,61.9,23.7,-15.2,-465,-7.5,758,0,slice_5_clock_tree.rst
slice-6,vmap_slice,place (setup repair),222.0 x 126.9,56854,8773,61.1,22.8,13.2,0,0.7,2485,,slice_6_one_bank.rst
slice-7,vmap_slice,place (setup repair),222.0 x 126.9,58591,8914,61.6,25.2,4.5,0,4.5,290,,slice_6_one_bank.rst
top-1,vmap_top,place,457.8 x 323.8,51241,7274,33.7,,-113.4,-44944,2.0,133165,,top_2_slice_views.rst
top-2,vmap_top,place (setup repair),457.8 x 323.8,50586,6979,28.8,,-0.6,-1.2,13.2,33740,,top_2_slice_views.rst
slice-8,vmap_slice,place (setup repair),222.0 x 126.9,52884,8360,59.6,25.0,2.5,0,2.3,1957,,slice_8_scan.rst
slice-9,vmap_slice,cts (setup and hold repair),222.0 x 126.9,65672,9495,63.6,19.9,-42.4,-4064.9,-10.2,3073,,slice_9_clock_tree.rst
slice-10,vmap_slice,grt (repair),222.0 x 126.9,61779,9213,62.6,25.7,-18.2,-65.0,-10.3,878,,slice_15_routing.rst
slice-11,vmap_slice,grt (repair),222.0 x 126.9,58211,8917,61.6,26.5,-0.7,-0.7,-15.0,13,,slice_15_routing.rst
slice-12,vmap_slice,grt (second repair),222.0 x 126.9,59316,9020,61.9,26.7,0.9,0,-9.4,21,,slice_15_routing.rst
slice-13,vmap_slice,grt (second repair),222.0 x 126.9,58074,8927,61.6,29.6,2.3,0,8.0,45,,slice_9_clock_tree.rst
slice-14,vmap_slice,grt (second repair),222.0 x 126.9,56569,8760,61.0,26.4,-0.1,-0.1,7.2,43,,slice_9_clock_tree.rst
slice-15,vmap_slice,grt (second repair),222.0 x 126.9,57339,8872,61.4,27.1,-6.4,-10.0,7.1,34,,slice_15_routing.rst
slice-16,vmap_slice,route (extracted),222.0 x 126.9,57339,8872,61.4,27.1,7.4,0,0.2,34,0,slice_15_routing.rst
slice-17,vmap_slice,final (ECO; extracted),222.0 x 126.9,57266,8845,61.3,28.3,11.9,0,7.1,9,0,slice_15_routing.rst
slice-18,vmap_slice,final (ECO; extracted),222.0 x 126.9,56404,8760,61.0,26.5,12.7,0,7.5,9,0,slice_15_routing.rst
top-3,vmap_top,place (setup repair),457.8 x 323.8,49321,7790,32.2,16.8,13.7,0,1.1,88,,top_3_congestion.rst
top-4,vmap_top,eco (routed; extracted),457.8 x 323.8,57518,8718,36.0,23.3,-45.2,-10297,8.3,33,0,top_4_clock_route.rst
top-5,vmap_top,eco (routed; extracted),457.8 x 323.8,58371,8728,36.1,21.6,-0.2,-0.3,7.2,150,0,top_4_clock_route.rst
top-6,vmap_top,eco (routed; extracted),457.8 x 323.8,58302,8843,36.5,23.4,-23.2,-642,5.6,205,0,top_4_clock_route.rst
top-7,vmap_top,eco (routed; extracted),457.8 x 323.8,58755,8967,37.0,28.6,8.3,0,7.0,110,0,top_4_clock_route.rst
top-9,vmap_top,final (routed; extracted),457.8 x 323.8,58980,8764,36.2,22.1,-37.3,-8753,8.0,145,0,top_4_clock_route.rst
top-10,vmap_top,final (routed; extracted),457.8 x 323.8,58980,8764,36.2,22.1,-34.0,-7561,8.0,145,0,top_4_clock_route.rst
top-11,vmap_top,eco (routed; extracted),457.8 x 323.8,60561,,,24.3,-19.3,-2061,7.6,,0,top_11_north_ports.rst
top-12,vmap_top,eco (routed; extracted),457.8 x 323.8,61282,8887,36.7,23.4,-11.9,-448,5.0,49,0,top_11_north_ports.rst
top-13,vmap_top,eco (routed; extracted),457.8 x 323.8,60008,8808,36.4,24.7,-18.5,-56,7.3,132,0,top_11_north_ports.rst
top-14,vmap_top,final (routed; extracted),457.8 x 323.8,60069,8812,36.4,24.9,-0.8,-1,7.3,132,0,top_11_north_ports.rst
top-15a,vmap_top,eco (routed; extracted),457.8 x 323.8,57453,8601,35.5,21.1,-12.5,-781,7.5,192,0,top_15_power_grid.rst
top-15b,vmap_top,eco (routed; extracted),457.8 x 323.8,,,,,9.7,,7.3,,,top_15_power_grid.rst
top-15c,vmap_top,eco (routed; extracted),457.8 x 323.8,60118,8800,36.4,25.4,-8.7,-281,7.1,91,0,top_15_power_grid.rst
top-15,vmap_top,final (routed; extracted),457.8 x 323.8,58983,8678,35.8,23.5,5.0,0,7.4,63,0,top_15_power_grid.rst
slice-19b,vmap_slice,final (routed; extracted),222.0 x 126.9,,,,,15.3,,6.7,,,slice_19_clock_tree.rst
slice-19c,vmap_slice,final (routed; extracted),222.0 x 126.9,58062,,,26.9,1.2,,7.4,,,slice_19_clock_tree.rst
slice-19d,vmap_slice,final (routed; extracted),222.0 x 126.9,59909,,,29.2,-11.9,,6.9,,,slice_19_clock_tree.rst
slice-19e,vmap_slice,final (routed; extracted),222.0 x 126.9,57376,,,28.5,1.8,,7.1,,,slice_19_clock_tree.rst
slice-19f,vmap_slice,final (routed; extracted),222.0 x 126.9,57124,,,28.0,5.7,,7.5,,,slice_19_clock_tree.rst
slice-19g,vmap_slice,final (routed; extracted),222.0 x 126.9,56787,,,27.4,-0.7,,7.3,,,slice_19_clock_tree.rst
slice-19h,vmap_slice,final (routed; extracted),222.0 x 126.9,,,,,2.7,,7.5,,,slice_19_clock_tree.rst
slice-19,vmap_slice,final (routed; extracted),222.0 x 126.9,57210,8852,61.3,27.8,2.7,0,7.5,9,0,slice_19_clock_tree.rst
top-16,vmap_top,eco (routed; extracted),457.8 x 323.8,,,,,3.8,,3.5,109,0,top_16_scan_chains.rst
top-17a,vmap_top,eco (routed; extracted),457.8 x 323.8,,,,,-5.2,,3.9,71,,top_17_clock_and_grid.rst
top-17b,vmap_top,eco (routed; extracted),457.8 x 323.8,,,,,12.3,,1.8,,,top_17_clock_and_grid.rst
top-17c,vmap_top,eco (routed; extracted),457.8 x 323.8,,,,,7.1,,-2.4,104,,top_17_clock_and_grid.rst
top-17d,vmap_top,eco (routed; extracted),457.8 x 323.8,,,,,-13.6,,-4.0,128,,top_17_clock_and_grid.rst
top-17e,vmap_top,eco (routed; extracted),457.8 x 323.8,60157,8823,36.4,24.6,0.5,0,5.9,67,0,top_17_clock_and_grid.rst
top-17f,vmap_top,grt,457.8 x 323.8,,,,,,,,366,,top_17_clock_and_grid.rst
top-17g,vmap_top,eco (routed; extracted),457.8 x 323.8,,,,,-27.6,,0.9,118,,top_17_clock_and_grid.rst
top-17h,vmap_top,eco (routed; extracted),457.8 x 323.8,,,,,-10.1,,7.2,108,,top_17_clock_and_grid.rst
top-17i,vmap_top,eco (routed; extracted),457.8 x 323.8,58209,8780,36.3,24.1,-18.3,,4.7,159,0,top_17_clock_and_grid.rst
slice-20a,vmap_slice,final (strap pair centred in each macro gap),222.0 x 126.9,,,,,-16.4,-16.4,7.6,,0,slice_20_gap_supply.rst
slice-20b,vmap_slice,floorplan (macro grid halo 0.5 um; failed the gap check),222.0 x 126.9,,,,,,,,,,slice_20_gap_supply.rst
slice-20c,vmap_slice,route (gap rails extended; second VSS vias),222.0 x 126.9,,,,,11.2,0,2.8,,620,slice_20_gap_supply.rst
slice-20,vmap_slice,final (routed; extracted),222.0 x 126.9,56598,8825,61.2,29.4,5.7,0,7.3,,0,slice_20_gap_supply.rst
top-18a,vmap_top,eco (routed; extracted; one ECO round),457.8 x 323.8,58468,,,24.0,0.5,,-4.6,67,0,top_18_north_inputs.rst
top-18b,vmap_top,eco (routed; extracted; two ECO rounds),457.8 x 323.8,58489,,,24.0,10.9,0,3.8,67,0,top_18_north_inputs.rst
top-19,vmap_top,eco (strap in the grid; routed; extracted; two ECO rounds),457.8 x 323.8,59449,,,23.3,-30.1,-4530.0,6.7,297,0,top_19_east_end.rst
top-20,vmap_top,eco (clock pins 1.5 um clear; strap in the grid),457.8 x 323.8,58434,,,20.5,3.9,0,3.8,114,0,top_19_east_end.rst
top-21a,vmap_top,final (strap on the routed layout of top-18b),457.8 x 323.8,58489,,,24.0,10.9,0,3.8,67,0,top_19_east_end.rst
top-21b,vmap_top,final (top-21a; clock pin wires at the rule's width),457.8 x 323.8,58489,,,24.0,10.9,0,3.8,67,0,top_19_east_end.rst
top-22,vmap_top,eco (clock pins 1.5 um clear; entry buffers fixed; strap on the routed layout),457.8 x 323.8,58203,,,20.7,7.3,0,3.4,177,0,top_19_east_end.rst
top-23,vmap_top,final (clock pins in the west channel; repeaters placed),457.8 x 323.8,58318,,,20.6,9.3,0,5.3,185,0,top_23_clock_repeaters.rst
top-23b,vmap_top,grt (repeaters fixed; band blocked again; leaf repeaters),457.8 x 323.8,,,,,,,,466,,top_23_clock_repeaters.rst
top-23c,vmap_top,final (repeaters fixed; band open; leaf repeaters),457.8 x 323.8,58686,,,22.9,6.5,0,3.7,227,0,top_23_clock_repeaters.rst
top-23d,vmap_top,final (top-23c; stitch passes at the 30 um aim),457.8 x 323.8,58019,,,20.9,-16.2,-1141.6,7.4,159,0,top_23_clock_repeaters.rst
top-23e,vmap_top,final (top-23c; stitch passes at the 40 um limit),457.8 x 323.8,58885,,,20.2,5.1,0,0.9,257,0,top_23_clock_repeaters.rst
slice-21,vmap_slice,final (repaired RTL; routed; extracted),222.0 x 126.9,56236,8793,61.1,28.8,18.0,0,6.5,,0,top_24_repaired_rtl.rst
top-24a,vmap_top,eco (slice-21; two ECO rounds),457.8 x 323.8,59310,,,21.2,-8.6,-40.0,-15.7,199,0,top_24_repaired_rtl.rst
top-24b,vmap_top,final (slice-21; third ECO round on the north inputs),457.8 x 323.8,59345,,,21.2,-8.6,-32.9,-5.5,199,0,top_24_repaired_rtl.rst
slice-22,vmap_slice,final (clock buffers enlarged from 48 ps; dropped),222.0 x 126.9,56251,8796,61.1,28.7,15.0,0,6.5,,0,top_24_repaired_rtl.rst
top-25,vmap_top,eco (slice-22; dropped),457.8 x 323.8,61064,,,20.0,-5.1,-6.3,-5.0,263,0,top_24_repaired_rtl.rst
top-26,vmap_top,final (slice-22; late buffers only on early leaves; dropped),457.8 x 323.8,59170,,,20.0,6.6,0,-2.8,152,0,top_24_repaired_rtl.rst
top-24c,vmap_top,final (top-24b; port buffer back on nf_ready in the third ECO round),457.8 x 323.8,59333,,,21.2,-8.6,-32.7,-5.4,199,0,top_24_repaired_rtl.rst
slice-23,vmap_slice,final (chain hops mended on the legal placement; ECO clock slew on OpenROAD's extraction),222.0 x 126.9,56515,8815,61.2,28.3,4.7,0,6.3,,0,top_27_chains_clock_slew.rst
top-27a,vmap_top,eco (slice-23; chain hops mended on the legal placement; ECO as in release 1.4),457.8 x 323.8,,,,,0.4,,-6.2,192,0,top_27_chains_clock_slew.rst
top-27l,vmap_top,final (slice-23; top-27a with the reworked ECO: clock slew; budgets on routed wires; three rounds; window),457.8 x 323.8,59555,,,23.4,1.1,0,-7.4,192,0,top_27_chains_clock_slew.rst

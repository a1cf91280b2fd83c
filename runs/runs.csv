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

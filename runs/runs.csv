run,level,stage,commit,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,notes
tile_trial_place,eq_tile,synth,86aac68,,,,,,2255.3,16976,FFE_TAPS 8; 1973 flops and 18 clock gates; LVT only
tile_trial_place,eq_tile,floorplan,86aac68,,,,,,2399.1,16976,SDFH swapped in; 64.37 um square die at 62.2%
tile_trial_place,eq_tile,place,86aac68,-2.1,-7.4,10.3,0,,2456.4,17385,ideal clocks; -79.8 ps before setup repair; scan enable chained (832 ps)
tile_taps10_place,eq_tile,synth,4fe4197,,,,,,2712.6,20555,FFE_TAPS 10 with three link hops; 2292 flops and 19 clock gates
tile_taps10_place,eq_tile,floorplan,4fe4197,,,,,,2879.6,20555,SDFH swapped in; 70.31 um square die at 62.1%
tile_taps10_place,eq_tile,place,4fe4197,-1.7,-4.9,8.5,0,,2927.5,21072,ideal clocks; -223.9 ps before setup repair; scan enable tree 306 ps

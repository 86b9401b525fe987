run,level,stage,commit,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,notes
tile_trial_place,eq_tile,synth,86aac68,,,,,,2255.3,16976,FFE_TAPS 8; 1973 flops and 18 clock gates; LVT only
tile_trial_place,eq_tile,floorplan,86aac68,,,,,,2399.1,16976,SDFH swapped in; 64.37 um square die at 62.2%
tile_trial_place,eq_tile,place,86aac68,-2.1,-7.4,10.3,0,,2456.4,17385,ideal clocks; -79.8 ps before setup repair; scan enable chained (832 ps)
tile_taps10_place,eq_tile,synth,4fe4197,,,,,,2712.6,20555,FFE_TAPS 10 with three link hops; 2292 flops and 19 clock gates
tile_taps10_place,eq_tile,floorplan,4fe4197,,,,,,2879.6,20555,SDFH swapped in; 70.31 um square die at 62.1%
tile_taps10_place,eq_tile,place,4fe4197,-1.7,-4.9,8.5,0,,2927.5,21072,ideal clocks; -223.9 ps before setup repair; scan enable tree 306 ps
top_first_place,romansh_eq,synth,4fe4197,,,,,,1763.0,13949,tile as a black box; 1951 flops and 19 clock gates (12 tile root gates)
top_first_place,romansh_eq,floorplan,4fe4197,,,,,,1902.6,13933,SDFH swapped in; 497.18 x 165.51 um die from a 70.311 um tile; east margin widened to 6.48 um for the grid
top_first_place,romansh_eq,place,4fe4197,-496.9,-8021.4,9.0,0,,2102.1,15089,ideal clocks; precision controller -496.9 and SRAM increment -40.7; tile outputs read from a pre-CTS view; global route no overflow
top_place_fixes,romansh_eq,place,4fa4777,-207.7,-1054.4,10.5,0,,2146.8,15344,registered tap magnitudes; tile views after clock tree; scan_en into the tiles -207.7
top_place_fixes,romansh_eq,place,ef0bb70,-40.2,-251.9,10.4,0,,2161.7,15496,scan_en bounded at 10 ns; UPDATES sum registered ahead; decisions -40.2 and clk -35.6 left
tile_taps10_route,eq_tile,cts,44fc64b,-44.8,-82.2,-8.6,,,3078.6,22389,stock tree; setup at SS and hold at FF; clock gates enabled from smp_valid and state_valid miss by 45 and 29 ps
tile_taps10_route,eq_tile,cts,44fc64b,-5.1,-7.9,-8.6,,,3075.3,22361,port-enabled gates split into SLVT copies without subtree; skew 65.5 ps SS and 36.4 ps FF
tile_taps10_route,eq_tile,route,44fc64b,-1.9,-1.9,-13.9,0,0,3085.6,22455,global-route parasitics; 4159 router markers after the first pass and none after the fifth
tile_taps10_route,eq_tile,final,44fc64b,2.4,0.0,-19.4,0,0,3085.6,22455,OpenRCX extraction; sign-off reads -3.4 ps setup at SS and -14.9 ps hold at FF on 84 port registers
tile_eco_attempt,eq_tile,eco,44fc64b,5.2,,-15.7,,,,,final database of commit 44fc64b with an uncommitted ECO script; flow timer after placed repair; stopped at DRT-1231; no database
tile_hold_budget,eq_tile,final,08b6478,-7.5,-12.4,3.0,0,0,3082.0,22399,run A: inputs 20 ps minimum outside; sign-off setup -14.9 ps (func SS) and hold -10.8 ps (shift FF)
tile_hold_budget,eq_tile,cts,08b6478,4.5,0.0,4.9,,,3050.7,22023,run B: inputs 40 ps, link and scan outputs -40 ps, outputs to the top -20 ps
tile_hold_budget,eq_tile,route,08b6478,0.1,0.0,3.0,0,0,3064.5,22166,run B: global-route parasitics; none of the router's markers left after the fifth pass
tile_hold_budget,eq_tile,final,08b6478,5.4,0.0,2.5,0,0,3064.5,22166,run B: sign-off setup +5.0 ps and hold +2.5 ps; whole run fails only on stale pending rows
top_first_route,romansh_eq,place,08b6478,-37.4,-254.3,6.9,,,2151.3,15466,ideal clocks; tile views of tile_hold_budget run B
top_first_route,romansh_eq,cts,08b6478,1.4,0.0,-3.7,,,2387.3,17981,own tile gate tree; top mean 526.8 ps at SS; tiles' registers -29.5 to -13.8 ps from it
top_first_route,romansh_eq,route,08b6478,-111.8,,-53.1,0,36,,,global-route parasitics after repair; detailed route stopped after 10 passes with 36 markers; no database
top_first_route,romansh_eq,route,18e5815,-111.8,-1422.6,-53.1,0,33,2572.2,19924,route limited to 12 passes at 10 threads; global-route parasitics; 33 markers at the north tiles' south edge
top_first_route,romansh_eq,final,18e5815,-76.2,-713.2,-45.4,0,33,2572.2,19924,OpenRCX; coefficient broadcasts unbuffered to the tiles (1.6 ns slew)
top_clock_tree,romansh_eq,cts,e230c95,-310.8,,,,,,,stock tree in a scratch build on tile views of e230c95; setup as read after the tree; hold repair ran out of buffers (RSZ-0060)
top_clock_tree,romansh_eq,cts,08b6478,1.3,,-9.5,,,,,own tile gate tree in a scratch build on tile views of e230c95; setup at SS and hold at FF after repair; scripts committed at 08b6478
top_second_route,romansh_eq,place,9a1868e,-30.7,-173.3,10.3,,,2311.0,15929,transition limit on every pin; coefficient broadcasts buffered
top_second_route,romansh_eq,cts,9a1868e,1.9,0.0,-2.7,,,2547.6,18407,13 copies of spread clock leaves; tiles' registers -27.2 to -11.4 ps from the top's mean of 524.3 ps
top_second_route,romansh_eq,route,9a1868e,-197.0,-3284.4,-93.5,0,0,2809.3,21216,global-route parasitics; M5 straps 1.08 um short of the north tiles; 0 markers after 7 passes at 10 threads
top_second_route,romansh_eq,eco,9a1868e,-120.9,-1700.8,1.9,0,0,2888.7,22289,OpenRCX; 1030 hold buffers and 41 for slew; tile gate enables stay 121 ps short
top_second_route,romansh_eq,final,9a1868e,-120.9,-1700.8,1.9,0,0,2888.7,22289,sign-off: setup -120.9 ps SS, hold -0.9 ps FF, port skew 112.1 ps, VSS drop 4.94%
top_third_route,romansh_eq,synth,5505284,,,,,,1807.7,14221,tile gate enables registered beside each gate (12 kept flops)
top_third_route,romansh_eq,place,5505284,-34.9,-37.6,7.1,,,2305.5,15788,ideal clocks; M5 straps under the north tiles stop 0.81 um short
top_third_route,romansh_eq,cts,5505284,-27.1,-204.4,-1.2,,,2655.8,18721,own trunk to 32 taps; groups balanced to the tiles' registers at 566.7 to 587.5 ps SS (tiles 576.5) on the placement estimate
top_third_route,romansh_eq,route,5505284,-57.0,,-39.2,0,0,,,global-route parasitics after 229 balance buffers and repair (before: -240.7 and -76.2); channel taps had been 40 to 80 ps late; detailed route clean; TNS and cells not read
top_third_route,romansh_eq,eco,157e361,-780.6,-27291.9,4.6,0,0,2801.8,19671,OpenRCX; balance 89 buffers; repair on wire-load estimates added 215 weak repeaters; 54 hold buffers; 0 markers after 7 passes
top_third_route,romansh_eq,final,157e361,-781.4,-27407.7,4.3,0,0,2801.8,19671,sign-off: port skew 17.8 ps, clock slew 40.8 ps, IR 1.37%, hold +2.9 ps pass; setup -781.4 ps and 244 slew pins open
top_fourth_route,eq_tile,final,2b617bb,5.4,0.0,2.5,0,0,3064.5,22166,whole tile rebuilt on a new machine at 8 threads; same figures as run B; sign-off setup +5.0 ps; sign-off PASS
top_fourth_route,romansh_eq,place,1ad6f46,-34.9,-37.6,7.1,,,2305.5,15788,12 threads; same figures as the third route at 8
top_fourth_route,romansh_eq,cts,1ad6f46,-27.1,-204.4,-1.2,,,2655.8,18721,same tree and figures as the third route
top_fourth_route,romansh_eq,route,1ad6f46,-43.5,-813.3,-15.4,0,0,2907.9,20100,global-route parasitics; 264 balance buffers; slew repair at 30% margin (701 buffers) and setup at 15 ps; 0 markers after 7 passes in 42 min
top_fourth_route,romansh_eq,eco,73dd15e,,,,,,,,stopped at RSZ-0074 in electrical repair (global-route estimate without guides); no database
top_fourth_route,romansh_eq,eco,a037d5a,-39.8,-96.3,1.3,0,0,2935.9,20327,OpenRCX; routed -106.6 ps and 8 slew pins; changed nets on Steiner estimates over the extraction; 62 balance and 155 hold buffers; 513 nets rerouted; 32 min
top_fourth_route,romansh_eq,fix,81db8b1,-19.9,-44.3,5.0,0,0,2940.9,20348,final extraction after the stage; 18 halfway slew repeaters and sizing for setup; no slew or capacitance miss left
top_fourth_route,romansh_eq,skew,daa2dab,6.1,0.0,5.1,0,0,2941.9,20353,final extraction; 4 clock buffers ahead of the last three setup misses; sign-off PASS at e9cbab0 (setup +6.1 ps SS, hold +3.5 ps FF)
top_fourth_route,romansh_eq,skew,d09a8bd,6.1,0.0,5.1,0,0,2947.4,20428,again from the fix stage: 75 hold buffers at tile inputs under 20 ps of hold on the views; sign-off PASS at 37d30eb (setup +6.1 ps SS, hold +3.6 ps FF); flat top-to-tile hold +10.2 ps at FF
release_1_0,eq_tile,final,a7a832f,5.4,0.0,2.5,0,0,3064.5,22166,clean clone at 8 threads; files equal to the build of record; sign-off --release PASS (setup +5.0 ps)
release_1_0,romansh_eq,route,a7a832f,-43.5,-813.3,-15.4,0,0,2907.9,20100,12 threads in 59.9 min; same DEF as the build of record
release_1_0,romansh_eq,eco,a7a832f,-39.8,-96.3,1.3,0,0,2935.9,20327,12 threads in 31.6 min; same summary as the build of record
release_1_0,romansh_eq,fix,a7a832f,-19.9,-44.3,5.0,0,0,2940.9,20348,7 threads in 45.1 min; same summary as the build of record
release_1_0,romansh_eq,skew,a7a832f,6.1,0.0,5.1,0,0,2947.4,20428,10 threads in 34.4 min; final netlist and DEF equal to the build of record; sign-off --release PASS (setup +6.1 ps SS and hold +3.6 ps FF)
eco_attempt_1,romansh_eq,patch,e77c679,,,,,,,,script stopped before routing (mismatched bracket); scripts not yet committed
eco_attempt_2,romansh_eq,patch,e77c679,,,,,,,,script stopped before routing (unset variable); scripts not yet committed
eco_attempt_3,romansh_eq,patch,e77c679,,,,,,,,RSZ-3006 at repair: buffer ahead of a load marked untouchable; scripts not yet committed
eco_attempt_4,romansh_eq,patch,e77c679,,,,,,,,RSZ-3009 at hold repair on a frozen net with new loads; scripts not yet committed
eco_attempt_5,romansh_eq,patch,e77c679,-244.9,-2214.5,5.1,0,0,2968.3,20649,8 threads in 69 min; no leaf buffers and repair on estimates before routing; 340 nets routed again; sign-off equiv structure crossings placement grid routing macros passed on it
eco_attempt_6,romansh_eq,patch,b3e8b54,-405.2,-2340.1,-7.0,0,0,2979.5,20741,8 threads in 67 min; 205 copied gates 2 registers 1 clock gate 105 leaf buffers; 431 nets routed again; both new registers in chain 3
eco_attempt_6,romansh_eq,repair,b3e8b54,-137.3,-381.4,5.4,0,0,2980.2,20746,14 threads in 34 min (third run of the stage; first stopped with EST-0104 and second was stopped to move a clock); 48 nets routed again; -41.9 ps on frozen compute_rst_n paths to the tile gates
release_1_1,eq_tile,final,55ac0dc,5.4,0.0,2.5,0,0,3064.5,22166,tile inputs as in release 1.0; rebuilt at 8 threads on a new machine with the same stage figures; sign-off PASS (28 passed)
release_1_1,romansh_eq,place,55ac0dc,-33.1,-147.8,7.4,,,2317.4,15863,histogram hold and the dec_data fix in the sources; 12 threads
release_1_1,romansh_eq,cts,55ac0dc,-21.8,-111.1,-3.6,,,2663.4,18746,groups balanced at 567.0 to 588.6 ps SS (tiles 576.8) on the placement estimate; SRAM clocks on clk registers 1.4 to 2.8 um away
release_1_1,romansh_eq,route,55ac0dc,,,,,,,,stopped in hold repair: global route at 25% detoured the row channel's clock trunk through the south strip; latest group 831.0 ps at SS; repair left -140.1 ps setup and -188.1 ps hold
gr_probe_1_0,romansh_eq,route,a7a832f,-350.5,,-70.7,,,,,release 1.0 rebuilt to the clock tree and globally routed at 25% for comparison; latest group 683.5 ps; channel trunk partly detoured
gr_probe_adjust_15,romansh_eq,route,55ac0dc,-107.0,,-31.6,,,,,global route only at 15% layer adjustment on the clock-tree database of release_1_1; latest group 636.7 ps; trunk in the channel
release_1_1,romansh_eq,route,d3a6eac,-42.6,-265.2,-10.8,0,0,2835.0,19826,15% global-route adjustment; 271 balance buffers; latest group 677.1 ps before balance; 0 markers after 8 passes; 60 min at 12 threads
release_1_1,romansh_eq,eco,d3a6eac,,,,,,,,stopped at DRT-1231 on u_map_compose.cand_held[2][22]/SI after 28 min: the retry's pattern did not match the router's error; routed -54.9 ps and 16 slew pins before the stage's repair
release_1_1,romansh_eq,eco,157312f,-520.3,-7097.9,1.1,,1050,2882.2,20202,14 threads; routed -54.9 ps before repair; 113 balance and 57 hold buffers; 763 nets routed again; DRT-1231 retry on _00584_ worked but detailed routing stuck at 1050 markers (M1 and M2 spacing to the rails and shorts) around the row channel
release_1_1,romansh_eq,fix,157312f,,,,,,,,stopped by hand three minutes in: it had started on the ECO database with 1050 markers
release_1_1,romansh_eq,eco,f519414,,,,,,,,incremental global route derated at 15%; router at 3128 markers after its first pass as in every earlier run of the stage; stopped by hand
eco_pad_probe,romansh_eq,eco,7f8385c,,,,,,,,scratch run of the ECO stage with the 113 new clock buffers padded by two sites each side; router at 3217 markers after pass 0 and 1133 after pass 1 (unpadded 3128 and about 1056); stopped by hand
ndr_reroute_probe,romansh_eq,eco,157312f,,,,,0,,,scratch reroute of the 1050-marker ECO database at 7 threads: wires taken off the 633 nets named in markers and the tree's non-default rule dropped from the 350 of them that had it; 3352 303 181 7 1 1 0 markers in seven passes
ndr_reroute_probe,romansh_eq,eco,157312f,,,,,,,,the same reroute with the rule kept; 3974 markers after the first pass; stopped by hand
release_1_1,romansh_eq,eco,c5d5a92,-28.2,-308.5,2.3,,0,2882.2,20202,14 threads; the tree's non-default rule dropped from every net; 113 balance and 57 hold buffers; 763 nets routed again; markers 2158 180 105 5 2 2 0
release_1_1,romansh_eq,fix,c5d5a92,1.1,0.0,5.0,,0,2885.6,20214,14 threads; 11 slew repeaters and sizing for setup; 90 nets routed again
release_1_1,romansh_eq,skew,c5d5a92,-12.1,-12.1,4.4,,0,2910.5,20490,final extraction; 30 clock buffers; 234 tile-input hold buffers of which one on an SRAM write-data pin broke setup; sign-off failed on that setup miss and on 7 slew pins of one net (351 ps)
skew_tile_inputs_probe,romansh_eq,skew,51e0b09,3.6,0.0,4.4,,0,2909.5,20476,scratch run with the tile-input part of 51e0b09 only (no slew repair): 220 hold buffers on 215 tile inputs; final extraction
release_1_1,romansh_eq,skew,51e0b09,4.1,0.0,4.4,,0,2909.8,20477,final extraction; tile hold margin on tile inputs only and slew repair on the fixed extraction (1 buffer); 30 clock buffers and 220 tile-input hold buffers; sign-off PASS (setup +4.1 ps SS and hold +0.9 ps FF) but flat timing failed at SS by 3.8 ps from u_tile_2 into u_map_compose.prefix[2]
release_1_1,romansh_eq,skew,d4ba01c,4.1,0.0,4.4,,0,2912.9,20496,final extraction; 15 ps setup margin for endpoints of paths launched in a tile; 41 clock buffers and 220 tile-input hold buffers; markers 554 to 0; sign-off PASS with --record and with --release (setup +4.1 ps SS and hold +1.0 ps FF); flat timing passed (tiles to top +4.9 ps at SS and top to tiles hold +2.7 ps at FF)
clean_1_1_a,romansh_eq,route,7058d85,-38.5,-739.1,-15.3,0,0,2796.1,19440,make signoff on a clean clone; tile equal file for file to the stage-by-stage build and signed off; top equal to it up to the tree stage; global route one more iteration (latest group 636.7 ps before balance against 677.1 ps)
clean_1_1_a,romansh_eq,eco,7058d85,,,,,,,,stopped with GRT-0703 at the first buffer removal of setup repair after 100 clock balance buffers
eco_skip_removal_probe,romansh_eq,eco,39d9a6d,-36.9,-153.5,4.3,,0,2852.8,19977,scratch run of the ECO stage of 39d9a6d (setup repair without buffer removal) on the routed database of clean_1_1_a; 100 clock balance and 296 hold buffers; 1174 nets routed again; markers to 0
clean_1_1_b,romansh_eq,route,39d9a6d,-38.5,-739.1,-15.3,0,0,2796.1,19440,make signoff --record on a clean clone; tile equal file for file to the stage-by-stage build; top equal to clean_1_1_a to the route stage
clean_1_1_b,romansh_eq,eco,39d9a6d,-36.9,-153.5,4.3,,0,2852.8,19977,setup repair without buffer removal; 100 clock balance and 296 hold buffers; 1174 nets routed again
clean_1_1_b,romansh_eq,fix,39d9a6d,5.1,0.0,5.1,,0,2858.5,20004,19 slew repeaters; 121 nets routed again
clean_1_1_b,romansh_eq,skew,39d9a6d,7.6,0.0,4.7,,0,2880.5,20221,final extraction; 38 clock buffers and 156 tile-input hold buffers; sign-off PASS with --record (30 passed) and --release (31 passed): setup +7.6 ps SS and hold +4.7 ps FF; flat timing failed at SS by 1.7 ps (adc_valid to g_tile_gate[3] and [8].enable_q); other project checks passed
skew_input_ports_probe,romansh_eq,skew,d4f67b9,7.6,0.0,4.7,,0,2881.2,20225,scratch run of the skew stage of d4f67b9 on the fixed database of clean_1_1_b; final extraction; 41 clock buffers (3 more than clean_1_1_b); flat timing func SS passed (top +7.6 ps and tiles to top +7.0 ps) and func FF passed (top to tiles hold +4.6 ps); sign-off PASS (31 passed)

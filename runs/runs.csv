run,level,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc_violations,cell_area_um2,cells,record,note
calibration,aes_cipher,placed,153.3,0,,,,2001,11796,calibration_aes_round.rst,scratch top; ideal clock; no scan
lane-1,gcm_lane,synthesis,,,,,,5982,37171,lane_first_synthesis.rst,AES_COLUMNS=4; 36987 cells at AES_COLUMNS=2
lane-1,gcm_lane,placed,3.2,0,-9.5,,,,36905,lane_scan_enable.rst,ideal clock; -2244 ps before the scan_en multicycle
lane-2,gcm_lane,synthesis,,,,,,5421,31282,lane_first_synthesis.rst,RTL revised
lane-2,gcm_lane,placed,5.2,0,-9.8,,,,31750,,ideal clock; outline 113.40 x 94.50 um
engine-1,gcm_engine,synthesis,,,,,,6571,44283,engine_first_synthesis.rst,standard cells only; 7 fakeram and 4 lanes apart
engine-1,gcm_engine,global,,,,,,,,engine_spine_rows.rst,GPL-0301 utilization 119%; no rows between the spine macros
engine-2,gcm_engine,placed,0.8,0,-29.2,0.099,,,48018,engine_first_synthesis.rst,ideal clock; lane-1 views; 384 unconstrained endpoints
lane-3,gcm_lane,placed,0.1,0,-9.5,0.100,,5090,31685,lane_ir_grid.rst,ideal clock; M6 in whole periods; check_floorplan passes
engine-3,gcm_engine,placed,0.0,0,-28.5,0.100,,8035,48026,engine_ir_grid.rst,ideal clock; lane-3 views; die 234.36 x 316.44 um; 384 unconstrained endpoints
lane-4,gcm_lane,synthesis,,,,,,6302,35448,,RTL revised; sv_data 296 bits; 1414 pins
lane-4,gcm_lane,cts,-299.3,-4977,-13.7,,,7030,45114,lane_clock_first_cut.rst,first-cut tree; 8465 hold buffers
lane-5,gcm_lane,placed,0.0,0,-9.5,0.100,,6128,35456,,ideal clock; outline 120.96 x 101.52 um
engine-4,gcm_engine,placed,0.1,0,-28.5,0.100,,8133,48663,engine_ir_grid.rst,ideal clock; lane-5 views; die 249.48 x 330.48 um; 0 unconstrained endpoints
lane-6,gcm_lane,global,,,,0.100,,,,check_floorplan.rst,clean make ci-flow in 4 min 30 s; both checks pass
lane-6,gcm_lane,placed,0.0,0,-9.5,0.100,,6128,35456,,clean rebuild; -25 ps on 55 endpoints before repair
engine-5,gcm_engine,placed,0.1,0,-28.5,0.100,,8133,48663,engine_ir_grid.rst,clean rebuild; -134 ps on 616 endpoints before repair; macro grids without halo
engine-5,gcm_engine,cts,-1347.7,-403896,,,,,,engine_clock_first_cut.rst,stopped in setup repair; 341 delay buffers against the placed lane view's 462 ps clock insertion
lane-7,gcm_lane,cts,2.9,0,-10.9,,,6554,38057,lane_clock_tree.rst,leaf-group chains; register files on BUFx4 feeds; 1227 hold buffers; skew SS 130 FF 71
lane-7,gcm_lane,cts,2.7,0,5.0,,,6584,38346,lane_clock_tree.rst,legalized tree; register files at the flop mean; 1516 hold buffers; skew SS 96.0 FF 65.5
lane-7,gcm_lane,global route,,,,110,,,,lane_route.rst,25% layer adjustment; overflow in the pin fan-out; stopped
lane-7,gcm_lane,global route,-4.4,-4.4,5.0,0,,6593,38425,lane_route.rst,10% layer adjustment; 57 more hold buffers
engine-6,gcm_engine,cts,-97.0,-268.0,-13.1,,,8721,52762,engine_clock_tree.rst,lane views from the lane clock-tree stage; clock gates and lane pins moved to balance branches; axil_clk delay chain
engine-6,gcm_engine,global,-190.9,-1379.9,-118.4,13328,,,,engine_global_route.rst,overflow over the state macros; hold repair stopped after 25 min; no groute.odb
engine-7a,gcm_engine,global route,,,,8038,,8133,48663,engine_spine_height.rst,spine 120.96 um; placed database routed without a tree
engine-7b,gcm_engine,global route,,,,97,,8108,48710,engine_spine_height.rst,spine 140.40 um; placed database routed without a tree
engine-7c,gcm_engine,global route,,,,50,,8043,48646,engine_spine_height.rst,spine 154.44 um; placed database routed without a tree
lane-7,gcm_lane,detailed route,,,,,660,,,lane_route.rst,stopped after iteration 16 at 660 violations (10 threads)
engine-8,gcm_engine,placed,0.2,,-34.0,,,,44410,engine_trial_tree.rst,trial; spine 154.44 um; frozen-RTL netlist; ideal clock
engine-8,gcm_engine,cts,-78.7,-365.1,-42.2,,,7707,48762,engine_trial_tree.rst,trial; lane views from the lane's first tree; ct_beat into the backlog count
engine-8,gcm_engine,global route,-157.5,,-87.3,275,,,,engine_trial_tree.rst,trial; before repair; gated dispatcher branches slow on the routes
lane-8,gcm_lane,detailed route,-33.7,-120.1,0.6,,1637,,,lane_route.rst,stopped after iteration 8 with 1637 violations (12 threads); figures on extracted parasitics at SS and FF
lane-8,gcm_lane,eco,1.7,0,8.0,,,,,lane_route.rst,repair in memory only; route stopped on DRT-1231 twice; not kept
lane-8,gcm_lane,sign-off,-33.7,-1077,-0.3,,1609,6593,38425,lane_signoff.rst,SIGNOFF FAIL: gatesim routing drc lvs slack electrical; finished from route.odb; 1609 router violations; IR 0.56%
lane-9p,gcm_lane,global route,-41.7,,5.0,0,,,,lane_pin_spread.rst,trial; pins spread evenly; port buffers; branch balance on the lane tree; skew 113.3 ps SS
lane-9,gcm_lane,placed,2.3,0,-9.5,,,6131,35475,lane_route.rst,pins spread evenly; 17 input port buffers
lane-9,gcm_lane,cts,0.7,0,5.0,,,6588,38366,lane_route.rst,1508 hold buffers; skew 108.6 ps SS (own script; placement parasitics)
lane-9,gcm_lane,global route,-13.0,-13.0,5.0,0,,6595,38428,lane_route.rst,scan_out drivers; 55 hold buffers; ring write data path
engine-9,gcm_engine,placed,0.5,0,-30.7,,,7114,43926,engine_route.rst,lane views from the lane-9 tree stage
engine-9,gcm_engine,cts,0.2,0,-7.8,,,7667,47873,engine_route.rst,branch balance 36 then 19 of 44 sinks; 42 hold buffers
engine-9,gcm_engine,global route,-21.7,-43.9,-79.3,408,,7697,48021,engine_route.rst,balance on the routes 25 then 18 sinks; hold not repaired; -140.6 ps before repair
lane-9,gcm_lane,detailed route,,,,,9741,,,lane_route.rst,iterations 0 to 2 (8 threads); 9741 router markers; 34393 and 12312 after iterations 0 and 1
lane-9,gcm_lane,sign-off,-77.9,,-0.4,,9117,6595,38428,lane_signoff.rst,SIGNOFF OPEN: routing drc lvs slack electrical; 9117 router violations; 432 LVS shorts; skew 108.8 ps SS
engine-9,gcm_engine,detailed route,,,,,71754,,,engine_route.rst,iteration 0 only (7 threads); 71754 violations
engine-9,gcm_engine,sign-off,-133.2,-36040,-77.9,,,,48021,engine_signoff.rst,no verdict: run stopped for memory in routing and lvs; failed structure electrical slack macros ir clocks drc
engine-10A,gcm_engine,placed,0.1,0,-38.4,25,,,44608,engine_spine_bands.rst,trial; bands 35.2 um; density 0.45 routability-driven; global route of the placed database
engine-10B,gcm_engine,placed,0.2,0,-39.2,0,,,44488,engine_spine_bands.rst,trial; bands 44.4 um; density 0.62; global route of the placed database
engine-10C,gcm_engine,placed,0.2,0,-38.7,0,,,44717,engine_spine_bands.rst,trial; bands 44.4 um; density 0.45 routability-driven; taken
engine-10,gcm_engine,placed,0.2,0,-38.7,,,7184,44938,engine_route.rst,floorplan of trial C; 221 input port buffers; lane views from the finished lane-9
engine-10,gcm_engine,cts,-2.4,-2.4,1.9,,,7759,49049,engine_route.rst,branch balance 38 then 13 of 44 sinks; 23 hold buffers
engine-10,gcm_engine,global route,-53.7,-2522.2,5.0,0,,7891,50329,engine_route.rst,806 hold buffers on the routes; 422 port buffers after them; -465.6 ps before repair
engine-10,gcm_engine,detailed route,27.7,0,-82.5,,105,,,engine_route.rst,iterations 0 to 4 (12 threads); 105 violations; figures from the flow's extraction
engine-10,gcm_engine,sign-off,-82.8,-9304,-30.6,,,7891,50329,engine_signoff.rst,no verdict: run stopped for memory (47 GB and 40 GB swap) before routing lvs levels; open electrical slack clocks drc; IR 2.91% run alone
engine-11,gcm_engine,route eco,-89.2,-5267.2,-14.3,,697,,50805,engine_eco.rst,repair on the extracted routes of engine-10 (setup -64.9 to -12.6 ps under a 20 ps margin; hold -36.8 to -14.3 ps; 381 delay cells; 57 port buffers); route of the changed nets 697 violations after iterations 0 to 4 (12 threads); figures from the finish report
engine-11,gcm_engine,sign-off,-113.6,-9856,-11.5,,36,,50805,engine_signoff.rst,SIGNOFF FAIL (every check but lvs): gatesim record; open routing ir drc slack clocks electrical levels; 36 routing markers 17 shorts 0 opens; gatesim seed 3 lane checker before reset; lvs alone stopped at 113 GB
lane-10,gcm_lane,detailed route,,,,,55,,38428,lane_route.rst,route of the lane-9 global-route database to iteration 19 (12 threads; 4 h 17 min); 53 of the 55 between signal and supply at the port fan-out; finished from route.odb without the ECO round
lane-10,gcm_lane,sign-off,-78.2,-1597,-0.3,,54,6595,38428,lane_signoff.rst,SIGNOFF OPEN: routing drc lvs slack electrical; 54 router markers 2 shorts (9117 in lane-9); 2 DRC markers; 2 LVS shorts; IR 0.557%; no ECO round
lane-11,gcm_lane,route eco,20.1,0,2.8,,1928,,,lane_eco.rst,stopped: ECO round on lane-10's route (122 resized of which 120 by Vt; 101 delay cells; 1 port buffer; 506 nets routed again); 4677 2131 1928 violations after iterations 0 to 2; nothing kept; setup and hold are the flow's figures after repair
lane-10,gcm_lane,vt trial,20.1,0,2.8,,,,38428,lane_signoff.rst,trial: setup repair by threshold-voltage swaps alone on the extracted routes (126 cells; no cell moved or added; no route needed); not saved
lane-10,gcm_lane,sign-off,-78.2,-1597,-0.3,,54,6595,38428,lane_signoff.rst,SIGNOFF OPEN with the RTL's assertions from the first reset (f2e26b5): the same figures as before
engine-11b,gcm_engine,sign-off,-114.3,-9925,-11.5,,36,7942,50805,engine_signoff.rst,SIGNOFF OPEN: engine-11 restreamed with lane-10 (lane's vias prefixed); open macros routing ir drc lvs slack clocks electrical levels; drc 350 M4.W.3 inside the lanes; lvs 13 shorts (16 min); gatesim passes
lane-12-cts,gcm_lane,cts,0.7,0,4.7,,,,38528,lane_clock_tree.rst,tree trial on lane-10's placement: BUFx12 at the pin and branch balance; skew 78.0 ps SS and 52.3 ps FF (108.6 and 67.5 before); 1536 hold buffers
lane-12,gcm_lane,cts,0.1,0,4.4,,,,,lane_clock_tree.rst,the lane-12-cts tree on the new placement (pins between the M5 pairs): skew 95.0 ps SS and 57.4 ps FF; 1662 hold buffers
lane-12,gcm_lane,global route,0.4,0.0,3.6,0,,6637,38773,lane_route.rst,grid without the S-box straps and two cuts a stack; reserve M2 25% M3 20% M4 15%; 21 min 42 s on 4 threads
lane-12,gcm_lane,detailed route,,,,,21560,,,lane_route.rst,stopped after iteration 0 on the old tree (6 threads; 39 min 51 s; 13.4 GB); lane-10 had 34393 after iteration 0
lane-12b,gcm_lane,detailed route,,,,,,,,lane_route.rst,stopped at 90% of iteration 0 (15726 at 80% against 23901 in lane-10): the tree's pad nets shared their cells' names and the scan chains were 4353 and 4356 long
lane-13-cts,gcm_lane,cts,0.3,0,4.5,,,,,lane_clock_tree.rst,clock gates cloned by location (45 clones) on lane-12's placement: skew 78.7 ps SS and 48.7 ps FF against 95.0 and 57.4; 1383 hold buffers against 1662
flat-1,gcm_engine,flat timing,-142.9,-18500,-32.0,,,,,flat_timing.rst,both sides of all 5630 boundary nets annotated (none before); clk skew 303.9 ps SS and 224.1 ps FF; on the sign-off outputs of lane-10 and engine-11b
lane-11b,gcm_lane,route eco,-15.6,-15.6,1.5,,1,,38445,lane_eco.rst,ECO round on lane-10's route in the new order: 125 Vt swaps; 16 delay cells; 4 flops sized; 1 port buffer; 54 nets (0.14%) routed with every other net held; 305 swapped nets given back their wires; sign-off timing and electrical (--only): setup -15.6 ps on 1 endpoint; hold +1.5 ps; no slew pin; port buffers pass; routing drc lvs not run
engine-12,gcm_engine,eco repair,-39.1,,-18.1,,,,,engine_eco.rst,repair steps only on engine-11's starting route with lane-10 views (flow constraints): 907 Vt swaps; 227 delay cells; 68 drivers sized; 20 port buffers; stopped before its route at 617 of 54442 nets (1.13%) over the 1% limit; not routed
engine-12g,gcm_engine,placed,,,,0,,,,engine_ir_grid.rst,grid with M7 straps of the lanes' own every 2.16 um and V6 at every crossing (990 pin pieces a lane and rail); access strips at the macro pin edges; drop estimate at placement 0.90% VDD and 1.56% VSS (2.74% before); global route without overflow; lane-10 views
engine-12t,gcm_engine,cts,-257.7,,-89.5,,,,,engine_clock_tree.rst,trunk from the floorplan with local trees; lane pins 310.8 to 312.0 ps at SS; hierarchy skew 193.7 ps SS and 129.7 ps FF (207.0 and 145.8 before); axil_clk within 3.1 ps of clk; figures before repair; setup repair made no iteration in 22 min and global route was stopped after 24 min
engine-13,gcm_engine,placed,0.5,,-49.4,,,7213,45226,engine_ir_grid.rst,the top's grid (engine-12g) and its port registers at their pins (engine-12t) together on lane-13's tree-stage views and outline abstract; 1193 cells moved to their pins; floorplan check passes; chains end on m_axis_seg_tlast and s_axil_bresp[1]; ideal clock; not taken further because the top's tree stage does not yet progress in repair
lane-13,gcm_lane,cts,0.3,0.0,4.5,,,6567,38140,lane_clock_tree.rst,lane rebuilt from its floorplan with the lane-13-cts tree; skew 78.7 ps SS and 48.7 ps FF on placement; chains of 4354 and 4355 ending on ct_valid and sv_valid; reset check passes on its netlist
lane-13,gcm_lane,global route,-35.1,,5.0,0,,,38195,lane_route.rst,repair reached +0.1 ps before the last legalization; the stage report reads -35.1 ps; 1.5 min global route and 21.7 min in all on 4 threads
lane-13,gcm_lane,detailed route,,,,,16,,,lane_route.rst,still running at the end of the session on 11 threads: 22105 5355 4623 302 24 16 after iterations 0 to 5 (27.8 37.4 38.8 24.2 9.1 4.0 min; 18.1 GB peak); lane-10 had 34393 12312 9741 2220 1140 695; not kept
lane-14,gcm_lane,cts,0.3,0.0,4.5,,,6567,38140,lane_route.rst,lane rebuilt from synthesis on an empty build folder with lane-13's scripts; the same figures as lane-13; skew 78.7 ps SS and 48.7 ps FF on placement
lane-14,gcm_lane,global route,-35.1,-35.1,5.0,0,,6572,38195,lane_route.rst,the same figures as lane-13; 612 s on 6 threads
lane-14,gcm_lane,detailed route,,,,,0,,,lane_route.rst,no violation after iteration 7 (22105 5355 4623 302 24 16 16 0); 8436 s on 11 threads; 18.4 GB
lane-14,gcm_lane,eco,8.8,,5.0,,0,,,lane_eco.rst,flow figures: 71 Vt swaps and 18 delay cells and 1 driver sized; 38 nets routed again; the first route of those nets ignored the held wires (28 shorts at sign-off); again with the held wires as blockages: no violation after iteration 5
engine-14,gcm_engine,placed,0.5,0.0,-49.4,,,7213,45226,engine_clock_tree.rst,top rebuilt from synthesis on lane-14's tree-stage views; ideal clock
engine-14,gcm_engine,cts,0.2,0.0,5.0,,,7731,48850,engine_clock_tree.rst,trunk tree with its repairs (setup repair runs: 300 iterations); 405 input delay cells and 654 hold buffers; own skew 167.6 ps SS and 111.0 ps FF on placement
engine-14,gcm_engine,global route,-68.1,-3167.8,4.2,0,,7799,49474,engine_global_route.rst,trunk rule on the long runs only; offsets +1.0/-4.1 ps (lanes) and -2.6/+2.1 ps (axil_clk); repair reached +0.027 ps before the last legalization
engine-14,gcm_engine,detailed route,,,,,10626,,,engine_route.rst,stopped after iteration 1 (36153 then 10626) to leave the machine to the lane's sign-off; not saved
lane-16-cts,gcm_lane,cts,0.4,0.0,3.7,,,,37853,lane_clock_tree.rst,gates cloned to groups of 16 flops and driving them directly on a one-level tree from a BUFx24 pin buffer: late arrivals 218.0 to 246.6 ps at SS against 282.2 to 322.5; skew 65.4 ps SS and 47.5 ps FF on placement against 78.7 and 48.7; 1418 hold buffers against 1383; 594 clock buffers and 527 gates
lane-15,gcm_lane,eco,20.1,,5.0,,0,,,lane_eco.rst,lane-14's route through the round with the cut resistances and the stripped nets' wires in every extraction and the delay cells held during the swaps: 77 Vt swaps and 18 delay cells and 1 driver sized; 38 nets routed again without violation
lane-15,gcm_lane,signoff,20.0,0.0,5.0,,0,,,lane_signoff.rst,SIGNOFF PASS (28 passed) recorded; IR 0.616% VDD and 0.658% VSS; 44.48 mW; own skew 84.7 ps SS and 54.0 ps FF (open)
engine-14,gcm_engine,detailed route,,,,,0,,,engine_route.rst,run again to the end: no violation after iteration 13 (36153 10626 8328 978 453 248 203 139 108 74 31 14 14 0); 11384 s on 8 threads; 26.2 GB; the last violations at the west payload pins
lane-16-gr,gcm_lane,global route,-1.6,-3.2,5.1,,,,37888,engine_clock_tree.rst,lane-14's placement with the lane-16-cts tree to global route in a scratch build; skew 66.1 ps SS and 47.5 ps FF (placement estimates); not routed
engine-16-gr,gcm_engine,global route,-57.9,-1620.8,5.0,,,,49598,engine_clock_tree.rst,engine-14's placement with its tree and global route on lane-16-cts views in a scratch build; top's own skew 141.6 ps SS and 104.7 ps FF against 162.1 and 107.6; lanes +16.3 ps from the top's mean at SS; not routed
engine-14,gcm_engine,signoff,-92.0,-9200.0,-15.8,,0,,,engine_signoff.rst,route before the ECO round with lane-15's views; SIGNOFF FAIL 12 passed; routing lvs macros and port skew pass; netlist checks and IR stopped by trunk buffers named like their nets; 96 trunk supply pins unconnected; 441 nets with partial parasitics
engine-14,gcm_engine,eco,-48.9,,-15.8,,,,,engine_signoff.rst,repair steps only: 1269 Vt swaps and 8 delay cells and 26 upsized; 25 slew pins; 180 nets to route (0.34%); the route session was killed for memory (27 GB) beside the sign-off's DRC
engine-14,gcm_engine,eco route,,,,,,,,engine_signoff.rst,the route session of the 180 nets run alone on 6 threads grew to 43 GB in 16 minutes in its first iteration (2959050 held blockage shapes) and was stopped; not routed
lane-16,gcm_lane,route,,,,,0,,,lane_route.rst,lane-14's placement with the lane-16-cts tree; detailed route 4299 s on eight threads (lane-14: 8436 s); 20298 violations after iteration 0 and none after 8
lane-16,gcm_lane,signoff,20.4,,-1.7,,75,,,lane_signoff.rst,ECO round with pruned held shapes: 231 Vt swaps; sign-off routing 75 shorts and lvs 7 shorts from the pruning (taken out); hold -1.7 ps at FF on 3 input paths; own skew 74.9 ps SS and 57.5 ps FF passes; SIGNOFF FAIL 24 passed (routing lvs slack); setup figure is the round's
lane-16b,gcm_lane,signoff,20.4,,1.8,,1,,,lane_signoff.rst,round again with every shape held and the port-budget offset in the input hold margin; hold passes; route session 45.0 GB; 1 short left by the route; 38 slew pins on the cloned gates test enable (wire3318 BUFx24); SIGNOFF FAIL 24 passed (routing lvs electrical)
engine-14,gcm_engine,eco route test,,,,,25,,,engine_signoff.rst,test session: 150 delay cells and 300 bare nets routed on the routed database with its wires in place; iterations 0 and 1 took 31 and 30 min on 8 threads (1643 and 156 violations) then 25 after iteration 4; 28.9 GB; killed in iteration 5 by the memory guard
engine-17-cts-a,gcm_engine,cts,0.2,0.0,4.5,,,7685,48462,engine_clock_tree.rst,gates read at the pin and offered the tap's first-level nets at any distance; top clk skew 160.1 ps SS and 98.3 ps FF against 154.7 and 105.5 (engine-16-gr); far gates loaded the ungated trees; 1118 hold cells
engine-17-cts-b,gcm_engine,cts,,,,,,,,engine_clock_tree.rst,level stages stepped on measured means: tree equal to run a (stages 23.4 to 24.3 ps as assumed); stopped during its repairs
engine-17-cts-c,gcm_engine,cts,0.2,0.0,3.4,,,7685,48432,engine_clock_tree.rst,gates within 40 um and own feed buffers at the tap; top clk skew 134.3 ps SS and 86.1 ps FF; flop late range 60.2 ps (85.1); macro lead 43.3 ps; 1066 hold cells and 405 input delay cells
engine-17-cts-e,gcm_engine,cts,0.6,0.0,3.5,,,7673,48284,engine_clock_tree.rst,"run c with the macros clocked after the balance and their lead bounded to 5 ps: worse, top clk skew 178.5 ps SS and 106.0 ps FF and macro lead 80.4 ps; 914 hold cells; not kept"
lane-16c,gcm_lane,signoff,20.4,,3.2,,0,6501.1,,lane_signoff.rst,round with the driver split and the route on the whole routed block (2564 s on 8 threads 15.8 GB; 2 attempts stopped by DRT-1231); SIGNOFF PASS 27 passed; own skew 74.8 ps SS 57.5 ps FF; reset X check on the final netlist passes; SLVT 0.7%
engine-17-gr,gcm_engine,groute,-6.0,,-38.0,0,,7745,48936,engine_clock_tree.rst,global route of engine-17-cts-c on the lane-16-cts views: top clk skew 128.1 ps at SS by clock_spread (engine-16-gr 141.6); hold figure is scan_en to pay_data[0]/SE (hold checked at the launch edge by the multicycle pair; sign-off holds scan_en by case analysis); 2208 s on 3 threads
engine-17-cts-f,gcm_engine,cts,0.6,0.0,3.5,,,7671,48273,engine_clock_tree.rst,macros hung after the balance and aimed 40 ps ahead of the flops' late mean at SS at the macro pin (buffers beside the macros): macros 489.2 to 504.9 ps; top clk skew 138.0 ps SS and 82.9 ps FF; west upper free flops 27.7 ps late (level stage and buffer wires on its first net); 904 hold cells; not kept
engine-17-cts-g,gcm_engine,cts,0.4,0.0,4.3,,,7679,48342,engine_clock_tree.rst,run f with each macro buffer at its source net's nearest pin: top clk skew 129.7 ps SS and 83.6 ps FF (run c 134.3 and 86.1); flop late range 60.9 ps; macros 487.3 to 507.3 ps; macro lead 45.6 ps; 974 hold cells and 405 input delay cells; kept; 2 threads beside run h
engine-17-cts-h,gcm_engine,cts,0.2,0.0,4.2,,,7707,48642,engine_clock_tree.rst,run g with far gates fed at the nearest clk tap: eight gates changed taps and g_job[3]'s job branch reached 575.0 ps; top clk skew 144.2 ps SS and 89.9 ps FF; 1270 hold cells; not kept; 2 threads in its own folder
engine-14r10,gcm_engine,route,,,,,0,,,engine_route.rst,engine-14 global route routed again on 10 threads: same counts per iteration (clean after 13); detailed route 2 h 17 min (8 threads 3 h 4 min); 8556 s session 26.9 GB; iterations 0 and 1 shared the machine with sign-off and CI
engine-17g-gr,gcm_engine,groute,-67.9,,5.1,0,,,,engine_clock_tree.rst,"global route of engine-17-cts-g: top clk skew 127.4 ps at SS (run c 128.1), axil_clk 101.1 ps; setup path not read; 1864 s on 6 threads"
engine-19a-cts,gcm_engine,cts,-0.3,-0.3,3.0,,,7699,48539,engine_clock_tree.rst,run g's placement with the macro clock lead cut from 40 to 20 ps: top clk skew 120.9 ps at SS (run g 129.7); hold cells 1171 in cts.odb (run g 974) and 405 input hold cells; 4 threads in its own folder
engine-19a-gr,gcm_engine,groute,-52.6,-226.7,5.1,0,,7769,49175,engine_clock_tree.rst,global route of engine-19a-cts: clk skew 119.5 ps at SS (run g 127.4); axil_clk 99.3 ps; worst setup s_axis_pay_tdata[29] through two stacked HB4 delay cells; 4 threads
engine-19b-gr,gcm_engine,groute,-43.7,-1565.6,5.0,0,,7676,49053,engine_route.rst,placement density 0.36 and port cells spaced one width apart with the 20 ps macro lead: bands 25-36% area; hold cells 1505 in groute.odb (19a: 1343); clk skew 150.8 ps at SS; not kept; 4 threads
engine-20-cts-a,gcm_engine,cts,1.0,0.0,3.6,,,7714,48613,engine_clock_tree.rst,engine-19a with the stray flop of g_job[1]'s job tree moved to a leaf net and every local tree buffer and clock gate sized toward the flops' mean at SS: top clk skew 96.3 ps SS and 66.0 ps FF (engine-19a 120.9 and 76.3); sink late range 34.5 ps; 1242 hold cells by name (engine-19a 1171) and 405 input delay cells; kept; 2 threads in its own folder
engine-20-cts-b,gcm_engine,cts,0.5,0.0,4.7,,,7685,48601,engine_clock_tree.rst,run a with leaves sized BUFx4 to BUFx12 only: top clk skew 93.7 ps SS and 63.8 ps FF; sink late range 32.8 ps (513.3 to 546.1); 1232 hold cells by name and 405 input delay cells; kept; 3 threads in its own folder
engine-20-cts-c,gcm_engine,cts,0.5,0.0,4.7,,,7685,48601,engine_clock_tree.rst,run b's flow as committed at d9bcb5d: the same spread table as run b to the last digit (top clk skew 93.7 ps SS and 63.8 ps FF); 1232 hold cells and 405 input delay cells; 2198 s on 2 threads
engine-19c-gr,gcm_engine,groute,-8.5,-33.2,5.1,0,,7645,48862,engine_route.rst,pins six tracks apart and port cells spaced with the 20 ps macro lead: west pin rows 28-40% full (19a 83-87%); hold cells 1561 (19a 1343); clk skew 164.6 ps at SS from the west row's free branch (92.8 ps); kept on a branch; 2 threads
engine-18,gcm_engine,route,,,,,20,,,engine_route.rst,"run g's tree (engine-17g-gr) routed on 10 threads: detailed route 3 h 8 min, 27.5 GB; 36495, 11620, 9819 and 1854 violations after iterations 0 to 3; 20 left after 19, all at the west pins"
engine-18,gcm_engine,signoff (no ECO),-116.3,-11490,-1.7,,,,,engine_signoff.rst,"route finished as it is; signoff -j 4 stopped by the memory guard after 18 checks; netlist checks, grid, parasitics, power and IR pass (VDD 0.53%, VSS 0.63%); 188 slew pins, 15 ports unbuffered, 2 LVS and 3 routing shorts at the west pins; clocks, macros and constraint checks pass; DRC not run"
engine-18,gcm_engine,eco round,-60.9,-2358.0,5.0,,,,,engine_signoff.rst,"1635 Vt swaps, no delay cell trimmed, 65 hold cells, 99 drivers sized, 14 port buffers; setup by the judge at SS; 375 of 52996 nets to route (0.71%); their route left 5784, 2541, 2452, 2297 and 2284 violations after iterations 0 to 4 and was stopped as not converging"
engine-20-cts-d,gcm_engine,cts,0.1,0.0,-9.9,,,,,engine_route.rst,"engine-20-cts-b's sized trees on engine-19c's placement (pins spread): clk skew 119.6 ps at SS at the tree stage (19c 164.6, 20-cts-b on 19a's placement 93.7); west row free branch 50.6 ps; 1403 hold cells; hold -9.9 ps at FF; 4 threads"
engine-18-ecodiag,gcm_engine,eco route,,,,,2541,,,engine_signoff.rst,"engine-18's ECO route input routed again to iteration 1 with a report on 8 threads: 5784 and 2541 violations as before; in the spine's bands beside the lanes' pin fields, 2086 between a net of the round and a kept net; no kept net moved"
flat-18,gcm_engine,flat timing,-129.4,-12147.8,-11.4,,,,,flat_timing.rst,"scripts/flat_timing.tcl on lane-16c and engine-18 before its ECO round, func: clk skew 172.0 ps at SS and 137.3 ps at FF, axil_clk 103.2 ps at SS; hold -11.4 ps at FF on g_load[0].u_load.ld_data[257] to u_lane0/ld_hold[257]; shift not run"
engine-20-cts-e,gcm_engine,cts,,,,,,,,engine_route.rst,"engine-19c's placement with edge tap groups (sinks over 30 um outward of their arm): west row free branch 50.6 to 13.3 ps, the new group 2.8 ps; clk skew 118.3 ps at SS (engine-20-cts-d 119.6); 3 threads"
engine-21-cts,gcm_engine,cts,0.2,0.0,5.0,,,7677,48331,engine_route.rst,"new synthesis with the lanes' direct reset, engine-19c's floorplan and placement rules, edge tap groups: clk skew 143.2 ps at SS (u_tags.g_capture[0] branch 545.2 to 589.1 ps); placed netlist passes the reset and scan checks; 4 threads"
engine-21-gr,gcm_engine,groute,-32.6,-458.9,5.0,0,,7741,48906,engine_route.rst,"global route of engine-21-cts on 4 threads in 31 min"
engine-21-cts-r,gcm_engine,cts,0.7,,4.9,,,,,engine_route.rst,"engine-21's placement with flops over 12 ps from the mean retapped in two passes: 519 and 483 moved, top late range 83.5 to 171.5 ps, skew 228.7 ps; not kept; 3 threads"
engine-21-cts-c,gcm_engine,cts,0.0,,-34.6,,,,47755,engine_route.rst,"engine-21's placement with leaf clusters of at most 20 um and 16 sinks and level balancing: clk skew 143.1 ps at SS, u_tags.g_capture[0] branch still 43.9 ps; not kept; 2 threads"
engine-21,gcm_engine,route,,,,,0,,,engine_route.rst,"engine-21-gr routed on 12 threads: clean after iteration 8 in 87 min, 28.6 GB (engine-18: 3 h 8 min on 10 threads, 20 left after 19); 34855, 9815, 7845, 472, 67, 6, 5, 5, 0"
engine-22-cts,gcm_engine,cts,0.4,,4.8,,,,48190,engine_route.rst,"engine-21's placement with clock gates cloned where their flops stand in groups over 30 um apart (6 gates): clk skew 143.2 to 105.4 ps at SS at the tree stage, top late range 83.5 to 43.8 ps; axil_clk 106.6 ps; kept; 3 threads"
lane-17-cts,gcm_lane,cts,0.4,0.0,3.7,,,,37853,lane_signoff.rst,"the lane of the mended RTL laid out anew (lane files unchanged since lane-16c); 4 threads"
lane-17-gr,gcm_lane,groute,-1.6,-3.2,5.1,0,,,37888,lane_signoff.rst,"global route on 4 threads in 6 min"
lane-17,gcm_lane,route,,,,,0,,,lane_signoff.rst,"routed on 8 threads in 34 min, 16.6 GB; 20298, 5548, 4524, 409, 46, 8, 7, 7, 0"
lane-17-eco,gcm_lane,route_eco,20.4,0.0,3.2,,0,6501,,lane_signoff.rst,"ECO round: -32.9 to +20.4 ps by Vt swaps, 60 new or resized cells, 83 nets; the one-iteration probe with 114 kept nets freed ended on 302 violations, a full first pass among the kept wires was clean after iteration 3; SIGNOFF PASS (29 checks)"
engine-23-cts,gcm_engine,cts,-12.1,-18.3,4.6,,,,48942,engine_signoff.rst,"the top of the mended RTL on lane-17's tree-stage views; worst path tag_release_conn to u_state.issued_zero through the release compare; 4 threads"
engine-23-gr,gcm_engine,groute,-29.9,-480.2,5.0,0,,,49612,engine_signoff.rst,"global route on 4 threads in 20 min"
engine-23,gcm_engine,route,,,,,0,,,engine_signoff.rst,"routed on 12 threads: clean after iteration 7 in 54 min, 27.1 GB; 34565, 8698, 6751, 394, 58, 12, 12, 0"
engine-23-eco,gcm_engine,route_eco,-31.4,,-11.7,,,,,engine_signoff.rst,"ECO round on engine-23's route by its own judge: -115.7 to -31.4 ps at SS, hold -11.7 ps at FF, 0 slew pins, 445 nets (0.83%); its route session (probe 3434, 1557 nets after freeing, then 2871 after DRT-1231 on u_lane2) ended at 16029 violations by its own report"
engine-23-signoff,gcm_engine,signoff,-33.6,-211.8,4.9,,60,7798,49678,engine_signoff.rst,"SIGNOFF FAIL, 25 passed: setup on 20 endpoints, 2 slew pins, scan_out[8] unbuffered, clock slew 92.7 ps at TT, M6/M7.W.3 on the trunk rule, record; routing 0 violations, LVS, IR and port skew pass; -j 8, 2144 s"
lane-18,gcm_lane,route_eco,20.4,0.0,3.2,,0,,,lane_signoff.rst,"lane-17 rebuilt from a clean build at 1f3ce02 with the same thread counts: every stage figure equals lane-17's; SIGNOFF PASS (29 checks), -j 4 in 2771 s"
engine-24-eco,gcm_engine,route_eco,6.6,,-11.8,,,,,engine_signoff.rst,"engine-23 rebuilt from a clean build at 1f3ce02 on lane-18, its stages repeating engine-23's figures; ECO round by its own judge: -115.8 to +6.6 ps at SS, hold -11.8 ps at FF, 0 slew pins, 7 leaves moved and legalized, 834 nets (1.56%); route session: first pass held at 7258 violations after DRT-1231 released 1286 nets of u_lane2, second pass on 4024 nets (7.50%) not ended at the time of record"
engine-24-signoff,gcm_engine,signoff,-50.7,-321.8,-1.5,,,,,engine_signoff.rst,"SIGNOFF FAIL: 19 output loops from the round's output buffers (structure, equiv, rtl, gatesim, power, ir), setup on 25 endpoints, hold on 1, 1 slew pin at 320.6 ps; clocks, lvs, grid, placement pass; -j 14"
engine-25-eco,gcm_engine,route_eco,-7.6,,-8.2,,,,,engine_signoff.rst,"engine-24's route through the ECO round of 5a7d9e8, with estimated parasitics for nets without wires and the mended output-buffer step: -115.8 to -7.6 ps at SS by its own judge, hold -8.2 ps at FF, 1 slew pin, 1068 nets (1.99%) in 2400 s; route session: DRT-1231 at u_lane2/ld_data[292] released 1286 nets, first pass held at 7880 violations, 2102 kept nets met the free ones, 4456 nets (8.30%) over the 8% limit, stopped with no database"
lane-19,gcm_lane,route_eco,20.4,0.0,3.2,,0,,,lane_signoff.rst,"lane-18 rebuilt from a clean build at ff6ae8a on a machine with no earlier build, same thread counts: every stage figure equals lane-18's; SIGNOFF PASS (29 checks), -j 4 in 2912 s"
engine-26,gcm_engine,route,,,,,0,,,engine_signoff.rst,"engine-24 rebuilt from a clean build at ff6ae8a on lane-19 on a machine with no earlier build, same thread counts: tree -12.1/+4.6 ps, global route -29.9/+5.0 ps, route clean after 8 iterations in 7910 s beside lane-19's round and sign-off, 26.9 GB (34565, 8698, 6751, 394, 58, 12, 12, 0)"
engine-26-eco,gcm_engine,route_eco,-7.6,,-8.2,,,,,engine_signoff.rst,"ECO round in 2159 s repeating engine-25's figures (1068 nets, 1.99%); route session: first pass 7880 violations after iteration 0, DRT-1231 at u_lane2/ld_data[292] released the 57 nets within 2 um (engine-25: 1286); the second attempt had not ended at the time of record; no finish or sign-off"
lane-20,gcm_lane,route_eco,20.4,0.0,3.2,,0,,,lane_signoff.rst,"lane-19 rebuilt from a clean build at 8a15f8a on a machine with no earlier build, same thread counts, make -j 3: every stage figure equals lane-19's; SIGNOFF PASS (29 checks), -j 3 in 2830 s beside the engine's route"
engine-27,gcm_engine,route,,,,,0,,,engine_signoff.rst,"engine-26 rebuilt from a clean build at 8a15f8a on lane-20 on a machine with no earlier build, same thread counts, make -j 3: tree -12.1/+4.6 ps, global route -29.9/+5.0 ps, route clean after 8 iterations in 6721 s, 26.3 GB; round stopped at its start for measurements; no finish or sign-off"
engine-27-est,gcm_engine,route,-115.7,-10051.5,,,,,,engine_signoff.rst,"engine-27's route with the flow's extraction against its global route's estimates (-30.5 ps, -0.50 ns), lane tree-stage views, func SS: 400 worst endpoints median -29.8 ps routed; wire delays +24%; at 1.12 x the signal RC the estimates read -1.3 ps (global route) and +1.5 ps (placement); the routed DEF with no net freed read 0 violations after iteration 0 (1638 s)"
engine-27-gr-rc,gcm_engine,groute,-53.3,-4510.4,5.0,,,7807,49653,engine_signoff.rst,"engine-27's tree through the global-route stage with repairs at 1.12 x the signal RC: 637 violating endpoints (engine-27: 180), -81.0 to -54.5 ps by the scaled estimates; 5.6% SLVT; 3159 s on 4 threads; not routed"
engine-27-pl-rc,gcm_engine,place,-20.5,-286.6,-13.8,,,7496,46725,engine_signoff.rst,"engine-27's grid through the placement stages with repairs at 1.12 x the signal RC: ideal clocks, 1019 violating endpoints found (engine-27: 902); 508 + 339 s on 4 threads; tree and later stages not run"

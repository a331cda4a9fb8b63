run,level,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,utilization_pct,cells
sort_lane-01,sort_lane,uncommitted,place (failed),-406.8,-245395.6,,,,,,
sort_lane-02,sort_lane,uncommitted,place,-11.2,-22.8,-7.6,0,,4552.3,56.5,34343
level_bank-01,level_bank,uncommitted,place (check_floorplan failed),-15.2,-84.8,-7.7,0,,4001.8,60.4,24675
level_bank-02,level_bank,before 6f62a61,place,-133.2,-12307.6,-7.7,0,,4045.8,61.1,24862
level_bank-03,level_bank,before 6f62a61,place (failed),-131.5,-9527.5,-7.7,58,,4184.6,62.9,25545
sort_lane-03,sort_lane,uncommitted,place (check_floorplan failed),119.6,0.0,-7.0,0,,4663.6,56.8,33819
sort_lane-04,sort_lane,ae7f79f,place,16.6,0.0,-6.9,0,,2595.0,56.8,18065
level_bank-04,level_bank,before 6f62a61,place,-96.0,-6482.0,-6.9,96,,4184.9,62.9,25549
obr_engine-01,obr_engine,f2eeac6 with the flow of 6052c9a,place (check_floorplan failed),-144.4,-12696.7,-7.3,476,,3297.9,56.4,18517
obr_engine-02,obr_engine,f2eeac6 with the flow of 6052c9a,place,-217.2,-15070.0,-7.3,739,,3243.0,55.5,18086
level_bank-05,level_bank,6f62a61,place,-26.1,-146.9,-7.2,0,,4088.5,61.1,25191
obr_engine-03,obr_engine,c6071ca,place,-98.8,-3745.1,-7.2,1030,,3239.4,55.5,18054
obr_engine-04,obr_engine,3975798 with the place.tcl of this commit,place,-33.8,-280.4,-7.3,428,,3240.6,55.9,18028
clock-tree-trials,level_bank,1949d5d,cts trial (stock tree),-276.3,,,,,,,
sort_lane-05,sort_lane,2fada18 RTL with the flow of 4a061af,route and final,41.5,0.0,13.0,0,0,2941.5,62.2,21317
sort_lane-06,sort_lane,b413276,signoff (OPEN: ir and electrical pending),41.7,,13.0,,0,2941.5,62.2,21317
level_bank-06,level_bank,09e7d8c,global route (detailed route stopped),-111.2,-5830.4,-18.3,0,,5579.2,,39499
obr_engine-05,obr_engine,09e7d8c on early views,place,-1304.2,-52660.3,-7.3,1289,,3241.6,,18067
sort_lane-07,sort_lane,563d0c7,signoff (FAIL: electrical scan_en slew; ir pending rows stale),50.1,,12.9,,0,2865.2,62.0,20460
obr_engine-06,obr_engine,172f9b1 RTL with the tree of a0c2067 on early views,global route (stopped),-117.7,,-81.1,1454,,3952.9,,24903
level_bank-07,level_bank,a0c2067,cts and global route trial,-27.2,-1360.9,-3.6,43984,,5094.6,,33179
level_bank-08,level_bank,fcd1a49,cts and global route trial,-27.2,-1360.9,-3.6,34520,,5094.6,,33179
sort_lane-08,sort_lane,563d0c7 layout with the ECO and final of 5c6e7e7,eco and signoff (PASS),50.2,,15.0,,0,2870.0,62.1,20506
sort_lane-09,sort_lane,5c6e7e7,route eco and final (not signed off),8.9,0.0,14.7,,0,2845.1,,19907
obr_engine-07,obr_engine,57039b2 on early views,route (stopped in repair after global route),-106.5,,-75.2,1051,,3809.9,,22106
level_bank-09,level_bank,75a0911,place and global route trial (bands dropped),-10.3,-12.0,-7.3,55277,,4569.8,60.3,29570
level_bank-10,level_bank,fcd1a49 tree stage with the route stage of 57039b2 and 0167d0b,global route trials (rules removed; M5 off the memories),-27.2,-1360.9,-3.6,1270,,5094.6,,33179
sort_lane-10,sort_lane,fa7f5f7 clean folder,gds and signoff (PASS),47.8,0.0,15.0,0,0,2869.6,60.7,20506
level_bank-11,level_bank,0167d0b tree stage with the route settings of 81d063f,route (global route 0 overflow; incremental route after repair stopped GRT-0228),-73.7,-957.3,10.7,0,,5130.6,,33272
obr_engine-08,obr_engine,4a1f2b9 on the routed lane's views and the bank's early views,cts (route stage global route alone: 636 overflows),-11.2,-74.8,13.5,636,,3791.4,,21953
sort_lane-11,sort_lane,620bf1d (stages before routing of 5e4cba5) clean folder,gds and signoff (PASS),47.8,0.0,15.0,0,0,2869.6,,20506
level_bank-12,level_bank,620bf1d clean folder; run b with the route settings of the landing commit,cts; global route run a 137 overflows and run b 93,-7.2,-28.9,-30.1,93,,5144.4,61.2,33327
obr_engine-09,obr_engine,620bf1d on early views of sort_lane-11 and level_bank-12,cts; global route 0 overflow; repair stopped GRT-0228,-11.2,-75.6,11.0,0,,3788.8,,21931
sort_lane-12,sort_lane,7a6447d clean folder on a new machine,gds and signoff (PASS),47.8,0.0,15.0,0,0,2869.6,,20506
obr_engine-10,obr_engine,7a6447d (run a) and b975b2c (run b) on early views of sort_lane-12 and the 10 um north-band bank,groute; run a GRT-0228 then GRT-0703; run b repaired to -105.7 ps and left 19 overflows,-105.7,-209.6,15.0,19,,,,
level_bank-13,level_bank,fc76979 (a) b975b2c (b) 1741b47 (c) clean folder,route; global route 0 overflow; repair on placement parasitics; detailed route stopped at 5052 violations after 9 iterations,-328.4,-117714.0,-56.6,0,5052,5108.0,60.4,33358
obr_engine-11,obr_engine,b975b2c (a) 1741b47 (b) a83ed50 (c) on views of sort_lane-12 and the early views of level_bank-13,final (ECO=0); a 195 and b 167 global-route overflows; c 0 overflows and 0 router violations; ECO left 3065 router violations,-161.3,-8488.4,5.3,0,0,3907.4,,22839
sort_lane-13,sort_lane,1cba4e5 from the tree stage,gds and signoff (PASS),49.1,0.0,15.0,0,0,2869.3,,20506
level_bank-14,level_bank,c07386f (a; b with common M2-M4 room) 678cf20 (c) d72b7de (d d2),route; a b global route 0 overflow and repair on global-route parasitics; c 136 and d2 527 overflows; b detailed route 4940 violations after pass 17 (1126 after pass 16; not finished),-89.9,-9660.7,-39.1,0,4940,5325.5,60.4,34557
obr_engine-12,obr_engine,117954b (a) 7f0ecf5 (b) on views of sort_lane-12 and the early views of level_bank-13,route stopped; a repaired -226.1 ps; b repaired +10.6 ps hold +14.8 ps; b detailed route 7 violations from pass 32 to 43,10.6,0.0,14.8,0,7,4007.0,,23182
level_bank-15,level_bank,2552fa1 (floorplan to tree) 0bdc555 (global route),global route stopped: 19 overflows first and 22 after repair,-59.5,-264.8,8.6,22,,5150.0,61.1,33337
level_bank-16,level_bank,flow of c07386f with the route stage of 513effa on level_bank-14 run b's global route,final and GDS (detailed route capped at 10 passes; ECO=0),-137.7,-37506.0,-46.7,0,3046,5325.5,,34557
obr_engine-13,obr_engine,2552fa1 (a a2) c4c0c44 (b) on views of sort_lane-13 and the early views of level_bank-15,a route stopped after pass 14 (712); a2 final with 12 passes (ECO=0); b placement -71.9 ps withdrawn,-101.0,-2848.7,-44.0,0,794,3987.1,,23203
level_bank-17,level_bank,93747a5 (ECO stage) on level_bank-16's routed database,ECO stopped in the incremental global route; repair on extracted parasitics -55.5 ps and hold -8.0 ps,-55.5,-227.4,-8.0,,,,,
obr_engine-14,obr_engine,67f842f on views of sort_lane-13 and level_bank-16,final and GDS (detailed route capped at 26 passes; ECO=0),-125.3,-711.0,2.5,0,1012,4004.8,13.9,23164
level_bank-18,level_bank,eco.tcl of 7992617 with trial changes (uncommitted) on level_bank-16,ECO stopped after detailed route pass 3 (35279 violations); repair -55.5 ps and hold -8.0 ps as level_bank-17,-55.5,-227.4,-8.0,,35279,,,
obr_engine-16,obr_engine,trial pins and placement changes (uncommitted) over the flow of 6ffc9d1 on views of sort_lane-13 and level_bank-16,a: global route 53860 overflows (snap pins under the bank); b: incremental placement skipped; c: placement -19.3 ps with moved cells padded; all withdrawn,-19.3,,-7.2,53860,,3422.1,11.9,19656
level_bank-19,level_bank,route stage of 7992617 on level_bank-15 global route (22 overflows),final and GDS (detailed route capped at 8 passes; ECO=0); sign-off FAIL with 20 passed,-328.1,-93599.0,-22.9,22,1265,5402.4,,35177
obr_engine-15,obr_engine,6ffc9d1 on views of sort_lane-13 and level_bank-16,final and GDS (detailed route capped at 16 passes; ECO=0); sign-off FAIL,-64.6,-948.2,-7.1,0,553,4028.0,,23532
sort_lane-14,sort_lane,d8fc6ad (lane inputs unchanged at 29028ac) in an empty build folder,final and GDS with ECO; SIGNOFF PASS with 28 passed,45.8,0.0,14.9,0,0,2869.4,60.7,20503
obr_engine-17,obr_engine,trial changes (uncommitted) over 29028ac on the tree-stage views of sort_lane-14 and level_bank-20,a: decoder held under the bank span 113980 estimated overflows; b: with a taller south strip 59406; b2: taller strip alone -77.9 ps; all withdrawn,-43.1,-183.1,-7.3,113980,,3426.9,11.9,19642
level_bank-20,level_bank,29028ac (centre spine 0.56),final and GDS (detailed route 0 violations after 15 passes; ECO=0); sign-off FAIL: routing drc lvs ir clocks pass; open slack electrical record,-125.3,-29217.8,-5.8,0,0,5274.8,68.1,34527
obr_engine-18,obr_engine,29028ac on the tree-stage views of sort_lane-14 and level_bank-20,detailed route stopped after pass 13 (251 violations) at the end of the session; global route +10.5 ps 0 overflows,10.5,0.0,15.0,0,251,4020.9,,23474
obr_engine-19,obr_engine,2f2454c route stage on obr_engine-18's global route with the routed views of sort_lane-14 and level_bank-20; final and GDS of b8d95ca (ECO=0),detailed route capped at 20 passes: 174 violations (4 h 30 min on 8 threads); sign-off FAIL: 21 passed; failed record; open routing ir drc lvs slack clocks electrical levels,-102.8,-2299.0,-20.4,0,174,4020.9,,23474
level_bank-21,level_bank,b8d95ca ECO stage on level_bank-20's routed database,repair -100.7 to -20.5 ps (repair's estimate); full reroute 48755 after pass 0 and 416 after pass 15; unfinished at the end of the session,-20.5,,8.9,,416,,,
level_bank-22,level_bank,7805550 ECO stage (threshold flavours only) on level_bank-20's routed database,ECO final GDS and views; sign-off OPEN: 25 passed; open slack electrical record,-37.9,-703.3,-5.7,0,0,5274.8,68.1,34527
obr_engine-20,obr_engine,7805550 ECO stage (threshold flavours only) on obr_engine-19's routed database with level_bank-22's views,ECO final and GDS; sign-off (run b) OPEN: 21 passed; open routing ir drc lvs slack clocks electrical levels record,10.2,0.0,-20.5,0,168,4020.9,,23474
obr_engine-19 grid probe (IR),obr_engine,d69d0ff grid rebuilt on obr_engine-19's routed database,signoff --only ir with level_bank-22's run: VDD 2.82% VSS 4.15% both at u_bank (east channel peak gone; signal wires not checked against the moved stripes),,,,,,,,
obr_engine-19 route continuation,obr_engine,detailed_route -droute_end_iter 3 on obr_engine-19's routed database,168 168 168 153 violations in 46 min on 4 threads; withdrawn,,,,,153,,,
sort_lane-15,sort_lane,c521a1b constraints (memory check derate) in an empty build folder; ECO stage of ef6ff4f in run b,final and GDS with ECO; run a FAIL (2 slew pins at FF; bench changed during the run); run b SIGNOFF PASS with 28 passed; spare reach 30.1 um,51.0,0.0,14.9,0,0,2862.5,60.5,20413
sort_lane-16,sort_lane,9cc1fe5 spare grid 30 um on the flow of 4409288,final and GDS with ECO; SIGNOFF PASS with 28 passed; spares 3.15% 20.1 um,51.5,0.0,15.0,0,0,,60.7,20499
level_bank-23,level_bank,c521a1b constraints on the flow of level_bank-20 (9142985) in an empty build folder,final GDS and views with the threshold-only ECO; sign-off OPEN: 25 passed; open slack electrical record,-149.6,-2327.0,-55.2,0,0,5306.4,68.5,34859
level_bank-23 b2,level_bank,4409288 global route stage (hold pins) on level_bank-23's tree-stage database,global route: hold -48.8 to +10.2 ps with 7 delay cells; setup -82.3 ps; 0 overflows,-82.3,-7331.1,10.2,0,,5307.1,,34866
obr_engine-21,obr_engine,d75d4e5 RTL (claim) on the tree-stage views of level_bank-23 and sort_lane-15,tree stage stopped: scan stitch has no room for 1369 south-edge flops in 2 ports (about 5518 core-clock flops for 9 chains of 600); placement -39.1 ps,-39.1,-56.3,-7.3,0,,3386.2,12.6,
level_bank-24,level_bank,4409288 global route stage (trial b2) routed by the stage scripts in build/b2,final and GDS with the threshold-only ECO (views not written); sign-off OPEN: 25 passed; open slack electrical record; hold met,-150.5,-5303.0,5.7,0,0,5307.1,,34866
obr_engine-22,obr_engine,8a8c17f RTL on the flow of abd2861 with sort_lane-16 and level_bank-24 views,global route stopped: 3019 overflows at the bank's south-east corner; tree stage -34.3 ps; 11 chains stitched,-34.3,-34.3,-7.0,3019,,4369.6,12.7,25828
obr_engine-23,obr_engine,8a8c17f RTL on the placement stage of 481b31e (moved decoder cells spread to 55% bins),global route stopped: 2190 overflows at the bank's south-east corner; tree stage -15.8 ps,-15.8,-15.8,-7.0,2190,,,,25921
level_bank-25,level_bank,bank-skew branch (three repeaters ahead of the memory pin flops' clock gates) from level_bank-23's placement,final GDS and views with the threshold-only ECO; sign-off FAIL: 24 passed; failed clocks (port skew); open slack electrical record; withdrawn,-133.0,-4469.6,-20.3,0,0,5250.2,,34212
obr_engine-24,obr_engine,8a8c17f RTL on the placement stage of 22185ee (every decoder register to the pockets),global route: 181486 overflows and twice the wire length; withdrawn,-14.0,-14.0,-7.0,181486,,,,26669
obr_engine-26,obr_engine,branch top-claim-regs (claim state and busy registers to the pockets),global route stopped: first route 19450 overflows; withdrawn,7.4,0.0,-7.0,19450,,4379.6,,25898
obr_engine-25,obr_engine,8a8c17f RTL on the flow of 1338331 (northern decoder cells to the pockets only),global route: first route 0 overflows; 39 after repair (north strip above the bank's north-west corner); repair setup +10.1 ps,10.1,0.0,,39,,4378.1,,25930
obr_engine-27,obr_engine,88dcbe9 route settings on obr_engine-25's placement (tree stage of e9ad3dc),detailed route 0 violations after 17 passes; threshold-only ECO with the hold pass of b0e18e0; sign-off setup +10.7 ps and hold +0.1 ps,10.7,0.0,0.1,0,0,4463.5,14.9,26559
level_bank-26,level_bank,ef8223a early launch of the lane queues' head_valid on level_bank-23's placement,global route 0 overflows; setup -113.9 ps after repair (level_bank-24: -82.3 ps),-113.9,-6029.1,12.6,0,,5365.1,,35389
obr_engine-28,obr_engine,obr_engine-27's routed database with b0e18e0's ECO and final stage on level_bank-26's views and GDS,sign-off OPEN: 25 passed; open ir clocks electrical levels record; setup +10.7 ps and hold +0.1 ps,10.7,0.0,0.1,0,0,4463.5,14.9,26559
sort_lane-17,sort_lane,c1a2b5e spare flops on the nearest register leaves from the tree stage of sort_lane-16,final and GDS with ECO; SIGNOFF FAIL (clocks 93.5 ps at 22 pins; record) with 26 passed; withdrawn,28.1,0.0,15.0,0,0,2876.7,,20584
obr_engine-29,obr_engine,d16e01c grid halo 0.5 um and slew headroom with c1a2b5e's tree stage,global route 0 overflows; setup +10.2 ps hold +15.0 ps; stopped in detailed route (33 spare flops on one leaf),10.2,0.0,15.0,0,,4552.2,,27494
sort_lane-18,sort_lane,bcefc82 tree stage on sort_lane-16's placement,final and GDS with ECO; SIGNOFF PASS with 28 passed (figures of sort_lane-16),51.5,0.0,15.0,0,0,2870.3,60.7,20499
level_bank-27,level_bank,c1a2b5e early registers on repeaters and spare flops on the nearest leaves from level_bank-23's placement,final with ECO (dec8c30); SIGNOFF OPEN with 24 passed; open slack clocks electrical record,-92.5,-948.6,0.1,0,0,5273.5,,34517
obr_engine-30,obr_engine,60a0eb1 tree stage on obr_engine-29's placement (d16e01c grid halo and slew headroom) with level_bank-26 and sort_lane-16 views,final and GDS with ECO; SIGNOFF FAIL with 23 passed; failed routing (1 short) drc (42 V8 enclosure markers); open ir clocks electrical levels record; setup +0.8 ps hold +2.8 ps,0.8,0.0,2.8,0,1,4567.7,15.2,27619
obr_engine-31,obr_engine,92ecc14 grid (bank grid halo 2 um) with 62eee55's tree stage and level_bank-26 and sort_lane-16 views,final and GDS with ECO; SIGNOFF OPEN with 25 passed (31b); open ir clocks electrical levels record; setup +10.6 ps hold +1.3 ps,10.6,0.0,1.3,0,0,4565.0,15.2,27588
level_bank-28a,level_bank,trial RTL (slice-local grants) and wire capacitance x1.35 from placement on level_bank-26's frozen outline,global route (failed),-44.2,-2570.0,-17.8,2656,,5642.1,67.6,35982
level_bank-28b,level_bank,trial RTL (slice-local grants) and wire capacitance x1.35 from the tree stage,global route (failed),-58.6,-1311.9,-21.8,1348,,5519.9,63.5,35786
level_bank-29c,level_bank,trial RTL (slice-local grants and lane takes) and wire capacitance x1.35 from the global route stage,global route (failed),-115.2,-6161.5,-25.5,2822,,5404.5,64.1,34910
level_bank-30,level_bank,e74d0ab frozen outline and pins with the reset registers at their pin (merged RTL),global route (failed: 108 overflows after repair),-67.6,-1871.8,12.2,108,,,,

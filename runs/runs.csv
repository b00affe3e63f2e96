run,design,channels,stage,cells,flops,cell_area_um2,utilization_pct,setup_wns_func_ns,setup_tns_func_ns,setup_wns_shift_ns,setup_tns_shift_ns,hold_wns_ff_ns,overflow,drc,record
standin-1,stand-in top (not lmux),,detailed placement,46416,,,,-0.37,-0.48,,,,not routed,not routed,standin_repair_fanout.rst
standin-2,stand-in top (not lmux),,detailed placement,,,,44.1,-0.063,-0.237,1.303,,0.057,not routed,not routed,
synth-16,lmux,16,synthesis,151951,27594,1188955,,,,,,,not placed,not routed,synth_channels.rst
synth-12,lmux,12,synthesis,132873,24389,1044472,,,,,,,not placed,not routed,synth_channels.rst
synth-20,lmux,20,synthesis,171483,30787,1329453,,,,,,,not placed,not routed,synth_channels.rst
place-12a,lmux,12,detailed placement,139508,24389,1308812,47.8,-0.522,-269.1,1.314,0.000,0.039,not routed,not routed,place_12ch.rst
place-12n,lmux,12,timing repair (stopped),85875,24389,,,-11.10,-37158,,,,not routed,not routed,place_12ch.rst
place-12m,lmux,12,detailed placement,122227,24389,1283106,47.9,-2.276,-5233.5,,,0.053,not routed,not routed,place_12ch.rst
ci-12,lmux,12,global placement (make flow-ci),132969,24389,,,,,,,,not routed,not routed,ci_time.rst
place-12c,lmux,12,detailed placement,139358,24389,1305313,47.7,-0.795,-1044.8,1.324,0.000,0.039,not routed,not routed,place_12ch.rst
place-12r,lmux,12,timing repair after detailed placement (6 threads),139422,24389,,,-0.503,-168.5,1.303,0.000,0.045,not routed,not routed,place_12ch.rst
route-12b,lmux,12,global route (no repair) and round 0 of detailed route (4 and 14 threads),150892,24389,1372316,48.8,-14.54,-3063.4,,,,87 in 1 gcell,"476,663 after round 0",route_12b.rst
route-13,lmux,12,make signoff: routed after round 0 of the detailed router (no repair after global route; 7 and 14 threads),151210,24389,1414522,49.5,-9.988,-9851,1.206,0.000,0.039,none,"301,289 router after round 0; 32,315 DRC",route_13.rst
route-13f,lmux,12,detailed route of route-13's global route (10 threads) stopped in round 3,,,,,,,,,,none,"243,840 router after round 2",route_13.rst
route-13a,lmux,12,global route with 0.1 on met1 and met2 and round 0 of the detailed router (10 threads),,,,,,,,,,none,"226,161 router after round 0",route_13.rst
route-14a,lmux,12,global route of route-13's tree with 0.5/0.3/0/0 reserve on met1-met4 (2 threads),,,,,-11.84,-11428,,,,none,not routed,route_14.rst
route-14b,lmux,12,round 0 of the detailed router on route-14a's global route (6 threads),,,,,,,,,,none,"123,100 router after round 0",route_14.rst
place-14c1,lmux,12,global placement from the plan's start at 0.35 (4 threads),,,,,,,,,,not routed,not routed,route_14.rst
place-14c2,lmux,12,clock tree from the plan's start at 0.55 (4 threads),,,,,-0.79,-556,,,0.09,"60,702 after 2 rounds at 0.5/0.3",not routed,route_14.rst
lanes-14,lmux,12,clock tree with the lane capture flops fixed at their pins (3 threads),,,,,-1.08,-1379,,,0.10,not routed,not routed,lanes_14.rst
elec-14,lmux,12,global route with the new scan enable and reset trees and repair_design after global route (3 threads),,,,,-1.52,-2676,,,,none,not routed,electrical_14.rst
clock-14,lmux,12,clock tree built as an H-tree on route-13's placement and its global route (4 threads),,,,,-1.41,-1520,,,0.095,none,not routed,clock_14.rst
route-14d,lmux,12,detailed placement with one site of padding on every cell (5 threads; stopped by DPL-0033 at the lane capture flops),,,,,-8.38,-21608,,,,not routed,not routed,route_14.rst
route-14e,lmux,12,five rounds of the detailed router on route-14a's global route (8 threads),,,,,,,,,,none,"1,219 router after round 4; 1,991 antenna nets",route_14.rst
route-15,lmux,12,global route of the flow of 9fb1995 with every fix (5 threads),,,,,-0.88,-1010,,,0.100,65 in 52 gcells,not routed,route_15.rst
route-16a,lmux,12,global route of route-15's tree with 0.45/0.3/0/0 reserve on met1-met4 (2 threads),,,,,,,,,,none,not routed,route_16.rst
route-16b,lmux,12,global route of route-15's tree with 0.5/0.25/0/0 reserve (2 threads; stopped after 50 rounds with overflow left),,,,,,,,,,not finished,not routed,route_16.rst
route-16c,lmux,12,global route of route-15's tree with 0.5/0.3/0/0 and 100 overflow rounds (2 threads; stopped at round 45),,,,,,,,,,not finished,not routed,route_16.rst
route-16d,lmux,12,global route of route-15's tree with 0.5/0.3/0/0 and no non-default rule on the trunk (2 threads; stopped at round 46),,,,,,,,,,not finished,not routed,route_16.rst
route-16,lmux,12,the committed flow of e9adcd8 from route-15's tree through global and detailed route (10 threads),,,,,-3.51,-5283,,,,none,0 router violations after 14 rounds and 10 more after antenna repair; sign-off routing and LVS pass; 38 antenna nets; DRC not read,route_16.rst
place-16u,lmux,12,global placement with the south units in an exclusive region (3 threads; not taken),,,,,,,,,,not routed,not routed,route_16.rst
place-16v,lmux,12,"global placement with lanes, segmenters and write crossbar in an exclusive region (3 threads; not taken)",,,,,,,,,,not routed,not routed,route_16.rst
clock-16,lmux,12,tree with clkinv_16 mid level on route-15's placement (3 threads; not taken),,,,,-0.86,-1045,,,0.10,not routed,not routed,clock_16.rst
place-16d,lmux,12,placement at density 0.45 to the tree and its global route (3 threads; global route stopped after 136 rounds with overflow),,,,,-0.65,-547,,,0.10,not cleared,not routed,route_16.rst
route-16s,lmux,12,whole sign-off and our checks on route-16's study layout (fill and GDS from the route without the ECO stage; 4 jobs),,24389,1518300,51.2,-4.070,-9323,1.237,0.000,-0.350,none,"0 DRC (kit deck), LVS pass, 38 antenna nets",route_16.rst
place-17s,lmux,12,global placement from unit seeds at their planned boxes to placement repair (4 threads; stopped there; not taken),,,,,-5.20,-17217,,,,not routed,not routed,rtl_17.rst
place-17t,lmux,12,global placement from unit seeds with -init_density_penalty 1e-9 (3 threads; not taken),,,,,,,,,,not routed,not routed,rtl_17.rst
clock-17,lmux,12,rebuilt core clock tree on route-16's placement and one global route of it (3 threads; not taken),,,,,-0.91,-870,,,0.10,41,not routed,rtl_17.rst
rtl-17,lmux,12,RTL pipeline of d445040 through the committed flow to the clock tree (4 threads) and the global-route stage (6 threads; stopped with 5 overflow),133677,,,,-0.21,,,,0.10,5 in 2 gcells,not routed,rtl_17.rst
rtl-17p,lmux,12,global route of rtl-17's tree with congestion allowed and timing before repair (6 threads),,,,,-8.12,-2682,,,,5 in 2 gcells,not routed,rtl_17.rst
gate-18,lmux,12,link table rows gathered at their gates; commit 1430de6 through global route (6 threads) and detailed route (8 threads; 12 rounds and a second route after antenna repair); extracted before the ECO stage,133677,,3116757,51.0,-2.298,-331,,,-0.105,1 in 1 gcell (cleared by the router),"0 router violations, 36 antenna nets",gate_18.rst
reset-18,lmux,12,core reset synchronizer at the strip centre on top of gate-18 to the end of global route (4 threads; not taken),,,,,-1.78,-157,,,,none,not routed,gate_18.rst
mwl-18,lmux,12,repair_design -max_wire_length 500 on gate-18's global placement (4 threads; stopped in the global-route stage's design repair),,,,,-9.29,-4145,,,,18 in 17 gcells,not routed,gate_18.rst
eco-18,lmux,12,"ECO stage on gate-18's routed database three times (17f3a77 8 threads; 4b9ad11 and 11ca4ad 6 threads); each stopped in its detailed route (DRT-1010 twice, then killed for memory)",,,,,-2.298,-331,,,-0.105,,not finished,gate_18.rst
clock-19,lmux,12,tree with gate quarters in place of the gate spine on gate-18's placement (runs/clock_19_trunk.diff; 4 threads); judged at global route without repair; setup after the tree stage,,,,,-0.28,-1.31,,,,none,not routed,clock_19.rst
gate-18-signoff,lmux,12,whole sign-off of gate-18's final layout at 29db870 (--record; -j 8; 3 h 11 min); SIGNOFF FAIL,,25255,,51.3,-2.298,-331.4,1.093,,-0.105,,"5,936 DRC (5,912 m3.6 from the patches dropped by the ECO stage's extraction), 36 antenna nets",gate_18.rst
run-20,lmux,12,whole flow from synthesis at 7038260 (8 threads) to the end of global route; detailed route on 14 threads at 005896a stopped in round 3,,,,51,-3.90,-82.5,,,,none,"59,410 router violations after round 2 (stopped)",run_20.rst
rtl-21,lmux,12,rtl-20's restructured RTL on top of 5ab72d2 to global route (2 threads); stopped in the extra rounds of the first global route,,,,,-0.04,,,,,not cleared in 50 extra rounds,not routed,rtl_20.rst
run-20 eco,lmux,12,"detailed route at 005896a (14 threads, 0 violations, 32 antenna nets); ECO stage of 9cc78bf, third attempt, stopped in its last diode route; setup and hold are the repair's own estimates, optimistic for changed nets",,,,51,-0.352,-7.1,,,+0.027,none,0 after the ECO route of the edits and after its antenna round; last diode route stopped,run_20.rst
run-20 final,lmux,12,"ECO stage of 8fbc881 (antenna round off) on the route stage database, fill and GDS; 30 clock nets with a wire rule left open; sign-off killed for memory after lvs, parasitics, slack and electrical",,,,51.3,-1.576,-72.54,,,-0.028,none,not run (sign-off killed); lvs 30 opens,run_20.rst
run-20b,lmux,12,"ECO stage of e896b9d on run-20's route stage database (wide clock nets routed whole), fill and GDS; sign-off --only parasitics,lvs,slack,electrical,antenna,clocks",,,,51.3,-1.605,-82.7,1.175,,-0.005,none,"0 at sign-off (drc: 236 KLayout rules; routing: 0 violations, opens and shorts); 7 antenna nets",run_20.rst
run-21,lmux,12,"second ECO round of e792261 on run-20b's ECO database, run by the stage's script; setup is the repair's estimate (-1.884 ns after repair_design, -1.000 ns after sizing); its diode route had not ended at stop, so no database was written",,,,,-1.000,-77.4,,,,none,"0 after the route of the edits (28 rounds, 2 h 16 min); diode route not ended",run_21.rst
run-22,lmux,12,"make signoff of 3a5af44 from an empty build folder, through the global-route stage; route stage stopped (memory guard, then by hand)",,,,52,-1.96,-7.05,,,,none (27 after the first global route),not routed,run_21.rst
run-22 route,lmux,12,"route stage of df5428b (14 threads, 1 h 19 min) on run-22's global-route database",,,,52,,,,,,none,"0 violations, 23 antenna nets",run_22.rst
run-22 final,lmux,12,"make signoff of ae086b1 from the route stage: two ECO rounds, fill, GDS; whole sign-off --record -j 14 (SIGNOFF OPEN, 25 passed; open antenna, slack, clocks, electrical)",,25255,,51.8,-0.717,-14.51,,,+0.014,none,0 at sign-off (drc and routing pass); 4 antenna nets,run_22.rst
run-24,lmux,12,"make signoff of 4e44cb9 on run-22's route stage database: two ECO rounds with detour chain removal (33 and 2 chains, 203 buffers), clock pin and recovery repair, fill, GDS; whole sign-off --record -j 14 (SIGNOFF FAIL only on the lmux:clocks row, under which nothing failed; open antenna, slack, electrical)",,25255,1554860,51.8,-0.699,-6.57,1.167,,-0.055,none,0 at sign-off (drc and routing pass); 1 antenna net,run_24.rst
run-25,lmux,12,"flow of 284801e through global route and 2b30465 from the route stage, from an empty build folder: route stage (its first attempt stopped with GRT-0183 in the antenna repair), two ECO rounds, a shift-mode hold round (run by hand with a one-line fix; supply marks taken off by a script), fill, GDS; whole sign-off --record -j 8 from a checkout of 32b477d (SIGNOFF OPEN, 26 passed; open slack, electrical)",,25255,1555793,51.8,-0.309,-3.52,1.159,,+0.073,none,0 at sign-off (drc and routing pass); 0 antenna nets,run_25.rst
run-26,lmux,12,"flow of aba3c48 (the five RTL repairs) and 71d1327 (23 scan chains) from an empty build folder: synthesis 185,720 cells, global placement with 23 chains (the first attempt stopped on a 2,789-flop chain), detailed placement and repair; stopped in the tree stage; setup from the placement report",185720,35378,,,-5.654,-8490.6,,,+0.105,not routed,not routed,run_26.rst
run-27,lmux,12,"flow of 9215bb7 (allocation slots, write queue room without the same-cycle push) through detailed placement and repair; setup from the placement report",195277,,,44.6,-2.766,-977.4,,,+0.136,not routed,not routed,run_27.rst
run-28,lmux,12,"flow of e7b4791 (strip cycles shortened): detailed placement and repair, the tree, then global route stopped after 137 overflow iterations in three hours; setup from the placement report and the tree stage",206162,,,46.6,-0.992,-85.5,,,+0.058,not cleared after 137 iterations (stopped),not routed,run_28.rst
run-29,lmux,12,"flow of 50ce34b (RTL of e7b4791) through global placement, then global route with five overflow iterations to map the congestion; no repair or tree",206162,,,46.6,,,,,,"51,764 (71.5% usage, 20.9 m) after five iterations",not routed,run_29.rst
run-30a,lmux,12,"50ce34b with a clock gate on each write queue entry, entries gathered at their gates; global placement and global route with five overflow iterations",177789,,,42.7,,,,,,"68,938 (69.0% usage, 20.1 m) after five iterations",not routed,run_30.rst
run-30b,lmux,12,"as run-30a with the entries left where global placement puts them (the form of f68f899)",177789,,,42.7,,,,,,"2,489 (58.6% usage, 17.2 m) after five iterations",not routed,run_30.rst
run-31,lmux,12,"flow of f68f899 from an empty build folder: placement, repair, the tree; global route stopped after 50 overflow iterations and 82 minutes; run-31b the tree of the next commit on the same placement; setup from the placement report",167690,,,40.9,-0.016,-0.026,,,+0.099,"not cleared after 50 iterations (stopped); 11,107 (63.9% usage, 19.0 m) after five iterations on run-31b's tree",not routed,run_31.rst
run-32,lmux,12,"flow of 18f1ef1 (RTL of 34c4afb) from an empty build folder; global route with 0.25 of met1 and 0.15 of met2 reserved (e0a1782) and its repairs; detailed route ended in round 2",167690,,,40.9,-2.50,-33.24,,,+0.32,"none after the stage (42 in one gcell after 50 iterations); 8,194 after five iterations at repair with the old reserve","311,490 after round 0, 224,442 after round 1 (not finished)",run_32.rst
run-33r,lmux,12,"flow of 214534c (RTL of 34c4afb) from an empty build folder with GPL_ARGS=-routability_driven, to the tree; a study session on the tree database: global route with 0.25 of met1 and 0.15 of met2 reserved, then the detailed router without repairs or diodes (7 threads)",167690,,,,-0.30,-4.66,,,+0.10,"none after 50 iterations (study); 1,216 after five iterations on the tree database","290,943 after round 0, 204,095 after round 1 (study of two rounds)",run_33.rst
run-33p,lmux,12,"as run-33r with one site of padding beside every movable cell (CELL_PAD_SITES=1, gpl -pad_left 1 -pad_right 1); global-route stage ended in its second pass",167690,,,,-0.49,-23.59,,,+0.10,"not cleared after 50 iterations (stopped in the second pass)",not routed,run_33.rst

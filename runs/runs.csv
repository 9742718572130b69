run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,note
slice_synth_first,svd_slice,synth,,,,,,18485,136123,first synthesis at N_ROT = 4; 19147 flops; SLVT 20.5%
slice_area,svd_slice,synth,,,,,,16774,125622,measured on a copy: Brent-Kung adders and ABC area script; rotators 2 and 3 share replay directions; 120987 logic cells; 18739 flops; not in the design
slice_1,svd_slice,place_dp,-0.306,-2632.95,,,,29850,,before repair_timing; 20727 failing endpoints
slice_1,svd_slice,place_repaired,-0.158,-2229.54,0.000,,,29921,162620,after repair_timing and 664 hold buffers; SLVT 13.7%; 20474 failing endpoints
top_1,limpkin_svd,global route after placement,0.254,-3.520,,0,,2870,21308,clk_core slack on the placed slice abstract (estimate); TNS all on the flow-only test_mode bound; fabric channel M4 at 103% of kept tracks
top_2,limpkin_svd,global route after placement,-0.136,-10.062,,0,,,,rejected: M4 adjustment 0.45 in the fabric channel; M4 80% but detours cost clk_fab 315 ps; reverted to top_1
slice_2,svd_slice,global_route,-0.158,-2229.54,0.000,24991,,29921,162620,run 1 placement; 5 extra iterations; 10121 overflowing tiles over the SRAMs
slice_2,svd_slice,place_dp,,,,,,,,partial channel blockage 25%: DPL-0036 on 1327 cells
slice_3,svd_slice,place_repaired,-0.209,-2892.25,0.000,,,29954,162676,soft channel blockages; SLVT 13.2%
slice_3,svd_slice,global_route,-0.209,-2892.25,0.000,15012,,29954,162676,5 extra iterations; 9797 overflowing tiles over the SRAMs
slice_pull,svd_slice,global_route,,,,16870,,,,experiment on run 3: registers on SRAM pins moved to the pin edges; overflow 15016 -> 16870 at 5 iterations; rejected
slice_4,svd_slice,synth,,,,,,25245,135395,direction copies per lane pair; rounding fold; turn ring copies; SLVT 19.9%
slice_4,svd_slice,place_repaired,-0.158,-2219.05,0.000,,,29772,161960,slot write-back -167 ps and rotation stages -162 ps remain; 208 hold buffers; SLVT 12.8%
slice_8,svd_slice,synth,,,,,,24233,131990,Brent-Kung carries and ABC area script; 19339 flops; SLVT 20.3%
slice_8,svd_slice,place_dp,-0.193,-482.73,,,,27721,,before repair_timing; worst at the scan_out[2] chain end
slice_8,svd_slice,place_repaired,-0.005,-0.10,0.000,,,27741,148008,203 hold buffers; SLVT 15.7%; worst scan_en to SE (flow only); rotation +21 ps
slice_8,svd_slice,global_route,,,,42481,,,,5 extra iterations; 24447 of it on tiles over the SRAMs with no capacity
slice_8,svd_slice,cts,-0.063,-8922.88,-0.177,,,,167017,1885 hold buffers; setup miss scan_en to clock gates (flow only); hold at SRAM wd_in at FF; skew 405 ps
slice_9,svd_slice,place_dp,-0.013,-0.01,,,,27678,,chains end at their pins; scan_en and test_mode get the whole cycle in the flow
slice_9,svd_slice,place_repaired,0.001,0.00,0.000,,,27699,147734,208 hold buffers; SLVT 15.7%; view setup at scan_in[0] 115 ps (run 8 458 ps)
slice_10,svd_slice,place_repaired,0.001,0.00,0.000,,,27699,147734,run 9 rebuilt in the base variant from a clean build: same figures
slice_10,svd_slice,global_route,,,,42557,,,,5 extra iterations; 694 nets cross the SRAMs: the write buses of the four channel SRAMs from staging registers east of the bank
top_3,limpkin_svd,place_repaired,0.003,0.00,0.000,,,3049,34026,func mode at SS on run-10 views (estimate); scan ports beside the slices' chain ends (was -0.169); hold at FF +0.2 ps
top_3,limpkin_svd,global route after placement,0.005,0.00,,0,,3049,34026,flow SDC; fabric channel M4 96% and M2 92% of kept tracks at the cuts
slice_11,svd_slice,place_gp,,,,,,,,region for the channel write registers: GPL-0305 (placement diverged)
slice_11,svd_slice,place_repaired,-0.001,-0.00,0.000,,,27480,151294,channel write registers held under the mouths in global placement; 97 hold buffers; SLVT 15.9%
slice_11,svd_slice,global_route,,,,9285,,,,"5 extra iterations; 178 nets cross the SRAMs, 147 of them read buses"
slice_12,svd_slice,place_repaired,0.003,0.00,0.000,,,27697,153655,channel write and read registers held under the mouths; 197 hold buffers; SLVT 15.7%
slice_12,svd_slice,global_route,,,,2868,,,,5 extra iterations; 61 nets touch SRAM tiles; overflow at the bank's south-east corner
slice_11,svd_slice,cts,0.000,0.00,-0.063,,,29964,,14377 hold buffers (RSZ-0064); skew 348 ps setup (clock gates early); 142 pins over the slew limit
slice_12,svd_slice,cts,-0.013,-0.03,-0.096,,,30509,,537 hold buffers with HB cells (RSZ-0064); SRAM clock 170 ps after its write registers; 182 pins over the slew limit
slice_12,svd_slice,global_route,,,,93488,,,,flow global route on the tree's database; stopped after 21 of 50 iterations (not converging); 1442 clock nets with double-spacing rules
slice_12,svd_slice,global_route,,,,4392,,,,5 extra iterations with the clock nets' non-default rules removed
top_4,limpkin_svd,place_repaired,-0.001,,0.000,,,,,func mode at SS on slice run 12's tree views (estimate)
top_4,limpkin_svd,cts,-0.280,,-0.040,,,,35273,func mode; delay chains of 19 and 27 buffers at the tree roots; intake SRAM write data 280 ps late after hold repair
top_5,limpkin_svd,cts,-0.144,,-0.133,,,,,5a: clk_reg balanced to clk_core (21 buffers); no HB cells in hold repair; func mode estimate
top_5,limpkin_svd,cts,-0.215,,-0.114,,,,,5b: placement hold buffers removed; gated registers balanced to free ones; func mode estimate
top_6,limpkin_svd,cts,-0.085,,-0.058,,,,,slice clock pins on their own trunk; one 8-buffer chain on the clock input; 3172 hold buffers; func mode estimate
top_6,limpkin_svd,global_route,,,,2813,,,,30 extra iterations in 41 min; GRT-0116 in the incremental route after it; 3113 of 3489 overflow (3-iteration look) at the column's north end with 3737 of 4919 hold buffers
top_7,limpkin_svd,cts,-0.085,,-0.058,,,,,HB delay cells allowed in hold repair: 2088 hold cells (1791 HB4); func mode estimate
slice_12,svd_slice,global_route,,,,0,,,,flow global route without the clock nets' non-default rules: 42 extra iterations in 51.5 min; 1633348 um; no repair in the step
slice_12,svd_slice,detail_route,,,,,33895,,,10 threads: killed for memory (46.7 GB) at 80% of the first pass; violations at that point
slice_12,svd_slice,detail_route,,,,,,,,6 threads: stopped at 20% of the first pass at 25.3 GB to protect the top's route; the first pass needs about the whole 48 GB machine
top_7,limpkin_svd,global_route,,,,0,,,,3 extra iterations; 2 min 59 s at 4 threads
top_7,limpkin_svd,detail_route,,,,,0,,,4 iterations (6105 1079 735 25 0); 33 min 23 s at 4 threads; 14.8 GB; antennas 0
top_7,limpkin_svd,signoff_partial,-0.043,-0.101,-0.038,,0,3076,25451,partial sign-off on the routed top with slice tree views (estimate): func hold FF -37.7 ps; shift hold SS -180.2 ps; 960 slew pins; power and ir need the slice GDS
top_7,limpkin_svd,eco,-0.043,-0.101,-0.038,,0,,,eco.tcl: 7 HB4 ahead of the reset synchronizers' first stages; shift hold met at SS; hold misses left only at scan inputs into the slices (estimate on slice tree views)
top_8,limpkin_svd,global_route,,,,0,,,,repair inside the step: 430 slew nets (114 buffers); 6 setup endpoints; scan-input hold -23.9 ps repaired; 4 min 59 s
top_8,limpkin_svd,detail_route,,,,,0,,,6 passes (5907 1272 862 46 3 3 0); 30 min 30 s at 4 threads; 15.3 GB
top_8,limpkin_svd,eco,-0.183,-1.149,,,0,,,first round (HB cells free in repair_design): HB1 on a row_ready path; 583 slew pins at SS (sign-off timing and layout checks)
top_8,limpkin_svd,eco,,,,,0,,,port buffers moved (364); 793 slew buffers; 18 hold cells; 1688 nets routed again; 36 min 34 s
top_8,limpkin_svd,signoff,-0.063,-0.170,0.009,,0,3215,26613,whole run on the ECO database with slice tree views (estimate): FAIL; slack clocks electrical fail; power ir drc lvs levels wait for the slice GDS
slice_13,svd_slice,place_repaired,0.003,0.00,0.000,,,,,run 12 rebuilt from an empty build: identical placement figures
slice_13,svd_slice,cts,,,,,,,,536 hold buffers (RSZ-0064); 8 threads
slice_13,svd_slice,global_route,,,,0,,,,1635355 um; 65.6 min at 8 threads
slice_13,svd_slice,detail_route,,,,,0,,,8 passes (57250 12911 11384 648 44 13 13 0); 2 h 53 min at 10 threads; 47.8 GB peak with swap
slice_13,svd_slice,signoff,-2.486,-2399,-1.310,,0,,165900,whole run: FAIL; size slack electrical clocks gatesim fail; power ir lvs pass; IR 0.77%
top_8,limpkin_svd,signoff,-0.300,-1.604,-0.179,,0,,26613,whole run on the routed slice's views and GDS: FAIL; slack macros lvs (4 shorts) clocks electrical fail; IR 1.94%
slice_13,svd_slice,global_route,,,,0,,,,clock latency 2187.7 ps at the latest register on the global route's parasitics: trunk nets detoured up to 4.5 times their span
slice_13,svd_slice,signoff,-2.486,-2399,-1.310,,0,,165900,recorded whole run with the bench fixed: 23 checks pass; size slack clocks electrical open
slice_13,svd_slice,cts,,,,,,,,CTS with -distance_between_buffers 40: the same tree as run 13 (same buffer counts); global route stopped
top_9,limpkin_svd,cts,-0.050,,-0.040,,,,,tree balanced to the slice's mean register arrival (669.1 ps); 9 leaf buffers; 783 hold buffers; flow-mode estimate
top_9,limpkin_svd,global_route,,,,0,,,,repair inside the step: 173 buffers for 545 slew violations; setup met; hold -39.4 ps on scan inputs
top_9,limpkin_svd,detail_route,,,,,0,,,7 passes (7585 1644 1076 17 4 4 0); 32 min 12 s at 6 threads; 15.8 GB
top_9,limpkin_svd,eco,,,,,0,,,364 port buffers moved; 1391 slew buffers; 40 hold cells; 5162 nets routed again; 33 min
top_9,limpkin_svd,signoff,-0.028,-0.087,-0.027,,0,,31940,whole run on the routed slice's views: setup hold slew clocks open; macros and lvs pass; ir 8.73% in the command's model (ir_top.tcl 1.43%)
top_9,limpkin_svd,eco,-0.058,-0.298,-0.044,,0,,32657,second ECO with 40% slew margin and 30 ps setup and hold margins: 2014 buffers; 8968 nets routed again; worse on every count; not kept
slice_14,svd_slice,clock_route,,,,0,0,,,clock nets alone: global route 84689 um all trunk on M4 M5; latency 552.6 to 700.8 ps at SS on its parasitics; detailed route 66285 um 5959 43 5 0 violations; 30.4 GB at 8 threads; trunk 91.3% on M4 M5 after detailed route
slice_14,svd_slice,global_route,-2.182,-724.087,-0.061,2,,,,signal nets around the routed clock: 50 extra iterations 78 min; 1576080 um; clock wires without estimate in the slack; worst path 1.77 ns in two detoured repair nets
slice_eco13,svd_slice,eco,-1.085,,-1.233,,,,,ECO script on slice run 13: repair_design 7792 buffers; setup capped at 2000 moves; 1796 hold buffers at the 1% cap; 862 slew pins left; route stopped at 20% of its first pass (42.7 GB)
slice_lanes,svd_slice,place,0.002,0,,26774,,,,rotator stage registers held in four lanes east of the band during global placement; overflow 26774 after 5 extra iterations against 2868 on run 13's placement; not kept
slice_14,svd_slice,detail_route,-2.236,-829.999,,,0,,,9 passes (58294 7821 5434 416 32 10 7 7 0); 1 h 48 min at 8 threads; 44.2 GB peak without swap; 1335829 um; clock kept: latency 543.8 to 699.1 ps at SS extracted; trunk 91.3% on M4 M5
slice_14,svd_slice,signoff,-2.236,-829.6,-0.095,,,,,slack clocks electrical checks only: clocks pass; hold -95.3 ps SS -62.7 ps FF; 7013 slew pins; build/so_slice14_timing
slice_keep0,svd_slice,place,-0.215,-453.937,,4504,,22629,,timing-driven placement without keeping its buffering (GPL_KEEP_OVERFLOW=0): density stays 0.62; 30374 buffers after placement; overflow 4504 after 5 extra iterations against 2868 and wire 1374597 um against 1421023; not kept
top_9_ir,limpkin_svd,signoff,,,,,,,,signoff 1.6d --only ir on top run 9's ECO database: 1.88% VDD 1.33% VSS (limit 2%) PASS; the tool: row and scripts/ir_top.tcl withdrawn; build/so_top9_ir_retry
slice_keep03,svd_slice,place,,,,2713,,24419,,buffering of the placer's second timing round kept (GPL_KEEP_OVERFLOW=0.3): density 0.698 at the end; overflow 2713 after 5 extra iterations against 2868 and wire 1415939 um against 1421023; within noise; no setup endpoint failing after the placement repair; not kept
top_10,limpkin_svd,global_route,-0.091,,-0.013,,,,,on slice run 14 views; trunk pass 155 nets 95.8% on M6 M7 at global route; leaf pass 96.5%; signal 604531 um; estimate
top_10,limpkin_svd,detail_route,-0.108,-0.425,,,0,,,0 violations; 53.7 min at 6 threads; 16.0 GB peak; finish 6.8 min; clock_tree.tcl 87.7% on M6 M7 on the routed database
top_10,limpkin_svd,signoff,-0.050,,-0.195,,,,,slack clocks electrical checks only before the ECO: hold -194.8 ps shift SS at u_reg_reset_sync; port skew 79.4 ps; clock slew 56.0 ps TT; build/so_top10_timing
top_11,limpkin_svd,detail_route,0.014,0.000,,,0,,,on slice run 15 tree views (estimate); clock passes kept through the detailed route (fixed: do-route reran the stock global route; own detailed-route step); 32 min 31 s at 6 threads 15.0 GB; trunk 96.2% on M6 M7 routed
top_11,limpkin_svd,signoff,0.015,,-0.180,,,,,slack clocks electrical checks only before the ECO on tree views: port skew 84.9 ps at u_core_reset_sync.stage2_n (early); clock slew 68.6 ps TT at u_fab_pipe.out_valid; 390 slew pins at output ports; build/so_s10_top_tree
top_11_eco,limpkin_svd,signoff,-0.077,,0.018,,,,,slack clocks electrical checks on the ECO database (tree views): setup -36.2 ps u_slice0/row_ready; output setup -76.9 ps scan_out[31]; 252 slew pins SS worst 0.206 ns; hold met; build/so_s10_top_eco
slice_15,svd_slice,place,0.003,,,,,,148301,rebuilt from synthesis; 34 min 35 s at 8 threads; SLVT 15.7%
slice_15,svd_slice,global_route,-1.643,-837.430,-0.061,4,,,,trunk pass then leaf pass: trunk 95.2% on M4 M5 from the wires; signal route 1574766 um in 75 min; repair on the global route tried three ways and stopped (runs/slice_15.rst); not routed in detail
top_12,limpkin_svd,signoff,-0.0005,,-0.182,,,,,tree views; early port registers delayed (13 buffers) and far flops buffered in groups: clocks check passes; setup -0.5 ps scan_in[31]; shift hold at the reset synchronizers before the ECO; trunk 96.1% on M6 M7; build/so_s10_top12
top_12,limpkin_svd,eco,0.005,0.000,0.016,,,,,ECO on the extraction then a second round on its own: slew pins 381 -> 32 at SS (worst 0.160 ns); setup and hold met; tree views; build/so_s11_top_eco
slice_15,svd_slice,detail_route,,,,,,,,stopped at 40% of pass 3: violations 124602 / 56329 / 53889 (run 14: 58294 / 7821 / 5434); 949 cells of the global-route repair have clock wire over a signal pin; first try killed at 49 GB without jemalloc
slice_15,svd_slice,global_route_repair,-1.074,-72.883,-0.061,0,,,,"repair on the snapshot of the global route: +20.2 ps before its incremental route, -1073.8 ps after; slew misses 5373 -> 483; 3683 cells added"
slice_15,svd_slice,global_route_release,,,,,,,,signal route again with the clock release: 1231 clock nets released; 276 got no route and the step stopped (runs/slice_15.rst)
slice_15,svd_slice,global_route_release,-1.086,-72.718,-0.070,0,,,,two-phase release: 1320 clock nets released and all routed; clock wire over a changed cell's pin 949 -> 0; net69993 824 um of guides round the bank's corner
slice_15,svd_slice,detail_route,,,,,,,,after the two-phase release: violations 121654 / 53162 (run 14: 58294 / 7821); stopped after pass 1; the clock conflicts were not the cause
slice_15,svd_slice,global_route_again,-2.502,-1828.734,-0.563,465,,,,repaired netlist routed again whole (50 extra iterations in 81 min): 1663535 um; clk_core 431.9 to 1091.8 ps at SS; the repair's cells make the engine unroutable; not routed in detail
slice_15,svd_slice,global_route_critical,-1.643,-837.430,-0.061,4,,,,"signal route again with -critical_nets_percentage 10 and the placement slack: identical to the first route (1574766 um); no effect; the route without the repair, for the detailed route"
slice_congestion_adj,svd_slice,global_route_quick,-0.156,-29.0,,2868,,,,quick route on run 15's placement with the platform's 0.25 on M2-M5 (5 extra iterations; ideal clock); 1421023 um; 2092 of the overflow on M2
slice_congestion_adj,svd_slice,global_route_quick,-0.127,-16.1,,1274,,,,same with M4 and M5 at 0.10; 1384237 um
slice_congestion_adj,svd_slice,global_route_quick,-0.123,-14.1,,1220,,,,same with M3 at 0.15 and M4 and M5 at 0.10; 1385951 um
slice_congestion_adj,svd_slice,global_route_quick,-0.111,-7.2,,299,,,,same with M4 and M5 at 0 (grt_layers.tcl); 1348158 um; overflow on M2 134
slice_congestion_adj,svd_slice,global_route_signal,-0.100,-11.440,-0.061,0,,,,flow's signal route on run 15's clock-first database with M4 and M5 whole: 12 extra iterations in 4 min 45 s; 1367958 um; clk_core 409.5 to 498.1 ps
slice_16a,svd_slice,global_route,-0.171,-15.70,-0.061,0,,,,"closure run's first start (commit 0a585a6): signal route 1380927 um in 4 min 59 s; trunk 95.2% on M4/M5; step 4104 s at 8 threads, peak 30.2 GB; build folder lost with the machine during the detailed route"
slice_16,svd_slice,global_route,-0.171,-15.70,-0.061,0,,,,closure run (commit 7128fb3) at 12 threads: the same route as 16a in 49 min (31.2 GB); 1380927 um; 13 extra iterations
slice_16,svd_slice,detail_route,,,,,24,,,30 passes in 1 h 48 min at 12 threads (45.3 GB): 67291 / 11670 / ... / 24; every violation against a kept clock wire; 1198017 um
slice_16,svd_slice,final_report,-0.223,-38.94,-0.105,,24,30501,,flow's final report on the extraction: 1064 setup and 738 hold endpoints; 4746 slew pins; 605 word clock gate pins over 50 ps at TT (worst 137.9 ps)
slice_16,svd_slice,eco_round_1,0.000,,-0.031,3381,,,,repair on the extraction: slew 4753 -> 138; 7009 buffers and 1784 hold buffers; 24723 nets released; ECO route 108318 violations after pass 1; stopped
slice_16_split,svd_slice,global_route,-0.146,-10.86,-0.061,0,,,,"run 16's tree with the word clock gates' nets split (51 nets, 340 buffers), clock passes and signal route: word gate pins worst 15.3 ps at TT on the clock wires (was 100.7); trunk 95.2%; 1390291 um"
slice_16_margin,svd_slice,place_resized,,,,,,28142,,run 16's global placement repaired with 30% slew and 20% capacitance margins: 6615 buffers in 2961 nets (1377 in 619 without margins)
slice_16_eco40,svd_slice,eco_global_route,,,,115,,,,run 16's ECO first round (24723 released nets) routed globally with 40 congestion passes: overflow 115 (3381 with 5); 635528 um; 48 min 31 s
slice_17a,svd_slice,place,,,,,,28142,,closure run first start (commit 2d2ae39): placement 1900 s at 8 threads 2.5 GB; tree step stopped on EST-0104 in the repair after the tree
top_13,limpkin_svd,global_route,-0.024,-0.024,-0.005,0,,,,"trial on slice run 16's routed views (before its ECO), commit b022187, 4 threads: u_slice0/row_ready into a clock gate enable; trunk 96.2% on M6/M7; 600767 um"
slice_17,svd_slice,place,,,,,,28142,,"closure run second start (commit c94a0f1) at 8 threads: 1967 s, 2.5 GB; repair after placement with 30% slew margin: 6615 buffers in 2961 nets"
slice_17,svd_slice,cts,,,-0.053,,,29575,,"1641 s, 3.8 GB; word gates' split 49 nets 329 buffers; tree nets split 5, 26 buffers; hold repair stopped at -53.1 ps (RSZ-0064) on a scan input"
slice_17,svd_slice,global_route,-0.150,-15.74,-0.064,0,,,,"3333 s at 12 threads, 31.6 GB; trunk 95.3% on M4/M5; 1403867 um; 19 extra iterations"
slice_17,svd_slice,detail_route,,,,,246,,,"stopped after 16 passes at 12 threads (peak 45.9 GB): 73215 / 13737 / 9889 / ... / 246; 170 shorts on M2"
slice_17,svd_slice,route,-0.226,-46.61,-0.049,,53,31045,,"resumed on the same inputs: 30 passes at 12 threads repeating the second start's exactly; step 9578 s with the final report, 44.8 GB; 2793 slew pins and 1 capacitance pin on the extraction; 40 of the 53 violations shorts against kept clock wires on M2"
slice_17,svd_slice,eco_repair_1,0.000,0.000,0.009,,,,,"first ECO round's repair on the extraction, 23 min: 19067 cells changed; hold at its 1% cap with none failing; 139 slew pins on the estimate; 16097 nets to route again"
slice_17,svd_slice,eco_global_route_1,,,,1461,,,,"first round's 16099 nets with 40 congestion passes, 44 min: overflow 1461 (M2 499, M3 300, M4 525, M5 137), 538672 um; hot spot x 80 to 140 um, y 40 to 100 um"
slice_17,svd_slice,eco_detail_route_1,,,,,14800,,,"first round's detailed route at 12 threads: 108493 / 14800, stopped in its third pass by DRT-1231 on g_slot[0].u_bank.g_word[6].value[6] SE; the script's catch missed it (the pin is named only in the log)"
slice_17,svd_slice,eco_global_route_1b,,,,1538,,,,"ECO restarted with the split script: the same repair, then 17266 nets (with 1167 more scan-enable nets) in 45 min 46 s: overflow 1538 (M2 481, M3 316, M4 607, M5 134), 575442 um; stopped at 18:21 as the detailed route began"
slice_18,svd_slice,synth,,,,,,24334,,"closure run on the mended RTL (write-back in ring order, late rows behind a waiting result, res_sent port), commit b5346e7; Yosys chip area"
slice_18,svd_slice,place,,,,,,28516,,"second start on commit 7f7184f (the first stopped in placement to move the check rules out of the Makefile): 1715 s at 8 threads, 2.5 GB"
slice_18,svd_slice,cts,,,-0.070,,,29985,,"2132 s, 3.7 GB; word gates' split 74 nets 316 buffers; tree nets split 7, 40 buffers; hold repair stopped at -69.8 ps on u_result.res_data[367] SI (RSZ-0064)"
slice_18,svd_slice,global_route,-0.303,-84.75,-0.083,0,,31477,,"3597 s at 12 threads, 32.6 GB; trunk 95.5% on M4/M5; 1383359 um; 14 extra iterations; worst path through net64880 (BUFx24 to a load 160 um away, 59.2 fF, 674 ps slew)"
slice_18,svd_slice,detail_route,,,,,,,,"started 05:16 at 12 threads; killed by the kernel's OOM killer at 41.5 GB 25 min into its first pass while a testbench run (7.5 GB) ran beside it"
slice_18,svd_slice,cts,,,-0.070,,,29985,,"fourth start on commit f7551e5 (shift budgets, slice bench list): synthesis and placement repeated the first start's (28516 um2), place step 2127 s; tree step 2337 s, 3.7 GB, the same splits and hold repair (91 hold buffers, -69.8 ps); global route stopped at 08:09 as the session ended"
slice_18,svd_slice,global_route,-0.303,-84.75,-0.083,0,,31477,,"fifth start on commit e299345 (the inputs of f7551e5): the first start's figures repeated; 3582 s at 12 threads, 32.3 GB"
slice_18,svd_slice,route,-0.378,-205.66,-0.058,,21,31477,,"30 passes at 12 threads: 71132 / 12621 / 8957 / ... / 21 (13 shorts, 4 metal spacing, 4 end-of-line); step 11678 s with the final report, 44.8 GB; on the extraction 2326 slew pins (worst 782.9 ps), none over capacitance, 4050 setup and 1550 hold endpoints failing"
slice_18,svd_slice,eco_repair_1,-0.034,-1.57,0.007,,,,,"first ECO round's repair on the extraction, 49 min: repair_design 3573 buffers in 3110 nets, setup repair 3219 to 153 endpoints, 1824 hold buffers at the 1% cap; 21661 cells changed; 163 slew pins on the estimate; 19854 nets to route again"
slice_18,svd_slice,eco_global_route_1,,,,42,,,,"first round's 21028 nets (19854 released, 1174 scan-enable) with 40 congestion passes, 30 min 26 s: overflow 42 (M2 15, M4 25, M5 2), 525832 um; the run was stopped as the round's detailed route began"
slice_18,svd_slice,eco_detail_route_1,,,,43,859,,,"first round's detailed route, resumed on commit 56c1bed: three tries stopped by DRT-1231 on the same pin while the route marker stood (fixed in 7942f82), then three tries on new scan register pins in passes 3, 7 and 16 (859 violations after 15 passes); the fourth try's global route (21040 nets, 47 overflow) kept its marker, and the run was stopped at 21:02 as its detailed route began"
slice_18,svd_slice,eco_detail_route_1,-1.092,-463.06,-0.037,47,2,,,"first round, every signal net routed again in detail from guides (released nets' from the ECO's global route, the others' from the slice's own; clock wires kept), commit 8efc3ef with 16 GiB swap: 30 passes 71387 / 9315 / ... / 2, 1 h 13 min, peak 47.7 GB; 1331323 um; extraction (second round's repair): 4224 setup endpoints, 119 hold, 2826 slew pins; worst path through net70944 (664 um of guides for three pins within 56 by 43 um, 108 fF)"
slice_18,svd_slice,eco_global_route_1,,,,0,,,,"first round, every signal net and the 79 released clock nets routed again (commit 11f8328): 176067 nets in 3 min 40 s, no overflow, 1418006 um (the whole route 1383359 um)"
slice_18,svd_slice,eco_route_1,-0.276,-108.33,-0.030,0,36,,,"first round, every signal net and the 79 released clock nets routed again globally and in detail (commit 11f8328, 12 threads, swap): 30 passes 76553 / 15207 / ... / 38, 36 after antenna repair; first pass peak 46.8 GB; extraction read by the second round's repair: 2051 setup endpoints, 89 hold, 1215 slew pins"
slice_18,svd_slice,place,,,,,,28537,,"sixth start (new build folder) on commit 690327e: 2693 s with synthesis beside a CI run, 2.5 GB; repeats the fifth start (28516 um2 after detailed placement)"
slice_18,svd_slice,cts,,,-0.070,,,29985,,"sixth start: 2382 s beside a CI run, 3.7 GB; 7 tree nets split with 40 buffers, 91 hold buffers; repeats the fifth start"
slice_18,svd_slice,global_route,-0.303,-84.75,-0.083,0,,,,"sixth start: 3790 s at 12 threads, 32.0 GB; 1383359 um, trunk 95.5% on M4/M5; repeats the fifth start to the figure"
slice_18,svd_slice,route,,,,,21,,,"sixth start: 10511 s at 12 threads with the final report, 44.8 GB; passes repeat the fifth start, 21 violations; ECO stopped in its first repair"

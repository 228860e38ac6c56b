run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,tree
flow_first_synthesis,cqi_slice,synthesis,,,,,,7480.9,62092,2023620 + uncommitted RTL
flow_first_synthesis,cqi_top,synthesis,,,,,,,27760,2023620 + uncommitted RTL
slice_placement_repair,cqi_slice,placement (no setup repair),-314.2,-20455.8,11.2,gpl 9.7,,,,2023620 + uncommitted RTL
slice_placement_repair,cqi_slice,placement,-47.7,-1455.5,11.3,gpl 9.7,,7444.1,64153,e4bb7f3
slice_placement_repair,cqi_slice,placement,-1.5,-1.5,11.2,gpl 12.1,,7456.7,62955,610d079
top_placement,cqi_top,power grid (grid check failed),,,,,,,,e4bb7f3
top_placement,cqi_top,global placement (GPL-0305),,,,,,,,e4bb7f3
top_placement,cqi_top,placement (views without a tree),-4436.1,-3623558.6,-2546.7,,,5081.0,38113,13ab708
top_placement,cqi_top,placement,-1674.2,-4610.8,12.5,,,4943.7,37436,13ab708
slice_placement_repair,cqi_slice,placement,-5.4,-5.4,11.4,gpl 10.7,,7455.4,62927,13ab708
flow_first_synthesis,cqi_slice,synthesis,,,,,,7013.8,59876,13ab708
flow_first_synthesis,cqi_top,synthesis,,,,,,,30058,13ab708
slice_clock_tree_routing,cqi_slice,clock tree (gates clustered over 168 um; hold at fast),1.8,0.0,-173.6,,,,,13ab708
slice_clock_tree_routing,cqi_slice,clock tree (hold at fast),0.9,0.0,7.0,,,,66169,13ab708
slice_clock_tree_routing,cqi_slice,global route (hold at fast),-15.3,-56.4,5.0,grt 0,,,66292,13ab708
slice_clock_tree_routing,cqi_slice,detailed route and fill (extracted; hold at fast),5.7,0.0,4.3,grt 0,0,7799.5,66292,13ab708
top_placement,cqi_top,placement (DPL-0036),,,,,,,,2de1516 before its last change
top_placement,cqi_top,placement,11.6,0.0,12.7,,,4950.9,37530,2de1516
top_clock_tree_routing,cqi_top,clock tree (before repair; hold at slow),-640.3,-15354.3,-150.2,,,,,5a7a4f9 + uncommitted flow
top_clock_tree_routing,cqi_top,clock tree (hold at slow),-596.2,-18542.4,-147.0,,,,,5a7a4f9 + uncommitted flow
top_clock_tree_routing,cqi_top,global route (before repair; hold at slow),-696.0,-102022.4,-142.7,grt 0,,,,5a7a4f9 + uncommitted flow
top_clock_tree_routing,cqi_top,global route (setup repair; stopped in hold repair),-1071.2,-82365.1,,grt 0,,,,5a7a4f9 + uncommitted flow
slice_placement_repair,cqi_slice,placement,5.1,0.0,11.2,,,7454.7,62925,f25bc65
slice_scan_routing,cqi_slice,placement (chains stitched),-4.4,-9.5,7.9,,,7332.5,58260,afd0022
slice_scan_routing,cqi_slice,clock tree (hold at fast),-0.8,-0.8,8.9,,,,,afd0022
slice_scan_routing,cqi_slice,global route (hold at fast),-20.9,-68.5,1.9,grt 0,,,,afd0022
slice_scan_routing,cqi_slice,detailed route and fill (extracted; hold at fast),3.6,0.0,-3.3,grt 0,0,7700.3,61958,afd0022
slice_scan_routing,cqi_slice,placement (chains stitched; scan_out drivers removed),,,,,,,,31776ab
slice_scan_routing,cqi_slice,detailed route (extracted; hold at fast),4.8,0.0,-3.6,grt 0,0,,,31776ab
slice_scan_routing,cqi_slice,hold ECO routed again and fill (extracted; hold at fast),5.7,0.0,6.9,grt 0,0,7700.6,61959,1606c28
top_routed,cqi_top,placement (scan_enable into slices 1 and 6),-518.7,-1034.8,12.3,,,4804.7,31757,afd0022 + uncommitted flow
top_routed,cqi_top,clock tree (hold at fast),-599.6,-2712.3,-14.7,,,5646.2,41072,afd0022 + uncommitted flow
top_routed,cqi_top,global route (repair_design only; hold at fast),-612.9,-99860.9,-391.4,grt 0,,,,afd0022 + uncommitted flow
top_routed,cqi_top,two routing passes and fill (extracted; hold at fast),-572.8,-104825.0,-313.2,grt 0,2483,5713.3,41293,afd0022 + uncommitted flow
top_signoff,cqi_top,whole sign-off run (SIGNOFF FAIL),-870.4,,-312.8,grt 0,2483,5713.3,41293,c2260ae
top_spine_routed,cqi_top,tree built and balanced (placement estimates; hold at fast),-670.2,-3698.2,-39.5,,,,,b7b8e17
top_spine_routed,cqi_top,global route (repair_design only; hold at fast),-613.5,-47588.1,-55.2,grt 0,,,,b7b8e17
top_spine_routed,cqi_top,two routing passes and fill (extracted; hold at fast),-577.8,-19333.0,-50.6,grt 0,2053,5692.2,42031,aab2a80
top_trunk_spread,cqi_top,tree built and balanced (placement estimates; flow view; hold at fast),-645.7,-21225.4,-92.2,,,,,df1bbb9
top_trunk_spread,cqi_top,tree repaired in the sign-off modes (func setup at SS; hold at fast),-85.8,-767.1,-11.2,,,,,df1bbb9
top_trunk_spread,cqi_top,global route (repair_design only; flow view; hold at fast),-604.0,-42561.5,-61.1,grt 0,,,,df1bbb9
top_trunk_spread,cqi_top,detailed route and fill (extracted; flow view; hold at fast),-612.7,-13401.2,-57.8,grt 0,0,5771.3,42328,df1bbb9
top_trunk_spread,cqi_top,detailed route (extracted; sign-off modes: func setup at SS; hold at fast),-99.5,-11637.0,-23.2,grt 0,0,,,df1bbb9
top_gate_copies,cqi_top,tree repair (placement estimates; sign-off modes: func setup at SS; hold at fast),-20.0,-149.2,3.0,,,,,05dbe77
top_gate_copies,cqi_top,ECO before repair (extracted; sign-off modes: func setup at SS; hold at fast),-67.0,-3485.5,-19.2,grt 0,0,,,05dbe77
top_gate_copies,cqi_top,sign-off shift run (extracted; func setup at SS; hold at FF in func),-64.1,,-17.8,grt 0,0,5673.2,40880,05dbe77
top_stitch_eco,cqi_top,ECO trial on the routed top of 05dbe77 (partial sign-off; func setup at SS; shift hold at SS),-196.3,,-53.7,grt 0,0,,,3999139
top_stitch_eco,cqi_top,tree repair (placement estimates; sign-off modes: func setup at SS; hold at fast),-17.5,-197.1,0.9,,,,,8b27b34
top_stitch_eco,cqi_top,ECO after balancing (extracted; sign-off modes: func setup at SS; hold at fast),-61.6,-3899.8,-31.0,grt 0,0,,,8b27b34
top_stitch_eco,cqi_top,whole sign-off runs func and shift (extracted; func setup at SS; hold at SS in shift),-33.8,-889.5,-65.0,grt 0,0,5710.6,41356,8b27b34
top_mend,cqi_top,second repair stage first run: own extraction of its routes (func setup at SS; hold at SS in shift),-16.5,-523.1,-20.1,,0,,,2d0f93b
top_mend,cqi_top,second repair stage with detours and useful skew: own view before routing (func setup at SS; hold at SS in shift),2.9,0.0,18.6,,,,,09e0056
top_mend,cqi_top,whole sign-off runs func and shift (extracted; func setup at SS; hold at SS in shift),-11.4,-305.4,-20.2,,0,5760.8,41928,09e0056
top_touch,cqi_top,last repair first pass: own view before routing (func setup at SS; hold at SS in shift),13.9,0.0,25.5,,,,,2fef148
top_touch,cqi_top,last repair first pass: own extraction of its routes (func setup at SS; hold at SS in shift),-19.7,-151.1,17.4,,0,,,2fef148
top_touch,cqi_top,last repair second pass: own view before routing (func setup at SS; hold at SS in shift),-11.7,-11.7,25.9,,,,,3b84612
top_touch,cqi_top,last repair second pass: own extraction of its routes (func setup at SS; hold at SS in shift),-12.3,-39.7,18.2,,0,,,3b84612
top_polish,cqi_top,last repair on kept routes (trial): own view before routing (func setup at SS; hold at SS in shift),15.1,0.0,18.2,,,,,9c345eb
top_polish,cqi_top,last repair on kept routes (trial): own extraction of its fallback full route with 549 markers (func setup at SS; hold at SS in shift),4.9,0.0,14.7,,549,,,9c345eb
top_polish,cqi_top,last repair routed in a session of its own: own extraction of 5_polish (func setup at SS; hold at SS in shift),5.1,0.0,14.7,,0,,,aea9aed
top_polish,cqi_top,whole sign-off runs func and shift (setup at SS; worst hold; DRC markers),5.1,0.0,4.3,,0,5835.3,42826,aea9aed
top_polish,cqi_top,flat timing func (setup at SS; hold at FF),-0.9,-1.8,3.6,,,,,aea9aed
top_slice_eco,cqi_top,first ECO version (resizer swap in an incremental global route): flat timing func on a database with two nets without wires (setup at SS; hold at FF),5.1,0.0,3.6,,,,,4dbde4c
top_slice_eco,cqi_top,ECO on the routed top with own swap loop: own extraction of 5_slice_eco (func setup at SS; hold at SS in shift),5.1,0.0,14.7,,0,,,62ae919
top_slice_eco,cqi_top,flat timing func (setup at SS; hold at FF),5.1,0.0,3.6,,,,,62ae919
top_slice_eco,cqi_top,release sign-off runs func and shift (setup at SS; worst hold; DRC markers),5.1,0.0,4.3,,0,5835.3,42826,62ae919
clean_signoff,cqi_slice,make signoff from a clean checkout: slice to GDS at 8 threads (every database equal to the release build's),,,,,0,,,d066967
clean_signoff,cqi_top,make signoff from a clean checkout: top through its ECO at pinned threads (every database equal to the release build's),,,,,0,,,8999ea4
clean_signoff,cqi_top,make signoff from a clean checkout: top to GDS at pinned threads (every database equal to the release build's; GDS equal apart from dates),,,,,0,,,09d92f3
clean_signoff,cqi_slice,whole slice sign-off runs func and shift at one job beside the top's flow: FAIL on rtl alone (118 of 4801 registers),5.7,,6.8,,0,,,09d92f3
clean_signoff,cqi_slice,whole slice sign-off run shift at one job beside the top's flow with patience = 4: rtl PASS (7 of 7),,,,,,,,09d92f3 + patience = 4
clean_signoff,cqi_slice,make signoff from a clean checkout: whole slice sign-off runs func and shift at 7 jobs each: SIGNOFF PASS (28 checks; lock N/A in the clone),5.7,,6.8,,0,7700.6,61959,33a7f8b
clean_signoff,cqi_top,make signoff from a clean checkout: top sign-off runs func and shift at 6 jobs each and every own check: SIGNOFF PASS (29 checks; lock N/A in the clone); every step passed,5.1,0.0,4.3,,0,5835.3,42826,33a7f8b
release_recheck,cqi_slice,release sign-off run func with the project's own pending row: SIGNOFF PASS (29 checks; figures equal to the release runs'),5.7,,6.8,,0,7700.6,61959,011a9b0
release_recheck,cqi_top,release sign-off run func with the project's own pending row: SIGNOFF PASS (30 checks; figures equal to the release runs'),5.1,0.0,4.3,,0,5835.3,42826,011a9b0
release_recheck,cqi_slice,release sign-off run shift with the project's own pending row: SIGNOFF PASS (29 checks; figures equal to the release runs'),5.7,,6.8,,0,7700.6,61959,011a9b0
release_recheck,cqi_top,release sign-off run shift with the project's own pending row: SIGNOFF PASS (30 checks; figures equal to the release runs'),5.1,0.0,4.3,,0,5835.3,42826,011a9b0
